Tarim-SPU integration notes
===========================

The NPU places four Tarim-SPU units, one per sparse-convolution cluster. Each sits in the channel
between its cluster's gather unit to the north and its convolution array to the south, and the
four are joined on the west edge by the register ring. Ports, registers and bounds are specified
in *Tarim-SPU interface*.

Hand-off views
--------------

``make views`` builds every view into ``build/spu`` from the routed database. The timing models are
written one mode and one corner to a session, from the extracted parasitics and without port
drivers, so that no corner's delays and no driver on ``clk`` enter another model's arcs.

=======  ============================================  =====================================================
View     File                                          Content
=======  ============================================  =====================================================
GDS      ``5_final.gds``                               layout with the cells' and macros' layouts merged
LEF      ``5_final.lef``                               abstract for the chip's floorplan
Liberty  ``spu_func_ss.lib``, ``spu_func_ff.lib``      timing model, functional mode, SS 0.63 V 100 C and FF
Liberty  ``spu_shift_ss.lib``, ``spu_shift_ff.lib``    timing model, scan shift, SS and FF
netlist  ``5_final.v``                                 routed netlist with the stitched chains
SPEF     ``5_final_slow.spef``, ``5_final_fast.spef``  extracted parasitics of each RC corner
SDC      ``spu_func.sdc``, ``spu_shift.sdc``           constraints of each mode for the routed netlist
=======  ============================================  =====================================================

``make views-commit`` copies the four timing models into ``views/`` and the pin table below into these
notes, and the sign-off holds both equal to what ``make views`` builds. The copies must be
refreshed whenever the database is rebuilt.

The figures in the release sections below are those of each release's shipped database, at the
commit that names the release. The macros' setup and hold checks carry their 10% derate from run 44
on, and it reaches synthesis, so the current commit builds every release into a new database with
the same pins. The models in ``views/`` are those of the new databases, and run 44 gives their
figures and the shipped databases' timing with the derate.

- The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes over none of
  them. Signal pins sit on the die edge under the obstruction, and the supply pins are the block's
  61 VDD and 61 VSS straps on M9, where the bumps land. The M8 mesh is inside the obstruction.
- The models' setup and hold arcs include the block's 5% OCV derates. Their clock-to-output arcs do
  not, and take the chip's own cell derate like any other cell.
- Each SDC is the mode as the sign-off reads it, with drivers, loads and derates. Port delays are
  referred to the clock pin of the register nearest the mean clock arrival at both corners, so the
  SDCs apply to the routed netlist and its parasitics only, and not to the models.

``make check-lef`` holds the abstract to the pin sides of *Tarim-SPU interface*, the pin layers of
the flow's settings, a supply pin on every M9 strap of the routed DEF and an obstruction over M1 to
M7. ``make check-views`` times a small top (``tests/cases/spu_wrapper.v``), in which registers drive
and take 33 ports of all five groups, once with the abstract and the models and once with the routed
netlist and its SPEF, in both modes at both corners, and fails where a slack differs by more than 5
ps. The wrapper takes every net that crosses the block's edge whole from the block's port net
(``checks/views_port_spef.py``), so that the flat view keeps the wire from each pin to the first
cell inside. On the release database (run 11) the largest difference was 1.7 ps: the models gave
up to 1.7 ps more hold slack on ``scan_in`` and up to 0.6 ps less slack elsewhere, so we recommend
2 ps of margin at the chip, or flat timing. None of the compared paths passes an SRAM. Paths through the SRAMs
rest on their typical-only views, whose delays and setup and hold checks are derated by 10% at both
corners, and every figure that rests on them is an estimate.

Release 1.1
-----------

Release 1.1 is release 1.0 with the REVISION register added by a metal-only change (*Tarim-SPU
specification*, section "Revision register"). ``make ECO_NAME=eco1 views`` builds its views into
``build/spu_eco1`` from the release's routed database, and ``make ECO_NAME=eco1 views-commit`` keeps
its timing models in ``views/eco1/``. Release 1.0 stays buildable, and its views and models are
unchanged. Against 1.0 the views of 1.1 differ as follows.

=======  ==========================================================================================
View     Difference from release 1.0
=======  ==========================================================================================
GDS      wires and vias of 44 nets on M1 to M7 and V1 to V6. The cells, their places, V7, M8, V8
         and M9 are the same.
LEF      none, since the pins and the obstructions are the same
Liberty  the setup and hold arcs of ``ring_in_valid``, ``ring_in_data[0]`` and ``ring_in_data[8]``,
         whose paths now pass the revision decoder or its OR gates, by up to 90 ps at SS and 40 ps
         at FF. The ring clock's minimum period, now set by the decoder's path, rises from 895 to
         955 ps at SS, against its 4.0 ns. Every other arc moves by less than 0.6 ps.
netlist  19 spare gates connected to new nets, and the D inputs of ``ring_out_data[0]`` and ``[8]``
SPEF     the 44 rerouted nets
SDC      the ring ports' delays refer to another ring register near the mean arrival of the ring
         clock, whose mean moved by a fraction of a picosecond
=======  ==========================================================================================

``make ECO_NAME=eco1 check-lef check-views`` holds the 1.1 abstract and models to the same rules.
On the 1.1 database (run 13) the largest difference between the models and the routed netlist was
1.7 ps, on ``scan_in`` at FF, as for release 1.0.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the same unit laid out again for a core clock of 833 ps (*Tarim-SPU specification*,
section "Speed grade 1.2 GHz"). Its outline, pins and bump sites are those of release 1.1, so the
NPU floorplan takes either grade in the same place with the same bump table. ``make GRADE=1g2
views`` builds its views into ``build/spu_1g2`` from its own synthesis, and ``make GRADE=1g2
views-commit`` keeps its timing models in ``views/1g2/``. Against 1.1 its views differ as follows.

