# Functional ECO on the released final layout
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/scan_trace.tcl
source [file dirname [info script]]/clock_nets.tcl

set release $::env(RELEASE_BUILD)
set prefix $::env(ECO)
read_db $release/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ssbv_flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/eco_plan.tcl

# Leaves that clock a register with less than 0.15 ns of hold on the released
# layout take no new sink, since a new sink slows the leaf and its registers
# capture later. One new sink on the leaf of u_regs.core_in_reset took its
# clk_core to clk_cfg hold from 0.102 ns below the 0.10 ns allowance.
read_spef $release/6_final.spef
set protected_leaves {}
foreach path [find_timing_paths -path_delay min -slack_max 0.15 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set protected_leaves [$net getName] 1
    }
}
# The registers that capture a transfer between the clocks keep their whole
# clock path: no net from the root to their leaf takes a new sink, so that
# the clock-pin allowance of the integration notes stands.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -slack_max 0.25 -group_path_count 10000 -endpoint_path_count 1] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            dict set protected_leaves [$net getName] 1
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
            set net [[$driver findITerm A] getNet]
        }
    }
}
puts "eco: [dict size $protected_leaves] clock nets protected"

# Objects by their names as the netlists write them
proc plain {name} {
    string map {\\ {}} $name
}
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [plain [$net getName]] $net
}
proc find_inst {name} {
    if {![dict exists $::inst_by_name $name]} {
        error "no instance $name in the layout"
    }
    dict get $::inst_by_name $name
}
proc find_net {name} {
    if {$name eq ""} {
        error "empty net name in the plan"
    }
    if {![dict exists $::net_by_name $name]} {
        dict set ::net_by_name $name [odb::dbNet_create $::block $name]
        lappend ::created_nets $name
    }
    dict get $::net_by_name $name
}
proc new_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    # Bit selects in a name are escaped, as in the released cells' names, so
    # that the DEF does not read them as buses
    set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
    dict set ::inst_by_name $name $inst
    lappend ::added $inst
    return $inst
}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set created_nets {}
set final_place {}
set clock_pending {}
set scan_pending {}
set added {}
set touched {}
set released_insts [llength [$block getInsts]]

# Released positions and cells without loads before the change
set released_place {}
set dangling_before {}
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
proc output_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}
foreach inst [$block getInsts] {
    dict set released_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    set nets [output_nets $inst]
    if {[llength $nets] && [tcl::mathop::+ {*}[lmap net $nets {loads $net}]] == 0} {
        lappend dangling_before [$inst getName]
    }
}
puts "eco: released layout $released_insts cells, [llength $dangling_before] without loads"

# Scan chains of the released layout, as lists of flops with the pin of each
# flop's scan input. Hold repair put delay cells on some links, so the trace
# passes them as it passes buffers.
proc scan_loads {net} {
    set loads {}
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $nets]
}
source constraints/scan.sdc
proc trace_chains {} {
    set chains {}
    foreach index [concat $::core_scan_chains $::mixed_scan_chain] {
        set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
        set end [[$::block findBTerm "scan_out\[$index\]"] getNet]
        set members {}
        while {$net ne $end} {
            lassign [scan_loads $net] pins nets
            if {$end in $nets} {
                break
            }
            set next ""
            foreach pin $pins {
                set name [[$pin getMTerm] getName]
                if {$name eq "SCD" || ($name eq "D" && [[[$pin getInst] getMaster] getName] eq "sg13g2_dllrq_1")} {
                    set next $pin
                }
            }
            if {$next eq ""} {
                error "chain $index breaks"
            }
            lappend members [list [$next getInst] $next]
            set net [[[$next getInst] findITerm Q] getNet]
        }
        dict set chains $index $members
    }
    return $chains
}
set chains [trace_chains]

# Cones of the patched synthesis
foreach {name master pins} $eco_cells {
    set inst [new_inst $master $name]
    foreach {pin net} $pins {
        attach $inst $pin [find_net $net]
    }
}

# Changed registers take their new cones
foreach {flop pin net} $eco_rewire {
    attach [find_inst $flop] $pin [find_net $net]
}

