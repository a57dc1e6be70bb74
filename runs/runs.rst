Runs
====

One row for each run that decided something; the record of each is beside this table. Setup is at
SS and hold at FF, with 5% OCV and the specification's uncertainty. Cells count standard-cell
instances without taps and fill. Overflow is the global route's, in gcell edges over the resources
left after a quarter of every layer is held back, with the fullest gcell against what detailed
routing can fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area
   * - 01 first synthesis
     - before ea401cf
     - synthesis
     - +1.9 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 45,601
     - 6,530 um2
   * - 02 first placement
     - before ea401cf
     - placement
     - +56.1 ps
     - 0
     - n/a
     - none
     - n/a
     - 45,601
     - 8,108 um2
   * - 03 first route
     - before ea401cf
     - routing, slack sign-off
     - -1299 ps (scan inputs)
     - -9,008 ps
     - -11.7 ps
     - none
     - 2
     - 58,701
     - 8,879 um2
   * - 04 rebuild under no-guess
     - 957c387
     - finish
     - +27.1 ps
     - 0
     - +6.9 ps
     - none
     - 4
     - 61,829
     - 9,120 um2
   * - 05 whole sign-off
     - 893b2e3
     - sign-off, PASS
     - +54.1 ps
     - 0
     - +2.6 ps
     - none
     - 0
     - 62,015
     - 9,160 um2
   * - 06 own checks
     - 893b2e3
     - own checks, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 07 sign-off after freeze
     - 3ff5ad8
     - sign-off, PASS; own checks pass
     - +54.1 ps
     - 0
     - +2.6 ps
     - none
     - 0
     - 62,015
     - 9,160 um2
   * - 08 hand-off views
     - 264d66f
     - views and their checks, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 09 hold at its cause
     - af7dc33
     - layouts 08a to 09; sign-off timing of 08g, 08h and 09, stopped before DRC
     - +31.6 ps
     - 0
     - +3.2 ps
     - none
     - 0
     - 59,687
     - 9,054 um2
   * - 10 sign-off before release
     - 6309193
     - sign-off, PASS; clock and view checks failed
     - +22.3 ps
     - 0
     - +9.3 ps
     - 8 edges, fullest gcell 96%
     - 0
     - 60,265
     - 9,116 um2
   * - 11 release sign-off
     - 7d11418
     - sign-off, PASS; own checks pass
     - +46.4 ps
     - 0
     - +9.5 ps
     - 7 edges, fullest gcell 96%
     - 0
     - 60,365
     - 9,127 um2
   * - 12 release confirmation
     - 545215b
     - sign-off, PASS with the record; own checks pass
     - +46.4 ps
     - 0
     - +9.5 ps
     - 7 edges, fullest gcell 96%
     - 0
     - 60,365
     - 9,127 um2
   * - 13 REVISION by a metal-only change (1.1)
     - 297da87
     - change on the 1.0 database, sign-off PASS of ``spu_eco1``; own checks pass
     - +46.4 ps
     - 0
     - +9.5 ps
     - none (incremental routing of 44 nets)
     - 0
     - 60,365
     - 9,127 um2
   * - 14 clean rebuild, stopped
     - 95c6174
     - 1.0 rebuilt from an empty build folder, sign-off PASS with the record; stopped in the 1.1
       sign-off
     - +46.4 ps
     - 0
     - +9.5 ps
     - 7 edges, fullest gcell 96%
     - 0
     - 60,365
     - 9,127 um2
   * - 15 release 1.1 sign-off
     - 9a413a5
     - 1.0 and 1.1 rebuilt from an empty build folder, sign-off PASS of both with their records;
       own checks pass on both
     - +46.4 ps
     - 0
     - +9.5 ps
     - 7 edges, fullest gcell 96% (1.0); 44 nets rerouted (1.1)
     - 0
     - 60,365
     - 9,127 um2
   * - 16 grade analysis
     - d828538
     - release 1.1's database timed at 833 ps; sign-off slack, power and drop
     - -9.6 ps
     - -42.7 ps
     - +9.5 ps
     - n/a (1.1's routing)
     - n/a
     - 60,365
     - 9,127 um2
   * - 17 grade, first layout
     - d828538
     - grade routed from synthesis at 833 ps; sign-off slack, electrical and clocks pass
     - +34.5 ps
     - 0
     - +6.4 ps
     - none, fullest gcell 99%
     - not run
     - 61,062
     - 9,121 um2
   * - 18 grade, record macro straps
     - 87d6c58
     - routed; sign-off slack, power and drop pass (VDD 2.13%, VSS 1.89%)
     - +33.2 ps
     - 0
     - +5.2 ps
     - not kept
     - not run
     - not kept
     - not kept
   * - 19 grade, first whole sign-off
     - 0189be2
     - sign-off PASS with the record written; own floorplan check failed (macro slivers)
     - +26.7 ps
     - 0
     - +8.9 ps
     - none, fullest gcell 97%
     - 0
     - 55,663
     - 8,705 um2
   * - 20 grade sign-off
     - f5eda0c
     - sign-off PASS with the record written; own checks pass once the view check's port-net
       SPEF counts a net's cell pins
     - +32.9 ps
     - 0
     - +6.7 ps
     - none, fullest gcell 97%
     - 0
     - 55,322
     - 8,693 um2
   * - 21 release 2.0 sign-off
     - d2e2263
     - 1.0, 1.1 and 2.0 rebuilt from an empty build folder, sign-off PASS of all three with their
       records; own checks pass on all three
     - +32.9 ps (2.0); +46.4 ps (1.0, 1.1)
     - 0
     - +6.7 ps (2.0); +9.5 ps (1.0, 1.1)
     - none, fullest gcell 97% (2.0)
     - 0
     - 55,322 (2.0)
     - 8,693 um2 (2.0)
   * - 22 metal layers of a change
     - d6316c4
     - run 13's change repeated outside the project with guides held to M2 to M5 and written out
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 router violations
     - n/a
     - n/a
   * - 23 release 2.0's power analysed
     - 5086bc3
     - sign-off power on 2.0's database, analysis scripts
     - +32.9 ps
     - 0
     - +6.7 ps
     - none, fullest gcell 97%
     - 0
     - 55,322
     - 8,693 um2
   * - 24 first layouts for power
     - 5086bc3 and working tree
     - layouts A to D and X1, sign-off power and slack
     - +35.8 ps (D)
     - 0
     - +7.3 ps (D)
     - n/a
     - n/a
     - n/a
     - n/a
   * - 25 every gate with its reset
     - 5086bc3 and working tree
     - layout E, sign-off power and slack, 110.79 mW; clock check fails (44.5 ps)
     - +35.6 ps
     - 0
     - +9.9 ps
     - n/a
     - n/a
     - n/a
     - n/a
   * - 26 register skew
     - 5086bc3 and working tree
     - layouts F2 to G4, clock check; G3 and G4 with sign-off slack, clocks, power and drop
     - +27.6 ps (G4)
     - 0
     - +10.0 ps (G4)
     - 1 gcell edge, fullest gcell 95% (G4)
     - 0 (G4)
     - 54,761 (G4)
     - 8,573 um2 (G4)
   * - 27 release 2.1 whole sign-off
     - 7c20ff8
     - sign-off FAIL on rebuilt alone (models not yet committed), then rebuilt PASS; record written; own checks pass
     - +27.6 ps
     - 0
     - +10.0 ps
     - 1 gcell edge, fullest gcell 95%
     - 0
     - 54,761
     - 8,573 um2
   * - 28 release 2.1 sign-off
     - 3371fc2
     - 1.0, 1.1, 2.0 and 2.1 rebuilt from an empty build folder, sign-off PASS of all four with
       their records and 2.1's goals; own checks pass on all four
     - +27.6 ps (2.1); +32.9 ps (2.0); +46.4 ps (1.0, 1.1)
     - 0
     - +10.0 ps (2.1); +6.7 ps (2.0); +9.5 ps (1.0, 1.1)
     - 1 gcell edge, fullest gcell 95% (2.1)
     - 0
     - 54,761 (2.1)
     - 8,573 um2 (2.1)
   * - 29 ingest mutant's cycle in the bench's tests
     - dfe15d8 and working tree
     - ``make ingest-hold-reach`` on 1.0 and 2.1, bench seeds 1 to 50: 1,200 runs pass, the
       mutant's cycle never comes; the check fails on a sorter that stalls inside a tile
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 30 metal revision bit on 2.1, trial
     - 1fdb46d, in a copy outside the project
     - bit 0's inverter moved to a spare tie-low net on 2.1's database; 2 nets rerouted on M1 to M5;
       that copy's sign-off 28 passed, record error (no row), frozen cells 0/0/0/0
     - +27.6 ps
     - 0
     - +10.0 ps
     - n/a
     - 0 router violations
     - 2.1's, none added, removed, moved or resized
     - 2.1's
   * - 31 release 3.0 floorplans
     - d8fdaa6, with 3.0's files in the working tree
     - placement of four floorplans; layout B at 0.70 through the flow: +26.1 ps setup and +9.3 ps
       hold at the end of the flow
     - -20.9 to +27.9 ps at placement
     - 0 for B at 0.70
     - n/a
     - 0.3% to 2.5% of the die above 100% after placement; 0.0% on the routing stage's global route (fullest gcell 101%)
     - n/a
     - 46,021 synthesised
     - n/a
   * - 32 release 3.0 layout and sign-off
     - f508f69
     - six layouts from synthesis, five routed, two signed off in full; the last SIGNOFF PASS with its goals
       (110.94 mW, die 39,875 um²)
     - +31.4 ps
     - 0
     - +9.3 ps
     - 0.0% of the die above 100% on the routing stage's global route (fullest gcell 102%)
     - 0 router violations, 0 DRC
     - 55,519
     - 8,617.9 um²
   * - 33 change script's timing report
     - f9abfc9
     - release 1.1's change script read back its extraction before its report; 1.1's databases
       byte-identical
     - +38.5 ps (report as finish's)
     - 0
     - +10.1 ps (was -39.0 ps)
     - n/a
     - unchanged
     - 1.1's
     - 1.1's
   * - 34 release 3.0 sign-off
     - 3d1885e
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on 1.0, 1.1, 2.0, 2.1 and 3.0, records
       compared; own checks passed on all five; earlier releases byte-identical to run 28
     - +31.4 ps (3.0)
     - 0
     - +9.3 ps (3.0)
     - 0.0% of the die above 100% on 3.0's global route
     - 0 router violations, 0 DRC
     - 55,519 (3.0)
     - 8,617.9 um² (3.0)
   * - 35 release 3.1's change script
     - deada59
     - change on 3.0's routed database in four routing trials (13, 13, 11 and 9 masks), the last
       kept; equivalence of the final netlist; 3.1's bench failing on 3.0's RTL
     - +65.9 ps at the event register
     - 0
     - +55.1 ps at the event register
     - n/a (incremental)
     - 0 router violations
     - 3.0's
     - 3.0's
   * - 36 release 3.1 sign-off
     - 1304aaa
     - SIGNOFF PASS spu_1g2_compact_eco2 with ``--record``; own checks passed; frozen 15 of 15, 7
       nets rerouted
     - +31.4 ps
     - 0
     - +9.3 ps
     - n/a (3.0's routes and 7 nets)
     - 0 router violations, 0 DRC
     - 3.0's, none added or removed
     - 3.0's
   * - 37 release 3.1 sign-off
     - 62ebe9e
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on 1.0, 1.1, 2.0, 2.1, 3.0 and 3.1,
       records compared; own checks passed on all six; 1.0 to 3.0 byte-identical to run 34 (a first
       attempt on b546a63 failed at 1.1's change stage)
     - +31.4 ps (3.1)
     - 0
     - +9.3 ps (3.1)
     - n/a (3.0's routes and 7 nets)
     - 0 router violations, 0 DRC
     - 3.0's (3.1)
     - 3.0's (3.1)
   * - 38 release 4.0 floorplans
     - 879a6a1 to a5d2ecd, working tree
     - routing, and sign-off of layout A and of D3 in copies of the tree
     - +20.7 ps (D3, flow); +37.8 ps (A, sign-off)
     - 0
     - +10.7 ps (D3, flow); +3.7 ps (A, sign-off)
     - 152 gcell edges at capacity, fullest 133% (D3)
     - 0 router violations (every routed layout)
     - 45,855 synthesised
     - 8,256.5 um2 at placement (D3)
   * - 39 release 4.0 clock tree and sign-off
     - 512a0b7 with 18f069d's settings
     - ``signoff run --record``: SIGNOFF OPEN, power goal listed; own checks passed but one macro
       item of the clock check
     - +34.9 ps
     - 0
     - +6.6 ps
     - 156 gcell edges at capacity
     - 0 router violations, 0 DRC
     - 54,397
     - 8,610.6 um2
   * - 40 release 4.0 make signoff
     - 3a07ca7
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on 1.0 to 3.1, SIGNOFF OPEN on 4.0 (power
       goal listed); own checks passed but 4.0's one listed clock item; 1.0 to 3.1 byte-identical
       to run 37 and 4.0 to run 39
     - +34.9 ps (4.0)
     - 0
     - +6.6 ps (4.0)
     - as run 39 (4.0)
     - 0 router violations, 0 DRC
     - 54,397 (4.0)
     - 8,610.6 um2 (4.0)
   * - 41 release 3.2 analysis of 3.1 and 4.0
     - 2f89f89
     - reports on run 40's databases; flow to finish for seeds 2 and 3 of 3.0 and seeds 1 to 3 of
       3.2 with 3.0's settings
     - +31.4 ps (3.1), +34.9 ps (4.0), sign-off
     - 0
     - +9.3 ps (3.1), +6.6 ps (4.0), sign-off
     - as runs 36 and 39
     - 0 router violations
     - 55,639 (3.1), 54,273 (4.0)
     - 8,623.1 um2 (3.1)
   * - 42 release 3.2 layouts and sign-off
     - f28d895
     - layouts A to G to finish; ``signoff run --record`` on G: SIGNOFF PASS; own checks passed
     - +30.7 ps (G, sign-off)
     - 0
     - +9.2 ps (G, sign-off)
     - routing stage's global route 101% at its tightest spot (G), no overflow
     - 0 router violations, 0 DRC beyond a stock block's
     - 46,399 synthesised, 55,939 placed (G)
     - 8,649.7 um2 (G)
   * - 43 release 3.2 make signoff
     - 65e9efc
     - ``make signoff`` from a clean checkout: SIGNOFF PASS on 1.0 to 3.1 and 3.2, SIGNOFF OPEN on
       4.0 (power goal listed); own checks passed but 4.0's one listed clock item; 1.0 to 4.0
       byte-identical to run 40 and 3.2 to run 42; CI 18.1 minutes
     - +30.7 ps (3.2)
     - 0
     - +9.2 ps (3.2)
     - as run 42 (3.2)
     - 0 router violations, 0 DRC beyond a stock block's
     - 55,939 (3.2)
     - 8,649.7 um2 (3.2)
   * - 44 macro check derate
     - 3c247cf, f0aa37b (3.2)
     - shipped databases timed with the derate: every slack positive, 4.0's hold +3.3 ps under its
       goal; ``make signoff`` at this commit: SIGNOFF PASS on 1.0, 1.1 and 2.0, misses of 2.1,
       3.0, 3.1 and 4.0 listed; release pins from ``flow/spu_pins.def``; scan chains followed
       through clock inverters; 3.2 built here OPEN on power (111.05 mW)
     - +27.7 ps (3.2)
     - 0
     - +9.1 ps (3.2)
     - not read
     - 0 router violations, 0 DRC beyond a stock block's
     - 55,499 (3.2)
     - 8,679.1 um2 (3.2)
