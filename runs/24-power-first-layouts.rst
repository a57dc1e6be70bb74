Release 2.1: first layouts for power
====================================

The first layouts of release 2.1 tried the budget's classes one at a time, each from synthesis
with ``make GRADE=1g2_lp finish`` (about six minutes), and each was judged by sign-off's power on
the peak workload with its timing::

   signoff run signoff/spu_1g2_lp.toml --only power,slack --out build/signoff-<layout>

They were made on main at 5086bc3 with release 2.1's files in the working tree as they stood at
each step; the flow that was signed off is the one committed for run 27. The databases are not
kept.

========  =====================================================================  ========  ========  =======
Layout    Change against the one before                                          Power     Setup SS  Hold FF
========  =====================================================================  ========  ========  =======
2.0       release 2.0 (run 23)                                                   113.62    +32.9     +6.7
A         gates on the merge records, the counters and the counter snapshot,     113.81
          the snapshot's enable its load alone; power recovery on the global
          routes at 40 ps
B         the snapshot gate left out; the kit's delay cells for hold repair;     111.74
          input paths repaired for hold on extracted wires only
C         the merge node's head gate added                                       111.52
D         repair aims at 20 ps of setup, power recovery at 20 ps                 111.37    +35.8     +7.3
X1        D with the repair's power-weighted sizing and vectorless power         111.28    +24.4
========  =====================================================================  ========  ========  =======

Power is sign-off's total at SS in mW, slacks in ps; an empty cell was not run.

- A. Synthesis gave 50,374 cells against 46,287. The snapshot gate's enable is the ring's load
  request alone, which is unknown from power-up until the first load, and synthesis repaired the
  logic behind every register that the gate's latch makes unknown, as in run 17 (run 23, "Two
  figures of 2.0"). Every later gate takes its group's reset in its enable.
- B. The hold cells fell from 3,244 to about 2,650 and their power from 1.16 to about 0.4 mW: the
  input paths kept one buffer each where the global routes had asked for two or three, and the
  delay cells served paths that need 20 to 40 ps at FF.
- X1 was rejected: it saved 0.09 mW and left 24.4 ps of setup at SS, under the +25 ps that 2.1
  must keep.

D was the base of run 25.
