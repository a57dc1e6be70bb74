# FUNCTIONAL TIMING FOR LAYOUT, RELEASE 3.0
set here [file dirname [info script]]
source $here/spu_1g2_lp_flow.sdc
