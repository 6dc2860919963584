# ECO layout with the cells that the ECO added in colour: new cells of the
# patched cones and registers yellow, cells that repair added orange, the
# released cells dark grey, macros grey and pins white
read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 0.5
set width [expr {int([$die dx] * $scale / $dbu) + 1}]
set height [expr {int([$die dy] * $scale / $dbu) + 1}]

set released {}
set file [open $::env(RELEASED_CELLS)]
while {[gets $file name] >= 0} {
    dict set released $name 1
}
close $file

set colours {{0 0 0} {110 110 110} {60 60 60} {255 230 0} {255 140 0} {255 255 255}}
set pixels [lrepeat [expr {$width * $height}] 0]
proc paint {box code grow} {
    upvar pixels pixels width width height height scale scale dbu dbu
    set x0 [expr {int([$box xMin] * $scale / $dbu) - $grow}]
    set x1 [expr {max($x0, int([$box xMax] * $scale / $dbu) - 1) + $grow}]
    set y0 [expr {$height - 1 - int([$box yMax] * $scale / $dbu) - $grow}]
    set y1 [expr {max($y0, $height - 1 - int([$box yMin] * $scale / $dbu)) + $grow}]
    for {set y [expr {max($y0, 0)}]} {$y <= $y1 && $y < $height} {incr y} {
        for {set x [expr {max($x0, 0)}]} {$x <= $x1 && $x < $width} {incr x} {
            lset pixels [expr {$y * $width + $x}] $code
        }
    }
}

# Released cells first, then the new ones a pixel larger on each side
set new {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antennanp)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        paint [$inst getBBox] 1 0
    } elseif {[dict exists $released $name]} {
        paint [$inst getBBox] 2 0
    } else {
        lappend new $inst
    }
}
set counts {0 0}
foreach inst $new {
    set name [string map {\\ {}} [$inst getName]]
    set repair [expr {![string match $::env(ECO)_* $name] && ![regexp {\$_} $name]}]
    paint [$inst getBBox] [expr {$repair ? 4 : 3}] 1
    lset counts $repair [expr {[lindex $counts $repair] + 1}]
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        paint [$pin getBBox] 5 2
    }
}
puts "picture: [lindex $counts 0] cells of the patched cones and registers, [lindex $counts 1] repair cells"

# PNG: 8-bit RGB, one filter byte a row
set lookup [lmap colour $colours {binary format c3 $colour}]
set raw {}
for {set y 0} {$y < $height} {incr y} {
    append raw \x00
    foreach code [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
        append raw [lindex $lookup $code]
    }
}
proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set output [open $::env(ECO_PICTURE) wb]
puts -nonewline $output \x89PNG\r\n\x1a\n
puts -nonewline $output [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $output [chunk IDAT [zlib compress $raw]]
puts -nonewline $output [chunk IEND {}]
close $output
