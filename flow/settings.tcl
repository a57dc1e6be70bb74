# SHARED
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set threads $::env(THREADS)
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set signal_layers M2-M7
set clock_layers M4-M7

# FLOORPLAN
set target_utilisation 0.53
set aspect_ratio 3.0                  ;# width over height, long side east-west
set core_margin 2.16                  ;# die edge to core, 45 M4 tracks and 8 rows
set frozen_die {381.510 127.170}      ;# width and height in um, fixed at RTL freeze
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0                    ;# rows cut back around every macro
set edge_clearance 14.0               ;# least gap from a macro to the core edge or another macro, unless zero

# MACROS
# Each role is found by its master and a pattern of its RTL instance path.
set macro_roles {
  slot0_low   fakeram7_256x256 {slot0_low\.}
  slot1_low   fakeram7_256x256 {slot1_low\.}
  slot0_high  fakeram7_256x256 {slot0_high\.}
  slot1_high  fakeram7_256x256 {slot1_high\.}
  buffer_low  fakeram7_64x256  {feature_low\.}
  buffer_high fakeram7_64x256  {feature_high\.}
  record_low  fakeram7_64x28   {record_low\.}
  record_high fakeram7_64x28   {record_high\.}
  key0        fakeram_256x64   {u_sort\..*store\[0\]}
  key1        fakeram_256x64   {u_sort\..*store\[1\]}
  map0        fakeram7_256x32  {u_map_output\..*store\[0\]}
  map1        fakeram7_256x32  {u_map_output\..*store\[1\]}
}
set west_strip 16.2                   ;# ring node, crossings, counters and scan ports
set column_channel 40.5               ;# between the pin edges of a column's two slot macros
set buffer_gap 15.12                  ;# from a column's inner slot macro to its output buffer's pin edge
set key_channel 30.24                 ;# between the pin edges of the two key stores
set map_stores south                  ;# south: against the output buffers; north: against the key stores
set hold_buffers_per_input 5
set hold_buffer_area 0.0729           ;# BUFx2
set hold_band_density 50              ;# percent of the band in front of a pin edge left to other cells

# PINS
set north_south_layers {M5 M7}
set west_layers {M4 M6}
set pin_corner_clearance 3.0
set middle_pin_span 60.0              ;# width of the middle pin groups on the north and south edges

# GRID
set bump_pitch 50.0
set bump_first {25.0 25.0}
set bump_landing 16.0
set supply_voltage 0.63               ;# SS corner, at which the drop is judged
set drop_limit_pct 2.4
set peak_power_mw 150.0               ;# first estimate, macros included
set macro_power_mw {fakeram7_256x256 6.0 fakeram_256x64 2.5 fakeram7_256x32 2.5 fakeram7_64x256 2.5 fakeram7_64x28 2.5}
# Strap centres sit on routing tracks on M5 to M7. M8 and M9 carry no signals and run at their
# widest, 2 um, with the deck's 1 um between long wires plus 0.1 um.
# layer  width  pitch   first VDD centre from the die origin
set grid_straps {
  M5 0.216 2.688  1.068
  M6 0.544 5.376  1.616
  M7 0.544 5.376  3.216
  M8 2.000 6.200  3.750
  M9 2.000 6.200  3.750
}
set grid_cut_pitch {M7 0.078 M8 0.078 M9 0.114}   ;# by the upper layer of the joint, to keep the deck's via spacing
set top_layer_rc {M8 0.0084 M9 0.0089}            ;# kilohm per um, the extraction rules' values
set centre_strap_roles {}             ;# macros with a strap of each net over their middle
set centre_strap_reach 0.336          ;# um from a macro's middle within which a strap serves
set centre_strap_distance 0.336       ;# um between the centres of a pair, 0.12 um apart
set centre_strap_gap 0.48             ;# um between a strap's centre and one of another command, which the grid generator keeps
set m5_track_pitch 0.048

# SCAN
set scan_chains 8
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}   ;# each keeps its threshold flavour
set synchroniser_stages {first_stage reset_n_first}   ;# first-stage registers of spu_sync_bit and spu_reset_sync
set scan_ring_port 7                  ;# scan_in and scan_out of the chain that the ring registers lead
set lockup_latch DLLx1_ASAP7_75t_L
set scan_column_width 5.4             ;# serpentine columns within a half band
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# SPARES
set spare_grid {20 5}                 ;# columns and rows of spare groups over the core
set spare_clearance 3.0               ;# least gap from a group to a macro's edge, um
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {inverter INVx2_ASAP7_75t_R inverter_second INVx2_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R buffer BUFx2_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R}
set spare_units {}                    ;# unit, pattern of its cells, offsets of its groups in spacings
set spare_unit_spacing 6.0            ;# um between a unit's groups and its middle

# PLACE
set place_density 0.62
set place_dont_use_vt {*_SL}          ;# SLVT is kept for the stages after the clock tree, which count it
set setup_margin 10
set worst_paths 5

# POWER
# The releases leave them all off.
set input_hold_on_extraction 0        ;# 1: paths from the input ports get hold buffers on extracted wires alone
set vt_recovery_margin ""             ;# ps of setup slack at SS that logic cells moved to RVT on the global routes keep; empty: none moved
set hold_delay_cells {}               ;# kit delay cells that hold repair may use beside buffers
set tuned_gate_patterns {}            ;# clock gates placed on the tree by their registers' arrivals
set tuned_gate_levels 2               ;# nets above a gate's own that it may move to
set tuned_gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L}   ;# drive strengths tried
set tuned_gate_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}   ;# buffers tried in front of a gate

# SPEED GRADE
# A grade's own settings follow and change only what they name.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
