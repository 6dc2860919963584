# Fast grade plan: the block's, scaled to the fast grade's own outline
source [file dirname [info script]]/plan_ssbv.tcl
