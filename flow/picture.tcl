read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The supply straps would cover everything else.
set image_width [expr {[info exists ::env(STAGE_IMAGE_WIDTH)] ? $::env(STAGE_IMAGE_WIDTH) : 2400}]
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