=======  ==========================================================================================
View     Difference from release 1.1
=======  ==========================================================================================
GDS      every cell and wire below M9, and three more M5 straps over the two output record
         macros with their vias. The macros, M9, the pins and the outline are the same.
LEF      the obstructions follow the new wiring. The pins, their layers and boxes, and the supply
         pins on the M9 straps are the same, and the pin table below holds for both.
Liberty  ``clk`` at 833 ps: its minimum period at SS falls from 850.7 to 808.3 ps. Input setup
         arcs move by -115 to +130 ps and output arcs by -73 to +55 ps at SS, as the paths behind
         each pin are new. The ring inputs lose up to 115 ps of setup, since the revision value
         now comes from eight inverters rather than the spare decoder of 1.1, and the ring
         clock's minimum period falls from 955.4 to 919.1 ps.
netlist  a new synthesis at 833 ps, 46,287 cells and 12 macros, with the eight revision inverters
         ``u_ring_node.u_revision_bit<k>.u_revision_inverter``
SPEF     new throughout
SDC      the grade's constraints (``constraints/spu_1g2_func.sdc``), the same port budgets in ps
         against an 833 ps clock, and the shift mode as before
=======  ==========================================================================================

``make GRADE=1g2 check-lef check-views`` holds the 2.0 abstract and models to the same rules. On the
2.0 database (run 20) the largest difference between the models and the routed netlist was 0.6 ps.

REVISION reads 0x00000200: base layers 2 and metal revision 0. Each bit of [7:0] comes from its own
inverter, whose input sits on a tie-high net, and a metal-only change sets a bit by moving that input
to the tie-low net of a spare group (*Tarim-SPU specification*, section "Revision register").

The handshakes of *Tarim-SPU interface*, section "Crossings", keep their bounds in ring and core
cycles. With C at 0.833 ns they are, with and without the allowance for metastability:

=========================================  ===========  =================
Bound                                      Release 2.0  Releases 1.0, 1.1
=========================================  ===========  =================
stride propagation, 8R + 12C               42.0 ns      42.7 ns
the same without metastability, 6R + 9C    31.5 ns      32.0 ns
strides after a core reset, 12R + 13C      58.8 ns      59.6 ns
snapshot age, 12R + 11C                    57.2 ns      57.8 ns
the same without metastability, 9R + 9C    43.5 ns      44.0 ns
first snapshot after reset, 20C + 4R       32.7 ns      33.8 ns
=========================================  ===========  =================

Power at 833 ps comes from the same workload (``test=workload``, seed 1) at the grade's period,
averaged from 293.6 to 2466.9 ns, at SS (run 20). The macros' stated figures are the
specification's at 833 ps, 6.41 mW per 256x256 and 2.67 mW per smaller macro.

====================================  =========  ========  =====
Group                                 Instances  mW        Share
====================================  =========  ========  =====
macros, the specification's figures   12         47.00     41.4%
macros, their Liberty power           12         41.03     36.1%
registers                             12,898     11.08     9.7%
logic and repair                      37,602     8.38      7.4%
clock tree and clock gates            565        3.86      3.4%
hold buffers                          3,244      1.16      1.0%
port buffers                          1,137      1.11      1.0%
total                                            113.62
====================================  =========  ========  =====

====  ==========  ==================  ===================================  ================
Rail  Worst drop  Share of 0.63 V     Where                                At 1.25 x peak
====  ==========  ==================  ===================================  ================
VDD   14.0 mV     2.22% (limit 2.4%)  ``u_record_low`` supply pin,          2.78% (limit 3%)
                                      (181.0, 47.4)
VSS   12.3 mV     1.96% (limit 2.4%)  ``u_record_high`` supply pin,         2.44% (limit 3%)
                                      (216.7, 47.0)
====  ==========  ==================  ===================================  ================

The drop is lower than release 1.1's at more power, because each record macro has an M5 strap of
each net near the middle of its supply stripes, where sign-off draws its current (runs 18 and 20).

The grade keeps the release's 52 spare groups on the grid and adds 14 around the ring node and the
control units, named ``spare_<unit>_<index>``. The table lists every group of the routed grade by
its distance from the middle of the ring node's cells, generated by ``make GRADE=1g2 spare-table``.
Seven groups lie within 25 um of the ring node, against three in release 1.1, so a later metal
change of a ring register or a revision bit finds its gates and tie-low nets close by.

.. include:: spare_table_1g2.rst

Release 2.1, the 1.2 GHz grade for power
----------------------------------------

Release 2.1 is the 1.2 GHz grade laid out again from synthesis for less power at the peak workload
(*Tarim-SPU specification*, section "Release 2.1, power"). Function, ports, port budgets, period,
outline, pins, pin order and bump sites are those of release 2.0, which sign-off's ``frozen`` check
holds against 2.0's routed DEF, so the NPU floorplan takes 2.1 in 2.0's place with the same bump
table and pin table. ``make GRADE=1g2_lp views`` builds its views into ``build/spu_1g2_lp``, and
``make GRADE=1g2_lp views-commit`` keeps its timing models in ``views/1g2_lp/``.

=======  ==========================================================================================
View     Difference from release 2.0
=======  ==========================================================================================
GDS      every cell and wire below M9. The macros, M9, the grid's straps over the record macros,
         the pins and the outline are the same.
LEF      the obstructions follow the new wiring; the pins, their layers and boxes and the supply
         pins are the same.
Liberty  ``clk``'s minimum period at SS moves from 808.3 to 810.1 ps (2.0 and 2.1 both run at
         833 ps), and ``ring_clk``'s from 919.1 to 831.3 ps. At SS the input setup arcs move by
         -130 to +60 ps and the output arcs by -58 to +45 ps. The input hold arcs rise, by up to
         +79 ps at SS and +31 ps at FF on the functional inputs (``vox_coord``, ``vox_valid``,
         ``vox_feat``, ``par_ready``, ``map_ready``) and by up to +115 and +51 ps on
         ``scan_in``, because the paths from the inputs keep one hold cell where 2.0 had two or
         three. At FF the largest input hold arc is 136.1 ps (``map_ready``) against 122.6 ps
         (``scan_in[6]``) in 2.0. The block still meets hold against the same port budgets, but a
         top that drove these inputs with 2.0's hold margin of its own has up to 31 ps less at FF
         on the functional inputs.
