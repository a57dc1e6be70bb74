set flow_dir [file dirname [info script]]

proc report_line {stage text} {
  puts $text
  set file [open $::report_dir/$stage.rpt a]
  puts $file $text
  close $file
}

# UTILISATION
# Standard cells and macros over the core, as the floorplan target counts them, and the same with taps.
proc report_utilisation {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  report_line $stage [format "utilisation: %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2), %.2f %% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
}

# SETUP AT THE SLOW CORNER
# Logic depth counts the cells that a path passes, its start register included.
proc report_setup {stage} {
  report_line $stage [format "setup at slow: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set lines {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $::worst_paths -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend cells [get_name [get_property $pin instance]]
      }
    }
    set slack [get_property $path slack]
    lappend lines [list $slack [format "  slack %7.1f ps, depth %2d: %s -> %s" $slack [llength [lsort -unique $cells]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
  }
  foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$::worst_paths - 1}]] {
    report_line $stage [lindex $line 1]
  }

  # The flow SDC times the scan ports at the core period and the scan inputs against the ring clock
  # too, which sign-off does only in the shift mode, hence a second figure without them.
  set starts [concat [all_registers -clock_pins] [get_ports -quiet {vox_* par_ready map_ready ring_* rst_n}]]
  set worst [lindex [find_timing_paths -path_delay max -corner slow -from $starts -sort_by_slack] 0]
  if {$worst ne ""} {
    report_line $stage [format "setup at slow without scan port paths: WNS %.1f ps, %s -> %s" [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# CONGESTION
proc report_congestion {stage} {
  tee -variable routing -quiet { global_route -allow_congestion -verbose }
  set file [open $::report_dir/${stage}_global_route.log w]
  puts $file $routing
  close $file
  set table [string range $routing [string last "Final congestion report" $routing] end]
  foreach line [split $table \n] {
    if {[regexp {^(M[0-9]|Total|Layer) } $line] || [regexp {GRT-9011|GRT-9038} $line]} {
      report_line $stage "congestion: $line"
    }
  }
}

# STAGE FILES
# The picture comes from a second tool that reads the DEF, since this one draws none.
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  set ::env(STAGE_DEF) $::build_dir/$stage.def
  set ::env(STAGE_IMAGE) $::report_dir/$stage.png
  set ::env(QT_QPA_PLATFORM) offscreen
  if {[catch {exec openroad -no_init -no_splash -exit [file join $::flow_dir picture.tcl] >& $::report_dir/${stage}_picture.log}]} {
    puts "picture of $stage not drawn, see $::report_dir/${stage}_picture.log"
  }
}
