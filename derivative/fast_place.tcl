# Fast grade placement (make LEVEL=ssbv_fast): the block's placement steps of
# flow/place.tcl, with each port buffer moved to its pin after the timed
# global placement, ahead of the repair and legalization there.
#
# The fast grade keeps the pins of an earlier layout, and the timed placement
# left the scan-in buffers up to 940 um inside the die, halfway to their
# chains' first flops. A hand-off view lumps the wire between a port and its
# first cell into the port's capacitance, so the parent's driver sees that
# wire without its resistance: the shift-mode scan_in[0] path of the views
# was 36 ps slower than the block's own timing. With each buffer at its pin,
# the wire behind the buffer lies inside the view's arcs.

proc ports_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set far 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        # buffer_ports gives each buffered port a net of the port and one
        # buffer pin; other ports (clocks, inputs held by case analysis) keep
        # their own loads
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
        if {$distance > 100} {
            incr far
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "port_buffers: $moved buffers moved to their pins, $far of them from over 100 um"
    if {$moved == 0} {
        error "port_buffers: no port buffer found"
    }
}

rename global_placement ssbv_global_placement
proc global_placement {args} {
    ssbv_global_placement {*}$args
    if {"-timing_driven" in $args} {
        ports_to_pins
    }
}

source flow/place.tcl
