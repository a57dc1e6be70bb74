# Static drop at the planned peak power, fed at the bump points that sign-off uses. The cells share
# what the macros leave of the peak by their area; the macros take their own figures.

# M8 and M9 have no resistance in the platform's wire values, which the analysis needs.
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set dbu [$block getDbUnitsPerMicron]
set macro_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_mw [expr {$macro_mw + [dict get $macro_power_mw [$master getName]]}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_mw_per_um2 [expr {($peak_power_mw - $macro_mw) / $cell_area}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {[dict get $macro_power_mw [$master getName]] / 1000.0}]
  } elseif {[$master getType] eq "CORE"} {
    set power [expr {$cell_mw_per_um2 * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) / 1000.0}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  with_output_to_variable drop { analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $report_dir/2_place_$net.csv }
  puts $drop
  foreach line [split $drop \n] {
    if {[regexp -nocase {worst|drop|average} $line]} {
      report_line 2_place "drop $net at $peak_power_mw mW: [string trim $line]"
    }
  }
}
report_line 2_place [format "drop limit: %.1f mV per rail" [expr {$supply_voltage * $drop_limit_pct * 10}]]
