Release 3.2: drop, hold, threshold and skew on 3.1 and 4.0
===========================================================

Release 3.1 signs off close to its bars, and release 4.0 read better drop, leakage, SLVT count,
hold cells and register skew in the same outline. This run reads both routed databases, as the
release build of run 40 left them, to find where each figure comes from before release 3.2 is
planned. The reports are new make targets that read a final database and its sign-off run:
``make drop-map``, ``make hold-groups``, ``make vt-slack`` and ``make clock-groups``, each with
``GRADE=1g2_compact ECO_NAME=eco2`` for 3.1 and ``GRADE=1g2_slot128`` for 4.0. Each report's worst
or total figure was checked against sign-off's or the clock check's own: the drop map's worst node
equals the line of sign-off's IR log on both rails of both releases, the clock groups give 40.8 and
39.3 ps as the clock check does, and the leakage sums equal ``make leakage``.

Drop
----

Both releases have their worst pins on the record macros, which draw 6.03 mW each on 88 um², and
whose nearest bumps lie 30 to 33 um away, midway between the bump rows at y = 25 and 75 um.

=============  ==============================================  ==============================================
Rail           3.1 (110.94 mW)                                 4.0 (125.17 mW)
=============  ==============================================  ==============================================
VDD            14.89 mV, 2.36%, record_low at (163.2, 47.4)    12.34 mV, 1.96%, record_high at (207.7, 52.2)
VDD, cells     9.84 mV beside it, 5.0 mV in the macro          8.66 mV beside it, 3.7 mV in the macro
VSS            12.89 mV, 2.05%, record_high                    12.97 mV, 2.06%, record_low
VSS, cells     7.00 mV beside it, 5.9 mV in the macro          7.51 mV beside it, 5.5 mV in the macro
nearest bump   (174.25, 75), 29.7 um                           (223.85, 25), 31.6 um
=============  ==============================================  ==============================================

.. code-block:: text

   1  u_parent_output.u_record_low.u_macro       fakeram7_64x28       M1     163.225  47.376   14.888  2.36
   nearest VDD straps: M5 west x = 162.876 (the middle strap), 0.349 um; east x = 165.036, 1.811 um

- On 3.1 the map stores stand under the record macros, so about 24 mW of macros sit in the south of
  the centre, and the worst cell bins are there (9.84 mV VDD). On 4.0 the map stores hang from the
  north edge and the south-centre bins read 1.3 to 2.6 mV less on VDD, while most other bins read up
  to 2.6 mV more at 14 mW more power.
- 4.0's dense straps over the record macros cut the macro's own share on VDD from 5.0 to 3.7 mV. They
  come in pairs of one net 0.672 um apart (VDD VSS VSS VDD VDD ...), so each net has twice as many
  straps over the macro, but the farthest point of a stripe from a strap of its net falls only from
  1.344 to 1.008 um. The floorplan notes and the design review said that each net's pitch halves,
  and are corrected. 4.0's settings file says the same, and stays as it is, since it is locked.
- 4.0 dropped 3.1's middle straps. A macro's VDD and VSS nodes share their x, and on 4.0 the pairs put
  VDD nearest the middle and VSS 0.58 to 1.0 um away, so VSS gained nothing and now sets 4.0's worst
  figure.

Hold cells
----------

The hold report follows every ``hold*`` chain to the endpoints that it pads and gives the launch and
capture clock arrivals of the worst hold path to each, at FF on the flow's extraction.

===========================  ==============  ==============  ===============================
Group (endpoints padded)     3.1 cells       4.0 cells       launch minus capture, 3.1 / 4.0
===========================  ==============  ==============  ===============================
ingest buffer (input ports)  1,472           863             -13.6 / -22.5 ps
slot macros' inputs          907             161             +8.3 / +21.1 ps
ingest registers             537             215             -23.8 / -12.3 ps
parent output stage          426             0               -29.5 / none padded
key stores                   318             481             -52.8 / -71.6 ps
high output buffer           0               241             +39.1 / -28.2 ps (all inputs)
all                          4,137           2,598           -14.8 / -22.1 ps
===========================  ==============  ==============  ===============================

