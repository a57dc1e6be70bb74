read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The supply straps would cover everything else.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