# New clock gates, clocked once they are placed
foreach {name master enable test leaves} $eco_gates {
    set inst [new_inst $master $name]
    attach $inst GATE [find_net $enable]
    attach $inst SCE [find_net $test]
    attach $inst GCLK [find_net ${name}_clock]
    lappend clock_pending [list $inst CLK $leaves]
}

# New registers: scan flops clocked as the patched synthesis clocks them. A
# register behind a new gate takes the gate's output; the others take the leaf
# of their group's tree nearest to them, once they are placed.
set new_flops {}
foreach {flop master q data reset domain kind references} $eco_registers {
    set inst [new_inst $master $flop]
    attach $inst Q [find_net $q]
    attach $inst D [find_net $data]
    attach $inst RESET_B [find_net $reset]
    if {$kind eq "gate"} {
        attach $inst CLK [find_net [lindex $references 0]_clock]
        lappend scan_pending [list $inst [find_inst [lindex $references 0]]]
    } else {
        lappend clock_pending [list $inst CLK $references]
    }
    lappend new_flops [list $inst $domain]
}

# Dead cells of the replaced cones
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {dfrbp|dllrq|^RM_} $master] || [$inst getName] in $dangling_before} {
            continue
        }
        set nets [output_nets $inst]
        if {[llength $nets] == 0 || [tcl::mathop::+ {*}[lmap net $nets {loads $net}]] > 0} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
        foreach net $nets {
            foreach pin [$net getITerms] {
                set load [$pin getInst]
                if {$load ne $inst} {
                    lappend removed [list [$load getName] [[$load getMaster] getName] "antenna diode of a removed net"]
                    odb::dbInst_destroy $load
                }
            }
        }
        lappend removed [list [$inst getName] $master "cell of a replaced cone without loads"]
        odb::dbInst_destroy $inst
        set sweep 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Placement of the new cells
# Released cells stay FIRM from here until the route, so that neither the
# placer nor the repair moves them.
# Each new cell starts at the centre of the placed cells that it connects to,
# in passes, so that a cell that only meets new cells follows them. The
# fillers are taken out and the detailed placer moves only the new cells, with
# every released cell held in place. Filling the rows again at the end gives
# back every filler whose gap the change left alone, with its name and place.
set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    set done {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || $cell in $unplaced} continue
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        lappend done [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    foreach entry $done {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells have no placed neighbour"
}

# New registers of clk_cfg stand at the centre of their module's released
# registers, by the register side's tree. Placed by their neighbours, the
# EVM_LIMIT bits of the ECO on F13 stood up to 1.2 mm from any clk_cfg net
# with room, and their new leaf buffers came 0.9 ns late.
set new_registers {}
foreach {flop master q data reset domain kind references} $eco_registers {
    dict set new_registers $flop 1
}
set register_places {}
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[dict exists $new_registers $name] || ![regexp {dfrbp} [[$cell getMaster] getName]]} continue
    set dot [string first . $name]
    if {$dot > 0} {
        dict lappend register_places [string range $name 0 $dot] [$cell getLocation]
    }
}
foreach {flop master q data reset domain kind references} $eco_registers {
    if {$domain ne "clk_cfg"} continue
    set module [string range $flop 0 [string first . $flop]]
    if {![dict exists $register_places $module]} {
        error "no released register of [string trimright $module .] for $flop"
    }
    set xs [lmap place [dict get $register_places $module] {lindex $place 0}]
    set ys [lmap place [dict get $register_places $module] {lindex $place 1}]
    [find_inst $flop] setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Relaxation: each new gate moves to the centre of all its neighbours, new
# ones included, so that a chain of new gates gathers between its ends
# instead of running back and forth between them. Flops and clock gates stay
# by their own group, near the leaves that will clock them.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        if {[regexp {dfrbp|lgcp} [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
}

