Release 4.0: slot bank floorplans
=================================

Release 4.0 stores the feature slots in eight 256x128 macros in 3.0's die (specification, section
"Release 4.0, slot banks"). Every layout below was built from 4.0's synthesis (45,855 cells, 64.62%
starting utilisation) with ``make GRADE=1g2_slot128`` at seed 1 and judged after placement and on the
routing stage's global route, and the ones that looked best went on through routing and sign-off.
The trials ran in copies of the working tree on commits 879a6a1 to a5d2ecd with the settings named
below, and their databases are not kept. One placement was made of each, so the figures carry the
scatter of a single seed.

Layouts
-------

All of them place the bank pairs as the floorplan notes derive them. They differ in the centre.

- A: 3.0's centre, the record macros on top of the map stores, density 0.70.
- B: A at a placement density of 0.75, to keep the sorter in the narrower centre.
- C: the record macros hung from the key stores' backs, pins toward the key channel.
- D: the map stores hung from the north edge against the key stores' backs and the record macros on
  the output buffers (the scripts' ``map_stores north``).
- D3: D with M5 straps in every gap between core straps over the record macros and the map stores.
  This is release 4.0.

=======  ==========  =====================  ==========  ==========  ============  ==========
Layout   Setup,      Global route above     Setup,      Hold,       Drop          Gcell edges
         placement   100% (fullest gcell)   routed      routed      estimate,     at capacity
                     after placement                                VDD / VSS     (routing stage)
=======  ==========  =====================  ==========  ==========  ============  ==========
A        +31.9 ps    1.4% (117%)            +27.3 ps    +10.0 ps    2.03 / 1.89%  100
B        +19.0 ps    0.7% (118%)            +11.0 ps    +8.7 ps     not read      88
C        -7.6 ps     1.8% (120%)            +27.9 ps    +6.0 ps     2.17 / 1.83%  99
D        +29.5 ps    2.0% (120%)            +22.0 ps    +10.5 ps    2.11 / 1.54%  172
D3       +6.9 ps     1.9% (121%)            +20.7 ps    +10.7 ps    1.97 / 1.43%  152
3.0      +27.9 ps    0.8% (116%)            +26.1 ps    +9.3 ps     1.95 / 2.02%  21
=======  ==========  =====================  ==========  ==========  ============  ==========

Setup and hold are the flow's at its own extraction, setup at SS and hold at FF, and the drop
estimate is the flow's after placement at 137 mW (3.0: 126 mW). Every routed layout ended with no
router violation. The last column is ``make slot-congestion``'s count over the whole die.

- Layout A. Placement and routing were the best of the set, but the floorplan check failed::

     FAIL macro_gap  u_parent_output.u_record_high.u_macro and u_parent_output.u_record_low.u_macro 9.43 um apart in x

  The centre is 11.56 um narrower than 3.0's, and between the output buffers' backs 38.69 um must
  hold two map stores (8.36 um) and two record macros (14.63 um) whose pin edges face each other,
  where taps need 14 um. A full sign-off of A (``signoff run``, before the change of record macros)
  read 124.76 mW, setup +37.8 ps, hold +3.7 ps and VDD 2.53%, over the limit of 2.4%::

     fail drop/VDD: 2.5265 % (at most 2.4), 15.9 mV at u_parent_output.u_record_low.u_macro (169.005, 47.376)

  The cells beside the record macro read 11.2 mV, 1.4 mV more than on 3.1, and the rest lay in the
  macro's own stripes and straps. Its frozen check could not read 3.1's routed DEF, which holds the
  256x256 macros, until the configuration listed their views (commit 1319ddc).
- Layout B. At 0.75 fewer of the sorter's cells left the centre, but routed setup fell to +11.0 ps. The
  density stays at 0.70.
- Layout C. The record macros under the key stores split the leaves, and the leaf-to-leaf paths missed at
  placement::

     slack    -7.6 ps, depth 24: u_sort.g_leaf[1].u_leaf.u_queue.remaining[1]$_SDFF_PP0_/QN -> u_sort.g_leaf[6].u_leaf.u_queue.remaining[1]$_SDFF_PP0_/D

  Routing recovered them (+27.9 ps), but the east record macro, 30 um from the nearest VDD bump,
  had the highest drop estimate of all, 13.7 mV, and 12.2 mV with dense straps.
- Layout D. The map stores at the north edge and the record macros on the buffers keep every tap gap, and
  the east map store became the worst pin of the estimate (13.3 mV).
- Layout D3. Dense straps over the record macros and the map stores took their estimates to 10.7 and
  12.4 mV. A sign-off run on D3 in a copy of the tree read VDD 1.95% (12.3 mV, east record macro)
  and VSS 2.06% (13.0 mV, west record macro), both under 2.4%, power 125.24 mW, and every check
  passed but ``frozen`` (the copy had no 3.1 build), the power goal and the record. The project's
  clock check then failed::

     FAIL clk_slow_skew  skew 43.2 ps, limit 41.6 ps

Congestion
----------

The fullest gcells of every layout lie at the corner where the low column meets the gap to its
output buffer (x = 110 to 113 um), where the reduced features of both low banks turn toward the
buffer's pins, and on D and D3 also around the record macros on the buffers. ``make slot-congestion``
on D3 finds 61 gcell edges at capacity over the low column's slot macros and channels (fullest 133%,
8 of 6 tracks at (113.1, 30.5)) and 76 in the band under it (120%), against 5 and 0 in the high column.
On 3.0 it finds 11 and 3 in the low column and none in the high one. Detailed routing left no
violation on any routed layout.

Not run
-------

Seeds other than 1, and placement of D3 without the dense straps' change of estimate (D).
