Release 4.0: clock tree and sign-off
====================================

Layout D3 of run 38 passed sign-off in a copy of the tree but for the power goal, and the project's
clock check failed on it::

   FAIL clk_slow_skew  skew 43.2 ps, limit 41.6 ps

This run records the attempts at the register skew, each taken through the flow from the clock tree
stage with ``make GRADE=1g2_slot128 finish`` and judged by ``make check-clocks``, then the sign-off of
the kept layout with ``SIGNOFF_ARGS=--record``. The trials ran in copies of the working tree, and
their databases are not kept.

Register skew
-------------

On D3 the registers span 244.9 to 288.1 ps at SS around a mean of 267.6 ps. The late end is the
merge nodes' registers (1,350 of them, mean 279.9 ps), each node's 43 behind its gate and a buffer
below it. The early end is the parent output stage's first entry (553 registers, mean 248.4 ps)
and, without any gated group, the remaining registers still span 245.8 to 284.3 ps.

=====  ==========================================================  ============  ========================
Trial  Change from D3                                              Skew at SS    Clock check
=====  ==========================================================  ============  ========================
D3     (3.0's tree settings, leaves at 50 ps of slew)              43.2 ps       skew failed
T1     the merge nodes' gates may move one net up                  61.8 ps       skew failed
T2     T1, and the output stages' entry gates tuned as well        57.2 ps       skew failed
T3     the tree builder's skew limit at 60 ps instead of 52        43.2 ps       same tree as D3
T4     leaves at the libraries' own slew target                    40.7 ps       two early macros failed
T5     T4, a macro step that lands over 30 ps past its aim gives   47.0 ps       skew failed
       way to the step below it
T6     T4, such a macro stays at its leaf (kept)                   39.3 ps       one macro failed
T7     T6 with a bound of 40 ps                                    39.7 ps       one early macro failed
T9     T7 with the macros' clock buffers at BUFx2                  45.7 ps       skew and a macro failed
T10    T7 with the macros' clock buffers at BUFx3                  42.6 ps       skew and a macro failed
=====  ==========================================================  ============  ========================

- Trials T1 and T2. Moved up, the gates loaded the nets above them, and the registers of leaves 0 and 1
  came last at 300 to 307 ps, as 2.1's trial of the same found (run 26).
- Trial T3. The builder reaches a skew of 27.3 ps by its own measure at either limit, so the limit does
  not bind.
- Trial T4. More levels in the tree balance the registers to 40.7 ps, but its nets near the root lie far
  apart in time. The early clocks of the west map store and the output buffer of the high features
  could only come from the root net, 50 and 31 ps past their aim of 90 ps before their leaf, and
  they ended 158.7 and 136.3 ps ahead of the registers' mean, beyond the check's 131.6 ps.
- Trial T5. Taking the step below the root for those two loaded the first two nets under the root, and
  the registers spread over 47.0 ps.
- Trial T6. Left at their leaves, the two macros disturb the tree least, and the registers spread over
  39.3 ps at SS and 30.3 ps at FF. The output buffer of the high features then reads 302.6 ps at SS,
  3.0 ps after the latest register, which the check does not allow for a macro at its leaf::

     FAIL clk_slow_macro  u_parent_output.u_feature_high.u_macro/clk at 302.6 ps, +17.8 ps from the mean

- Trials T7, T9 and T10. With that macro on the root net it lands 135.3 ps ahead of the mean, 3.7 ps
  beyond the bound, and slower clock buffers for the macros took the skew back over the limit.

T6 is kept (``flow/settings_1g2_slot128.tcl``, ``macro_clock_overshoot``): it meets the register
skew target of 41.6 ps, and the miss left is a macro clock pin 3.0 ps outside the registers' spread,
which the clock check reports as failed. The early macros' aim, advance and tolerance are those of
the earlier releases.

Sign-off
--------

``signoff run signoff/spu_1g2_slot128.toml --record`` on the T6 database, built in the working tree
of commit 512a0b7 with the clock tree change of commit 18f069d, alone on the machine, 22.5
minutes. Every check passed but the power goal,
which is listed, and the record was written:

.. code-block:: text

   SIGNOFF OPEN spu_1g2_slot128 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   fail power_mw: 125.17 (at most 111) [open: ...]

=============================  ==============  ==============
Figure                         3.0 (run 32)    4.0
=============================  ==============  ==============
power at the peak workload     110.94 mW       125.17 mW
setup at SS                    +31.4 ps        +34.9 ps
hold at FF                     +9.3 ps         +6.6 ps
drop, VDD and VSS              2.36%, 2.05%    1.96%, 2.06%
register skew, SS and FF       40.8, 29.7 ps   39.3, 30.3 ps
standard-cell leakage, SS      224.0 uW        182.7 uW
SLVT cells                     1,486           848
hold buffers                   4,137, 0.92 mW  2,598, 0.56 mW
cells, synthesis               46,021          45,855
=============================  ==============  ==============

The power goal stays at 111.0 mW and its miss is listed in ``signoff/pending``: the 16 macros'
Liberty power is 54.25 mW against 40.96 mW for 3.0's 12, and the standard cells draw 23.88 mW.

The project's own checks on the same database (``make GRADE=1g2_slot128`` with each target):
floorplan 64 of 64, Vt, latency (4 cycles), scan (8 chains), both reset runs, LEF, views (within
5 ps), leakage at SS (182.7 against 224.0 uW, passed), the wrong bank (fails at channel 16, as it
must) passed; the clock check failed on the one macro item above.

Targets of the release
----------------------

=================================================  ==================  ==================
Target                                             3.0                 4.0
=================================================  ==================  ==================
slot read to reducer, setup at SS and hold at FF   +435.7, +125.6 ps   +503.6, +113.9 ps
into the slot macros, setup at SS and hold at FF   +164.1, +26.0 ps    +57.5, +20.1 ps
gcell edges at capacity, low column slots / band   11 / 3              59 / 79
gcell edges at capacity, high column slots / band  0 / 0               2 / 6
fullest gcell over the slot macros                 120% (6 of 5)       200% (2 of 1),
                                                                       112% in the high column
starting utilisation (requirements: 53%)           64.44%              64.62%
=================================================  ==================  ==================

The slot-to-reducer paths had 435.7 ps of setup slack on 3.0 and have 503.6 ps on 4.0, so the banks
gave them nothing that they needed. The paths into the slot macros lost slack, because each address
and enable now reaches eight macros over 325 um instead of four. The routing stage's global route is
fuller over the low column on 4.0, where both low banks' reduced features and the sorter's cells
under the column meet the gap to the output buffer, and about as full over the high column as on
3.0. Detailed routing left no violation.

Not run
-------

Seeds other than 1; a tree with both the merge nodes' and the output stages' registers balanced by
moving their registers between leaves, which the flow has no step for.