netlist  a new synthesis at 833 ps, 46,022 cells and 12 macros, with 38 more clock gates
         (``u_sort.u_tree.g_node[*].u_node.u_out_gate`` and ``u_second_gate``,
         ``u_counters.g_counter[*].u_count_gate``, ``u_counter_crossing.u_snapshot_gate``) and the
         same eight revision inverters
SPEF     new throughout
SDC      2.0's constraints, unchanged (``constraints/spu_1g2_func.sdc`` and the shift mode)
=======  ==========================================================================================

REVISION reads 0x00000300: base layers 3 and metal revision 0, with bits [7:0] from the same eight
inverters on tie-high nets as in 2.0, so a metal-only change sets them in the same way. One TIEHI
cell drives all eight inputs. A trial of such a change on 2.1's database, made in a copy outside
the project and not shipped (run 30), moved bit 0's input to the tie-low net of ``spare_1_0``, 4.7
um away: two nets were routed again, on M1 to M5 and V1 to V4, so such a change renews those 9
masks, and that copy's sign-off gave 2.1's timing, power and drop with no cell added, moved or
resized.

Power comes from the same workload as 2.0's (``test=workload``, seed 1, 833 ps, averaged from 293.6
to 2466.9 ns, SS), with the same stated macro figures (run 27):

====================================  ==========  ==========  ==========  ==========
Group                                 2.0 cells   2.0 mW      2.1 cells   2.1 mW
====================================  ==========  ==========  ==========  ==========
macros, the specification's figures   12          47.00       12          47.00
macros, their Liberty power           12          41.03       12          41.06
registers                             12,898      11.08       12,898      9.69
logic and repair                      37,602      8.38        37,564      8.25
clock tree and clock gates            565         3.86        607         3.37
hold buffers                          3,244       1.16        2,685       0.35
port buffers                          1,137       1.11        1,131       1.01
total                                             113.62                  110.73
====================================  ==========  ==========  ==========  ==========

====  ==========  ==================  ===================================
Rail  Worst drop  Share of 0.63 V     Where
====  ==========  ==================  ===================================
VDD   13.9 mV     2.20% (2.0: 2.22%)  ``u_record_low`` supply pin, (181.0, 47.4)
VSS   12.2 mV     1.94% (2.0: 1.96%)  ``u_record_high`` supply pin, (216.7, 47.0)
====  ==========  ==================  ===================================

Leakage of the standard cells, from each instance's Liberty figure (``make GRADE=1g2_lp leakage``):

======  ==========  ==========
Corner  2.0, uW     2.1, uW
======  ==========  ==========
SS      216.6       185.1
FF      15.1        12.5
======  ==========  ==========

The handshake bounds and the clocks and resets are those of release 2.0. The spare groups are 2.0's
66, placed again with the new layout; six lie within 25 um of the ring node (2.0: seven). The table
is generated by ``make GRADE=1g2_lp spare-table``.

.. include:: spare_table_1g2_lp.rst

Release 3.0, the compact outline
--------------------------------

Release 3.0 is release 2.1 laid out again from synthesis for a smaller place in the NPU floorplan
(*Tarim-SPU specification*, section "Release 3.0, compact outline"). Function, ports, pin sides and
pin order, port budgets, period and the sign-off constraints are those of 2.1, and sign-off's
``frozen`` check holds the ports and their order on each edge against 2.1's routed DEF. The die is
345.870 x 115.290 um (39,875 um²), and the pins, the macros, the grid and the bump table are 3.0's
own. ``make GRADE=1g2_compact views`` builds its views into ``build/spu_1g2_compact``, and ``make
GRADE=1g2_compact views-commit`` keeps its timing models in ``views/1g2_compact/`` and its pin table
in ``doc/pin_table_1g2_compact.rst``.

=======  ==========================================================================================
View     Difference from release 2.1
=======  ==========================================================================================
GDS      a new outline, 35.64 um narrower and 11.88 um lower, with every cell, macro, strap and wire
         placed again. M8 and M9 keep their widths and pitches from the die's origin.
LEF      the new outline and obstructions. Every pin keeps its edge, layer, box and place in the
         order of 2.1. The pins over each span between the slot macros' edges moved with it, by
         -8.832 to -26.688 um on the north and south edges, and the west pins spread over 109.1 um
         instead of 121.0 um (table below).
Liberty  ``clk``'s minimum period at SS moves from 810.1 to 812.2 ps, and ``ring_clk``'s from 831.3
         to 922.1 ps. At SS the input setup arcs move by -64 to +97 ps and the output arcs by
         -149 to +58 ps, most of the outputs earlier on the shorter wires to the south edge. The
         input hold arcs move by -82 to +38 ps at SS and -34 to +15 ps at FF.
netlist  a new synthesis at 833 ps, 46,021 cells and 12 macros, with 2.1's clock gates and the same
         eight revision inverters
SPEF     new throughout
SDC      2.0's constraints, unchanged (``constraints/spu_1g2_func.sdc`` and the shift mode)
=======  ==========================================================================================

