# GDS MERGE
# The DEF is streamed with the cells' layouts from the kit's libraries; the memories have none and
# stay black boxes.
proc stream_gds {stem} {
  set log $::report_dir/[file tail $stem]_merge.log
  file delete $stem.gds
  if {[catch {exec klayout -zz -r [file join $::flow_dir merge_gds.py] \
      -rd technology=$::gds_technology \
      -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]] \
      -rd def_file=$stem.def \
      -rd libraries=[join $::gds_libraries] \
      -rd top=$::design \
      -rd allow_empty=$::gds_allow_empty \
      -rd gds=$stem.gds >& $log} message]} {
    error "GDS merge of $stem failed, see $log: $message"
  }
  puts [exec tail -n 1 $log]
}
