Release 2.1: release 2.0's power analysed
========================================

Before any change for release 2.1 we read sign-off's power of release 2.0 on the peak workload
(``test=workload``, seed 1, 833 ps, the bench's window from 293.6 to 2466.9 ns, SS) by instance,
and the layout's leakage by threshold flavour at both corners. The database was 2.0's routed one,
built at 5086bc3 (byte-identical to run 21's), and sign-off ran only its power step into a folder
of its own::

   signoff run signoff/spu_1g2.toml --only power --out build/signoff/spu_1g2
   make GRADE=1g2 power-analysis leakage

``power-analysis`` splits the instance powers by group (``flow/power_split.py``), finds the
registers behind each clock gate with the gate's enable ratio from sign-off's activity
(``flow/gate_ratios.py``), and sorts the hold cells by the paths that they pad
(``flow/hold_classes.py``). ``leakage`` sums each instance's leakage by flavour
(``flow/leakage.tcl``). Drive against slack came from a session on the same database that listed
each logic cell's drive, flavour and worst setup slack at SS. These scripts were written for this
run and committed with release 2.1's flow.

Power by group
--------------

=============================  =========  ========
Group                          Instances  mW
=============================  =========  ========
macros, stated figures         12         47.00
macros, Liberty power          12         41.03
registers                      12,898     11.08
logic and repair               37,602     8.38
clock tree and clock gates     565        3.86
hold buffers                   3,244      1.16
port buffers                   1,137      1.11
standard cells                            25.59
total                                     113.62
=============================  =========  ========

By unit, the registers with their gates draw 3.90 mW in the sorter, 2.80 mW in the gather, 2.31 mW
in the ingest, 1.38 mW in the parent output, 0.59 mW in the counters and their crossing and
0.10 mW in the map output. The logic cells carry synthesis names and are counted by group only.

Registers and clock gates
-------------------------

Of the 12,898 registers, 9,722 sit behind 47 clock gates (7.37 mW), 2,821 take the core clock
directly (3.63 mW), 288 take the ring clock and 67 are spare flops. A register whose clock runs
and whose data stand still draws 1.13 uW at SS.

====================================================  ==============  ===============
Registers                                             Enable ratio    Note
====================================================  ==============  ===============
feature register, columns' data and maxima, parent    0.98            busy every cycle
port register, sorter's collection stage
leaf queues, banks                                    0.01 to 0.12    gated in 2.0
merge nodes' head and second records (1,290 flops,    0.04 to 0.40    not gated in 2.0
1.56 mW)                                              by level
counters (224 flops, 0.27 mW)                         0 to 0.98       not gated in 2.0
counter snapshot (224 flops, 0.25 mW)                 0.035           not gated in 2.0
====================================================  ==============  ===============

Hold cells
----------

==========================================  =======  ========  ==========================
Path padded                                 Cells    mW        Hold slack at FF after
==========================================  =======  ========  ==========================
``vox_feat``, ``vox_coord`` to skid buffer  2,503    1.035     +20 to +83 ps, +31 median
other input ports through logic             12
internal register to register               532
scan shift                                  181
lockup latch output                         16
total                                       3,244    1.16
==========================================  =======  ========  ==========================

The repair on the global routes saw the skid buffer's gated clock 10 to 20 ps later at FF than
the routed tree has it, and padded each input path with two or three buffers where one serves on
extracted wires. The lockup latch's 16 cells mend a 133 ps hold miss that the flow's timer finds
by timing the latch from the ring clock's rising edge; the latch opens on the falling edge, and
sign-off's shift mode has no such miss.

Leakage
-------

======  =====  ======  =====  ===========
Corner  LVT    RVT     SLVT   Total, uW
======  =====  ======  =====  ===========
SS      62.4   83.1    71.1   216.6
FF      3.4    4.1     7.6    15.1
======  =====  ======  =====  ===========

Leakage is 1% of the standard cells' power at SS, so a threshold swap pays mainly through the
smaller internal power of a higher threshold.

Drive against slack
-------------------

Of 36,400 logic cells, 4,569 are x2 or larger and 1,945 are LVT or SLVT with more than 100 ps of
setup slack at SS.

Two figures of 2.0
------------------

Synthesis of 2.0 has 46,287 cells against run 17's 50,789 at the same period. Six seeds gave
46,152 to 46,418 cells on 2.0's RTL and 50,383 to 50,959 on run 17's, so the difference is not a
draw. Synthesis repairs the logic wherever a simulation from power-up shows an unknown value at an
output; on run 17's RTL, without the eight revision inverters, that repair turned 648 of 1,078
choices into gates (about 4,500 AO21 and OA21 cells in the merge tree and the parent output stage),
and with them only 19. Synthesis with its power, area and extra-tries options gave no fewer cells
than its default.

2.0's register skew is 40.5 ps at SS against 1.0's 30.1 ps. The ingest unit's three gated branches
(1,608 registers) hang on the root net, and the tree builder left them about 10 ps short at the
clock tree stage, about 25 ps ahead of the mean once routed. Without them the skew is 29.2 ps,
against 26.6 ps in 1.0.

The budget that follows from these figures is in the specification's section "Release 2.1, power".