The largest input hold arc of each functional input group at FF, in ps, in the three 1.2 GHz
releases, as the timing models give it (the largest value of the arc's tables):

==============  ==========  ==========  ==========
Inputs          2.0         2.1         3.0
==============  ==========  ==========  ==========
``map_ready``   106.7       137.0       117.7
``par_ready``   104.6       134.8       116.9
``rst_n``       100.9       113.1       98.9
``vox_coord``   117.0       133.9       124.8
``vox_feat``    114.8       131.9       127.4
``vox_last``    108.0       121.3       117.6
``vox_valid``   102.6       133.2       120.8
``scan_in``     122.6       135.5       119.2
==============  ==========  ==========  ==========

A top that drove these inputs with 2.0's hold margin of its own has up to 18 ps less at FF on 3.0
(``vox_valid``), against up to 31 ps less on 2.1.

REVISION reads 0x00000400: base layers 4 and metal revision 0, with bits [7:0] from the same eight
inverters on tie-high nets.

Power comes from the same workload as 2.0's and 2.1's (``test=workload``, seed 1, 833 ps, averaged
from 293.6 to 2466.9 ns, SS), with the same stated macro figures (run 32):

====================================  ==========  ==========  ==========  ==========
Group                                 2.1 cells   2.1 mW      3.0 cells   3.0 mW
====================================  ==========  ==========  ==========  ==========
macros, the specification's figures   12          47.00       12          47.00
macros, their Liberty power           12          41.06       12          40.96
registers                             12,898      9.69        12,894      9.80
logic and repair                      37,564      8.25        36,813      7.94
clock tree and clock gates            607         3.37        660         3.15
hold buffers                          2,685       0.35        4,137       0.92
port buffers                          1,131       1.01        1,135       1.17
total                                             110.73                  110.94
====================================  ==========  ==========  ==========  ==========

====  ==========  ==================  ===================================
Rail  Worst drop  Share of 0.63 V     Where
====  ==========  ==================  ===================================
VDD   14.9 mV     2.36% (2.1: 2.20%)  ``u_record_low`` supply pin, (163.2, 47.4)
VSS   12.9 mV     2.05% (2.1: 1.94%)  ``u_record_high`` supply pin, (198.8, 47.0)
====  ==========  ==================  ===================================

At 1.25 times the peak the drop is 2.95% on VDD, under the specification's 3%.

Leakage of the standard cells, from each instance's Liberty figure (``make GRADE=1g2_compact
leakage``), reported against 2.1's:

======  ==========  ==========
Corner  2.1, uW     3.0, uW
======  ==========  ==========
SS      185.1       224.0
FF      12.5        16.9
======  ==========  ==========

3.0 has 1,486 SLVT cells against 2.1's 930, which draw 102.5 against 56.4 uW at SS.

The feeding bumps are 2.1's 14 sites with the same nets and strap crossings:

.. include:: bump_table_1g2_compact.rst

The spare groups follow 2.0's rule on the new core: 62 groups, seven within 25 um of the ring node.
The table is generated by ``make GRADE=1g2_compact spare-table``.

.. include:: spare_table_1g2_compact.rst

Release 3.0's pins, generated from its abstract as for the earlier releases:

.. include:: pin_table_1g2_compact.rst

Release 3.1, input stalls by metal change
-----------------------------------------

Release 3.1 is release 3.0 with one change of function made on 3.0's routed database by rewiring
spare gates, so that 3.0's base-layer masks are kept (*Tarim-SPU specification*, section "Release
3.1, input stalls"). INPUT_STALLS no longer counts the cycles after a core reset in which the core
waits for its strides, and REVISION reads 0x00000401 (*Tarim-SPU interface*, section "Register
map"). A driver that reads INPUT_STALLS across a core reset sees 1 for a wait with ``vox_valid``
held high, where 3.0 counts every cycle of the wait. ``make GRADE=1g2_compact ECO_NAME=eco2 views``
builds its views into ``build/spu_1g2_compact_eco2`` from 3.0's routed database, and ``make
GRADE=1g2_compact ECO_NAME=eco2 views-commit`` keeps its timing models in ``views/1g2_compact_eco2/``.

The change script (``eco/eco2.tcl``) finds every cell and net by query and reports each choice
(run 35):

================================  ================================================================
Item                              Taken
================================  ================================================================
event register                    ``u_ingest.event_input_stall``, D input moved to the NOR2 output
gates                             ``spare_1_3_inverter`` on the old D net and ``spare_1_3_nor`` of
                                  its output and the stride register's QN net, 8.8 and 8.5 um from
                                  the event register
why ``spare_1_3``                 the free group whose tie cell stands nearest to the event
                                  register, 8.9 um (next ``spare_0_3``, 14.9 um)
left in ``spare_1_3``             its NAND2 and second inverter, still on its tie net
revision inverter                 ``u_ring_node.u_revision_bit0.u_revision_inverter``, input moved
                                  from the tie-high net of all eight inverters to ``spare_1_0_low``
why ``spare_1_0``                 the free group whose tie cell stands nearest to the inverter,
                                  8.8 um (next ``spare_0_0``, 15.1 um); its gates stay free
================================  ================================================================

Seven nets are rewired. The event register's old D net and the group's tie net lose pins, and the
router's incremental session takes off only the wires that reached them (57 of the D net's 59
pieces stay). The stride register's QN net and ``spare_1_0_low`` gain a branch, and two nets are
new:

=======================  ========================================  =============================
Net                      Change                                    Wires after the change
=======================  ========================================  =============================
``net1387``              old D net, now to the spare inverter      M1 to M5, as on 3.0
``eco2_event_n``         new, inverter to NOR2                     M1 to M3
``eco2_event``           new, NOR2 to the event register           M1 to M5
``_012823_``             stride register's QN, gains the NOR2      M1 to M4, as on 3.0
``spare_1_3_low``        group's tie net, loses three inputs       M1 to M3, as on 3.0
``_047224_``             tie-high net, loses bit 0's inverter      M1 to M3, as on 3.0
``spare_1_0_low``        tie-low net, gains bit 0's inverter       M1 to M5 (3.0: M1 to M3)
=======================  ========================================  =============================

The changed wires and vias lie on M1 to M5 and V1 to V4, so 3.1 renews those 9 masks and keeps V5
to M9 and every base layer, which sign-off's ``frozen`` check holds against 3.0's routed database.
Drawn whole on the release's layers, as release 1.1's change was, the same seven nets took M6 and
M7 and renewed 13 masks (run 35).

