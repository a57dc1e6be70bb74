Release 3.2: layouts and sign-off
=================================

Release 3.2 is 3.1's function and 3.0's memories, built from synthesis in 3.0's outline (46,399
cells, 64.42% at the first floorplan). Every layout below ran the whole flow with ``make
GRADE=1g2_margin finish`` at seed 1 from that synthesis, and was judged after placement (setup, the
drop estimate at 126 mW, the tightest spot of the global route), after the tree stage (the tree's
own skew) and on the routed database (register skew by ``make check-clocks``, hold cells, slack on
the flow's extraction). Each next layout takes its change from the last one's reports. The databases
of A, C, E and F were kept outside the build folder for the reports of this run, the others were
not.

Layouts
-------

- A: 3.0's settings, unchanged.
- B: A with the dense M5 straps of 4.0 over the record macros and map stores, and the leaves at
  the libraries' own slew target with 4.0's bound on a macro's early clock.
- C: the map stores hung from the north edge and the record macros on the output buffers, dense
  straps with the record macros' middle straps kept alone in the gap over their middle, 3.0's tree,
  and the ingest unit's and the reduce columns' clock gates placed on the tree by their registers'
  arrivals.
- D: C with the tree builder's skew limit at 42 ps instead of 52. The tree stage built the same tree
  as C, 28.3 ps by its own measure, so the limit does not bind, and the run was stopped there.
- E: C without the gate tuning, and each leaf further than 10 ps from the registers' mean sized
  again after the tree stage.
- F: C's arrangement and grid with 4.0's tree settings and 3.0's gate tuning.
- G: F with a pair of both nets in the gap over each record macro's middle. This is release 3.2.

======  ============  ==========  ============  ==========  ==========  ==========  ==========
Layout  Setup,        Drop est.   Tree's own    Register    Setup and   Hold cells  SLVT cells
        placement     VDD / VSS   skew, tree    skew at SS  hold,
                                  stage                     routed
======  ============  ==========  ============  ==========  ==========  ==========  ==========
A       +51.4 ps      1.95/2.02%  28.6 ps       47.0 ps     +25.5,      2,283       735
                                                            +11.6 ps
B       +51.5 ps      1.77/1.67%  not kept      57.9 ps     +25.8,      not kept    829
                                                            +11.8 ps
C       +33.5 ps      1.91/1.43%  28.3 ps       49.1 ps     +14.7,      5,072       933
                                                            +11.7 ps
E       +33.5 ps      1.91/1.43%  28.3 ps       53.9 ps     +19.9,      4,084       843
                                                            +12.0 ps
F       +33.5 ps      1.91/1.43%  22.7 ps       29.4 ps     +25.4,      3,617       524
                                                            +11.4 ps
G       +33.5 ps      1.90/1.43%  22.7 ps       26.5 ps     +20.8,      4,088       764
                                                            +11.1 ps
======  ============  ==========  ============  ==========  ==========  ==========  ==========

Setup is at SS and hold at FF on the flow's extraction. The tightest spot of every placement's
global route was 120 to 122% of what detailed routing can fill, near the high column's inner slot
macro (254.2, 30.8 um), and of every routing stage's global route 100 to 102%. No routed layout had
a router violation.

Drop
----

A and 3.1 share 3.0's grid, and 3.1 signed off at VDD 2.36% on the low record macro (run 41). B's
estimate was the lowest, with the dense straps alone and the map stores still under the record
macros, but it was not signed off, because its tree failed. C moved the map stores north, and its
estimate moved the worst pin onto a map store at the north edge (12.1 mV).

F was signed off in full (``signoff run signoff/spu_1g2_margin.toml``): every check passed but the
lock, which failed on a comment edited in 4.0's locked settings file and since restored. It read
VDD 2.18% and VSS 1.82%, within the goal of 2.2% by 0.02 points::

   1  u_parent_output.u_record_low.u_macro       fakeram7_64x28         M1     148.595   52.176   13.727  2.18
      M5  west  x = 146.220 ... 2.375 um;  east  x = 148.908 ... 0.313 um

The cells beside the low record macro read 8.45 mV (3.1: 9.84), but the macro's own share stayed at
5.3 mV (3.1: 5.0). Its middle needed only a VSS strap, and the lone middle strap had taken the place
of the dense VDD strap in that gap, so the VDD straps nearest the middle lay 0.31 and 2.38 um away.
G puts a VSS and a VDD strap as a pair in that gap (VSS 0.167 um and VDD 0.503 um from the middle)
and keeps the dense straps in the others. ``signoff run --only power,ir`` on G read VDD 1.97% and
VSS 1.84%, the low record macro's own share 4.1 mV.

Clock tree
----------

With 3.0's tree A spread its registers over 47.0 ps, and 46.1 and 47.7 ps at seeds 2 and 3 (run
41). The early end is the ingest unit's three gates on the root net, whose leaves stand 24 to 30 ps
ahead of the mean. Their arrivals after the tree stage, on placement estimates, follow the routed
ones leaf by leaf (correlation 0.94 over 443 leaves of A), so the ends are set at the tree stage.

