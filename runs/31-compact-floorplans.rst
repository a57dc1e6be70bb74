Release 3.0: floorplans
=======================

Release 3.0 puts release 2.1 in a 345.870 x 115.290 um die (39,875 um²), 35.64 um narrower and
11.88 um lower in the core than 2.1's. The floorplan notes, section "Compact derivative", derive
the outline and give the plan that this run chose. Each floorplan was built from 3.0's synthesis
(46,021 cells) with ``make GRADE=1g2_compact place`` at seed 1 and judged by the flow's timing and
global route after placement, and by where the placement put each unit's cells. One placement was
made of each, so the figures carry the scatter of a single seed. The one kept went on through the
clock tree and routing. The runs were made on commit d8fdaa6 with 3.0's files in a working tree
and in copies of it, and their databases are not kept.

Where the cells are
-------------------

Standard-cell area in um² after placement, by region of the core from west to east. The regions
run the core's height; a slot's region holds the band under it.

================  =====  ======  =======  ======  ======  ======  =======  ======
Floorplan         West   Slot 0  Channel  Slot 1  Centre  Slot 1  Channel  Slot 0
                  strip  low     low      low             high    high     high
================  =====  ======  =======  ======  ======  ======  =======  ======
2.1 (run 28)      376    91      515      615     5,717   477     460      1
A, maps north     455    124     2,148    488     2,695   492     1,956    1
B at 0.62         254    213     1,013    514     5,124   503     738      1
B at 0.70, kept   284    181     546      532     5,703   492     490      1
C at 0.70         458    2       518      465     5,903   416     441      1
================  =====  ======  =======  ======  ======  ======  =======  ======

2.1's placement sets the need. Its centre holds 69% of the cells at 45% of its free core, and
each 40.5 um column channel about 500 um² at about 10%.

Floorplans
----------

=========================================================  ==========  ==========  ===========
Floorplan                                                  Setup,      Setup,      Global route
                                                           placement   clock tree  above 100%
=========================================================  ==========  ==========  ===========
A: 2.1's column channels (40.5 um), map stores from the    -20.9 ps    not run     0.6% (118%)
north edge against the key stores, record macros on the
output buffers, density 0.62
B: centre of 2.1's width and arrangement, column           -3.1 ps     +4.8 ps     2.5% (122%)
channels 22.68 um, density 0.62
B at density 0.70 (kept)                                   +27.9 ps    +26.8 ps    0.6% (121%)
C: column channels 18.36 um, density 0.70                  -19.9 ps    not run     0.3% (115%)
=========================================================  ==========  ==========  ===========

Setup is the flow's worst slack at SS after the stage's repair, which aims at 20 ps. The last
column gives the share of the die above what detailed routing can fill, with the fullest gcell.
Release 2.1's placement at its own settings left +58.1 ps, +32.6 ps after the tree and +23.2 ps
at the end of the flow.

- A. The centre of 111.35 um left 6,962 um² of free core for the centre's 5,700 um² of cells. The
  placer put the sorter (741 of 813 um²) in the low column channel and a third of the leaves and
  the merge tree in the high one. The worst path ran from a refill grant register at x = 272 um,
  in the high channel, through 20 cells to key store 0's address at x = 166 um::

     slack   -20.9 ps, depth 24: u_sort.u_refill.store_grant_last[4]$_SDFF_PP0_/QN -> u_sort.g_store[0].u_store.u_macro/addr_in[2]

- B at 0.62. The centre holds 5,124 um², and 269 um² of the sorter sat west of it in the low channel
  and under the low column's inner slot macro. The worst path ran from merge node 14 at x = 146 um
  to logic east of key store 1 at x = 220 um and back to key store 1::

     slack    -3.1 ps, depth 22: u_sort.u_tree.g_node[14].u_node.out_full$_SDFF_PP0_/QN -> u_sort.g_store[1].u_store.u_macro/addr_in[2]

- B at 0.70. At the higher target density the centre keeps 5,703 um² of cells, as 2.1's does, and
  the worst placement path has 27.9 ps. This floorplan was taken through the flow: +14.0 ps on the
  global routes before their repair and +23.3 ps after it, then +26.1 ps of setup and +9.3 ps of
  hold at the end of the flow, against 2.1's +23.2 and +8.1 ps.
- C. Narrowing the column channels to 18.36 um widened the centre by 8.64 um and moved 200 um² more
  into it, but the refill grant register of A's worst path stood under key store 1, at x = 201 um,
  and that path failed again by 19.9 ps. The narrower channel gained nothing that B at 0.70 lacked.

Congestion
----------

The fullest gcells of B and C lie where a column's read data turn toward its output buffer, at
the south-west corner of the high column's inner slot macro (254.5, 29.1) and the south-east
corner of the low one, as the fullest gcell of 2.1 (99%) lay at the low column's. Detailed routing
of B at 0.70 left no violation (run 32).

Not tried
---------

Seeds other than 1, a west strip narrower than 16.2 um, and column channels between 22.68 and
40.5 um with the map stores on the south edge, which cannot fit: the south row needs at least
137.8 um with the record macros on the map stores, and the centre has 146.99 um only with channels
of 22.68 um.
