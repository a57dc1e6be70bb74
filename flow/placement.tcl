set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
file delete $report_dir/2_place.rpt
set block [ord::get_db_block]

# SLVT stays out here, because the stages after the clock tree spend the share that the limit allows.
foreach vt $place_dont_use_vt {
  set_dont_use [get_lib_cells $vt]
}

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -random_seed $::env(SEED)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]

# GLOBAL PLACEMENT
# Tie cells get one load each so that none pulls distant loads together.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
global_placement -incremental -timing_driven -density $place_density -random_seed $::env(SEED)

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
# The hold bands have steered global placement and repair; the legaliser would take the taps under
# them for faults, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {[1-9][0-9]* unconstrained endpoints} $unconstrained]} {
  error "unconstrained endpoints:\n$unconstrained"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# REPORTS
estimate_parasitics -placement
report_utilisation 2_place
report_setup 2_place
save_stage 2_place
write_verilog $build_dir/2_place.v
report_congestion 2_place
source [file join [file dirname [info script]] drop.tcl]
