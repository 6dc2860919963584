# Supply grid shapes of VDD and VSS for the current check, in microns
set platform $::env(PLATFORM_DIR)
set shapes_file $::env(CURRENT_SHAPES)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {double($value) / $dbu}]
    }
}

set output [open $shapes_file w]
puts $output "net,kind,layer,cuts,x0,y0,x1,y1"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL current: no net $net_name in $::env(CHECK_ODB)"
        exit 2
    }
    set counts [dict create wire 0 enclosure 0 via 0 pin 0]

    # Wires, and vias with their enclosures
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $output [join [list $net_name wire [[$box getTechLayer] getName] 0 {*}[microns $box]] ,]
                dict incr counts wire
                continue
            }
            set cuts {}
            foreach part [$box getViaBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                } else {
                    puts $output [join [list $net_name enclosure [$layer getName] 0 {*}[microns $part]] ,]
                    dict incr counts enclosure
                }
            }
            if {[dict size $cuts] != 1} {
                puts "FAIL current: $net_name via at [microns $box] has [dict size $cuts] cut layers"
                exit 2
            }
            puts $output [join [list $net_name via [dict keys $cuts] [dict values $cuts] {*}[microns $box]] ,]
            dict incr counts via
        }
    }

    # Supply pins of cells and SRAMs, which the analysis meshes with the grid
    foreach term [$net getITerms] {
        set transform [[$term getInst] getTransform]
        foreach mpin [[$term getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rectangle [odb::Rect]
                $rectangle init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rectangle
                puts $output [join [list $net_name pin [$layer getName] 0 {*}[microns $rectangle]] ,]
                dict incr counts pin
            }
        }
    }
    puts "current: $net_name has [dict get $counts wire] wires, [dict get $counts via] vias and [dict get $counts pin] cell and SRAM pin shapes in $::env(CHECK_ODB)"
}
close $output
puts "PASS current shapes: $shapes_file"
