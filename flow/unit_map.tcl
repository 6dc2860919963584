# Picture of a layout with each unit in its own colour, the macros in grey and
# the pins in white, with the colours listed in a text file beside it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {[info exists unit_map_scale] ? $unit_map_scale : 0.3}]
set width [expr {int([$die dx] * $scale / $dbu) + 1}]
set height [expr {int([$die dy] * $scale / $dbu) + 1}]

set palette {
    {230 25 75} {60 180 75} {255 225 25} {0 130 200} {245 130 48} {145 30 180}
    {70 240 240} {240 50 230} {210 245 60} {250 190 212} {0 128 128} {220 190 255}
    {170 110 40} {255 250 200} {128 0 0} {170 255 195} {128 128 0} {255 215 180}
}
set colours [dict create background {0 0 0} macro {110 110 110}]
set pixels [lrepeat [expr {$width * $height}] 0]
set index [dict create background 0 macro 1]

# Fill, taps and antenna diodes carry no logic and would cover the units
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {[string first . $name] < 0} {
        set unit top
    } else {
        regsub {\[\d+\]$} [lindex [split $name .] 0] {} unit
    }
    if {![dict exists $index $unit]} {
        dict set index $unit [dict size $index]
        dict set colours $unit [lindex $palette [expr {([dict size $index] - 3) % [llength $palette]}]]
    }
    set code [dict get $index $unit]
    set box [$inst getBBox]
    set x0 [expr {int([$box xMin] * $scale / $dbu)}]
    set x1 [expr {max($x0, int([$box xMax] * $scale / $dbu) - 1)}]
    set y0 [expr {$height - 1 - int([$box yMax] * $scale / $dbu)}]
    set y1 [expr {max($y0, $height - 1 - int([$box yMin] * $scale / $dbu))}]
    for {set y [expr {max($y0, 0)}]} {$y <= $y1 && $y < $height} {incr y} {
        for {set x $x0} {$x <= $x1 && $x < $width} {incr x} {
            lset pixels [expr {$y * $width + $x}] $code
        }
    }
}

# Pins as white squares of 5 pixels
dict set index pin [dict size $index]
dict set colours pin {255 255 255}
set code [dict get $index pin]
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set x [expr {int(([$box xMin] + [$box xMax]) / 2 * $scale / $dbu)}]
        set y [expr {$height - 1 - int(([$box yMin] + [$box yMax]) / 2 * $scale / $dbu)}]
        for {set dy -2} {$dy <= 2} {incr dy} {
            for {set dx -2} {$dx <= 2} {incr dx} {
                set px [expr {min(max($x + $dx, 0), $width - 1)}]
                set py [expr {min(max($y + $dy, 0), $height - 1)}]
                lset pixels [expr {$py * $width + $px}] $code
            }
        }
    }
}

# PNG: 8-bit RGB, one filter byte a row
set lookup {}
foreach unit [dict keys $index] {
    lappend lookup [binary format c3 [dict get $colours $unit]]
}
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
set output [open $unit_map_png wb]
puts -nonewline $output \x89PNG\r\n\x1a\n
puts -nonewline $output [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $output [chunk IDAT [zlib compress $raw]]
puts -nonewline $output [chunk IEND {}]
close $output

set legend [open [file rootname $unit_map_png].txt w]
dict for {unit colour} $colours {
    puts $legend [format "%-12s rgb(%s)" $unit [join $colour {, }]]
}
close $legend
