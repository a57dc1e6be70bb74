set database $::env(ANALYSIS_DATABASE)
set stage_input $database
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# PARASITICS
# Hold is judged at FF, but both corners are read so that no net stands unannotated at SS.
foreach corner {slow fast} {
  set spef [file rootname $database]_$corner.spef
  if {![file exists $spef]} {
    error "no parasitics $spef for the $corner corner"
  }
  read_spef -corner $corner $spef
}

# CONSTRAINTS ON EXTRACTED WIRES
# The port delays refer to the register nearest the mean clock arrival, chosen when the constraints
# are read. They are read again on the extracted wires, as the last hold repair read them.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FLOW) }
puts $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "the flow SDC names an object that does not exist: $unmatched"
}
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# CELL KINDS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

proc cell_kind {cell} {
  set name [get_full_name $cell]
  if {[string match hold* $name]} { return hold }
  if {[dict exists $::macros $name]} { return macro }
  if {[get_property $cell is_sequential]} { return register }
  return logic
}

proc pin_net {cell direction} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $direction"]
}

proc driven_by_input_port {net} {
  expr {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]] > 0}
}

# CHAIN ENDS
# The pins and output ports beyond the last hold cell of each branch of a chain.
set below [dict create]
set load_objects [dict create]
proc loads_below {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::below $name]} {
    return [dict get $::below $name]
  }
  set net [pin_net $cell output]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    if {[cell_kind $load] eq "hold"} {
      lappend loads {*}[loads_below $load]
    } else {
      lappend loads [get_full_name $pin]
      dict set ::load_objects [get_full_name $pin] $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [get_full_name $port]
    dict set ::load_objects [get_full_name $port] $port
  }
  set loads [lsort -unique $loads]
  dict set ::below $name $loads
  return $loads
}

# CHAIN STARTS
# A port buffer in front of a chain counts as the input port itself.
proc chain_start {cell} {
  while 1 {
    set net [pin_net $cell input]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      if {[driven_by_input_port $net]} {
        return "input port"
      }
      error "[get_full_name $cell] has no driver"
    }
    set source [get_cells -of_objects $driver]
    set kind [cell_kind $source]
    if {$kind ne "hold"} break
    set cell $source
  }
  if {$kind ne "logic"} {
    return $kind
  }
  foreach input [get_pins -of_objects $source -filter "direction == input"] {
    if {![driven_by_input_port [get_nets -of_objects $input]]} {
      return logic
    }
  }
  return "input port"
}

# HOLD CELLS
set hold_cells [get_cells -quiet hold*]
if {![llength $hold_cells]} {
  error "no hold cells (hold*) in $database"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set masters [dict create]
set area [dict create]
set starts [dict create]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  dict set masters $name [$master getName]
  dict set area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set starts $name [chain_start $cell]
  loads_below $cell
}

# PADDED ENDPOINTS
# A chain end on a register, a macro or an output port pads that endpoint. One that ends on logic
# pads the endpoint of the worst hold path through its last pin, which is the path that called for
# the cells.
set endpoint_of [dict create]
set endpoint_objects [dict create]
set logic_ends 0
dict for {load object} $load_objects {
  if {[get_property $object is_port]} {
    dict set endpoint_of $load $load
    dict set endpoint_objects $load $object
    continue
  }
  if {[cell_kind [get_cells -of_objects $object]] ne "logic"} {
    dict set endpoint_of $load $load
    dict set endpoint_objects $load $object
    continue
  }
  incr logic_ends
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -corner fast -through $object -group_path_count 1 \
    -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "no hold path at the fast corner through $load, where a hold chain ends"
  }
  set endpoint [get_property $worst endpoint]
  dict set endpoint_of $load [get_full_name $endpoint]
  dict set endpoint_objects [get_full_name $endpoint] $endpoint
}
set endpoint_pins [dict values $endpoint_objects]
set path_count [llength $endpoint_pins]

# WORST HOLD PATHS
# Slack, clock arrivals and the requirement at the endpoint come from the path ends. The launch
# arrival and the delay of the hold cells on the path are read from the JSON form of the same
# report, whose source clock path ends at the launch register's clock pin, or for an input port at
# the register that its delay refers to.
set paths [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -to $endpoint_pins -endpoint_path_count 1 \
  -group_path_count $path_count] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $paths $endpoint] && [dict get $paths $endpoint slack] <= $slack} continue
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    set launched_by "input port"
  } else {
    set launched_by [cell_kind [get_cells -of_objects $start]]
  }
  set capture [expr {[$path_end target_clk_arrival] * 1e12}]
  set crpr [expr {0.0 - [$path_end check_crpr] * 1e12}]
  dict set paths $endpoint [dict create slack $slack capture $capture crpr $crpr launched_by $launched_by \
    arrival [expr {[$path_end data_arrival_time] * 1e12}] \
    requirement [expr {[$path_end required] * 1e12 - $capture + $crpr}]]
}

