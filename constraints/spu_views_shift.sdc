# SHIFT-MODE TIMING VIEWS
# Written without port drivers, for the same reason as the functional views.
set without_drivers 1
source [file join [file dirname [info script]] spu_shift.sdc]
