Grade 1.2 GHz: release 1.1 timed at 833 ps
==========================================

Before any change for the 1.2 GHz grade we timed the routed database of release 1.1 with the
grade's constraints (``constraints/spu_1g2_func.sdc``, the release's with the core period at
833 ps) and ran sign-off's parasitics, slack, electrical, power and drop checks on it, with the
files of commit d828538::

   signoff run signoff/spu_1g2.toml -D build=build/spu_eco1 --only parasitics,slack,electrical,power,ir

Sign-off's verdict on those checks::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.009559 ns (at least 0), u_sort.u_refill.store_grant_last[11]$_SDFF_PP0_/QN
         to u_sort.g_store[0].u_store.u_macro/addr_in[1]; 10 of 27535 endpoints miss, by 0.04267 ns in all
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=114.61 period_ns=0.833 setup_slack_ns=-0.009559 hold_slack_ns=0.009535

The paths by class come from ``make GRADE=1g2 class-slack CLASS_DATABASE=build/spu_eco1/5_final.odb``
(commit 76d0e17), which times the database with the flow's own extraction. That reads 8 ps worse
than sign-off here (-17.5 against -9.6 ps). Each class counts its failing endpoints and those
within 100 ps.

====================  =======  ===========  ==========  ==================================================
Class (setup, SS)     Failing  Within 100   Worst       Worst path
====================  =======  ===========  ==========  ==================================================
refill arbiter        12       97           -17.5 ps    ``u_sort.u_refill.store_grant_last[11]`` to key
                                                        store 0 ``addr_in[7]``
macro address, data   4        44           -17.1 ps    leaf 12's ``remaining[1]`` to key store 1
                                                        ``addr_in[6]``
merge node            0        599          0.0 ps      leaf 13's queue entry to tree node 13's record
feature reduction     0        40           +78.5 ps    the low column's running maximum
port                  0        14           +33.0 ps    ``par_ready`` to an output stage's clock gate
other                 1        2,668        -2.4 ps     leaf 0's queue entry to leaf 1's head mark
====================  =======  ===========  ==========  ==================================================

Hold at FF fails nowhere (worst +10.1 ps in the flow's timer, +9.5 ps in sign-off's), and scan
shift passes at both corners (setup +4.268 ns at SS). The failing paths are the ones that set the
release's own worst slack, the refill counts and grants through the arbiter to a key store's address,
so 56 ps less period leaves them about 10 ps short and moves nothing else near failing.

Power on the peak workload is 114.61 mW at SS (107.49 mW at 889 ps): 47.00 mW of the macros'
stated figures, 41.17 mW of their Liberty power and 26.44 mW in the standard cells (``flow/power_split.py``
on sign-off's instance powers). The drop grows with it:

====  ===================================================  ========  =======
Rail  Worst point                                          Drop      Limit
====  ===================================================  ========  =======
VDD   ``u_parent_output.u_record_high`` at (216.7, 47.4)   14.7 mV   2.33%
VSS   ``u_parent_output.u_record_high`` at (216.7, 47.0)   15.1 mV   2.40%
====  ===================================================  ========  =======

VSS is on the limit. The cells around the record macro read about 6 mV, so 9 mV of the drop lies
between the grid and the macro's pin. Sign-off's current map shows the macro's current leaving the
middle of its M4 supply stripes and running 0.8 um along them to the nearest M5 strap, each stripe
segment carrying about 0.9 mA through about 4 ohm. The fix follows in run 18.