=======  ==========================================================================================
View     Difference from release 3.0
=======  ==========================================================================================
GDS      wires and vias of the seven nets on M1 to M5 and V1 to V4. The cells, their places, V5 to
         M9 and the base layers are the same.
LEF      none (the abstract is byte-identical)
Liberty  every arc within 0.02 ps of 3.0's in both modes at both corners. The event register's
         path from ``vox_valid`` keeps +65.9 ps at SS and is not the worst of that input.
netlist  ``spare_1_3_inverter`` and ``spare_1_3_nor`` connected, the event register's D input and
         bit 0's inverter input moved
SPEF     the seven nets
SDC      3.0's constraints. The written SDC's port delays refer to another register near the mean
         clock arrival, which moved by a fraction of a picosecond.
=======  ==========================================================================================

Sign-off measured 3.1's database again with 3.0's workload and figures (run 36): 110.94 mW at the
peak workload at SS, as 3.0, a drop of 2.36% on VDD and 2.05% on VSS at the same macro pins as 3.0
(2.95% and 2.56% at 1.25 times the peak), setup +31.4 ps at SS and hold +9.3 ps at FF, register skew
40.8 ps, and standard-cell leakage of 224.0 uW at SS and 16.9 uW at FF, 3.0's cells. The input hold
arcs are 3.0's.

A later metal-only change on 3.1 finds ``spare_1_3`` no longer free by the same rule, though its
NAND2 and second inverter can still be taken by name. For metal change 2 (0x00000402) it moves bit
0's inverter input back to a tie-high net and bit 1's to a tie-low net.

Release 4.0, the slot banks
---------------------------

Release 4.0 is release 3.1's function, INPUT_STALLS included, built again from synthesis with the
feature slots in eight 256x128 macros (*Tarim-SPU specification*, section "Release 4.0, slot banks").
It takes 3.1's place in the NPU floorplan: ports, pin shapes, pin order, outline and bumps are 3.1's,
which sign-off's ``frozen`` check holds against 3.1's routed DEF, and the port budgets, period and
sign-off constraints are those of the 1.2 GHz grade. REVISION reads 0x00000500, base layers 5 and
no metal change, with bits [7:0] from the same eight inverters on tie-high nets. ``make
GRADE=1g2_slot128 views`` builds its views into ``build/spu_1g2_slot128``, and ``make
GRADE=1g2_slot128 views-commit`` keeps its timing models in ``views/1g2_slot128/``. Its pin table is
3.0's (``doc/pin_table_1g2_compact.rst``), which sign-off's ``rebuilt`` check compares with 4.0's own.

The block holds 16 macros instead of 12. The macros lie under the abstract's obstruction of M1 to
M7 like the rest of the block, so the top sees no change for them:

======================  =================  ====================================================
Macros                  Master             Place
======================  =================  ====================================================
slot banks, 8           fakeram_256x128    four in each column, y = 29.088 um (floorplan notes,
                                           section "Slot banks")
output buffers, 2       fakeram7_64x256    on the south edge, as on 3.0 relative to the centre
record macros, 2        fakeram7_64x28     on top of the output buffers (3.0: on the map stores)
key stores, 2           fakeram_256x64     on the north edge, as on 3.0
map stores, 2           fakeram7_256x32    on the north edge against the key stores' backs
                                           (3.0: on the south edge)
======================  =================  ====================================================

=======  ==========================================================================================
View     Difference from release 3.1
=======  ==========================================================================================
GDS      16 macros placed again, every cell, strap and wire its own. The grid is 3.0's, with M5
         straps in every gap between core straps over the record macros and the map stores. M8 and
         M9 are unchanged.
LEF      none (the abstract is byte-identical to 3.1's)
Liberty  ``clk``'s minimum period at SS moves from 812.2 to 804.9 ps and ``ring_clk``'s from 922.1
         to 896.8 ps. The clock's insertion delay is about 44 ps longer (mean 284.8 against 241.1
         ps at SS), so at SS the input setup arcs move by -131 to +31 ps and the output arcs by
         -122 to +135 ps, and the input hold arcs grow (table below).
netlist  a new synthesis at 833 ps, 45,855 cells and 16 macros, with the same clock gates and
         revision inverters
SPEF     new throughout
SDC      2.0's constraints, unchanged (``constraints/spu_1g2_func.sdc`` and the shift mode)
=======  ==========================================================================================

The largest input hold arc of each functional input group at FF, in ps, as the timing models give
it:

==============  ==========  ==========
Inputs          3.0, 3.1    4.0
==============  ==========  ==========
``map_ready``   117.7       127.7
``par_ready``   116.9       127.8
``rst_n``       98.9        135.3
``vox_coord``   124.8       145.2
``vox_feat``    127.4       149.9
``vox_last``    117.6       139.2
``vox_valid``   120.8       117.9
``scan_in``     119.2       139.3
==============  ==========  ==========

A top that drove these inputs with 3.0's hold margin needs up to 36 ps more at FF on 4.0
(``rst_n``), and 22 ps more on ``vox_feat``.

Power comes from the same workload as 3.0's (``test=workload``, seed 1, 833 ps, averaged from 293.6
to 2466.9 ns, SS), with each 256x128 macro at its stated 3.21 mW (run 39):

====================================  ==========  ==========  ==========  ==========
Group                                 3.0 cells   3.0 mW      4.0 cells   4.0 mW
====================================  ==========  ==========  ==========  ==========
macros, the specification's figures   12          47.00       16          47.04
macros, their Liberty power           12          40.96       16          54.25
registers                             12,894      9.80        12,882      9.74
logic and repair                      36,813      7.94        37,025      8.59
clock tree and clock gates            660         3.15        725         3.83
hold buffers                          4,137       0.92        2,598       0.56
port buffers                          1,135       1.17        1,151       1.16
total                                             110.94                  125.17
====================================  ==========  ==========  ==========  ==========