# Each new cell takes the run of adjacent fillers nearest to its start point
# that is wide enough for it. The fillers of that run are removed and the cell
# is put in their place, so that the detailed placer only has to check it.
# A new gate and its flops gather at the flops' centre, so that the gated
# clock net stays short: placed by their data alone, the four to eight flops
# of one gate spread over up to 740 um and their clock slew reached 1.26 ns.
foreach inst $added {
    if {![regexp {lgcp} [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set flops {}
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin getInst] eq $inst} continue
        lappend flops [$pin getInst]
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $flops] == 0} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach cell [concat $inst $flops] {
        $cell setLocation $x $y
    }
}

remove_fillers

set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_place $name]
            && [dict get $released_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
puts "eco: released cells moved $moved"
if {$moved} {
    error "the detailed placer moved released cells"
}

# Clock connection
# New sinks join the released tree at its lowest level, with arrivals matched
# to the released registers around them, so that skew stays as released and
# no trunk above the last branch level is rerouted.
# - An ungated new flop takes the nearest net of its clock's ungated tree
#   within 50 um that drives registers, fewer than eight sinks (the kit's
#   fanout limit) and at most two new ones, with a slow-corner clock slew
#   under 0.13 ns before the change, so that the released registers' clock
#   slew stays under the sign-off's 150 ps at the typical corner, and an
#   arrival within 0.05 ns of the registers around it. Flops without one
#   share new leaf buffers (sg13g2_buf_4), up to eight within 60 um.
# - A new clock gate drives a buffer at its flops' centre, which drives the
#   flops: the gate alone, over up to 200 um of flops, gave 0.46 ns of slew
#   (ECO layout X18). The net between gate and buffer drives no register, so
#   it is a trunk and takes the trunk rule.
# - Each new leaf buffer and gate takes a sink net (one that drives registers
#   or clock gates) or a last branch net (all of whose loads are buffers that
#   drive sink nets) with room, whose arrival plus the delay down to the
#   flops comes nearest to the median arrival of the released registers
#   within 150 um, with a cost of 0.03 ns for each 60 um of distance, and
#   none further than 80 um while one within is left and misses its target
#   by 0.1 ns or less, then 160 and 320 um: a long wire on a net slows every
#   register below it. A branch net driven by a buffer of drive 1 or 2
#   takes no new sink: on ECO layout X19 a gate on one made the released
#   registers below it up to 0.30 ns later.
#   The delay is first taken as 0.20 ns for a buffer and 0.45 ns for a gate
#   and buffer at the slow corner, then measured, and a cell more than
#   0.05 ns from its target takes another net, over four rounds at most.
#   Higher branch nets are long: on ECO layout X18 new leaves on them came
#   up to 0.7 ns before the registers around them, and a released leaf
#   under one of them 0.28 ns later than released.
# - No net between the root and a register with under 0.15 ns of hold, or one
#   that captures a transfer between the clocks, takes a new sink.
# - Every new clock net is marked as a clock net, which routes on the clock
#   layers. Scan enables come from the nearest net of the scan enable tree
#   with room.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
proc tree_nets {port} {
    set queue [list [[$::block findBTerm $port] getNet]]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc nearest_spare {inst candidates} {
    set best ""
    foreach entry $candidates {
        lassign $entry net driver
        if {[dict exists $::added_sinks [$net getName]]} continue
        if {$best eq "" || [distance $inst $driver] < [distance $inst [lindex $best 1]]} {
            set best $entry
        }
    }
    if {$best eq ""} {
        error "no net with room for [$inst getName]"
    }
    dict set ::added_sinks [[lindex $best 0] getName] 1
    return [lindex $best 0]
}
set added_sinks {}

# Scan enables from nets on released flops' scan enable pins that carry
# scan_en itself: some nets on scan enable pins carry its complement
proc carries_scan_enable {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "scan_en" && !$inverted}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set enable_nets {}
foreach inst [$block getInsts] {
    if {![regexp {dfrbp} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set enable_nets [$pin getNet] 1
    }
}
set enable_spare {}
foreach net [dict keys $enable_nets] {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [clock_loads $net]] < 8 && [carries_scan_enable $net]} {
        lappend enable_spare [list $net $driver]
    }
}
puts "eco: [llength $enable_spare] scan enable nets with room"
# Sink nets of each clock's ungated tree with their arrival and slew before
# the change, at the slow corner, where the limits bind
proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
proc pin_slew {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc is_register {inst} {
    regexp {dfrbp|dllrq} [[$inst getMaster] getName]
}
# Candidates: sink nets, which drive registers or clock gates, and the
# branch nets next to them, whose loads are all buffers that drive sink
# nets. Nets higher up are long, and a new sink there reroutes a trunk whose
# delay reaches every register below it.
proc is_sink {inst} {
    regexp {dfrbp|dllrq|gcp} [[$inst getMaster] getName]
}
array set sink_nets {}
array set leaf_arrivals {clk_core {} clk_cfg {}}
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lappend leaf_arrivals($clock) [list {*}[[$iterm getInst] getLocation] [get_property $pin arrival_max_rise]]
    }
    set nets [tree_nets $clock]
    set is_leaf {}
    foreach net $nets {
        foreach pin [clock_loads $net] {
            if {[is_sink [$pin getInst]]} {
                dict set is_leaf [$net getName] 1
                break
            }
        }
    }
    set candidates {}
    foreach net $nets {
        set driver [driver_of $net]
        set loads [clock_loads $net]
        if {$driver eq "" || ![llength $loads]} continue
        set leaf [dict exists $is_leaf [$net getName]]
        set usable 1
        set registers 0
        set arrival 0.0
        set slew 0.0
        foreach pin $loads {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^RM_} $master]} {
                set usable 0
            }
            if {[regexp {dfrbp} $master]} {
                set registers 1
            }
            if {!$leaf} {
                set out [$inst findITerm X]
                if {![regexp {^sg13g2_buf_} $master] || $out eq "NULL" || [$out getNet] eq "NULL"
                        || ![dict exists $is_leaf [[$out getNet] getName]]} {
                    set usable 0
                }
            }
            set arrival [expr {max($arrival, [pin_arrival $pin])}]
            set slew [expr {max($slew, [pin_slew $pin])}]
        }
        set places [list [$driver getLocation]]
        foreach pin $loads {
            lappend places [[$pin getInst] getLocation]
        }
        if {!$usable || [llength $loads] >= 8 || [dict exists $::protected_leaves [$net getName]]} continue
        if {$leaf && $slew > 0.13} continue
        if {!$leaf && [regexp {^sg13g2_buf_(1|2)$} [[$driver getMaster] getName]]} continue
        lappend candidates [list $net $registers $arrival $places]
    }
    set sink_nets($clock) $candidates
    puts [format "eco: %s: %d sink and last branch nets with room" $clock [llength $candidates]]
}
proc place_distance {inst places} {
    lassign [$inst getLocation] x y
    set best ""
    foreach place $places {
        lassign $place px py
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}
# Median clock arrival of the released registers within 150 um
proc local_arrival {inst clock} {
    lassign [$inst getLocation] x y
    set values {}
    set all {}
    foreach entry $::leaf_arrivals($clock) {
        lassign $entry px py arrival
        lappend all $arrival
        if {abs($x - $px) + abs($y - $py) < 150 * $::dbu} {
            lappend values $arrival
        }
    }
    if {[llength $values] < 3} {
        set values $all
    }
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}
set new_on_net {}
proc room_on {net} {
    set added [expr {[dict exists $::new_on_net [$net getName]] ? [dict get $::new_on_net [$net getName]] : 0}]
    expr {[llength [clock_loads $net]] < 8 && $added < 2}
}
proc take_sink {net} {
    dict incr ::new_on_net [$net getName]
    dict set ::added_sinks [$net getName] 1
}
proc drop_sink {net} {
    dict incr ::new_on_net [$net getName] -1
}

# Ungated flops: on the nearest leaf with room within 50 um, or else in
# groups of up to eight within 60 um on a new leaf buffer at the group's
# first flop
set on_leaves 0
set gate_entries {}
set leaf_groups {}
foreach entry $clock_pending {
    lassign $entry inst pin references
    set clock [lindex $references 0]
    if {[regexp {gcp} [[$inst getMaster] getName]]} {
        lappend gate_entries [list $inst $clock]
        continue
    }
    attach $inst SCE [nearest_spare $inst $enable_spare]
    set best ""
    set target [local_arrival $inst $clock]
    foreach candidate $sink_nets($clock) {
        lassign $candidate net registers arrival places
        if {!$registers || ![room_on $net] || abs($arrival - $target) > 0.05} continue
        set d [place_distance $inst $places]
        if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $net $d]
        }
    }
    if {$best ne "" && [lindex $best 1] < 50 * $dbu} {
        attach $inst $pin [lindex $best 0]
        take_sink [lindex $best 0]
        incr on_leaves
        continue
    }
    set joined 0
    foreach group $leaf_groups {
        lassign $group buffer net domain
        if {$domain eq $clock && [llength [clock_loads $net]] < 8 && [distance $inst $buffer] < 60 * $dbu} {
            attach $inst $pin $net
            set joined 1
            break
        }
    }
    if {!$joined} {
        set index [llength $leaf_groups]
        set buffer [new_inst sg13g2_buf_4 ${prefix}_clockbuf_$index]
        set net [find_net ${prefix}_clocknet_$index]
        $net setSigType CLOCK
        attach $buffer X $net
        attach $inst $pin $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend leaf_groups [list $buffer $net $clock]
    }
}
puts "eco: $on_leaves new flops on released leaves, [llength $leaf_groups] new leaf buffers for the others"

