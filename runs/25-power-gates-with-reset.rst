Release 2.1: every gate with its reset, the lockup latch at its phase
=====================================================================

Layout E is run 24's D with three changes: the counter snapshot's gate back in, its enable the
load or the reset; the merge nodes' two record gates with the reset in their enables as well; and
the flow-only constraint ``constraints/spu_1g2_lp_flow.sdc``, which times the lockup latch from its
opening edge. Same commands as run 24, on the working tree at 5086bc3.

=============================  ============  ============
Figure                         2.0 (run 23)  E
=============================  ============  ============
power at peak, SS              113.62 mW     110.79 mW
registers                      11.08 mW      9.70 mW
logic and repair               8.38 mW       8.33 mW
clock tree and clock gates     3.86 mW       3.31 mW
hold buffers                   1.16 mW       0.36 mW
hold buffers, count            3,244         2,654
port buffers                   1.11 mW       1.02 mW
leakage, SS                    216.6 uW      196.1 uW
leakage, FF                    15.1 uW       13.0 uW
setup, SS                      +32.9 ps      +35.6 ps
hold, FF                       +6.7 ps       +9.9 ps
register skew, SS              40.5 ps       44.5 ps
=============================  ============  ============

Synthesis gave 46,022 cells (2.0: 46,287) with the snapshot's reset in its enable, and the lockup
latch's 16 hold cells were gone. Power met the goal with 0.21 mW in hand, but the clock check
failed: the registers behind the ingest unit's three gates came out up to 24.4 ps ahead of the
mean at SS, and those behind the merge nodes' new gates up to 20 ps after it, 44.5 ps against the
limit of 41.6 ps. Run 26 takes up the skew.