Each macro instance draws 3.36 mW of Liberty power whatever its size, its clock pin energy and
leakage, so the four more instances add 13.3 mW, and 4.0 misses the power goal of 111.0 mW by
14.2 mW. Its standard cells draw 23.88 mW against 3.0's 22.98 mW.

====  ==========  ==================  ========================================
Rail  Worst drop  Share of 0.63 V     Where
====  ==========  ==================  ========================================
VDD   12.3 mV     1.96% (3.1: 2.36%)  ``u_record_high`` supply pin, (207.7, 52.2)
VSS   13.0 mV     2.06% (3.1: 2.05%)  ``u_record_low`` supply pin, (154.4, 51.8)
====  ==========  ==================  ========================================

At 1.25 times the peak the drop is 2.45% on VDD and 2.58% on VSS, under the specification's 3%.
The record macros moved onto the output buffers, 5 um nearer the bump row at y = 75 um than on 3.0,
and the M5 straps over them and the map stores doubled in number, in pairs of one net.

Leakage of the standard cells (``make GRADE=1g2_slot128 check-leakage``), held at SS to 3.0's:

======  ==========  ==========
Corner  3.0, uW     4.0, uW
======  ==========  ==========
SS      224.0       182.7
FF      16.9        12.0
======  ==========  ==========

4.0 has 848 SLVT cells against 3.0's 1,486, which draw 51.5 against 102.5 uW at SS.

Release 3.2, margin
-------------------

Release 3.2 is release 3.1's function, INPUT_STALLS included, built again from synthesis with 3.0's
12 macros (*Tarim-SPU specification*, section "Release 3.2, margin"), and the release that takes
3.1's place. Ports, pin shapes, pin order, outline and bumps are 3.1's, which sign-off's ``frozen``
check holds against 3.1's routed DEF, and the port budgets, period and sign-off constraints are
those of the 1.2 GHz grade. REVISION reads 0x00000600, base layers 6 and no metal change. ``make
GRADE=1g2_margin views`` builds its views into ``build/spu_1g2_margin``, and ``make GRADE=1g2_margin
views-commit`` keeps its timing models in ``views/1g2_margin/``. Its pin table is 3.0's
(``doc/pin_table_1g2_compact.rst``), and its abstract is byte-identical to 3.1's.

Four macros move inside the obstruction, which the top does not see:

======================  =================  ====================================================
Macros                  Master             Place
======================  =================  ====================================================
map stores, 2           fakeram7_256x32    on the north edge against the key stores' backs
                                           (3.1: on the south edge, under the record macros)
record macros, 2        fakeram7_64x28     on top of the output buffers (3.1: on the map stores)
other 8                                    as on 3.1
======================  =================  ====================================================

=======  ==========================================================================================
View     Difference from release 3.1
=======  ==========================================================================================
GDS      every cell, strap and wire its own. The grid is 3.0's, with an M5 strap in every gap
         between core straps over the record macros and the map stores and a pair of both nets over
         each record macro's middle. M8 and M9 are unchanged.
LEF      none (byte-identical to 3.1's)
Liberty  ``clk``'s minimum period at SS stays at 812.3 ps (3.1: 812.2) and ``ring_clk``'s moves from
         922.1 to 881.1 ps. The clock's insertion delay is about 16 ps longer (mean 257.0 against
         241.1 ps at SS), so at SS the input setup arcs move by -68 to +107 ps and the output arcs
         by -98 to +156 ps.
netlist  a new synthesis at 833 ps, 46,399 cells and 12 macros, with the same clock gates and
         revision inverters
SPEF     new throughout
SDC      2.0's constraints, unchanged
=======  ==========================================================================================

The largest input hold arc of each functional input group at FF, in ps, as the timing models give
it:

================  ==========  ==========
Inputs            3.1         3.2
================  ==========  ==========
``map_ready``     117.7       121.2
``par_ready``     116.9       114.5
``rst_n``         98.9        107.0
``ring_rst_n``    29.6        40.9
``vox_coord``     124.8       132.4
``vox_feat``      127.4       137.3
``vox_last``      117.6       126.7
``vox_valid``     120.8       115.1
``scan_in``       119.2       123.9
================  ==========  ==========

A top that drove these inputs with 3.1's hold margin needs up to 11 ps more at FF on 3.2
(``ring_rst_n``), and 10 ps more on ``vox_feat``. No port path ends at a macro, since every input
goes into a register, so the check derate leaves these arcs as they are.

The database that the current commit builds for 3.2 (run 44) is not the shipped one. Its models in
``views/1g2_margin/`` give ``clk`` a minimum period of 806.6 ps at SS and ``ring_clk`` 864.3 ps, a
mean insertion delay of 256.0 ps at SS, and input hold arcs at FF of up to 121.6 ps on
``map_ready``, 102.4 on ``par_ready``, 115.5 on ``rst_n``, 42.6 on ``ring_rst_n``, 116.8 on
``vox_coord``, 119.8 on ``vox_feat``, 113.0 on ``vox_last``, 110.2 on ``vox_valid`` and 112.6 on
``scan_in``, up to 17 ps above 3.1's (``rst_n``).

Power comes from the same workload as 3.1's (run 42):

====================================  ==========  ==========  ==========  ==========
Group                                 3.1 cells   3.1 mW      3.2 cells   3.2 mW
====================================  ==========  ==========  ==========  ==========
macros, the specification's figures   12          47.00       12          47.00
macros, their Liberty power           12          40.96       12          40.94
registers                             12,894      9.80        12,896      9.67
logic and repair                      36,813      7.94        37,116      7.88
clock tree and clock gates            660         3.15        706         3.65
hold buffers                          4,137       0.92        4,088       0.62
port buffers                          1,135       1.17        1,133       1.21
total                                             110.94                  110.97
====================================  ==========  ==========  ==========  ==========

The deeper clock tree draws 0.50 mW more, and the hold buffers, now mostly the kit's delay cells,
0.30 mW less. 3.2 is within the power goal of 111.0 mW by 0.03 mW.