with_output_to_variable json { report_checks -path_delay min -corner fast -to $endpoint_pins -endpoint_path_count 1 \
  -group_path_count $path_count -format json }
set sources [dict create]
foreach check [lrange [split [string map [list {"type": } \x01] $json] \x01] 1 end] {
  if {![regexp {"endpoint": "([^"]*)"} $check -> endpoint] || ![regexp {"slack": ([-+.0-9e]+)} $check -> slack]} {
    error "a check in the JSON report names no endpoint or slack"
  }
  if {![regexp {"source_clock_path": \[(.*?)\],\s*"source_path": \[(.*?)\],\s*"(target_clock|data_arrival_time)"} \
    $check -> clock_path data_path]} {
    error "no launch clock path for $endpoint"
  }
  if {[dict exists $sources $endpoint] && [dict get $sources $endpoint slack] <= $slack} continue
  set launch [expr {[lindex [regexp -all -inline {"arrival": ([-+.0-9e]+)} $clock_path] end] * 1e12}]
  set hold_delay 0.0
  foreach {match pin arrival} [regexp -all -inline {"pin": "([^"]*)"[^\}]*?"arrival": ([-+.0-9e]+)} $data_path] {
    if {[string match hold*/Y $pin]} {
      set hold_delay [expr {$hold_delay + ($arrival - $previous) * 1e12}]
    }
    set previous $arrival
  }
  dict set sources $endpoint [dict create slack $slack launch $launch hold_delay $hold_delay]
}

foreach endpoint [dict keys $endpoint_objects] {
  if {![dict exists $paths $endpoint] || ![dict exists $sources $endpoint]} {
    error "no hold path at the fast corner to $endpoint, which a hold chain pads"
  }
  set launch [dict get $sources $endpoint launch]
  set hold_delay [dict get $sources $endpoint hold_delay]
  dict set paths $endpoint launch $launch
  dict set paths $endpoint hold_delay $hold_delay
  dict set paths $endpoint path_delay [expr {[dict get $paths $endpoint arrival] - $launch - $hold_delay}]
  dict set paths $endpoint skew [expr {$launch - [dict get $paths $endpoint capture]}]
}

# GROUPS
# Endpoints are grouped by the hierarchy of their instance, array indices collapsed. The sorter's
# subunits are told apart one level deeper, and the feature slots stay one group because their
# macros differ between releases. Scan and scan enable pins go by pin, whatever their unit.
set group_depth {u_sort 3 u_feature_slots 1}
proc group_of {endpoint} {
  set object [dict get $::endpoint_objects $endpoint]
  if {[get_property $object is_port]} {
    return "output ports"
  }
  switch [get_property $object lib_pin_name] {
    SI { return "scan shift (SI)" }
    SE { return "scan enable (SE)" }
  }
  set levels [lrange [split [get_full_name [get_cells -of_objects $object]] .] 0 end-1]
  if {![llength $levels]} {
    return "(top)"
  }
  set depth 2
  if {[dict exists $::group_depth [lindex $levels 0]]} {
    set depth [dict get $::group_depth [lindex $levels 0]]
  }
  set name [join [lrange $levels 0 [expr {$depth - 1}]] .]
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return [regsub {\[\*\]$} $name {}]
}

proc count {dictionary key {amount 1}} {
  upvar $dictionary counts
  if {[dict exists $counts $key]} {
    dict set counts $key [expr {[dict get $counts $key] + $amount}]
  } else {
    dict set counts $key $amount
  }
}

# Each hold cell goes to the group of the worst endpoint that it pads.
set cells [dict create]
set cell_area [dict create]
set cell_starts [dict create]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set worst ""
  foreach load [dict get $below $name] {
    set endpoint [dict get $endpoint_of $load]
    if {$worst eq "" || [dict get $paths $endpoint slack] < [dict get $paths $worst slack]} {
      set worst $endpoint
    }
  }
  if {$worst eq ""} {
    error "$name pads no endpoint"
  }
  set group [group_of $worst]
  count cells $group
  count cell_area $group [dict get $area $name]
  count cell_starts [list $group [dict get $starts $name]]
}

set endpoints [dict create]
set sums [dict create]
set worst_slack [dict create]
set launch_kinds [dict create]
dict for {endpoint path} $paths {
  set group [group_of $endpoint]
  count endpoints $group
  foreach field {slack launch capture skew crpr requirement path_delay hold_delay} {
    count sums [list $group $field] [dict get $path $field]
    count sums [list all $field] [dict get $path $field]
  }
  set slack [dict get $path slack]
  foreach key [list $group all] {
    if {![dict exists $worst_slack $key] || $slack < [dict get $worst_slack $key]} {
      dict set worst_slack $key $slack
    }
  }
  count launch_kinds [list $group [dict get $path launched_by]]
}

# PORT BUFFERS
# An input port's own buffer may also be a kit delay cell, which pads the port's paths without a hold
# cell, so these are counted apart.
set port_delay_cells [dict create]
foreach port [all_inputs -no_clocks] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set buffer [get_cells -of_objects $pin]
    set master [get_property $buffer ref_name]
    if {[cell_kind $buffer] ne "hold" && $master in $hold_delay_cells} {
      count port_delay_cells $master
    }
  }
}

