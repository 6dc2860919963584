# Fast grade plan: the block's, scaled to the fast grade's own outline
source [file dirname [info script]]/plan_ssbv.tcl

# The forwarded samples' last register stands at the east pins, as the PSS
# report's does
catch {rename block_unit_seeds ""}
rename unit_seeds block_unit_seeds
proc unit_seeds {} {
    set seeds [block_unit_seeds]
    dict set seeds u_fwd_east [plan_box {3300 3450 400 1100}]
    return $seeds
}