====  ==========  ==================  =====================================================
Rail  Worst drop  Share of 0.63 V     Where
====  ==========  ==================  =====================================================
VDD   12.4 mV     1.97% (3.1: 2.36%)  ``u_record_low`` supply pin, (148.6, 52.2); 2.46% at
                                      1.25 times the peak
VSS   11.6 mV     1.84% (3.1: 2.05%)  ``u_record_high`` supply pin, (213.5, 51.8); 2.30% at
                                      1.25 times the peak
====  ==========  ==================  =====================================================

Both rails are within the release's goal of 2.2%, and at 1.25 times the peak within 2.75%, a
quarter of a point under the specification's 3%. A top that shares the 3% between levels can give
3.2's grid 2.46% of it at 1.25 times the peak.

Leakage of the standard cells (``make GRADE=1g2_margin check-leakage``), held at SS to 2.1's:

======  ==========  ==========  ==========
Corner  2.1, uW     3.1, uW     3.2, uW
======  ==========  ==========  ==========
SS      185.1       224.0       170.4
FF      12.5        16.9        11.0
======  ==========  ==========  ==========

3.2 has 764 SLVT cells against 3.1's 1,486.

Pins
----

Positions are pin centres in um from the block's lower-left corner, x on the north and south edges
and y on the west edge. North and south pins are on M5 and M7, west pins on M4 and M6. The table is
generated from the abstract by ``flow/pin_table.py``.

.. include:: pin_table.rst

Clocks and resets
-----------------

- ``clk`` (889 ps, 833 ps from release 2.0 on) enters on the north edge between the two feature
  columns, and ``ring_clk`` (4.0 ns) on the west edge. The two are asynchronous, and neither is divided or generated inside.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time after power-up. Each is
  synchronised in its own domain and must be held low for at least four cycles of its own clock.
- At power-up both must be asserted, and ``rst_n`` must stay low until ``ring_rst_n`` has been low
  for at least four ``ring_clk`` cycles, so that the ring's handshake registers are reset before the
  core can take a stride transfer.
- Boot order is free. The first tile is keyed with the written strides when the host's STRIDE
  write completes before the unit's core reset ends. A write made later reaches the core within the
  stride propagation bound (42.0 ns at 833 ps), and the gather unit must not send a tile meant for the new
  strides before then. After a core reset, ``vox_ready`` stays low until the ring is out of reset
  and the core has its strides.
- A core reset drops the tile in flight. The gather unit must restart at a tile boundary, because
  the first beat after the reset is child 0 of a new tile. Records of the interrupted tile that have
  already left are not followed by ``par_last`` or ``map_last``, so the convolution array must drop
  them on the same reset.

Port budgets
------------

Each budget is the neighbour's share of the period at the port, taken from the specification's
port delays. It is referred to the mean clock arrival at the block's port registers, not to the
``clk`` pin, so the block's own tree costs the neighbour nothing. On the release database (run 11)
that arrival lies 263.6 ps (SS) and 154.6 ps (FF) after the ``clk`` pin, and 68.7 ps and 41.6 ps
after the ``ring_clk`` pin, by ``make check-clocks``. The chip's tree must therefore reach the block's clock
pins that much earlier than the neighbours' registers. The timing models carry these latencies in
their arcs. Both sides take the minimum external delay as 0 for hold.

=================================  ========  ==========================================
Ports                              Budget    Neighbour
=================================  ========  ==========================================
``vox_*``, both directions         356 ps    gather unit
``par_*``, ``map_*``, both         445 ps    convolution array
``ring_*``                         1.6 ns    ring master, or the unit before or after
``rst_n``, ``scan_*``              444.5 ps  reset and test logic
every port in scan shift           5.0 ns    tester
=================================  ========  ==========================================

The time that each budget leaves inside the block is derived in *Tarim-SPU specification*, section
"Port budgets".

Scan
----

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, with 12,817 flops in all (the
chain report of the release database, run 11).

=====  ======  ============================================================
Chain  Flops   Content
=====  ======  ============================================================
0      1,602   core flops
1      1,603   core flops
2 - 6  1,602   core flops
7      1,602   281 ``ring_clk`` flops, the lockup latch, then 1,321 ``clk`` flops
=====  ======  ============================================================

Every scan flop has only an inverted output, so a bit leaves a chain of odd length (1) inverted
and one of even length as it entered. Synchroniser flops are on no chain, and the
stitched netlist carries the order.

The shift procedure is as follows:

- Hold ``rst_n`` and ``ring_rst_n`` high (inactive) throughout.
- Set ``scan_en`` to 1. It is also the test enable of every clock gate, and it must be 0 in
  functional operation.
- Drive ``clk`` and ``ring_clk`` from one tester clock, in phase, at 10 ns (100 MHz), and shift
  1,603 cycles to load or unload every chain.

The ``ring_clk`` tree is much shorter than the ``clk`` tree, so its flops are clocked well ahead.
Chain 7 therefore hands over through a DLLx1 lockup latch (``scan_lockup_7``) on ``ring_clk``, which
is open while that clock is low. It holds the last ring bit while ``ring_clk`` is high, so the first
``clk`` flop still takes the previous bit, and the chain shifts one bit a cycle like the others.
The shift mode times this handover for setup and hold.

Register ring
-------------

The ring runs from the host's ring master into unit 0's ``ring_in``, from each unit's ``ring_out``
to the next unit's ``ring_in``, and from unit 3's ``ring_out`` back to the master. Unit k answers
to hop count k, so the units need no identity pins. A packet returns four ring cycles after it
left, plus the wiring between units. The master must send nothing while any unit's ring is in
reset, and may start four ring cycles after the last ring reset is released.

Power and IR
------------

Supply reaches the block only from the C4 bumps above it, at the package team's fixed sites on the
50 um grid, landing on the block's own M9. The block has no supply pins on its edges, and the chip
connects no grid of its own to it. The block's IR budget is the whole 3% at 1.25 times peak power,
because no chip-level grid stands between the bumps and the block. A chip grid added in between
would have to take its share from that budget.