The padding follows the clocks. On 4.0 the registers that launch into the slot macros come later
against the macros' early clocks, the parent output stage's paths start 7.5 ps later against their
capture, and the high output buffer lost its early clock (the macro left at its leaf, run 39) and
took 241 cells. The ingest registers capture the ``vox_`` ports, whose delays count from the
registers' mean arrival, so every ps by which the ingest gates come later than the mean costs hold
cells on about 1,600 endpoints.

SLVT cells and leakage
----------------------

=========================  ========  ========  ========
Figure (SS)                2.1       3.1       4.0
=========================  ========  ========  ========
SLVT cells                 930       1,486     848
SLVT registers             55        172       8
standard-cell leakage      185.07    223.96    182.73 uW
SLVT leakage               56.45     102.49    51.53 uW
parent output stage        24.57     38.82     19.23 uW
=========================  ========  ========  ========

Every SLVT cell of 3.1 has more than 20 ps of setup slack at SS, and 793 have more than 40 ps. The
139 SLVT scan flops of the parent output stage have more than 80 ps: the threshold recovery of the
routing stage (``vt_recovery_margin``, 30 ps) leaves registers out. Of the 1,173 SLVT logic cells
with more than 30 ps, 876 would fall under 30 ps as RVT on the extracted wires, and the recovery,
which judges on the global routes' estimate, saw about 11 ps less slack on them. 1,294 of 3.0's
SLVT cells were already SLVT after the clock tree stage.

Register skew
-------------

.. code-block:: text

   3.1  clock clk at slow: 12543 registers, 219.6 to 260.4 ps, mean 241.1 ps, spread 40.8 ps
   4.0  clock clk at slow: 12543 registers, 260.3 to 299.6 ps, mean 284.8 ps, spread 39.3 ps

On 3.1 the early end is the crossings and their synchronisers on one leaf (-21.5 ps) and the ingest
unit's entry gate (-13.3 ps mean), and the late end a merge node's output gate (+19.3 ps). On 4.0 the
deeper tree (six to eight buffers above a register against four or five, 626 buffers against 556)
puts the ingest feature gate at -17.6 ps and the merge nodes at +2 ps, and the late end is a sorter
leaf's next gate (+14.8 ps).

Scatter of one placement
------------------------

The figures above are of one placement each. The same flow was run at seeds 2 and 3 on 3.0's own
synthesis (``make GRADE=1g2_compact SEED=n``), and at seeds 1 to 3 on 3.2's synthesis with 3.0's
settings (layout A of run 42), in a copy of the working tree:

===================  ==========  ==========  ==========  ========================  ==========
Figure               3.0 seed 1  3.0 seed 2  3.0 seed 3  3.2 A, seeds 1, 2, 3      4.0
===================  ==========  ==========  ==========  ========================  ==========
hold cells           4,137       2,665       2,159       2,283, 2,535, 2,159       2,598
SLVT cells           1,486       829         730         735, 580, 827             848
leakage at SS, uW    224.0       191.1       186.1       170.7, 159.3, 173.2       182.7
register skew, SS    40.8 ps     52.0 ps     46.1 ps     47.0, 46.1, 47.7 ps       39.3 ps
===================  ==========  ==========  ==========  ========================  ==========

So 4.0's hold cells, SLVT count and leakage lie within the scatter of 3.0's own netlist on 3.0's
floorplan and tree, and 3.0's seed-1 layout, which 3.1 inherits, is the outlier. The slot banks are
not needed for those figures. 4.0's drop gain comes from its grid and centre arrangement, which 3.2
can take without the banks (run 42). 3.0's 40.8 ps of register skew is the exception among 3.0's
own trees, and the ingest gates set the early end of the others.

Not run
-------

- The reports time the flow's extraction with the flow constraints. Sign-off's own extraction and
  constraints were not read for hold and slack.
- The hold report samples the worst hold path of each padded endpoint, and the hold cells were
  placed on earlier parasitics, so part of a group's padding may come from the layout at repair time.
- The seed runs were flow runs with the project's clock check and leakage report, not sign-off runs.
