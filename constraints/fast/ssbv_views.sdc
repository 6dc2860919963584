# ssbv fast grade timing views: one mode's constraints without port drivers and loads
# A driving cell on the clock ports would count into every arc of the view,
# and the parent design brings its own drivers and loads.
set views_only 1
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
source [file dirname [info script]]/ssbv_$view_mode.sdc