The figures below come from the release sign-off (run 11). The workload is the bench's peak run
(``test=workload``, seed 1): 12 back-to-back full tiles in which every child has its own parent and
the features are random, with both outputs ready, followed by blocky tiles that the power window
leaves out. Sign-off averages the switching activity over the steady state, from the first beat of
the second tile to the last beat of the second-last tile, 308.0 to 2628.3 ns (the bench prints both
times as ``peak_start_ns`` and ``peak_end_ns``), and takes power and drop at SS (0.63 V, 100 C).
``make power-split`` gives the split from sign-off's instance report.

====================================  =========  ========  =====
Group                                 Instances  mW        Share
====================================  =========  ========  =====
macros, the specification's figures   12         44.00     40.9%
macros, their Liberty power           12         38.68     36.0%
registers                             12,884     10.52     9.8%
logic and repair                      40,761     8.18      7.6%
clock tree and clock gates            580        3.59      3.3%
hold buffers                          5,011      1.53      1.4%
port buffers                          1,117      1.00      0.9%
total                                            107.48
====================================  =========  ========  =====

The kit's SRAM Liberty carries internal and leakage power, and sign-off adds it to the figures that
the specification states for the macros, 6 mW per 256x256 and 2.5 mW per smaller macro. Those
figures already stand for each macro's whole power, so 38.7 mW, 36% of the total, is counted twice
and the drop below is conservative by about that share. The macro figures are estimates, because
the SRAM views are typical only and carry no power of their own that the specification accepts.

====  ==========  ==================  ===================================  ================
Rail  Worst drop  Share of 0.63 V     Where                                At 1.25 x peak
====  ==========  ==================  ===================================  ================
VDD   13.8 mV     2.19% (limit 2.4%)  ``u_record_high`` supply pin,         2.73% (limit 3%)
                                      (216.7, 47.4)
VSS   14.2 mV     2.25% (limit 2.4%)  the same pin, (216.7, 47.0)          2.81% (limit 3%)
====  ==========  ==================  ===================================  ================

Static drop is linear in the load, so 1.25 times peak gives 1.25 times the drop. The worst point is
the supply pin of the east output record macro, which lies between the bump rows and takes its
supply only through the M5 straps that cross its M4 pins. Sign-off writes the current of every grid
segment (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in its folder); the kit's LEF states no
current-density limits, and we make no check of our own on them.

Each bump below feeds the block from the M9 straps of its net whose centres lie under its 16 um
landing, at four heights. The table is generated by ``flow/bump_table.py`` from the feed points
that sign-off reads (``flow/power_sources.toml``).

.. include:: bump_table.rst

Spare cells
-----------

The block holds 52 spare groups for metal-only changes, each of two INVx2, a NAND2x1, a NOR2x1, a
BUFx2, a DFFHQNx1 and a TIELOx1 that ties every input low, with every output open. They are found
by name, ``spare_<row>_<column>_<kind>`` with the kinds ``inverter``, ``inverter_second``, ``nand``,
``nor``, ``buffer``, ``flop`` and ``tie``, on a grid of 20 columns and 5 rows clear of the macros
(*Floorplan notes*, section "Spare cells"). A change connects a spare's inputs to the nets it needs,
leaves the tie on the inputs it does not use, and routes the touched nets again.

Release 1.1 takes eight groups for the REVISION register (*Tarim-SPU specification*, section
"Revision register"). Three groups lie within 25 um of the ring node's flops and five within
50 um, against eight needed, so the change takes the eight nearest, up to 62 um away. The ring's
4.0 ns leaves room for that, and its flit register keeps over 1.5 ns of setup slack at SS.

=====================  =====================================  ==================================
Group                  Spares used                            Function
=====================  =====================================  ==================================
``spare_0_0``          NOR2, both inverters, NAND2, tie        bit 0 (metal revision), its tie
``spare_1_0``          NOR2, both inverters, NAND2             bit 8 OR, complement, decoder
``spare_0_1``          NOR2, NAND2                             decoder
``spare_0_2``          NOR2, NAND2                             decoder
``spare_0_3``          NOR2, NAND2                             decoder
``spare_1_3``          NOR2, NAND2                             decoder
``spare_2_0``          NOR2, NAND2                             decoder
``spare_3_0``          NAND2                                   decoder
=====================  =====================================  ==================================

A later metal revision that sets bit k of REVISION to 1 takes one more whole group, wired as
``spare_0_0`` is for bit 0. The nearest free groups, in the order such a change would take them,
are ``spare_2_3``, ``spare_0_4``, ``spare_1_4``, ``spare_3_3``, ``spare_2_4``, ``spare_4_0`` and
``spare_0_5``, from 69 to 96 um from the node. The ECO stage reports them on every run.

Known limits
------------

- Setup slack at SS is +46.4 ps in run 11, against +54.1 ps in run 07. The worst path runs from the
  refill arbiter's grant to a key store's address, which the third staged record of case F2
  lengthened.
- Control mutant 106 (``u_ingest.record_held`` stuck at 1 in the ingest's pop condition) survives.
  No port-visible difference was found, a proof holds it to 40 cycles after reset, and the
  unbounded proof did not close. The one cycle in which it could differ never came in the bench's
  tests at 50 seeds each, in release 1.0 or 2.1 (``make ingest-hold-reach``); that is a measurement,
  not a proof.
- Under back-pressure with a parent every cycle, the single-port output buffer passes 0.395, 0.479
  and 0.586 parents a cycle at 50%, 75% and 90% ``par_ready`` duty (*Tarim-SPU specification*,
  section "Tile schedule", paragraph "Parent rate under back-pressure"). Tiles of eight children a parent lose nothing.
- The SRAM timing and power rest on typical-only views and stated figures, so the figures that
  touch them are estimates.
