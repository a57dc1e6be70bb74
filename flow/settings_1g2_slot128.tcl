# RELEASE 4.0, RELEASE 3.1'S FUNCTION WITH THE FEATURE SLOTS IN 256X128 MACROS
# The settings of release 3.0, then what the eight slot macros change.
source [file join [file dirname [info script]] settings_1g2_compact.tcl]

# OUTLINE
# 3.0's die, with 64.6% of its core taken by 4.0's scan-swapped cells and macros.
set target_utilisation 0.645

# MACROS
# Each slot half is two banks of 16 channels. Bank b holds channels 16b to 16b+15.
set macro_roles {
  slot0_bank0 fakeram_256x128  {u_slot0_bank0\.}
  slot1_bank0 fakeram_256x128  {u_slot1_bank0\.}
  slot0_bank1 fakeram_256x128  {u_slot0_bank1\.}
  slot1_bank1 fakeram_256x128  {u_slot1_bank1\.}
  slot0_bank2 fakeram_256x128  {u_slot0_bank2\.}
  slot1_bank2 fakeram_256x128  {u_slot1_bank2\.}
  slot0_bank3 fakeram_256x128  {u_slot0_bank3\.}
  slot1_bank3 fakeram_256x128  {u_slot1_bank3\.}
  buffer_low  fakeram7_64x256  {feature_low\.}
  buffer_high fakeram7_64x256  {feature_high\.}
  record_low  fakeram7_64x28   {record_low\.}
  record_high fakeram7_64x28   {record_high\.}
  key0        fakeram_256x64   {u_sort\..*store\[0\]}
  key1        fakeram_256x64   {u_sort\..*store\[1\]}
  map0        fakeram7_256x32  {u_map_output\..*store\[0\]}
  map1        fakeram7_256x32  {u_map_output\..*store\[1\]}
}

# Both slots' macros of one bank face each other across a bank channel, and a column holds the
# channels of its two banks, the low column banks 0 and 1 from the west strip, the high column banks
# 2 and 3 up to the core's east edge. Between the channels two macros stand back to back. A channel
# is the least gap that keeps taps in its rows.
set slot_banks {{slot0_bank0 slot1_bank0} {slot0_bank1 slot1_bank1} {slot1_bank2 slot0_bank2} {slot1_bank3 slot0_bank3}}
set bank_channel 14.04

# With the centre 11.56 um narrower, the record macros on top of the map stores would stand 9.43 um
# apart, pin edge to pin edge, where taps need 14 um. The map stores hang from the north edge against
# the key stores' backs instead, and the record macros sit on the output buffers, 38.69 um apart.
# Hung from the key stores' backs, the record macros split the leaves, whose paths missed by 7.6 ps
# at placement, and their drop was the highest of the three arrangements.
set map_stores north

# GRID
# The drop estimate after placement takes each 256x128 macro at its stated 3.21 mW plus the 3.55 mW of
# Liberty power that a 256x256 macro drew on the 1.2 GHz grade, since the kit gives both the same
# clock pin energy, and the block at 3.0's 110.94 mW with four more such macros, a tenth in hand.
set peak_power_mw 137.0
set macro_power_mw {fakeram_256x128 6.76 fakeram_256x64 6.21 fakeram7_256x32 6.03 fakeram7_64x256 6.03 fakeram7_64x28 6.03}

# The record macros and the map stores draw 6 mW each on 88 and 351 um², and set the block's worst
# drop. With the middle straps alone, the record macro's supply pin on 3.0's arrangement read 15.9 mV
# at sign-off, 2.53%. Over these four macros every gap between core straps gets a strap, which halves
# the M5 pitch of each net there.
set centre_strap_roles {}
set dense_strap_roles {record_low record_high map0 map1}

# CLOCK TREE
# With the leaves at 50 ps of slew, the registers spread over 43.2 ps at SS, beyond the clock check's
# 41.6 ps: the merge nodes' gated registers came 20 ps after the mean and the output stages' 19 ps
# before it. At the libraries' own slew the tree has more levels and the registers spread over
# 40.7 ps. Its nets near the root then lie far apart in time, so a macro's early clock may not take
# a step that lands more than 30 ps ahead of its aim of 90 ps before its leaf, and stays at the leaf.
set clock_tree_options {}
set macro_clock_overshoot 30
