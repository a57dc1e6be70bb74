set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(BUILD_DIR)/5_final.odb"}]

# LIMIT
# The specification's share of SLVT cells, counted over standard cells with logic: taps and fill
# are left out, and so are the macros.
set slvt_limit_pct 25.0

# DATABASE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $database]} {
  error "no database $database"
}
read_db $database

# COUNT
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "$database holds no standard cells"
}
if {[llength $unknown]} {
  error "cells of no known threshold flavour: [lsort -unique $unknown]"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells: %d, LVT %d (%.1f %%), RVT %d (%.1f %%), SLVT %d (%.1f %%)" $total \
  [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
  [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
  [dict get $counts SL] $share]
if {$share > $slvt_limit_pct} {
  puts [format "FAIL slvt_share %.1f %% over the limit of %.1f %%" $share $slvt_limit_pct]
  error "SLVT share over its limit"
}
puts [format "PASS slvt_share %.1f %% within %.1f %%" $share $slvt_limit_pct]
