# ssbv fast grade scan shift mode, at 25 MHz as for the block
source [file dirname [info script]]/../ssbv_shift.sdc