# Clock gates with a buffer at their flops' centre
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "the released layout has no clock_trunk rule"
}
# Each group: the cell that takes the parent net, its clock, its flops, the
# target arrival, the delay from the parent to the flops, the parent and the
# parent's arrival
set groups {}
foreach entry $gate_entries {
    lassign $entry gate clock
    set gated [[$gate findITerm GCLK] getNet]
    set flops {}
    set xs {}
    set ys {}
    foreach pin [$gated getITerms] {
        if {[$pin getInst] eq $gate} continue
        lappend flops [$pin getInst]
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name [plain [$gate getName]]
    set buffer [new_inst [expr {[llength $flops] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] ${name}_buf]
    set trunk [find_net ${name}_trunk]
    attach $gate GCLK $trunk
    attach $buffer A $trunk
    attach $buffer X $gated
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $gate setLocation $x [expr {$y + 3780}]
    $gate setPlacementStatus PLACED
    $trunk setNonDefaultRule $trunk_rule
    foreach net [list $trunk $gated] {
        $net setSigType CLOCK
    }
    attach $gate SCE [nearest_spare $gate $enable_spare]
    lappend groups [list $gate CLK $clock $flops [local_arrival $gate $clock] 0.45 "" 0.0]
}
foreach group $leaf_groups {
    lassign $group buffer net clock
    set flops [lmap pin [clock_loads $net] {$pin getInst}]
    lappend groups [list $buffer A $clock $flops [local_arrival $buffer $clock] 0.20 "" 0.0]
}
proc choose_parent {inst clock target delay {reach 80}} {
    set best ""
    foreach candidate $::sink_nets($clock) {
        lassign $candidate net registers arrival places
        if {![room_on $net]} continue
        set d [place_distance $inst $places]
        if {$reach ne "" && $d > $reach * $::dbu} continue
        set miss [expr {abs($arrival + $delay - $target)}]
        set cost [expr {$miss / 0.03 + $d / (60.0 * $::dbu)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $arrival $miss]
        }
    }
    if {$best eq "" && $reach ne ""} {
        set further [expr {$reach < 320 ? 2 * $reach : ""}]
        puts "eco: no clock net with room within $reach um of [$inst getName], looking [expr {$further eq "" ? "anywhere" : "within $further um"}]"
        return [choose_parent $inst $clock $target $delay $further]
    }
    if {$best eq ""} {
        error "no clock net with room for [$inst getName]"
    }
    # A miss of over 0.1 ns within 80 um: a net up to 160 um away may serve
    # better, distance counted
    if {[lindex $best 3] > 0.1 && $reach ne "" && $reach < 160} {
        set wider [choose_parent $inst $clock $target $delay 160]
        if {[lindex $wider 1] < [lindex $best 1]} {
            set best $wider
        }
    }
    return $best
}
proc group_arrival {flops} {
    tcl::mathfunc::max {*}[lmap flop $flops {pin_arrival [$flop findITerm CLK]}]
}
detailed_placement
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    set next {}
    foreach group $groups {
        lassign $group inst pin clock flops target delay parent parent_arrival
        if {$parent ne ""} {
            set measured [group_arrival $flops]
            if {abs($measured - $target) <= 0.05 || $round == 3} {
                lappend next $group
                continue
            }
            set delay [expr {$measured - $parent_arrival}]
            drop_sink $parent
        }
        lassign [choose_parent $inst $clock $target $delay] net cost arrival
        attach $inst $pin $net
        take_sink $net
        lappend next [list $inst $pin $clock $flops $target $delay $net $arrival]
        incr changed
    }
    set groups $next
    puts "eco: clock round $round, $changed sink cells placed on a net"
    if {!$changed} break
}
set misses 0
foreach group $groups {
    lassign $group inst pin clock flops target delay parent parent_arrival
    set measured [group_arrival $flops]
    if {abs($measured - $target) > 0.05} {
        incr misses
    }
    set places [list [[driver_of $parent] getLocation]]
    foreach pin [clock_loads $parent] {
        if {[$pin getInst] ne $inst} {
            lappend places [[$pin getInst] getLocation]
        }
    }
    puts [format "eco: %s on %s, %.0f um away: target %.3f ns, %.3f ns at its %d flops before routing" \
        [$inst getName] [$parent getName] [expr {[place_distance $inst $places] / double($dbu)}] $target $measured [llength $flops]]
}
puts "eco: [llength $groups] new clock sink cells, $misses more than 0.05 ns from their target before routing"
foreach entry $scan_pending {
    lassign $entry inst gate
    attach $inst SCE [nearest_spare $inst $enable_spare]
}
detailed_placement
puts "eco: [dict size $added_sinks] clock nets take new sinks"

# Scan stitching
# New clk_cfg flops join chain 15 ahead of its lockup latch, in order of
# distance from the register-side flop where they enter. New clk_core flops are shared
# among chains 0 to 14 in groups by position, each group entering its chain
# ahead of the chain's flop nearest to the group.
proc nearest_order {start insts} {
    set order {}
    set here $start
    while {[llength $insts]} {
        set best [lindex $insts 0]
        foreach inst $insts {
            if {[distance $here $inst] < [distance $here $best]} {
                set best $inst
            }
        }
        lappend order $best
        set insts [lsearch -all -inline -not -exact $insts $best]
        set here $best
    }
    return $order
}
# Put a row of new flops in front of a scan input pin
proc insert_segment {target flops} {
    set net [$target getNet]
    foreach inst $flops {
        attach $inst SCD $net
        set net [[$inst findITerm Q] getNet]
    }
    attach [$target getInst] [[$target getMTerm] getName] $net
}

set cfg_flops {}
set core_flops {}
foreach entry $new_flops {
    lassign $entry inst domain
    if {$domain eq "clk_cfg"} {
        lappend cfg_flops $inst
    } else {
        lappend core_flops $inst
    }
}
# They enter ahead of the last register-side flop, which keeps feeding the
# latch from the leaf that clocks the latch.
set mixed [dict get $chains $mixed_scan_chain]
set before ""
set last_cfg ""
foreach member $mixed {
    if {[[[lindex $member 0] getMaster] getName] eq "sg13g2_dllrq_1"} {
        break
    }
    set before $last_cfg
    set last_cfg $member
}
if {[llength $cfg_flops]} {
    insert_segment [lindex $last_cfg 1] [nearest_order [lindex $before 0] $cfg_flops]
}

set groups [llength $core_scan_chains]
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set size [expr {int(ceil(double([llength $core_flops]) / $groups))}]
foreach index $core_scan_chains {
    set group [lrange $core_flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {[llength $group] == 0} continue
    set best ""
    foreach member [dict get $chains $index] {
        set inst [lindex $member 0]
        if {$best eq "" || [distance $inst [lindex $group 0]] < [distance [lindex $best 0] [lindex $group 0]]} {
            set best $member
        }
    }
    insert_segment [lindex $best 1] [nearest_order [lindex $best 0] $group]
}
# Chain lengths after stitching, in the form that the scan shift check reads
set lengths {}
dict for {index members} [trace_chains] {
    set flops [llength [lsearch -all -not -regexp [lmap member $members {[[lindex $member 0] getMaster] getName}] dllrq]]
    set clock [expr {$index == $mixed_scan_chain ? "clk_cfg then clk_core" : "clk_core"}]
    puts "scan: chain $index on $clock, $flops flops"
    lappend lengths $flops
}
puts [format "scan: %d chains, %d to %d flops" [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

# Power connections of the new cells
global_connect

# Routing of the changed nets
source [file dirname [info script]]/route_layers.tcl
if {[info exists ::env(TRUNK_LAYERS_TCL)] && $::env(TRUNK_LAYERS_TCL) ne ""} {
    source $::env(TRUNK_LAYERS_TCL)
}
set changed_nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets $net
    }
}
puts "eco: [llength $changed_nets] nets to route"

global_route -start_incremental
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the new logic alone: every released cell and every net that the
# change did not touch is held, so repair can only size the new cells and
# buffer the new and changed nets.
set changed_names [lsort -unique $touched]
foreach inst [$block getInsts] {
    if {[dict exists $released_place [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -sorted $changed_names [$net getName]] < 0} {
        $net setDoNotTouch 1
    }
}
# The new paths leave 0.3 ns of setup and 0.2 ns of hold in hand on global
# routes. With 0.03 ns, an early ECO layout kept 0.03 ns of setup on the
# EVM_LIMIT path after detailed routing; with 0.1 ns of hold, the sign-off
# found 0.015 ns between the live and snapshot worst-EVM registers.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.2
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released_place [$inst getName]] && $inst ni $added} {
        lappend repair_cells $inst
        lappend added $inst
    }
}
puts "eco: repair added [llength $repair_cells] cells"

