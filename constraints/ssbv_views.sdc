# ssbv timing views: the functional constraints without port drivers and loads
# A driving cell on the clock ports would count into every arc of the view,
# and the parent design brings its own drivers and loads.
set views_only 1
source [file dirname [info script]]/ssbv_func.sdc
