Grade 1.2 GHz: sign-off with the straps over the record macros' middles
=======================================================================

Commit f5eda0c, the layout flow of run 19 with the record macros back in the release's places and
their straps placed as run 19 describes::

   make GRADE=1g2 signoff-one SIGNOFF_ARGS=--record

Sign-off passed and wrote the grade's record to ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS spu_1g2: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... power_mw=113.62 period_ns=0.833 setup_slack_ns=0.032889 hold_slack_ns=0.006725 ...

The own checks passed (floorplan 52 items, SLVT 1.9%, register skew 40.5 ps at SS and 36.5 ps at FF
against 41.6 ps, latency, scan through all eight chains, both reset runs, LEF), except the view
check, which stopped on its own input: the port-net SPEF that it writes for the wrapper put a node
of ``vox_coord[18]`` into net ``vox_valid``. A coupling capacitance from the input buffer's pin of
``vox_valid`` to ``vox_coord[18]`` was taken for the other net's, because the script knew a net's
own nodes only by the net's name and number, not by the cell pins that it connects. With those pins
counted (``checks/views_port_spef.py``) the check passes, with 0.6 ps as the largest difference
between models and routed netlist. Before the fix, any coupling capacitance between a port net's
cell pin and another net was put at the other net's node. On the release databases none reached
another port net, so the check ran there, and its figures for them may move slightly with the fix
(run 21 repeats it).

Paths by class, from ``make GRADE=1g2 class-slack`` on this database and on release 1.1's (run 16),
both with the flow's extraction at 833 ps:

====================  ===========================  ===========================
Class (setup, SS)     Run 16: failing, worst       Run 20: failing, worst
====================  ===========================  ===========================
refill arbiter        12, -17.5 ps                 0, +34.2 ps
macro address, data   4, -17.1 ps                  0, +24.7 ps
merge node            0, 0.0 ps                    0, +37.9 ps
feature reduction     0, +78.5 ps                  0, +89.5 ps
port                  0, +33.0 ps                  0, +38.5 ps
other                 1, -2.4 ps                   0, +26.7 ps
hold at FF, all       0, +10.1 ps                  0, +8.6 ps
====================  ===========================  ===========================

==========================  ======================  ======================
Figure                      Run 16 (1.1 at 833 ps)  Run 20
==========================  ======================  ======================
setup, func, SS             -9.6 ps                 +32.9 ps
hold, func, FF              +9.5 ps                 +6.7 ps
power                       114.61 mW               113.62 mW
drop, VDD                   14.7 mV, 2.33%          14.0 mV, 2.22%
drop, VSS                   15.1 mV, 2.40%          12.3 mV, 1.96%
SLVT                        2.8%                    1.9%
cells after routing         60,365                  55,322
hold buffers                5,011                   3,244
ring paths, port budgets    +684.6 ps               +608.5 ps
ring flit register          +1,650.8 ps             +1,706.8 ps
==========================  ======================  ======================

Each class closed at the same cause: synthesis and repair aim at 833 ps from the start and size the
refill and key store address paths for it, with SLVT by slack, and the key stores keep their late
clock. No RTL stage was added. The drop fell on VSS, where the east record macro now has a strap
0.03 um from its middle. The west macro's VDD core strap already stood 0.12 um from its middle, and
its 14.0 mV is mostly the grid around it, which stands 50 um from the nearest VDD bump.
