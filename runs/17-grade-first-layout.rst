Grade 1.2 GHz: first layout at 833 ps
=====================================

The first layout of the grade changed only the constraints: synthesis and every layout stage read
the grade's flow SDC at 833 ps, with the release's flow settings, on the RTL of release 1.1 (the
revision inverters were not yet in). Commit d828538, ``make GRADE=1g2 route finish`` with the grade's
RTL list cut to the release 1.1 files, then::

   signoff run signoff/spu_1g2.toml --only parasitics,slack,electrical,clocks

Synthesis at 833 ps gave 50,789 instances (49,672 for the release at 889 ps), 4.6% of them SLVT.
Repair after the tree and on the global routes used SLVT by slack, and the router finished with no
violations. Sign-off::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.833 setup_slack_ns=0.034547 hold_slack_ns=0.006401

==========================  ======================  ======================
Figure                      Run 16 (1.1 at 833 ps)  Run 17
==========================  ======================  ======================
setup, func, SS             -9.6 ps                 +34.5 ps
hold, func, FF              +9.5 ps                 +6.4 ps
setup, shift, SS            +4.268 ns               +4.342 ns
cells after routing         60,365                  61,062
SLVT                        2.8%                    2.5%
fullest global-route gcell  96%                     99%
==========================  ======================  ======================

The refill arbiter and key store address paths, the only classes that failed in run 16, closed
without any change of their own: synthesis and the repair steps aim at 833 ps from the start, and
the key stores keep their late clock. No RTL change is needed for timing.

Power and drop were not run on this layout. The pins came from the pin placer, which placed some of
them away from the release's positions, so this layout could not have been a candidate for the
grade. Both were taken up in run 18 and in the pin copy before run 19.
