# RELEASE 3.0, RELEASE 2.1 IN A COMPACT OUTLINE
# The settings of release 2.1, then what the smaller outline changes.
source [file join [file dirname [info script]] settings_1g2_lp.tcl]

# OUTLINE
# The largest 3:1 die of whole rows within 40,000 um2. At 64% of 2.1's scan-swapped cells and the
# macros the outline comes to 412 rows and 40,062 um2, so it has one row fewer: 411 rows.
set target_utilisation 0.64
set frozen_die {345.870 115.290}

# MACROS
# 2.1's centre held 69% of its standard-cell area at 45% density, and its column channels 15%, so
# the centre keeps its width and arrangement and the column channels give up what the die lost.
set column_channel 22.68

# PLACE
# At 0.62 the sort logic spread from the centre into the column channels and the refill paths to
# the key stores failed at placement. At 0.70 it stays around the key stores.
set place_density 0.70
