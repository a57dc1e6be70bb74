Design review
=============

The plan was read against the requirements by reviewers who took no part in it. Each
row below is a fault that they showed with a concrete case, the fix now in the
specification, and the test or run that covers it. Rows P1 to P4 come from a second
reading of the plan and the requirements, and rows F1 onward from the project's own checks. Rows E1
to E7 come from a reading of the REVISION change of release 1.1, given only the requirements, the
specification and the change, before its patch was written. Rows G1 to G11 come from a reading of the
1.2 GHz grade's plan in the specification, given only the requirements and the specification, while
its layout was being closed. Rows H1 to H7 come from a reading of release 2.1's plan (the
specification's section "Release 2.1, power", with its analysis and budget), given only the
requirements, the specification and the plan, before any of its layouts was signed off. Rows C1
to C12 come from a reading of release 3.0's plan (the floorplan notes' section "Compact
derivative"), given only the requirements, the specification with its floorplan notes and that
plan, after the first floorplans had been placed. Rows S1 to S8 come from a reading of release 3.1's
plan (the specification's section "Release 3.1, input stalls", with the interface's counting rule),
given only the requirements, the specification and that plan, after the RTL patch's three lines
and before the bench patch and the change script were written. Rows B1 to B4 come from a reading of
release 4.0's plan (the specification's section "Release 4.0, slot banks" and the floorplan notes'
section "Slot banks"), given only the requirements, the specification with its floorplan notes and
that plan, after the first placement and before any layout was signed off. Rows M1 to M8 come from a
reading of release 3.2's plan (the specification's section "Release 3.2, margin" and the floorplan
notes' section "Release 3.2"), given only the requirements and that plan, after layout F of run 42
had been signed off. Severity is serious where
the fault loses or corrupts data or misses a stated target, and moderate otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a registered ``par_ready``, the output register must keep parent p or load
       p+1 before the ready flop has the value, so p is lost or every parent holds the
       port two cycles.
     - serious
     - ``par_ready`` and ``map_ready`` drive the load enables of the output stages
       directly; the rest of the pipeline is paced from registered occupancy. The skid
       buffer behind a registered ready stays on the voxel input only.
     - bench ``test=par_backpressure``, ``test=random``; ``test=workload`` throughput
   * - R2
     - With one record a leaf and head reads after the last beat, leaves run dry and the
       slot is held about 549 cycles against 544 (period about 275).
     - serious
     - Each run's first two records go into its leaf's next-tile registers as the run is
       written out; no head reads. The cycle model confirms the period before the tree
       RTL.
     - cycle model; bench ``test=workload`` (``tile_cycles`` against the goal)
   * - R3
     - A one-child tile followed by another leaves runs 1 to 15 without end marks, so the
       next tile's records leave with the first. A 257-beat tile wraps the child index.
     - serious
     - The sorter passes the run count and a leaf with no run shows its end mark at once.
       A tile is closed at beat 256, counted as an error, and later beats form a new tile.
     - bench ``test=sizes``
   * - R4
     - Strides written once, then a core reset alone: nothing sends them again and
       ``vox_ready`` stays low. A core reset during a counter read clears the snapshot
       while the ring samples it.
     - serious
     - The ring offers its stride register continuously; after a core reset the core
       discards the transfer on offer and waits for the next. The snapshot register has no
       reset and loads only when the handshake is idle.
     - bench ``test=core_reset``, ``test=ring_reset``
   * - R5
     - From an all-ones start with ``par_ready`` low, a gated output group never sees the
       synchronous reset, and ``par_valid`` stays high through reset.
     - moderate
     - The clock-gate wrapper takes the group's load enable ORed with the reset; valid
       and occupancy bits are not gated.
     - sign-off gate-level runs from all ones; four-state reset simulation
   * - R6
     - A bare ``set_max_delay`` keeps hold checks between the asynchronous clocks at FF
       and counts both trees' latency, so hold repair pads against the bound.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on each
       crossing, each with its reason.
     - sign-off ``constrained``, ``exceptions``, ``crossings``
   * - R7
     - The 64x256 output-buffer macro (46.8 um tall) does not fit under an 84 um slot
       macro in a 124 um core.
     - serious
     - Both 64x256 macros sit flush with the south edge at the two ends of the centre,
       next to their columns.
     - floorplan check script; first placement's congestion map
   * - R8
     - Drop judged on whole-run average power reads about 20% low, since the workload
       fills and drains.
     - serious
     - Power is taken between ``peak_start_ns`` and ``peak_end_ns``, the workload's
       steady state.
     - sign-off ``power`` and ``ir``
   * - R9
     - The cell ceiling of 96,000 lets synthesis hold 144,000 cells.
     - moderate
     - No change. The ceiling is twice the estimate because synthesis settings alone move
       the count by half; the first synthesis is recorded against 48,000.
     - first synthesis record in runs/
   * - R10
     - 32 reduce lanes save only about 550 cells at half the throughput.
     - moderate
     - 64 lanes unless the count is over; a count still off corrects the planned size.
     - first synthesis record in runs/
   * - R11
     - Partial tiles run well below one child a cycle (0.68 for 20-child tiles).
     - serious
     - The specification derives the rate against tile size and the stall after a full
       tile; the target is defined on full tiles.
     - cycle model; bench ``test=mixed``
   * - R12
     - The map store is held about 526 cycles a tile, so the map stream may be held off
       only 2P - 526 cycles a tile, not 30.
     - moderate
     - Corrected in the specification.
     - bench ``test=map_backpressure``
   * - P1
     - The ring reset ends first and offers the reset strides while the core is still in
       reset. The host writes stride 1, the core reset ends, the core takes the stale
       stride 2 transfer and the first tile is pooled with it.
     - serious
     - After a core reset the core acknowledges and discards the transfer on offer, and
       raises ``vox_ready`` only after the next one.
     - bench ``test=boot_order``
   * - P2
     - A reset that asserts asynchronously reaches the D inputs of synchronously reset
       registers at different times near a clock edge, so a request flop can set while
       the stride flops disagree.
     - serious
     - Both edges of each reset pass through two plain flip-flops; only their output is
       used, as a synchronous reset and in the clock-gate enables. The minimum reset
       pulse is four cycles of the domain's clock.
     - sign-off ``crossings`` (reset scheme); bench ``test=core_reset``, ``test=ring_reset``
   * - P3
     - A first beat that waits in the skid buffer for a slot can be keyed with strides
       written after its port transfer.
     - serious
     - Strides are captured at the port transfer of a tile's first beat and travel with
       the beat through the skid buffer.
     - bench ``test=strides``
   * - P4
     - The plan did not say what happens to the rest of a tile that a core reset
       interrupts, so a gather unit that was not reset delivers a partial tile.
     - moderate
     - The first beat accepted after a core reset is child 0 of a new tile, and the
       gather unit must restart at a tile boundary (integration notes).
     - bench ``test=core_reset``
   * - F1
     - With both resets at the minimum pulse at power-up, the core runs from 6.2 ns while the
       ring's request flop is first reset at 14 ns. The core can take a stride transfer from
       the ring's power-up values (random strides in 6 of 143 random starts).
     - serious
     - Power-up rule in the specification: ``rst_n`` stays low until ``ring_rst_n`` has been
       low for four ``ring_clk`` cycles. After power-up either reset may come alone.
     - four-state reset check (``make check-xreset``); every bench run's power-up sequence
   * - F2
     - Full tiles whose key order makes the merge drain one leaf in long blocks (shuffled
       blocks of 8 or 16 records) take 273.25 cycles a tile. At each tile start every leaf
       holds two staged records and wants a third while the drained leaf needs a read every
       cycle, and the key store gives one read a cycle.
     - serious
     - Leaves 0 to 14 stage the first three records of their run and start the tile full,
       holding records without the run bits of the child index. The slowest blocky kind
       takes 266.50 cycles a tile.
     - bench ``test=workload`` (``blocky_tile_cycles``); cycle model's blocky patterns
   * - F3
     - Sign-off's mutants check: leaf 1's remaining-read count keeps its value through a
       core reset. After a short reset in mid-merge the idle leaf goes on reading the odd
       key store, and although the next tile switch reloads the count, the odd store's
       arbiter keeps the round-robin position of those reads. The first odd tile after the
       reset is then merged in other cycles. The lone tiles that followed the reset in the
       bench drained the last run first, where the refill order made no difference.
     - moderate
     - No design change. Lone blocky tiles run again after a 4-cycle core reset taken
       while the second run of a rising tile still has all its key store reads to come,
       and must take the cycles that they took after a reset at idle.
     - bench ``test=core_reset``; sign-off ``mutants``
   * - F4
     - Sign-off's mutants check: the odd key store's arbiter ignores leaf 13's request in
       the tier of leaves still owed records, so its reads wait behind leaves under full
       nodes and behind other owed leaves. Only the cycles change, and no test compared
       the cycles of one tile between the two key stores.
     - moderate
     - No design change. Four lone blocky tiles (rising blocks of 16, shuffled blocks of
       8 and of 4) each run as an even and then an odd tile, and both runs must give the
       same output cycles, because parity selects only the slot and the stores.
     - bench ``test=core_reset``; sign-off ``mutants``
   * - F5
     - In the shift mode the crossing exceptions also removed hold between ``ring_clk`` and
       ``clk``. The ring tree has a root buffer and the core tree about 150 ps of insertion at
       FF, so the core flop behind chain 7's lockup latch was not timed for the case the latch
       exists for.
     - serious
     - The shift mode drives both clocks in phase from one tester source and keeps no crossing
       exception. The asynchronous hold exceptions stand in the functional mode only, and
       layout repairs hold between the clocks as the shift mode times it.
     - sign-off ``slack``, shift mode at SS and FF (run 11)
   * - F6
     - Layout added about 12,700 cells to the synthesised netlist, 7,700 of them hold buffers:
       3,000 on scan inputs between flops on different clock leaves, 2,500 in front of macro
       inputs (50 ps hold with its 10% derate), and 2,100 behind the voxel input ports.
     - moderate
     - Chains are reordered by clock leaf after the tree. Macros that registers write are
       clocked about 90 ps (SS) ahead of the leaves, the key stores two buffers behind theirs.
       Hold waits for the global routes. The input-port buffers stay, because the
       specification's input hold (minimum delay 0 at the mean clock arrival) with 5% OCV on
       the tree needs them.
     - ``make cell-classes``; sign-off ``slack`` hold at FF (runs 09 to 11)
   * - F7
     - Sign-off adds the macros' Liberty power to their stated figures, so 82.7 mW of the
       114.3 mW reported sat in the macros against the specification's 44 mW, and the drop was
       judged at 0.70 V instead of the SS corner.
     - moderate
     - Power and drop are judged at SS. The split of cells, stated macro power and macro
       Liberty power is given in the integration notes, and the drop figure is named
       conservative by the Liberty share.
     - sign-off ``power`` and ``ir`` at SS (run 11)
   * - F8
     - The committed bump feed points said the die was 379.890 x 126.630 um after the outline
       had grown to 381.510 x 127.170 um, and nothing compared them with the grid.
     - moderate
     - The grid stage writes the feed points and stops when the committed copy differs
       (``make power-sources`` copies it in). Seen to stop once on the stale copy.
     - floorplan stage of every ``make`` (seen to stop in run 09)
   * - F9
     - A metal-only change after sign-off would have no gates to use.
     - moderate
     - 52 spare groups (two inverters, NAND2, NOR2, buffer, flop and a tie cell) stand on a grid
       clear of the macros, found by the name ``spare_<row>_<column>_<kind>``.
     - equivalence, LVS and sign-off with the spares in (run 11)
   * - F10
     - Sign-off's mutant check leaves one control mutant alive: ``record_held`` stuck at 1 in
       the ingest's pop condition, so a beat is not moved into the empty record register while
       the sorter is not ready. No bench run fails on it.
     - moderate
     - No design change. The mutant differs from the RTL only in a cycle in which the record
       register is empty, the sorter is not ready and the beat at the head may pop. The sorter
       stalls only while a tile's last run waits, the next beat is then the first of a new tile,
       and its slot is still held by the tile two before. A proof from reset, with resets in
       mid-traffic, finds no such cycle within 40 cycles. The unbounded proof did not close, so
       the mutant is not listed as equivalent and stays a survivor. In the bench's twelve tests
       at 50 seeds each, the sorter is not ready in about 16,000 cycles, each with no beat at the
       head or a tile's first beat waiting for its slot, and never in the mutant's cycle (run 29).
     - ``make check-ingest-hold`` (bounded); ``make ingest-hold-reach`` (run 29); sign-off
       ``mutants`` (survivor)
   * - F11
     - At 90% ``par_ready`` duty and a parent every cycle, about 0.58 parents leave a cycle. One
       cycle with ``par_ready`` low fills the output stage, and the next parent starts a pass
       through the single-port buffer: six writes, six reads and five cycles for the gather to
       restart, 12 cycles without a transfer.
     - moderate
     - No change in the frozen RTL, and no parent is lost. The specification derives the pass
       (W + 2 parents in 2W + 8 cycles), the rate estimate (H + 8) / (H + 20) and gives the
       measured rates. Tiles of eight children a parent keep their full rate at every duty.
     - bench ``test=drain`` (``make drain``, eight settings)
   * - F12
     - The parent latency reads 4 cycles in the latency check and 16 in sign-off's bench
       figure ``bench_parent_latency_cycles``, with no stated start and end for either.
     - moderate
     - The specification defines the parent latency (from the edge at which the slot macro takes
       the last child's read address to the parent's transfer edge, 4) and the trip of a lone
       one-child tile (from its beat's transfer edge to its parent's, 16 = 12 + 4). The bench
       figure is now ``beat_to_parent_cycles``, and its port-side floor counts to the transfer
       edge.
     - ``make check-latency``; bench ``test=latency``
   * - E1
     - The decoder was said to be high in the cycle in which the read "puts its low data flit on
       the ring". Read as the cycle in which that flit leaves, the OR lands on the high flit, and
       0x0008, 0, 0 returns 0x0808, 0x0000, 0x0101.
     - serious
     - The specification states that the decoder is high while the data-low flit is on
       ``ring_in_data`` and accepted, so its value is taken at the edge at which counter reads
       take both halves.
     - bench ``test=strides``, ``test=duplicates`` (both data flits of every REVISION read)
   * - E2
     - The decoder's inputs were not named. One taken from the outgoing header would answer an
       already-served 0x0808, and one that misses the accept term would differ from the RTL in
       a ring reset.
     - moderate
     - The specification names the inputs: the registered address, write bit and served-here
       flag, the flit position, and the accept term, which is low from one cycle before a ring
       reset acts until it ends.
     - bench ``test=strides`` (served and other-unit reads pass unchanged); sign-off ``equiv``
       of the 1.1 netlist against the patched RTL's synthesis
   * - E3
     - "Reads the same during and after either reset" contradicted the ring reset, during which
       the node serves no packet.
     - moderate
     - The interface says that REVISION is returned during a core reset and in the first packet
       after either reset, and that a ring reset serves nothing. Two rows of "Where requests
       meet" give the outcomes.
     - bench ``test=core_reset`` (read during the reset), ``test=ring_reset`` (read taken at
       edge 3')
   * - E4
     - "Any address without a register reads 0" while REVISION "is not a register" read as 0x08
       reading 0, and the map gave it a reset value.
     - moderate
     - Any address not in the register map reads 0, and the map marks REVISION constant.
     - bench ``test=strides`` (0x08, 0x09 and 0xFF)
   * - E5
     - Software that reads 0 at 0x08 can take a reply that no unit served (0x4008 on four
       units) or a read cut short by a ring reset for a 1.0 unit.
     - moderate
     - Only a complete reply with served set and a value of 0 marks a 1.0 unit.
     - bench ``test=strides`` (a read for the next unit returns unserved with its data)
   * - E6
     - The metal-only method left out bit 8's inverter and the spares it uses, and "the group's
       gates are left open" could leave inputs floating.
     - moderate
     - The specification counts every gate. The integration notes list each spare used and the
       groups kept for later bits, and clearing a bit leaves only the NAND2's output
       unconnected.
     - ECO report ``build/spu_eco1/reports/eco1.rpt``; sign-off ``frozen`` and ``lvs`` on 1.1
   * - E7
     - "Every input goes into a register through at most a load-enable multiplexer" does not hold
       for the ring, whose node rewrites the header and now ORs the decoder in front of its
       output flit register.
     - moderate
     - The specification names the ring inputs as an exception. The ring paths keep over 1.5 ns
       at SS.
     - ``make ring-paths`` on both releases; sign-off ``timing``
   * - E8
     - With the REVISION checks in the bench, mutant 19 (bit 13 of the second tier's requests stuck
       at 0 in store 1's refill arbiter) survived the sign-off's mutants on release 1.1. The read
       added to the first core reset of ``test=core_reset`` moved the simulator's random draws, and
       the four random blocky tiles of the refill-order check no longer starved that leaf.
     - moderate
     - No design change. The refill-order check also runs 16 tiles that take the leaves in turn,
       one record each and beginning once at every leaf, as an even and then an odd tile, and the
       two runs must take the same cycles. A leaf then waits in the second tier for many of its
       reads, and a probe caught that stuck-at on every one of the 15 bits in each store.
     - bench ``test=core_reset``; sign-off ``mutants`` on release 1.1
   * - G1
     - The grade's plan said the key store address paths "were within 10 ps of the 889 ps period",
       while its own table has them at -17.5 ps at 833 ps in the flow's timer, which is +38.5 ps at
       889 ps. A pipeline stage in the refill loop, the last resort, would cost far more than the
       3.75 cycles that the tile period has in hand.
     - serious
     - The specification now gives the release's +46.4 ps at 889 ps, 10 ps short at 833 ps, and
       rules out a stage in the refill loop. Synthesis and repair at 833 ps close the paths with no
       RTL change.
     - runs 17 and 19 (setup at SS, paths by class)
   * - G2
     - Hold once setup repair and SLVT are in: the key stores' inputs are clocked late and need
       about 63 ps of path at FF on the pins that also carry the worst setup paths, and the early
       macros' 90 ps lead at SS shrinks to about 45 ps at FF. The plan gave no hold margin.
     - moderate
     - The specification states the order (setup first, hold on the global routes and again on
       extracted wires) and the flow's 6 ps margin, and names where hold binds.
     - run 19 (hold at FF and SS, paths by class)
   * - G3
     - Scan shift from the ring registers to the core registers: with both clocks in phase and
       the ring tree in the west strip, a ring-to-core step loses the difference of the two trees'
       delays. The grade's plan named no lockup latch.
     - moderate
     - No change. The chain that leads on the ring registers passes to the core through the lockup
       latch of the release (section "Clocks and resets" of *Tarim-SPU integration notes*), which
       the grade keeps, and the shift mode times every path between the clocks.
     - run 19 (shift hold at FF); ``make GRADE=1g2 check-scan``
   * - G4
     - The drop had no margin: run 16 gives 2.40% on VSS at peak, so any power added by the
       re-layout fails, and the plan gave no figure for its grid fix. It also took 6.0 mW for a
       record macro against the limits' 2.67 mW.
     - serious
     - The specification says that sign-off adds the macros' Liberty power to the stated figures
       (6.0 mW a record macro). The strap pair over each record macro's middle brings the drop to
       2.13% on VDD and 1.89% on VSS in run 18.
     - runs 18 and 19 (sign-off ``ir``)
   * - G5
     - The binding port path, ``par_ready`` and ``map_ready`` to the output stages' load enables
       (+33 ps on the 1.1 layout at 833 ps, a net under both feature columns), was missing from
       the port budget.
     - moderate
     - The specification names it as the binding port path, closed by repair's buffer tree.
     - run 19 (port class of the paths by class)
   * - G6
     - "The block's share of each port path shrinks by 56 ps" is false for ``rst_n`` and
       ``scan_*`` (28 ps, as their budget is half the period) and for the ring and shift (none).
     - moderate
     - The specification says which shares shrink and by how much.
     - specification, section "Speed grade 1.2 GHz"
   * - G7
     - "The behaviour at every port cycle by cycle is that of release 1.1" is false for a REVISION
       read (0x00000200) and for the handshakes, whose ring-side steps span 7% more core cycles.
     - moderate
     - The specification names both, and the integration notes give the handshake bounds at 833
       ps.
     - bench of the grade (REVISION read in every run); ``make GRADE=1g2 sim``
   * - G8
     - The revision inverters are RVT cells, and the plan did not say that every step reads the
       RVT library, nor that a test sees the inverter-to-read-mux path after synthesis and layout.
     - moderate
     - No change. Every step reads all three threshold flavours, synthesis and layout keep the
       eight inverters by name, and the bench reads REVISION on the routed netlist.
     - sign-off ``gatesim``, ``equiv`` and ``rtl`` on the grade (run 19)
   * - G9
     - The first ring edge that takes a flit after ``ring_rst_n`` rises, and the framing of a packet
       cut by the reset, were not in the specification.
     - moderate
     - No change. *Tarim-SPU interface* gives both in its section "Where requests meet"
       ("REVISION read as the first packet after a ring reset", edge 3', and "ring reset in
       mid-packet"), and the grade does not change the ring node's timing in ring cycles.
     - bench ``test=ring_reset`` on the grade
   * - G10
     - The plan did not say where the grade's RTL change lives, or how release 1.0 still rebuilds
       exactly beside it.
     - moderate
     - The specification says that the grade, like 1.1, is the frozen RTL with patches applied to a
       copy (``eco/`` then ``grade/``). Release 1.0's netlist and every stage's DEF were compared
       byte for byte with run 15's after the flow changes.
     - release identity check of run 19; ``make signoff`` (run 20)
   * - G11
     - No utilisation figure for the grade, whose synthesis at 833 ps could grow past the 53%
       starting target in the frozen core.
     - moderate
     - The floorplan notes give it: 52.69% at the first floorplan.
     - ``make GRADE=1g2 check-floorplan`` (CI step ``grade``)
   * - H1
     - The plan said that the merge node head's gate "follows the pop from the node above". Read as
       written, a record pushed into an empty head, with no pop above, would find the gate closed
       and be lost.
     - serious
     - No RTL change: the gate's enable is the head's two load terms and the reset, and a push into
       an empty head is one of them. The specification now gives the enable as the RTL has it, for
       both record gates.
     - bench of 2.1 (``test=workload``, ``sizes``, ``core_reset``; 16 of 16 items) and sign-off
       ``equiv`` and ``gatesim`` on 2.1 (run 27)
   * - H2
     - The new gates end the merge compare and the counters' event registers at clock gate enable
       pins, which must settle before the clock's rising edge, and the plan gave these paths no
       figure.
     - moderate
     - No change. Sign-off times every enable pin at SS, and no path of the signed-off layout has
       less than +27.6 ps. In the flow's timer on that database the new gates' worst enables keep
       +27.6 ps (merge node 7's head gate), +186.7 ps (the counters) and +186.3 ps (the snapshot),
       against +38.9 ps for the worst of the gates that 2.0 already had.
     - sign-off ``slack`` (run 27); enable slacks read on run 27's database
   * - H3
     - The budget did not reach the target: 113.62 mW less its 2.60 mW is 111.02 mW. Its counts did
       not add up either: hold cells 2,503 + 532 + 181 + 16 = 3,232 against 3,244, registers 9,722 +
       2,821 + 288 = 12,831 against 12,898.
     - moderate
     - The specification gives the 12 hold cells on paths from other input ports through logic and
       the 67 spare flops, and shows the budget's total as 0.02 mW short, with the measured saving
       beside it.
     - power at the peak (runs 25 to 27)
   * - H4
     - The plan moved the late gates' branches up the tree but did nothing for the early side, the
       ingest unit's three gates on the root net, which alone held the register skew at 40.5 ps in
       2.0. A single added gate branch late by 2 ps would fail the clock check.
     - serious
     - The ingest gates and the merge node gates are tuned on their own nets by drive strength and an
       optional buffer, judged against every leaf net of the tree (specification, "Skew").
     - ``make GRADE=1g2_lp check-clocks`` (runs 26 and 27)
   * - H5
     - Power recovery on the global routes down to a 20 ps margin may leave less than the +25 ps of
       setup at SS once the nets are routed and extracted.
     - moderate
     - No change. Repair aims at the same 20 ps, and sign-off has read 8 to 10 ps above the flow's
       routed slack on this block.
     - sign-off ``slack``, setup at SS (run 27)
   * - H6
     - The flow constraint that times the lockup latch at its falling edge finds the latch by name
       with ``-quiet``. A renamed latch would drop it without a message, and the 16 hold cells would
       come back.
     - moderate
     - The constraint must be quiet before scan stitching, where the latch does not exist yet. The
       hold cells by what they pad are counted on every layout of 2.1, and the lockup latch's class
       must read 0.
     - ``make GRADE=1g2_lp power-analysis`` (runs 25 and 27)
   * - H7
     - The interface's REVISION table had no row for 2.1, and the plan did not say how a metal-only
       change on 2.1 would set bits [7:0].
     - moderate
     - *Tarim-SPU interface* has the 2.1 row (0x00000300). The specification's "Revision register"
       says that 2.1 keeps the eight inverters under their names, on tie-high nets, so a metal-only
       change sets them as on 2.0. Such a change has not been run on 2.0 or 2.1.
     - bench of 2.1 (REVISION read in every run)
   * - C1
     - The specification's starting utilisation is 53% and no target may be relaxed, while the plan
       starts at 64.41% and had the floorplan check only report the figure. At 53% the core would
       need 46,086 um², a 3:1 die of about 48,260 um², so the area goal and 53% cannot both hold.
     - serious
     - The specification's section "Release 3.0, compact outline" states 3.0's starting target as
       64%, set by the area goal, and the floorplan check holds 3.0's first floorplan to 64% within
       half a point. The README lists the difference from the requirements' 53%.
     - ``make GRADE=1g2_compact check-floorplan`` (CI step ``grade``)
   * - C2
     - The plan did not say what 3.0's sign-off holds. A ``frozen`` table inherited from 2.1 would
       fail on every moved pin and on the outline.
     - moderate
     - 3.0 has its own configuration, whose ``frozen`` table keeps only ports and pin order against
       2.1's routed DEF. The plan says so in its section "Pins".
     - sign-off ``frozen`` (run 32)
   * - C3
     - The kept floorplan's global route after placement left 0.6% of the die above what detailed
       routing can fill, where 2.1 had none, in a band under the columns that lost a third of its M4
       tracks.
     - moderate
     - No change to the floorplan. On the routing stage's global route 0.0% of the die lay above
       what detailed routing can fill, the fullest gcell at 102%, and detailed routing left no
       violation. The plan gives both.
     - ``4_route`` report and sign-off ``drc`` (run 32)
   * - C4
     - The track count set 256 vertical wires against about 640 free tracks in a column channel, but
       the reduced features leave the channel southward too, so one cut may carry 512 wires (80%).
     - moderate
     - The plan counts both buses and says that the slot macros' pins spread both over the channel's
       84 um. Global and detailed routing closed without overflow or violation.
     - sign-off ``routing``, ``drc`` (run 32)
   * - C5
     - By the plan's own strap positions the west record macro's middle (163.225) lies 0.877 um from
       a VDD strap and 0.467 um from a VSS strap, so the rule asks for a pair, but the plan said it
       needs none.
     - moderate
     - The plan was wrong and the flow right: the floorplan adds the pair (VSS at 163.212, VDD at
       162.876). The plan now says so.
     - floorplan log, sign-off ``ir`` (run 32)
   * - C6
     - The drop estimate was compared with the limit only, while VSS rose against 2.1's estimate
       (2.02% against 1.97%) and 2.1's signed-off figures were not given.
     - moderate
     - The plan gives 2.1's sign-off figures (2.20% and 1.94%) beside the estimate. 3.0's are in the
       README.
     - sign-off ``ir`` (run 32)
   * - C7
     - The plan named no REVISION for 3.0, which is laid out again from synthesis, so it would read
       as 2.1.
     - serious
     - REVISION is 0x00000400, set by 3.0's own patch on top of 2.1's (specification, "Revision
       register", and *Tarim-SPU interface*), and 3.0's bench expects that value alone.
     - sign-off ``bench`` of 3.0
   * - C8
     - Run 31 was cited for three different floorplans, so the comparison behind the choice could not
       be traced.
     - moderate
     - Run 31 is the record of the floorplan comparison, with each floorplan as a lettered layout,
       and the plan cites the layout with the run.
     - run 31
   * - C9
     - The release's rule puts a macro hanging from the north edge 6 nm below the core edge, but 3.0's
       gap is 42 nm (18 nm on 2.1).
     - moderate
     - The plan gives the gap as less than one M4 pitch; the floorplan check accepts a gap of up to
       0.3 um as flush.
     - ``make GRADE=1g2_compact check-floorplan``
   * - C10
     - By its formula and the plan's 43.7 um pin span a slot's hold band is 4.46 um deep, not 4.42.
     - moderate
     - The flow sizes the band from the span of the macro's pins in the LEF, which gives 4.42 um, and
       the plan now says so.
     - floorplan log
   * - C11
     - Several figures were off: the west pins' span (109.1 and 121.0 um), the bump-free strip on 2.1
       (44.2 um), the high ``vox_feat`` group's overhang, and the place of the fullest gcell, which
       lies at the back of the high column's inner slot macro.
     - moderate
     - Corrected in the plan. The first west pin also stood 12 nm inside the 3 um corner clearance,
       which the pin script now keeps.
     - floorplan DEF of run 32
   * - C12
     - The 64% was chosen, not derived: at 64% the formula gives 412 rows and 40,062 um².
     - moderate
     - The plan derives the outline from the area goal (at most 115.47 um high, so 411 rows), and
       gives the utilisation that follows.
     - floorplan log
   * - S1
     - The inverter and NOR2 compute the RTL term only if the event register's D net carries the
       event and the stride register's QN net its complement. With either register holding its
       complement the counter goes wrong, for example counting every wait cycle with ``vox_valid``
       low, or every cycle after the strides arrive (about 261 a tile).
     - serious
     - Synthesis keeps every register's polarity, so D carries the register's value and QN its
       complement, and the plan now says so. The final netlist is proved against the patched RTL,
       and the 3.1 bench runs on it.
     - ``make GRADE=1g2_compact ECO_NAME=eco2 eq-final`` and sign-off ``equiv``, ``gatesim`` (runs 35
       and 36)
   * - S2
     - The setup slack of the event register's D input, on a path from the ``vox_`` ports with
       450 ps inside the block, and the hold slack of the new one-gate path from the stride
       register on the same clock leaf were not given, and a metal-only change cannot repair them.
     - moderate
     - Measured on the routed change with its SPEF read back: setup +65.9 ps at SS from
       ``vox_valid`` and hold +55.1 ps at FF from the stride register (+57.5 ps setup in the trial
       that drew the D net whole). The new path lies inside the core clock and no crossing constraint
       covers it.
     - change script report and sign-off ``slack`` (runs 35 and 36)
   * - S3
     - Three nets lose a pin, but the plan gave layers for the old D net alone, and drawing those
       nets whole could use more layers than the change needs.
     - moderate
     - The script reports the layers of all three (M1 to M5, M1 to M3, M1 to M3). The incremental
       session keeps the wires of a net that loses a pin but those that reach the pin that left
       (57 of the D net's 59 pieces stay), and the global route keeps to M2 to M5. Drawn whole, the
       D net went to M6 and M7. The masks follow from a net-by-net wire comparison with 3.0's
       routed DEF.
     - ``make route-diff`` and the trials of run 35; sign-off ``frozen`` (run 36)
   * - S4
     - Nothing in the plan held that only the seven nets change, that no other net is rerouted, or
       that the 3.0 database the change starts from is the one that was signed off.
     - moderate
     - 3.1's configuration has a ``frozen`` table on 3.0's routed DEF that keeps ports, pins, pin
       order, outline, placement, base layers, the clock tree and V5 to M9, with goals of no cell
       added, removed, moved or resized and at most 7 nets rerouted. The release run compares the
       rebuilt 3.0 with the released digests.
     - sign-off ``frozen`` and goals (run 36), digests (run 37)
   * - S5
     - The RTL change was given as one term, so the patched RTL would still read 0x00000400 while
       the layout reads 0x00000401, and nothing showed that bit 0's inverter output reaches the read
       multiplexer.
     - moderate
     - The RTL patch also ties bit 0's inverter input low. The inverter's output net on 3.0 has a
       load in the read multiplexer, and the bench reads 0x00000401 on the RTL and the final
       netlist.
     - bench on RTL and sign-off ``gatesim`` (run 36); ``eq-final`` (run 35)
   * - S6
     - No bench change was planned, and the usual tests cannot tell 3.1 from 3.0, so a mutant that
       drops the stride term would survive.
     - moderate
     - The 3.1 bench keeps INPUT_STALLS by 3.1's rule in every counter read, and the core reset test
       ends with an exact read after a wait through a core reset and back-pressure (``test=input_stalls``
       runs it alone). On 3.0's RTL that test fails with "INPUT_STALLS read 441, expected exactly
       411". The reviewer's other cases (a ring reset, a core reset within a ring reset, stride
       writes) are held by the bench's counter reads in the ring reset, boot order and stride tests,
       not by exact reads of their own, and by the model's cases.
     - bench ``test=core_reset``, ``test=input_stalls``; mutants (run 36)
   * - S7
     - The views that change and the figures to measure again on 3.1's database were not listed.
     - moderate
     - The integration notes' section "Release 3.1" lists the views and their differences from
       3.0. 3.1's Liberty is rebuilt and held under sign-off's ``rebuilt`` check, and power and drop
       are measured again on 3.1's database.
     - sign-off ``rebuilt``, ``power``, ``ir`` (run 36)
   * - S8
     - "Free" spare group was not defined, and the gates that 3.1 takes are not recorded for a
       later change, which may pick a half-used group or not know which tie-low net carries bit 0.
     - moderate
     - A group counts as free while every gate input is on its tie net and no output is connected,
       as for 1.1. The integration notes record that ``spare_1_3``'s first inverter and NOR2 are
       taken and its NAND2 and second inverter are left, and that ``spare_1_0``'s tie-low net
       carries bit 0.
     - integration notes, section "Release 3.1"
   * - B1
     - 4.0 cannot meet the power goal of 111.0 mW at any standard-cell power. The stated figures of
       its 16 macros come to 47.04 mW, and their Liberty power to about 54.4 mW, since each of the
       four extra instances draws 3.36 mW of clock pin energy and leakage whatever its size. With
       3.0's 22.98 mW of standard cells that is 124.4 mW, 13.4 mW over, and registers and clock tree
       alone would take the total to 114.4 mW. The path that the banks are meant to ease has about
       435 ps of setup slack on 3.0.
     - serious
     - None within the release, whose content is the banked slots. The specification states the
       expected miss before layout, sign-off measures it, and the goal stays at 111.0 mW with its miss
       listed in ``signoff/pending``. The slot paths are measured on 3.0 and 4.0 and reported either
       way (``make slot-paths``).
     - sign-off ``power`` and ``goals`` (runs 38 and 39); ``make slot-paths`` (run 39)
   * - B2
     - The plan had no drop budget. 3.0 signed off at VDD 14.9 mV (2.36%) against 15.12 mV, and 4.0
       adds 21 mA on the same grid and bumps. Scaled with total power, the drop comes to 2.65%.
     - serious
     - Measured. 3.0's arrangement of the centre macros read 2.53% on VDD at sign-off, at the record
       macro's supply pin (run 38, layout A). The final layout hangs the map stores from the north edge
       and puts the record macros on the output buffers, and doubles the M5 straps of each net over the
       record macros and the map stores. The drop estimate after placement and its margin are in the
       floorplan notes, and sign-off reads VDD 1.96% and VSS 2.06% (run 39).
     - sign-off ``ir`` (runs 38 and 39); the flow's drop estimate after placement (run 38)
   * - B3
     - With the centre 11.56 um narrower, the record macros on top of the map stores stand 9.43 um
       apart, pin edge to pin edge, against the 14 um that taps need.
     - serious
     - The map stores hang from the north edge against the key stores' backs and the record macros
       sit on the output buffers, 38.69 um apart (layout D). Hung from the key stores' backs instead
       (layout C), the record macros split the leaves and read the highest drop estimate.
     - ``make check-floorplan`` (failed on layout A with "macro_gap ... 9.43 um apart in x", passes on
       layout D, run 38)
   * - B4
     - The centre keeps 9,634 um² of free core for about 5,700 um² of its cells, 59% against 3.0's
       52%, at the same placement density of 0.70, so the sorter may spread into the columns as in
       3.0's failed layout.
     - moderate
     - Placed at 0.70 and at 0.75 (layout B). At 0.75 the routed setup slack fell from +27.3 to
       +11.0 ps at the flow's extraction, so 0.70 stays. About 1,600 of the sorter's 7,800 cells
       stand under the columns at 0.70, and its paths keep their slack.
     - placement and routing of layouts A and B (run 38)
   * - M1
     - The plan scales the drop estimate to sign-off by 1.26, but on 3.1 the record macro read 14.89 mV
       at sign-off against 10.8 mV for its estimate scaled to 110.9 mW, 1.38 times. At 1.38 the plan's
       own estimate gives VDD 2.31%, over the goal of 2.2%, and 2.88% at 1.25 times the peak.
     - serious
     - Measured. Layout F read VDD 2.18% at the low record macro, whose middle VSS strap had taken the
       VDD dense strap out of the gap over its middle (own share 5.3 mV). Layout G puts a pair of both
       nets there and reads VDD 1.97% and VSS 1.84% (2.46% and 2.30% at 1.25 times). The notes now give
       sign-off's figures, not a scaled estimate.
     - sign-off ``ir`` and ``goals``, ``make drop-map`` (run 42)
   * - M2
     - The requirements give 2.5 mW to each macro smaller than 256x256, so the map stores and record
       macros draw 10 mW together, not about 24 mW, and either the drop readings or the reason for the
       move are wrong.
     - moderate
     - No fault in the drop. The 1.2 GHz grade's limits state 2.67 mW for those macros at 833 ps, and
       sign-off adds each instance's Liberty clock and leakage power, 3.36 mW, so each draws 6.03 mW in
       sign-off's power map. The notes now say so.
     - sign-off ``power``; the drop report's macro table (run 42)
   * - M3
     - The deeper tree adds clock load against a power margin of 0.06 mW (3.1: 110.94 mW against 111.0)
       with no estimate of its cost, about 126 fF using up the whole margin.
     - serious
     - Measured. The tree at the libraries' slew target draws 3.65 mW against 3.15 mW on 3.1, and the
       cells without it about 0.4 mW less. Layout G reads 110.97 mW, within the goal by 0.03 mW, and
       layout F 110.89 mW. The margin is listed as an open item in the README.
     - sign-off ``power`` and ``goals`` (run 42)
   * - M4
     - The slew target acts on every leaf, so a deeper tree may leave the ingest gates' leaves as far
       ahead of the mean as before, and 4.0's figure came with other macros.
     - moderate
     - Measured. Layouts F and G spread the registers over 29.4 and 26.5 ps at SS, with every macro
       item of the clock check met, against 47.0 ps with 3.0's tree (layout A). The fault stands in
       part: G's settings at seeds 2 and 3 spread 42.7 and 30.2 ps, so one placement in three fails
       the check, with the gather unit's high column gates 20 ps late. Listed in the README.
     - ``make check-clocks``, ``make clock-groups`` (run 42)
   * - M5
     - The leakage figures under 185.1 uW came from 3.0's tree, and their scatter over seeds (247 SLVT
       cells) is larger than the margin, about 175 SLVT cells.
     - moderate
     - Measured with 3.2's settings: layout G leaks 170.4 uW at SS with 764 SLVT cells, layout F
       160.4 uW with 524, and G's settings at seeds 2 and 3 184.5 uW with 963 and 164.6 uW with 528,
       the first 0.6 uW under the figure. ``make check-leakage`` holds 3.2 to 2.1's figure at SS in
       every sign-off.
     - ``make check-leakage`` (run 42)
   * - M6
     - The map stores move about 22 um north, away from the map stream's south edge, with their pins
       facing out of the centre, and the plan names no figure for the map paths.
     - moderate
     - Measured on layout F at SS on the flow's extraction: into the map stores +237.0 ps (3.1:
       +253.9), from the map stores to the output stage +306.7 ps (+435.3), to the ``map_`` ports
       +112.1 ps (+97.4). The paths lose slack that they did not need.
     - sign-off ``slack`` (run 42); the map path figures in run 42
   * - M7
     - The floorplan check holds 64%, not the requirements' 53%, and the first floorplan sits 10 um²
       under the top of its half-point band.
     - minor
     - As for 3.0 (row C1): the outline is derived from a die area, not from 53%, and the check holds
       the settings' figure within half a point. 3.2's first floorplan reads 64.42%.
     - ``make check-floorplan`` in CI
   * - M8
     - The plan said that 3.2 keeps 3.0's macros, while its table moves four of them.
     - minor
     - The notes now say that eight macros keep 3.0's places and list the four that move. The
       floorplan check holds orientations and keep-outs, not places.
     - ``make check-floorplan``
