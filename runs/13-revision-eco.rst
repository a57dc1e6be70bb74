REVISION register as a metal-only change
========================================

Release 1.1 adds the read-only REVISION register at ring address 0x08 (reading 0x00000101) to the
routed 1.0 database. The RTL change is one case of the ring node's read multiplexer, the bench gains
directed checks in four runs, and both stay patches in ``eco/``. The layout change is the script
``eco/eco1.tcl``, which finds the ring node's flops and the free spare groups by query, rewires
spares into a decoder and two OR gates, removes the wires of every net whose pins changed, and
routes them again with the router's incremental mode. This run is ``make ECO_NAME=eco1 signoff-one
SIGNOFF_ARGS=--record`` on commit 297da87, on the release database of the main build folder.

Spares
------

The ring node's 51 flops stand about (9.9, 25.8) um. The register needs twelve NAND2 and NOR2 gates
for the decoder, an inverter for its complement, a NOR2 and an inverter for bit 8, and a whole
group for bit 0, eight groups in all. Three groups lie within 25 um, five within 50, nine within 75
and 16 within 100 um, so the script took the eight nearest and reported the rest::

   spare_0_0_nor                NOR2x1_ASAP7_75t_R   (11.34, 14.58) um -> eco1_metal_0
   spare_0_0_inverter           INVx2_ASAP7_75t_R    (11.39, 14.04) um -> eco1_metal_0_n
   spare_0_0_inverter_second    INVx2_ASAP7_75t_R    (11.34, 14.31) um -> eco1_flit_0_old_n
   spare_0_0_nand               NAND2x1_ASAP7_75t_R  (11.56, 14.31) um -> eco1_flit_0
   spare_1_0_nor                NOR2x1_ASAP7_75t_R   (11.66, 39.42) um -> eco1_flit_8_n
   spare_1_0_inverter           INVx2_ASAP7_75t_R    (11.56, 38.88) um -> eco1_flit_8
   spare_1_0_inverter_second    INVx2_ASAP7_75t_R    (11.77, 38.88) um -> eco1_revision_hit_n
   spare_1_3_nor                NOR2x1_ASAP7_75t_R   (68.47, 39.15) um -> eco1_revision_hit
   spare_3_0_nand               NAND2x1_ASAP7_75t_R  (11.72, 87.75) um -> eco1_second_n
   groups left for bits 1 to 7, nearest first: spare_2_3 (69 um), spare_0_4 (78 um), ...

The ECO report ``build/spu_eco1/reports/eco1.rpt`` lists all 19 gates. Bit 0's NOR2 keeps its
second input on ``spare_0_0_low``, the group's tie, which is what makes the bit read 1.

Nets and masks
--------------

The script rewired 42 nets: the QN nets of the address, write, served-here and position flops, the
accept term, the old D nets of ``ring_out_data[0]`` and ``[8]``, 19 new nets and the tie nets of the
eight groups. The router moved two more (``net3156`` and ``net4526``) and left no violation.
``make ECO_NAME=eco1 route-diff`` and sign-off agree on 44 rerouted nets::

   nets rerouted: 44
   layers with changed wires or vias: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7
   _012396_ _012397_ _012398_ _012399_ _012400_ _012401_ _012402_ _012403_ _012431_ _012432_
   _012637_ _012638_ _047722_ _047802_ eco1_first eco1_first_n eco1_flit_0 eco1_flit_0_old_n
   eco1_flit_8 eco1_flit_8_n eco1_low_pair_n eco1_lower_n eco1_metal_0 eco1_metal_0_n
   eco1_middle_n eco1_read_n eco1_revision_hit eco1_revision_hit_n eco1_second eco1_second_n
   eco1_served_low eco1_third eco1_upper_n net10125 net3156 net4526 spare_0_0_low spare_0_1_low
   spare_0_2_low spare_0_3_low spare_1_0_low spare_1_3_low spare_2_0_low spare_3_0_low
   pass layer/V7: 0 changes    pass layer/M8: 0 changes
   pass layer/V8: 0 changes    pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=44

