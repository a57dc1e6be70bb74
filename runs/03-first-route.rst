First route and slack sign-off
==============================

The first pass after placement (clock tree, routing, finish, views) ran on the placement of run 02
and was followed by ``signoff run signoff/spu.toml --only slack,electrical,clocks``.

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        27 of 36 items passed
     fail setup/func/SS: -1.2986 ns, scan_in[5] to u_counters.counts[181]$_SDFF_PP0_/SI; 7 of 26965 endpoints miss
     fail hold/func/SS: -0.011632 ns, scan_in[3] to u_gather.u_column_low.child_data[182]$_DFF_P_/SI; 4 of 26960 miss
   PASS  clocks       16 of 16 items passed

Every failing end started at a scan input. The constraints timed every ``scan_in`` bit against
``ring_clk`` as well as ``clk``, because the chain that starts on ring registers was to be chosen by
placement. The crossing bound of one core period then applied to each core chain's first flop, which
no layout can meet, and hold repair would not pad ends that failed setup. Only ``scan_in[7]`` leads
the ring-clocked chain, so only it is now timed against ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Setup WNS at SS
     - Hold WNS at FF
     - Failing ends
   * - every ``scan_in`` also on ``ring_clk``
     - -1299 ps
     - -11.7 ps
     - 7 setup, 7 hold
   * - only ``scan_in[7]`` on ``ring_clk`` (trial copy)
     - +32.3 ps
     - +4.4 ps
     - none

The same pass showed that the layout tool's thread count was passed empty, so no stage had run
under its no-guess mode; that was mended before run 04. The router left two M4 spacing markers
where the record macros abut the map stores.