# Repair can leave a new cell without loads where it bypassed it
set swept 0
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [concat $added] {
        if {[catch {$inst getName}] || [regexp {dfrbp} [[$inst getMaster] getName]]} continue
        set nets [output_nets $inst]
        if {[llength $nets] == 0 || [tcl::mathop::+ {*}[lmap net $nets {loads $net}]] > 0} continue
        set added [lsearch -all -inline -not -exact $added $inst]
        set repair_cells [lsearch -all -inline -not -exact $repair_cells $inst]
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr swept
        set sweep 1
        break
    }
}
puts "eco: $swept new cells without loads after repair removed"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
detailed_placement
foreach inst $repair_cells {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            lappend touched [[$pin getNet] getName]
        }
    }
}

# Antennas on the changed nets
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30

# Fill and detailed route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match FILLER_* $name] && [dict exists $released_place $name]
            && [dict get $released_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        puts "eco: moved $name"
        incr moved
    }
}
if {$moved} {
    error "$moved released cells moved"
}
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/6_final_antennas.rpt
detailed_route -check_only -output_drc $build/6_final_drc.rpt

# Fillers that did not come back as they were
foreach inst [$block getInsts] {
    dict set final_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
dict for {name place} $released_place {
    if {[string match FILLER_* $name] && (![dict exists $final_place $name] || [dict get $final_place $name] ne $place)} {
        lappend removed [list $name filler "filler replaced, since new cells took sites of its gap"]
    }
}

# Changed nets, and removed cells for the sign-off's frozen table
set routed_file [open $build/eco_nets.txt w]
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $routed_file $name
    }
}
close $routed_file
set removed_file [open $build/eco_removed.txt w]
foreach entry $removed {
    puts $removed_file [join $entry "\t"]
}
close $removed_file

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

extract_parasitics
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set stage 6_final
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/clock_report.tcl
