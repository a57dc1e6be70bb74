Release 2.1: whole sign-off of layout G4
========================================

Commit 7c20ff8 with run 26's layout G4, rebuilt from the floorplan on (only a comment of 2.1's
settings had changed; the routed DEF and netlist came out byte-identical to G4's), then::

   make GRADE=1g2_lp signoff-one SIGNOFF_ARGS=--record

Sign-off passed every check but one and wrote 2.1's record to ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   figures: power_mw=110.73 period_ns=0.833 setup_slack_ns=0.027569 hold_slack_ns=0.010003
   SIGNOFF FAIL spu_1g2_lp (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
           error run: rebuilt.committed: there is no file views/1g2_lp/spu_*.lib

The timing models had not been committed before the run. ``make GRADE=1g2_lp views-commit`` then
copied the models that this run built into ``views/1g2_lp/`` (the pin table came out unchanged), and
``signoff run signoff/spu_1g2_lp.toml --only rebuilt --out build/signoff-rebuilt-lp`` passed,
5 of 5 items. Every own check passed on the database: floorplan and scan (52 rules), SLVT 1.7%,
clocks (register skew 39.4 ps at SS, 34.7 ps at FF), latency (4 cycles), scan chains (8 of 8, 128
of 128 bits each), reset (RTL and netlist), LEF, views (largest difference 1.3 ps, on ``scan_in``
at FF) and leakage.

=============================  ============  ============
Figure                         2.0 (run 21)  2.1 (run 27)
=============================  ============  ============
power at peak, SS              113.62 mW     110.73 mW
registers                      11.08 mW      9.69 mW
logic and repair               8.38 mW       8.25 mW
clock tree and clock gates     3.86 mW       3.37 mW
hold buffers                   1.16 mW       0.35 mW
hold buffers, count            3,244         2,685
port buffers                   1.11 mW       1.01 mW
leakage, SS                    216.6 uW      185.1 uW
leakage, FF                    15.1 uW       12.5 uW
setup, ``func``, SS            +32.9 ps      +27.6 ps
hold, ``func``, FF             +6.7 ps       +10.0 ps
setup, ``shift``, SS           +4.32 ns      +4.34 ns
hold, ``shift``, FF            +6.7 ps       +10.0 ps
IR drop, VDD and VSS           2.22%, 1.96%  2.20%, 1.94%
register skew, SS and FF       40.5, 36.5    39.4, 34.7 ps
SLVT                           1.9%          1.7%
synthesis                      46,287 cells  46,022 cells
cells after routing            55,322        54,761
ring paths, setup at SS        +608.5 ps     +584.4 ps
flit register, setup at SS     +1,706.8 ps   +1,733.8 ps
=============================  ============  ============

Hold cells by the path that they pad (``make GRADE=1g2_lp power-analysis``):

==========================================  ==========  ==========
Path padded                                 2.0 cells   2.1 cells
==========================================  ==========  ==========
input ports                                 2,503       1,110
input ports, through logic                  12          7
internal paths                              532         1,206
scan shift                                  181         362
lockup latch output                         16          0
==========================================  ==========  ==========

Most of 2.1's hold cells are the kit's HB1xp67 delay cells, which switch at about half a buffer's
energy, so more internal and shift paths are padded at a third of the power. The worst setup path
is the port path from ``par_ready`` to the parent output's port gate enable, +27.6 ps, 2.6 ps above
the +25 ps that 2.1 keeps; in 2.0 the port class had +38.5 ps in the flow's timer. The threshold
recovery kept 30 ps on the global routes, and the detailed wires and the hold cells took the rest.

The leakage comparison (``checks/leakage_compare.py``) was seen to fail on two scratch inputs made
from this run's report: with the SLVT leakage at SS raised by 40 uW it failed the SS rule (225.1
against 216.6 uW, exit 1), and with the FF rows cut it stopped with a missing row (exit 1). On the
real reports it passed. The scratch inputs are not kept.
