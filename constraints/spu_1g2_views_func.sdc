# FUNCTIONAL TIMING VIEWS
# The block's timing models are written without port drivers, because a driver on the clock port
# would be counted into every arc of the model.
set without_drivers 1
source [file join [file dirname [info script]] spu_1g2_func.sdc]
