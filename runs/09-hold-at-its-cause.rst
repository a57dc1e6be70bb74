Hold repair at its cause, shift handover and spares
===================================================

Run 07 signed off with hold at FF of +2.6 ps, and layout had added about 12,700 cells to the
synthesised netlist. We counted the added cells by class with ``make cell-classes``, which follows
each hold buffer through buffers and inverters to the pins it pads and back to what drives it. The
layouts below ran ``make finish`` with eight threads from the same placement unless noted, each in
about two minutes. Sign-off figures come from ``signoff run --only slack,electrical,clocks`` on
layouts g and h, and from the whole sign-off of layout 09.

Cause
-----

Layout 08a is run 07's flow with the shift-mode constraints changed (both clocks in phase from one
tester source, crossing exceptions in the functional mode only). Its 7,785 hold buffers were:

========================================  =======
Hold buffers, by what they pad            08a
========================================  =======
scan inputs, from the flop before          3,031
macro inputs, from registers               2,491
register inputs, from input ports          2,074
register inputs, from registers              148
output ports                                  15
other                                         26
========================================  =======

- The chains were stitched by location before the tree, so 6,331 of their hops joined flops on
  different leaves, with the tree's 40 to 46 ps of skew at FF between them.
- A macro input needs 50 ps of hold, 55 ps with the 10% derate of the typical-only views, and the
  macros were clocked at the leaves with the registers that write them. The feature slots' write
  data came straight from registers.
- The voxel inputs' minimum delay is 0 at the mean clock arrival, whose register the timer takes
  with its early derate, while the capturing skid-buffer registers sit behind a clock gate and are
  taken with the late one. With 8 ps of uncertainty and the flow's 6 ps margin they need about
  20 ps at FF and more at SS.
- A tighter skew target would not have removed most of them. The macro inputs need 55 ps at any
  skew, and the tree's own skew was 12 to 17 ps; the 40 to 46 ps that the reports give at FF is
  mostly the 5% derate on about 150 ps of insertion, which no tree removes.

Fixes and trials
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Cells
     - Hold buffers
     - Sign-off setup (SS), hold (FF), ps
   * - 08a
     - run 07's flow, new shift-mode constraints
     - 62,000
     - 7,785
     -
   * - 08b
     - chains reordered by clock leaf after the tree; spare cells
     - 60,018
     - 5,446
     -
   * - 08c
     - macros clocked early through a buffer from the net whose estimated arrival suits (most landed 10 to 50 ps early)
     - 58,799
     - 4,161
     -
   * - 08d
     - each tap tried on its real wire, the port net allowed (the port's weak driver slowed the whole tree by 90 ps)
     - 57,667
     - 3,099
     -
   * - 08e
     - taps within 60 um; input-port leaves one level higher
     - 58,776
     - 4,361
     -
   * - 08f
     - taps within 150 um; input-port leaves two levels higher
     - 59,367
     - 4,717
     -
   * - 08g
     - taps within 150 um, no input-port leaves
     - 58,096
     - 3,345
     - +27.1, +9.5
   * - 08h
     - as 08g, hold repaired on global routes only
     - 58,469
     - 3,686
     - +60.8, +9.0
   * - 09
     - as 08h with the RTL of case F2, a repair round on extracted wires after detailed routing
     - 59,566
     - 4,554
     - +31.6, +3.2

- Reordering the chains by clock leaf after the tree cut the hops between leaves to 634 and the
  scan-input buffers from 3,031 to 204.
- Clocking ten macros ahead of the leaves cut the macro-input buffers from 2,491 to 441 in 08h.
  The key stores stay at the leaves: their address paths had 39 ps of setup slack at SS, the other
  macros' input paths 217 ps or more.
- Moving the input-port registers' leaves up the tree did not pay. One level saved 266 buffers, and
  two levels cost 1,300 more, because the moved leaves loaded upper nets and widened the skew.
  The input-port buffers stay, as the specification's input hold asks for them.
- Hold repair right after the tree worked on placement estimates. The buffers that it put in front
  of the voxel registers left +11 to +30 ps of hold after routing, and setup at sign-off fell from
  +60.8 to +27.1 ps (08g against 08h). Hold is now repaired on global routes only.

Layout 09 and its sign-off
--------------------------

Layout 09 carried the new RTL and a repair round on extracted wires after detailed routing, which
lifted the flow's own hold at FF from +0.8 to +10.9 ps. The whole sign-off on it found three
faults:

- ``parasitics`` failed on ten nets. Each early macro's buffer and its output net shared one name,
  and the timer read the net's nodes as pins of the buffer::

     fail SS: 10 of 61690 loaded nets have no or partial parasitics (unrouted or open?):
       macro_clock_buffer_high, macro_clock_buffer_low, macro_clock_map0, ...
     [WARNING STA-1652] .../SS.spef line 3144986, pin macro_clock_buffer_high:12 not found.

  The nets are now named ``macro_clock_<role>_out``.
- Hold at FF was +3.2 ps on ``vox_feat[468]`` into the skid buffer, against +10.9 ps in the flow.
  The flow had referred the port budgets to the mean clock arrival after the tree, sign-off to the
  routed one. The route stage now reads the constraints again on extracted wires before its last
  repair.
- Setup at SS was +31.6 ps, from a leaf's refill count to a key store's address. The launching
  register was clocked at 283 ps and the key store at 248 ps. The key stores are now clocked one
  buffer after their leaf.

The slot macros of the east column had found no early enough net within 150 um. Taps may now lie
250 um away. These changes are in the next sign-off (run 10).

What was not run
----------------

Layouts 08a to 08h were judged by the flow's reports and the cell classes; only 08g and 08h went
through sign-off's timing checks. Moving the input-port leaves was tried at one and two levels
only.
