# Macro clocks
# Each 256x32 bank's clock pin must see the edge BANK_CLOCK_LEAD ns before
# each of its read registers does, at the slow corner, with the late derate
# on the bank's branch, the early derate on the register's and the shared
# branch's pessimism taken back. The tree builder hangs the macros on a
# branch of their own, which left some banks and 512x64 macros up to 0.4 ns
# ahead of the registers, and skew over 0.6 ns. So each bank and its read
# registers get a small tree of their own: one buffer drives the bank's
# clock pin and one leaf buffer for each eight read registers. The leaf
# buffer gives the bank its lead. The small tree hangs from the net of the
# main tree, near the bank and with room under the fanout limit, that puts
# the read registers closest to the registers' median latency. Each 512x64
# macro gets a buffer of its own, hung the same way, so that its clock pin
# comes near the median too.
# Only nets reached from clk_core through buffers alone are taken, so that no
# macro or register changes its clock gate. A leaf that loses all its loads
# is removed.
source [file dirname [info script]]/clock_nets.tcl
set lead_target $::env(BANK_CLOCK_LEAD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# Lead of the bank's clock over one read register, on its worst read path.
# The database's names keep the escapes that the timer's patterns need; the
# report prints them without.
proc register_lead {bank register} {
    set printed [string map {\\ ""} $bank]
    sta::redirect_string_begin
    report_checks -path_delay max -through [get_pins "$bank/A_DOUT*"] -to [get_pins -of_objects $register -filter "name == D"] \
        -corner slow -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set launch ""
    set capture ""
    set crpr 0.0
    set section launch
    foreach line [split $text "\n"] {
        if {[regexp {data arrival time} $line]} {
            set section capture
        } elseif {$section eq "launch" && [string first "$printed/A_CLK" $line] >= 0 && [regexp {(-?\d+\.\d+)\s+[\^v]\s} $line -> time]} {
            set launch $time
        } elseif {$section eq "capture" && [regexp {(-?\d+\.\d+)\s+[\^v]\s+\S+/CLK\s} $line -> time]} {
            set capture $time
        } elseif {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism} $line -> value -]} {
            set crpr $value
        }
    }
    if {$launch eq "" || $capture eq ""} {
        error "macro clocks: no read path from $printed to [get_full_name $register]"
    }
    return [expr {$capture - [get_property [get_clocks clk_core] period] + $crpr - $launch}]
}

proc least_lead {bank registers} {
    return [tcl::mathfunc::min {*}[lmap register $registers { register_lead $bank $register }]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ungated nets of the clk_core tree
# The port's own net and the nets of the bank trees are left out.
proc ungated_nets {} {
    set queue [list [[$::block findBTerm clk_core] getNet]]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        }
    }
    dict unset found [[$::block findBTerm clk_core] getNet]
    return [lmap net [dict keys $found] {
        if {[string match macro_clock_* [$net getName]]} continue
        set net
    }]
}

# Latency at a net, taken at its driver's output
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

proc distance {net x y} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    return [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($::dbu)}]
}

