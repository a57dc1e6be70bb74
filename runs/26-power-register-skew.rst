Release 2.1: register skew with the new gates
=============================================

Run 25's layout E met the power goal and failed the clock check at 44.5 ps of register skew. Each
attempt below changed only the clock tree stage or the tree's settings, and was judged by
``make GRADE=1g2_lp check-clocks`` on the routed database, with the registers' arrivals grouped by
the clock gate above them from a session on the same database. Same working tree as run 25, with
the flow's files as they stood at each attempt.

========  ======================================================================  =========  ======================================
Layout    Change against E                                                        Skew, SS   Result
========  ======================================================================  =========  ======================================
F2        each merge gate whose registers came 8 ps or more after the mean moved  42.6 ps    fail
          up the tree, straight or through a buffer, to where its registers came
          nearest the mean
F3        every late gate moved, never ahead of the earliest register             122.9 ps   fail, setup +1.3 ps
F4        as F2, never ahead of the earliest register                             43.8 ps    fail
X2, X3    the tree builder's own skew limit at 20 and 25 ps in place of 30        30.5 ps    fail: insertion 329.7 ps, early
                                                                                             memories 142 to 148 ps ahead of the
                                                                                             mean against 131.6
F5        F2, and a BUFx2 in front of each ingest gate                            46.0 ps    fail: ingest now up to 21.4 ps late
G1        the 33 gates of merge and ingest tried on their own net and the two     51.9 ps    fail: map output up to 28 ps late
          above, in three drive strengths, with or without a buffer in front,
          judged on their own registers
G2        G1 judged on their own registers and one register of each leaf net     52.0 ps    fail, as G1
G3        the 33 gates on their own nets only: six drive strengths, with or       38.5 ps    pass; power 111.06 mW, leakage up
          without a buffer in front
G4        G3, and logic cells with room moved back to RVT on the global routes    39.4 ps    pass; see below
========  ======================================================================  =========  ======================================

- F2 to F4 moved the clock pins of late gates up the tree and left the ingest unit's early branches
  where they were, so the skew stayed over the limit; F3, which moved every late gate, failed by far.
- X2 and X3 built a deeper tree. Its skew was 30.5 ps, but the insertion delay grew by 60 ps, and
  the memories that the flow clocks ahead of the registers from a fixed net above their leaves
  came out further ahead than the clock check allows.
- F5's buffer delayed the ingest registers by about 35 ps where 10 to 15 were needed.
- G1 and G2 moved 24 of the 30 merge gates onto the same few nets above them, through buffers
  whose inputs loaded those nets, and every other branch there came later, the map output's by
  16 ps. Each gate was judged with the loads of those already moved, but the load of the ones
  after it was not yet there.
- G3 kept every gate on its own net. The merge gates came 2 to 8 ps earlier with a stronger gate,
  by the estimate after the tree, and the ingest gates' registers ended 5 to 14 ps ahead of the
  mean on average once routed.
  The skew at SS was 38.5 ps (245.2 to 283.7 ps), 34.0 ps at FF. Sign-off passed slack, clocks and
  power on it, at 111.06 mW (run folder ``build/signoff-g3``), but the leakage check failed:
  260.6 uW at SS against 216.6 uW. Synthesis of 2.1 leaves 2,716 SLVT cells (2.0: 1,624); repair
  after the tree, which must bring the ingest gates' enables in at 20 ps, added more; and the
  repair's own power recovery on the global routes added hold cells and was taken back whole, so
  no cell went back to a higher threshold.
- G4 adds the flow's own threshold recovery on the global routes (``flow/vt_recovery.tcl``): every
  LVT or SLVT logic cell, the one with the most setup slack first, goes to its RVT twin and stays
  there if every path through it keeps 30 ps at SS. 4,970 of 6,607 candidates moved. Leakage then
  fell below 2.0's at both corners and in every class:

======  =====================  =====================  =====================  ===========
Corner  LVT, cells and uW      RVT, cells and uW      SLVT, cells and uW     Total, uW
======  =====================  =====================  =====================  ===========
SS 2.0  4,459   62.4           49,924   83.1          1,063   71.1           216.6
SS G4   2,222   45.9           51,733   82.7          930     56.4           185.1
FF 2.0  4,459   3.4            49,924   4.1           1,063   7.6            15.1
FF G4   2,222   2.5            51,733   4.1           930     5.9            12.5
======  =====================  =====================  =====================  ===========

G4 went on to the whole sign-off of run 27.
