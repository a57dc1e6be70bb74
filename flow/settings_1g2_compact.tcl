# RELEASE 3.0, RELEASE 2.1 IN A COMPACT OUTLINE
# The settings of release 2.1, then what the smaller outline changes.
source [file join [file dirname [info script]] settings_1g2_lp.tcl]

# OUTLINE
# The largest 3:1 die of whole rows within 40,000 um2. At 64% of 2.1's scan-swapped cells and the
# macros the outline comes to 412 rows and 40,062 um2, so it has one row fewer: 411 rows.
set target_utilisation 0.64
set frozen_die {345.870 115.290}

# MACROS
# 2.1's centre held 69% of its standard-cell area at 45% density, and each column channel about 500
# um2 at about 10%, so the centre keeps its width and arrangement and the column channels give up
# what the die lost.
set column_channel 22.68

# PLACE
# At 0.62 the sorter spread from the centre into the low column channel and the paths to the key
# stores' addresses failed at placement. At 0.70 it stays around the key stores.
set place_density 0.70

# CLOCK TREE
# The tree builder holds back about 42 ps of its skew limit for what legalisation and routing add.
# At 2.1's 30 ps it had no room left, and the routed registers spread over 47.9 ps at SS, beyond the
# clock check's 41.6 ps. At 52 ps the tree after the clock tree stage spreads over 34.7 ps.
set clock_skew_limit 52
# The leaves aimed at the libraries' 37.5 ps of slew at the registers, which at the limit above took
# the tree to eight levels and 611 buffers against 2.1's six and 506. At 50 ps it has six levels and
# 552 buffers, and draws 0.45 mW less at the peak workload.
set clock_tree_options {-max_slew 50}

# The ingest unit's gates stay where the tree builder puts them, 7 ps ahead of the registers' mean,
# as 2.1's tuning left them about 10 ps ahead. Tuned to the mean, they took 290 more hold cells onto
# the paths from the input ports.
set tuned_gate_patterns {
  {^u_sort\.u_tree\.g_node\[[0-9]+\]\.u_node\.u_(out|second)_gate\.u_icg$}
}