- B, 4.0's tree on 3.0's arrangement: 57.9 ps, the merge nodes' gated registers 12 to 13 ps after
  the mean and one ingest leaf 34 ps ahead.
- C, the ingest gates and the reduce columns' gates tuned towards the mean: 49.1 ps, with a sorter
  leaf late at +26 ps. The ingest gates came 18 to 27 ps later and took 2,360 more hold cells onto
  the paths from the ``vox_`` ports (3,515 against 1,158 on A), whose delays count from the
  registers' mean. The gate tuning is not kept.
- D: the builder's limit does not bind.
- E, leaves sized again after the tree stage: the estimate's spread fell only from 56.7 to 55.3 ps
  (88 of 280 candidate leaves resized), and the routed spread was 53.9 ps. Sizing moves a leaf by a
  few ps, against the 20 to 30 ps of the ingest subtrees, and the step is not kept.
- The tree builder's own evening of a routed tree was tried on C's routed database. It judges skew
  over every clock pin, the macros' early clocks included (179 ps on ``clk``), and it took its round
  back after setup fell to -2.6 ps and hold to -19.1 ps, so the registers' spread stayed at 49.1 ps.
- F, 4.0's tree settings with the map stores north: 29.4 ps at SS and 23.0 ps at FF, with every
  macro item of the clock check met. The tree has 601 buffers and five to seven levels against
  A's 544 and five or six, and its own skew is 22.7 ps against 28.6 ps.

Sign-off
--------

G was built again in the working tree at commit f28d895, where the routing stage's last repair runs
through its hook in ``tools/``, and its final DEF was byte-identical (sha256 3d172b1d9e62b4d5) to
that of the copy in which it was first built. ``signoff run signoff/spu_1g2_margin.toml --record``
on it, 18 minutes, with the own checks running beside it:

.. code-block:: text

   SIGNOFF PASS spu_1g2_margin: 30 passed; not applicable: antenna, levels, faults, record
   power_mw=110.97 setup_slack_ns=0.030746 hold_slack_ns=0.009208

=============================  ==============  ==============  ==============
Figure                         3.1 (run 36)    F               G, release 3.2
=============================  ==============  ==============  ==============
power at the peak workload     110.94 mW       110.89 mW       110.97 mW
setup at SS                    +31.4 ps        +37.9 ps        +30.7 ps
hold at FF                     +9.3 ps         +11.7 ps        +9.2 ps
drop, VDD and VSS              2.36%, 2.05%    2.18%, 1.82%    1.97%, 1.84%
register skew, SS and FF       40.8, 29.7 ps   29.4, 23.0 ps   26.5, 19.0 ps
standard-cell leakage, SS      224.0 uW        160.4 uW        170.4 uW
SLVT cells                     1,486           524             764
hold cells                     4,137           3,617           4,088
clock tree and gates, power    3.15 mW         3.66 mW         3.65 mW
=============================  ==============  ==============  ==============

