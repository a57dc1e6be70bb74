# RELEASE 2.1, THE 1.2 GHZ GRADE LAID OUT FOR POWER
# The grade's settings, then what release 2.1 changes.
source [file join [file dirname [info script]] settings_1g2.tcl]

# HOLD AT THE INPUT PORTS
# The repair on global routes saw the input registers' gated clock 10 to 20 ps later at FF than the
# routed tree has it, and padded the paths from vox_feat and vox_coord with two or three buffers each
# (2,503 in release 2.0, +31 ps of hold slack left in the middle at FF). On extracted wires one serves.
set input_hold_on_extraction 1

# HOLD CELLS
# Kit delay cells in the RVT flavour, which hold repair takes only where a path is short.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SETUP MARGIN AND THRESHOLD RECOVERY
# Sign-off has read 8 to 10 ps above the flow's routed slack on this block, and release 2.1 keeps 25 ps
# at SS, so repair aims at 20 ps. The synthesis of 2.1 leaves 2,716 SLVT cells against 2.0's 1,624, and
# repair after the tree adds LVT and SLVT where the clock gates' enables are late; the repair's own
# power recovery on the global routes was taken back whole in one layout (it added hold cells, so it
# saved no area). Logic cells with room go back to RVT on the global routes, keeping 30 ps, so that
# detailed routing and the hold cells still leave 25 ps at sign-off.
set setup_margin 20
set vt_recovery_margin 30

# CLOCK GATES ON THE TREE
# In the first layout with the new gates, the merge nodes' record gates came out up to 20 ps after
# the registers' mean at SS, and the ingest unit's three gates, which hang on the root net, held
# their 1,608 registers up to 24 ps ahead of it: 44.5 ps of register skew against the clock check's
# 41.6 ps. These gates are placed on the tree by their registers' arrivals. Moved up the tree, the
# record gates loaded the nets above them and took the other branches there up to 16 ps later, so
# they stay on their own nets and only their drive strength, or a buffer in front, changes.
set tuned_gate_patterns {
  {^u_sort\.u_tree\.g_node\[[0-9]+\]\.u_node\.u_(out|second)_gate\.u_icg$}
  {^u_ingest\.(u_feature_gate|u_buffer\.u_entry[01]_gate)\.u_icg$}
}
set tuned_gate_levels 0
set tuned_gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx8DC_ASAP7_75t_L}
