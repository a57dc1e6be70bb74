Where the surviving ingest mutant could differ, in the bench's tests
=====================================================================

Sign-off's mutant check leaves one control mutant alive in every release: ``u_ingest.record_held``
stuck at 1 in the ingest's pop condition (number 106 in releases 1.0 to 2.0, 108 in release 2.1).
With it, ``advance`` is the sorter's ready alone, so the mutant differs from the RTL only in a cycle
in which the sorter is not ready, the record register is empty, a beat is at the head, and that
beat may pop (it is not a tile's first beat, or its slot is free). Design review case F10 gives the
reason why that cycle should not come; until this run, only the bounded proof (40 cycles after
reset) stood behind it.

This run asked how close the bench's tests come to that cycle. ``make ingest-hold-reach`` runs
the bench's twelve tests, as sign-off runs them for the mutants, each with a monitor beside the
bench (``checks/ingest_hold_reach.sv``) that takes every cycle out of reset in which the sorter is
not ready and sorts it by what keeps the ingest still: the record register is full, no beat is at
the head, or a tile's first beat waits for its slot. A cycle that none of these explains is the
mutant's cycle, and fails the run, as does an unknown value, a failing test or a missing count::

   make ingest-hold-reach REACH_SEEDS="1 2 ... 50"
   make GRADE=1g2_lp ingest-hold-reach REACH_SEEDS="1 2 ... 50"

Both ran on dfe15d8 with the check added (the RTL and bench of every release unchanged), each in
about three minutes with four simulator threads.

Results
-------

Each test ran with bench seeds 1 to 50, 600 runs for each release; every run passed, with no
unknown cycle. Cycles with the sorter not ready, summed over the 50 seeds:

==================  ===============  =============  ======================  ==========
Test                Sorter not       No beat at     First beat waiting      The mutant's
                    ready, 1.0/2.1   the head       for its slot            cycle
==================  ===============  =============  ======================  ==========
workload            50 / 50          50 / 50        0 / 0                   0 / 0
strides             593 / 644        50 / 50        543 / 594               0 / 0
sizes               400 / 400        50 / 50        350 / 350               0 / 0
par_backpressure    5,134 / 5,136    2,050 / 2,050  3,084 / 3,086           0 / 0
map_backpressure    50 / 50          50 / 50        0 / 0                   0 / 0
mixed               3,511 / 3,511    106 / 106      3,405 / 3,405           0 / 0
core_reset          944 / 1,006      454 / 526      490 / 480               0 / 0
ring_reset          741 / 830        58 / 64        683 / 766               0 / 0
boot_order          100 / 100        100 / 100      0 / 0                   0 / 0
duplicates          136 / 136        86 / 86        50 / 50                 0 / 0
latency             50 / 50          50 / 50        0 / 0                   0 / 0
random              4,067 / 4,081    377 / 392      3,690 / 3,689           0 / 0
all                 15,776 / 15,994  3,481 / 3,574  12,295 / 12,420         0 / 0
==================  ===============  =============  ======================  ==========

- The sorter was never not ready with the record register full, nor with a beat at the head that
  was not a tile's first beat.
- Most cycles with no beat at the head are the first cycle after a reset, which holds the sorter's
  ready low (one a run in ``workload``, ``latency``, ``map_backpressure``), and cycles of
  ``par_backpressure``, whose held-up output stalls the whole tile pipeline.
- Every other cycle is a tile's last run waiting for a bank or for leaf 15, while the next tile's
  first beat waits for the slot of the tile two before. This fits the reasoning of case F10: a bank
  that takes a run of sixteen writes it out in sixteen cycles, as fast as the next run fills, so
  only a tile's last run can find no bank, and it waits on leaf 15, which still holds records of
  the tile two before, whose slot is therefore not yet released. That chain runs through the
  merge tree and the gather, and is reasoned, not proven.

The check fails on a bad input
------------------------------

A copy of release 1.0's RTL outside the project whose sorter also drops its ready for one cycle
after each run inside a tile (``& ~(run_end & ~rec_last)`` on the ready register) was run with seed
1 (``make ingest-hold-reach RTL=<copy>`` with a check folder of its own). The check failed: the
mutant's cycle came in ``strides`` (1), ``mixed`` (4), ``boot_order`` (1) and ``random`` (27), and
``workload`` failed its throughput limit at 274.5 cycles a tile; seven tests passed. The tests thus
reach the mutant's cycle as soon as the sorter can stall inside a tile.

What it does not show
---------------------

This is a measurement over the bench's streams, not a proof: the mutant is still not listed as
equivalent, and it stays a survivor. The unbounded proof (``make check-ingest-hold
HOLD_TASK=unbounded``) was started again on dfe15d8 with a limit of 150 minutes on one core, and
was stopped at that limit without a result: the proof neither closed nor found a trace, so it
counts as not proven.
