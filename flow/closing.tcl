# PORT BUFFERS
if {![info exists input_port_buffer]} {
  set input_port_buffer BUFx2_ASAP7_75t_L
}
set output_port_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
if {![info exists clock_tree_options]} {
  set clock_tree_options {}           ;# further options of the tree builder, where a grade sets them
}
if {![info exists clock_skew_limit]} {
  set clock_skew_limit 30             ;# ps, the tree's own skew and a reserve for routing, unless a grade sets it
}
set clock_wire_layer M5

# USEFUL SKEW
# About a macro's hold time at FF (55 ps with its 10% derate) and the hold uncertainty, at SS.
set late_macro_roles {key0 key1}
set early_macro_roles [lmap {role master pattern} $macro_roles {
  if {$role in $late_macro_roles} continue
  set role
}]
set late_macro_buffers 2              ;# in series between a key store's leaf and its clock pin
set macro_clock_lag 90                ;# ps at SS that a key store's buffers may add after the mean, for the clock check
set macro_clock_advance 90            ;# ps at SS ahead of the leaves
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_tolerance 10          ;# ps later than the aim that still serves
set clock_tap_reach 250.0             ;# um from a sink to the driver of a net that may clock it early

# TIMING REPAIR
set hold_margin 6                     ;# ps, kept for the top level, where hold reads worse than alone
set hold_buffer BUFx2_ASAP7_75t_L

# ROUTE
set layer_adjustment 0.25             ;# share of every signal layer held back from the global router
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]   ;# no decap cells
set rc_rules $platform_dir/rcx_patterns.rules

# HAND-OFF
set gds_libraries [lmap vt {L R SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_technology $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {fakeram.*}       ;# the memories have no layout and stay black boxes