# Net with room for one more load whose latency plus an offset is closest to
# the target. Nets within 250 um come first while they come within 0.04 ns,
# then nets within 400 um. A farther net is taken only where none is nearer,
# because the wire to it slows its driver and every branch below.
proc nearest_net {x y offset target skip} {
    set nets [ungated_nets]
    set best ""
    set best_miss ""
    foreach reach {250 400 1000 4000} {
        foreach net $nets {
            if {$net in $skip || [llength [clock_loads $net]] >= 8 || [distance $net $x $y] > $reach} continue
            set miss [expr {abs([net_arrival $net] + $offset - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
        }
        if {$best ne "" && ($best_miss < 0.04 || $reach >= 400)} break
    }
    if {$best eq ""} {
        error "macro clocks: no clk_core net with room near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    return $best
}

# Parent net for a macro's buffer that brings the given clock pins closest
# to the target, in up to four rounds, each with the offset that the last
# one measured
proc hang {buffer x y offset target pins} {
    set tried {}
    set best ""
    set best_miss ""
    for {set round 0} {$round < 4} {incr round} {
        set parent [nearest_net $x $y $offset $target $tried]
        lappend tried $parent
        [$buffer findITerm A] connect $parent
        estimate_parasitics -placement
        set arrival [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $parent
            set best_miss $miss
        }
        set offset [expr {$arrival - [net_arrival $parent]}]
        [$buffer findITerm A] disconnect
        if {$miss < 0.04} break
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    return $best
}

proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc new_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    return $net
}

# Register latencies
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    dict set macro_pins [get_full_name $cell]/A_CLK 1
}
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![dict exists $macro_pins [get_full_name $pin]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "macro clocks: registers from %.3f to %.3f ns, median %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] $median]

set ungated [ungated_nets]
set emptied {}

# Banks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    set bank [$inst getName]
    set printed [string map {\\ ""} $bank]
    set bank_pin [$inst findITerm A_CLK]
    set prefix [string range $bank 0 [expr {[string last .u_bank. $bank] - 1}]]
    set registers [get_cells -filter "is_sequential == 1" "$prefix.bank_rdata*"]
    set lane [regsub -all {\D} [string range $printed 0 [string first . $printed]] ""]

    # The bank and its read registers must hang from ungated nets now
    set pins [list $bank_pin]
    foreach register $registers {
        lappend pins [[sta::sta_to_db_inst $register] findITerm CLK]
    }
    foreach pin $pins {
        set net [$pin getNet]
        if {$net ni $ungated} {
            error "macro clocks: [$net getName] at $printed or its read registers is not an ungated clk_core net"
        }
        if {$net ni $emptied} {
            lappend emptied $net
        }
        $pin disconnect
    }

    # Bank buffer at the clock pin, a leaf buffer for each eight registers
    lassign [pin_center $bank_pin] x y
    set bank_net [new_buffer macro_clock_bank_$lane sg13g2_buf_8 $x $y NULL]
    $bank_pin connect $bank_net
    set sorted [lsort -integer -index 0 [lmap pin [lrange $pins 1 end] { list [lindex [pin_center $pin] 0] $pin }]]
    set leaves [expr {([llength $sorted] + 7) / 8}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set group [lmap item [lrange $sorted [expr {8 * $leaf}] [expr {8 * $leaf + 7}]] { lindex $item 1 }]
        set centers [lmap pin $group { pin_center $pin }]
        set leaf_net [new_buffer macro_clock_read_${lane}_$leaf sg13g2_buf_4 \
            [mean [lmap c $centers { lindex $c 0 }]] [mean [lmap c $centers { lindex $c 1 }]] $bank_net]
        foreach pin $group {
            $pin connect $leaf_net
        }
    }

    # Parent net that brings the read registers 0.06 ns above the median.
    # The bank then stands about a leaf stage below it, and the two sit
    # nearer the middle of the registers' spread.
    set read_pins [lmap register $registers { get_pins -of_objects $register -filter "name == CLK" }]
    set parent [hang [$block findInst macro_clock_bank_$lane] $x $y 0.25 [expr {$median + 0.06}] $read_pins]
    set read_arrival [mean [lmap pin $read_pins { get_property $pin arrival_max_rise }]]
    set lead [least_lead $bank $registers]
    puts [format "macro clocks: %s on %s, %d read leaves, clock pin at %.3f ns, read registers at %.3f ns, lead %+.3f ns" \
        $printed [$parent getName] $leaves [get_property [get_pins "$bank/A_CLK"] arrival_max_rise] $read_arrival $lead]
    if {$lead < $lead_target} {
        error "macro clocks: $printed leads its read registers by [format %.3f $lead] ns, under $lead_target"
    }
}

# 512x64 macros
set ram 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set printed [string map {\\ ""} [$inst getName]]
    set pin [$inst findITerm A_CLK]
    set own [$pin getNet]
    if {$own ni $ungated} {
        puts "macro clocks: $printed stays on [$own getName], which is gated"
        continue
    }
    $pin disconnect
    lassign [pin_center $pin] x y
    set ram_net [new_buffer macro_clock_ram_$ram sg13g2_buf_8 $x $y NULL]
    $pin connect $ram_net
    set best [hang [$block findInst macro_clock_ram_$ram] $x $y 0.15 $median [get_pins "[$inst getName]/A_CLK"]]
    incr ram
    if {$own ni $emptied} {
        lappend emptied $own
    }
    puts [format "macro clocks: %s on %s, clock pin at %.3f ns" $printed [$best getName] \
        [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]]
}

# Leaves left without loads, and buffers above them that lost theirs
set removed 0
set gone {}
while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[dict exists $gone $net] || [llength [clock_loads $net]] || [$net getFirstOutput] eq "NULL"} continue
    dict set gone $net 1
    set driver [[$net getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
        lappend emptied $above
    }
}
detailed_placement
estimate_parasitics -placement
puts "macro clocks: $removed buffers without loads removed"