# REPORT
# Every hold cell's group holds its worst endpoint, so the endpoint groups cover them all.
set groups {}
foreach group [lsort [dict keys $endpoints]] {
  if {![dict exists $cells $group]} {
    dict set cells $group 0
    dict set cell_area $group 0.0
  }
  lappend groups [list $group [dict get $cells $group]]
}
set groups [lmap pair [lsort -integer -decreasing -index 1 $groups] { lindex $pair 0 }]
set width [tcl::mathfunc::max 5 {*}[lmap group $groups { string length $group }]]

proc mean {group field} {
  set count [expr {$group eq "all" ? [dict size $::paths] : [dict get $::endpoints $group]}]
  expr {[dict get $::sums [list $group $field]] / $count}
}

proc kind_counts {counts group kinds} {
  lmap kind $kinds {
    set total 0
    dict for {key value} $counts {
      if {[lindex $key 1] eq $kind && ($group eq "all" || [lindex $key 0] eq $group)} {
        incr total $value
      }
    }
    set total
  }
}

proc label {group} {
  expr {$group eq "all" ? "total" : $group}
}

set report [open $::env(ANALYSIS_REPORT) w]
puts $report "hold cells of $database, timed at the fast corner on extracted parasitics, constraints $::env(SDC_FLOW)"
puts $report [format "%d hold cells, %d chain ends, %d of them on logic, %d padded endpoints" [llength $hold_cells] \
  [dict size $load_objects] $logic_ends [dict size $paths]]
puts $report ""
puts $report "Times in ps, means over the worst hold path to each padded endpoint. Launch is the early clock"
puts $report "arrival at the register that starts the path, capture the late one at the register that ends it"
puts $report "(a port takes the register that its delay refers to)."
puts $report ""
set heading "%-${width}s %6s %9s %9s %7s %7s %8s %8s %9s"
puts $report [format $heading group cells area_um2 endpoints worst mean launch capture launch-capture]
foreach group [concat $groups all] {
  if {$group eq "all"} {
    set hold_count [llength $hold_cells]
    set hold_area [tcl::mathop::+ {*}[dict values $cell_area]]
    set endpoint_count [dict size $paths]
  } else {
    set hold_count [dict get $cells $group]
    set hold_area [dict get $cell_area $group]
    set endpoint_count [dict get $endpoints $group]
  }
  puts $report [format "%-${width}s %6d %9.2f %9d %7.1f %7.1f %8.1f %8.1f %9.1f" [label $group] $hold_count $hold_area \
    $endpoint_count [dict get $worst_slack $group] [mean $group slack] [mean $group launch] [mean $group capture] \
    [mean $group skew]]
}

puts $report ""
puts $report "Hold slack in parts: launch minus capture, plus the pessimism removed (crpr), less the uncertainty"
puts $report "and hold time at the endpoint (required), plus the delay of the path without its hold cells (path)"
puts $report "and that of its hold cells (padding)."
set heading "%-${width}s %9s %6s %8s %8s %8s %7s"
puts $report [format $heading group launch-capture crpr required path padding slack]
foreach group [concat $groups all] {
  puts $report [format "%-${width}s %9.1f %6.1f %8.1f %8.1f %8.1f %7.1f" [label $group] [mean $group skew] \
    [mean $group crpr] [mean $group requirement] [mean $group path_delay] [mean $group hold_delay] [mean $group slack]]
}

puts $report ""
puts $report "Hold cells by the start of their chain, padded endpoints by the start of their worst hold path"
set heading "%-${width}s %8s %6s %6s %6s   %8s %6s %6s"
puts $report [format $heading group register macro port logic register macro port]
foreach group [concat $groups all] {
  set row [concat [kind_counts $cell_starts $group {register macro "input port" logic}] \
    [kind_counts $launch_kinds $group {register macro "input port"}]]
  puts $report [format "%-${width}s %8d %6d %6d %6d   %8d %6d %6d" [label $group] {*}$row]
}

puts $report ""
if {![llength $hold_delay_cells]} {
  puts $report "Input port buffers in delay cells: none, the grade's repair uses no delay cells"
} else {
  set listed [lmap master [lsort [dict keys $port_delay_cells]] { format "%s %d" $master [dict get $port_delay_cells $master] }]
  puts $report [format "Input port buffers in delay cells, not counted above: %d (%s)" \
    [tcl::mathop::+ 0 {*}[dict values $port_delay_cells]] [join $listed ", "]]
}

puts $report ""
puts $report "Hold cells by master"
set by_master [dict create]
set master_area [dict create]
dict for {name master} $masters {
  count by_master $master
  count master_area $master [dict get $area $name]
}
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "%-24s %6d %9.2f" $master [dict get $by_master $master] [dict get $master_area $master]]
}
close $report