The project's own checks on G (``make GRADE=1g2_margin`` with each target): floorplan 52 of 52
(64.42%), Vt (1.4% SLVT), clocks 34 of 34, latency (4 cycles), scan (8 chains), both reset runs,
LEF (byte-identical to 3.1's), views (within 0.7 ps), leakage at SS (170.4 against 2.1's 185.1 uW,
passed, 2.1 rebuilt byte-identical to run 40 on the way) and the ring paths (+601.6 ps) passed.

On F the map paths, at SS on the flow's extraction with the flow constraints, read +237.0 ps into the
map stores (3.1: +253.9), +306.7 ps from them to the output stage (+435.3) and +112.1 ps to the
``map_`` ports (+97.4).

4.0's gains without the slot banks
----------------------------------

================================  ==============  ==============  ==============  ==================
Figure                            3.1             4.0             3.2             Reproduced by 3.2
================================  ==============  ==============  ==============  ==================
VDD drop                          2.36%           1.96%           1.97%           yes
VSS drop                          2.05%           2.06%           1.84%           better
register skew at SS               40.8 ps         39.3 ps         26.5 ps         better
leakage at SS                     224.0 uW        182.7 uW        170.4 uW        better
SLVT cells                        1,486           848             764             better
hold cells                        4,137           2,598           4,088           no
================================  ==============  ==============  ==============  ==================

With 3.0's memories, 3.2 reproduces or betters every gain of 4.0 but the hold cells, so none of
them needed the slot banks. The drop and skew gains come from the straps, the centre arrangement
and the tree settings that 3.2 takes from 4.0. Leakage and SLVT count lie within the scatter of
placements (run 41). On the input paths 3.2 has 2,200 hold cells against 863 on 4.0 (run 41). 4.0's
ingest feature gate stood 17.6 ps ahead of the mean and its entry gates about 3 ps ahead, where 3.2's
three stand within 4 ps of it. Where the rest of the difference comes from was not traced.

3.2's settings at seeds 2 and 3
-------------------------------

G's settings were run again through routing at seeds 2 and 3 (``make GRADE=1g2_margin SEED=n``,
at low priority beside the other runs), each read on its routed database with the project's
reports of register clock arrivals, leakage, threshold counts and hold cells. These are flow runs,
not sign-off runs, and the clock check itself was not run on them.

=============================  ==============  ==============  ==============
Figure                         G, seed 1       seed 2          seed 3
=============================  ==============  ==============  ==============
register skew at SS            26.5 ps         42.7 ps         30.2 ps
setup at SS, flow extraction   (signed off     +0.6 ps         +28.0 ps
                               +30.7 ps)
standard-cell leakage, SS      170.4 uW        184.5 uW        164.6 uW
SLVT cells                     764             963             528
hold cells                     4,088           3,781           3,610
=============================  ==============  ==============  ==============

At seed 2 the registers spread over 42.7 ps, over the clock check's 41.6 ps. The late end is the
gather unit's gates of ``u_column_high`` (+20 ps from the mean) and sorter leaves (+14 ps), the
early end the output stage's entry gate (-13.5 ps) and the ingest unit's second entry gate (-12.8
ps). The same settings therefore keep the registers within 41.6 ps at two seeds of three, and
leakage stays under 2.1's 185.1 uW at all three, at seed 2 by 0.6 uW. The shipped database is seed
1's; a placement at another seed would have to be judged on its own clock check before it could stand in for it.

Not run
-------

- One placement of each of the layouts A to F was made. The scatter of 3.0's settings over seeds
  is in run 41, and that of G's above; the seed runs were not signed off.
- B was not signed off, and its hold cells were not counted before its database was replaced.