So the masks of M1 to M7 and V1 to V6 change, and the base layers, V7, M8, V8 and M9 do not. Two
trials to keep M6 and M7 failed. Detailed routing with M5 as its top layer sent every net with wires
above M5 (4,062) to be routed anew and ended with 390 violations after 16 rounds. Global routes held
to M2 to M5, with the detailed router on the release's layers, still left some of the change's nets
on M6 and M7. We did not find why here; run 22 did.

Ring paths
----------

``make ring-paths`` on each database, in the functional mode with extracted parasitics:

==============================  ===================  ===================  ===============  ===============
Endpoints                       Setup, 1.0 (SS)      Setup, 1.1 (SS)      Hold, 1.0 (FF)   Hold, 1.1 (FF)
==============================  ===================  ===================  ===============  ===============
every ``ring_clk`` endpoint     +684.7 ps            +684.6 ps            +10.9 ps         +10.9 ps
``ring_out_data`` D inputs      +1,691.5 ps          +1,650.8 ps          +18.9 ps         +19.5 ps
``ring_out_data[0]`` D          +1,727.3 ps          +1,650.8 ps          +23.3 ps         +50.2 ps
``ring_out_data[8]`` D          +1,765.3 ps          +1,675.2 ps          +18.9 ps         +47.7 ps
==============================  ===================  ===================  ===============  ===============

The worst ring path is still a counter snapshot into the ring, which the change does not touch.
The decoder's path starts at ``ring_in_valid``, whose 1.6 ns port budget leaves 1.65 ns. A first
assignment took bit 8's OR gate from a group 60 um away and cost that bit 90 ps more, so the script
now takes bit 8's gates before the decoder's.

Verdict and comparison with the release
---------------------------------------

::

   PASS  frozen       11 of 11 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 224 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spu_eco1: 30 passed; not applicable: antenna, levels, faults, record

Equivalence proved all 12,831 registers' next states of the 1.1 netlist equal to the synthesis of
the patched RTL, and ``make ECO_NAME=eco1 eq`` proved that synthesis equal to the patched RTL. Every own check passed
on the 1.1 database (floorplan on the release's placement, Vt, clocks, latency, scan, both reset
runs, LEF, views).

==========================  ======================  ======================
Figure                      Run 11 (1.0)            Run 13 (1.1)
==========================  ======================  ======================
setup, func, SS             +46.4 ps                +46.4 ps
hold, func, FF              +9.5 ps                 +9.5 ps
setup, shift, SS            +4.302 ns               +4.268 ns
setup, shift, FF            +4.644 ns               +4.634 ns
DRC                         0 beyond a stock block  0 beyond a stock block
LVS                         clean, 62,449 nets      clean, 62,468 nets
IR drop VDD, VSS            2.19%, 2.25%            2.19%, 2.25%
power                       107.48 mW               107.49 mW
wire length                 449,685 um              450,974 um
==========================  ======================  ======================

The shift mode's worst setup path is ``ring_in_valid`` to the flit register in both releases, and
runs through the decoder in 1.1. The mutants check draws from the patched RTL. It found control mutant 106 in the ingest, the
release's survivor, and a second survivor, mutant 19 (bit 13 of the second tier's requests stuck
at 0 in store 1's refill arbiter), which the release's bench catches in ``test=core_reset``. The
REVISION read added to that run's first core reset moved the traffic after it, and the scenario
that exposed the mutant no longer arose (29 of 30 and 19 of 20, against 30 and 19 for the
release). The refill-order check then gained 16 tiles that take the leaves in turn, whose timing
follows from fixed coordinates alone (design review case E8). With them, ``signoff run
signoff/spu_eco1.toml --only lock,design,bench,coverage,mutants,gatesim`` passed with mutant 106
as the only survivor, and every FIGURE of the bench kept its value.

Not run
-------

The bench's REVISION checks ran on RTL and on both netlists through sign-off's bench and gate runs.
The scan check shifts through the release's chains, which the change does not touch; the floorplan
check reads the release's placement. No stuck-at fault simulation was run on the spare gates, and
the spares kept for bits 1 to 7 were not wired in a trial.
