# RELEASE 3.2, RELEASE 3.1'S FUNCTION AND 3.0'S MEMORIES FROM SYNTHESIS
# The settings of release 3.0, then what the margin on drop, skew and hold changes.
source [file join [file dirname [info script]] settings_1g2_compact.tcl]

# MACROS
# On 3.1 each map store stood under a record macro, and the four drew about 24 mW in the south of the
# centre, where the grid under the record macros read 9.8 mV. The map stores hang from the north
# edge against the key stores' backs, and the record macros sit on the output buffers.
set map_stores north

# GRID
# 3.1's worst pins were the record macros' own, 5 to 6 mV above the cells around them. Over the
# record macros and the map stores every gap between core M5 straps gets a strap, as on release
# 4.0, and the record macros keep their middle straps.
set dense_strap_roles {record_low record_high map0 map1}

# CLOCK TREE
# With 3.0's tree the registers spread over 47.0 ps at SS. The leaves are built at the libraries'
# own slew target, and a macro whose early clock would land more than 30 ps past its aim stays at
# its leaf, as on release 4.0, whose tree spread its registers over 39.3 ps.
set clock_tree_options {}
set macro_clock_overshoot 30
