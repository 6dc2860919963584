# Scan chains by location, sourced by the placement step
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source constraints/scan.sdc
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

source [file dirname [info script]]/scan_trace.tcl

# Flops by clock domain
set domains [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# Chain order
# Flops are parted into vertical strips, one strip a chain, and each strip is
# walked in rows of 20 um from south to north, alternating east and west, so
# that every chain ends near the scan pins.
proc order {insts strips} {
    set placed [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set chains {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set band [expr {20 * $::dbu}]
        set walked [lmap item [lrange $placed $first $last] {
            lassign $item inst x y
            set row [expr {$y / $band}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set walked [lsort -integer -index 2 $walked]
        set walked [lsort -integer -index 1 $walked]
        lappend chains [lmap item $walked { lindex $item 0 }]
    }
    return $chains
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Chain lengths
# The register side has too few flops for a chain of its own length, so they
# head chain 15, which then takes as many clk_core flops as makes it as long
# as the others.
set core_flops [dict get $domains clk_core]
set cfg_flops [dict get $domains clk_cfg]
set per_chain [expr {round(double([llength $core_flops] + [llength $cfg_flops]) / 16)}]
set mixed_core [expr {$per_chain - [llength $cfg_flops]}]

# Core flops by vertical strips, the mixed chain's strip under the register side
set cfg_x [expr {[tcl::mathop::+ {*}[lmap inst $cfg_flops { [$inst getBBox] xMin }]] / [llength $cfg_flops]}]
set placed [lsort -integer -index 1 [lmap inst $core_flops { list $inst [[$inst getBBox] xMin] }]]
set mixed_strip 0
foreach item $placed {
    if {[lindex $item 1] >= $cfg_x} break
    incr mixed_strip
}
set mixed_strip [expr {min(15, $mixed_strip * 16 / [llength $placed])}]
set counts [lrepeat 16 0]
set rest [expr {[llength $core_flops] - $mixed_core}]
for {set strip 0} {$strip < 16} {incr strip} {
    set slot [expr {$strip < $mixed_strip ? $strip : $strip - 1}]
    lset counts $strip [expr {$strip == $mixed_strip ? $mixed_core : ($slot + 1) * $rest / 15 - $slot * $rest / 15}]
}

# A chain must not end on a synchronizer's first stage
proc safe_end {chain} {
    if {[first_stage [lindex $chain end]]} {
        set at [expr {[llength $chain] - 2}]
        while {$at >= 0 && [first_stage [lindex $chain $at]]} {
            incr at -1
        }
        set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
    }
    return $chain
}

set chains {}
set first 0
set core_index 0
for {set strip 0} {$strip < 16} {incr strip} {
    set count [lindex $counts $strip]
    set strip_flops [lmap item [lrange $placed $first [expr {$first + $count - 1}]] { lindex $item 0 }]
    set chain [lindex [order $strip_flops 1] 0]
    incr first $count
    if {$strip == $mixed_strip} {
        set head [lindex [order $cfg_flops 1] 0]
        dict set chains 15 [list mixed [safe_end $head] [safe_end $chain]]
    } else {
        dict set chains [lindex $core_scan_chains $core_index] [list clk_core {} [safe_end $chain]]
        incr core_index
    }
}

# Lockup latch
# The register side's last flop launches on clk_cfg and the next flop
# captures on clk_core. A latch open while clk_cfg is low, on the launching
# flop's own clock net, holds its data for half a cycle, so the clk_core
# flop's hold does not depend on the skew between the two trees.
proc lockup_latch {launch} {
    set master [[ord::get_db] findMaster sg13g2_dllrq_1]
    set latch [odb::dbInst_create $::block $master scan_lockup_15]
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_15_tie]
    set box [$launch getBBox]
    foreach inst [list $latch $tie] {
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    set high [odb::dbNet_create $::block scan_lockup_15_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net $launch]
    set net [odb::dbNet_create $::block scan_lockup_15_q]
    [$latch findITerm Q] connect $net
    return $net
}

# Stitching
# The scan outputs are tied low in the RTL; their tie cells and buffers go.
set lengths {}
dict for {index entry} $chains {
    lassign $entry clock head chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $head {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    if {[llength $head]} {
        set net [lockup_latch [lindex $head end]]
        set clock "clk_cfg then clk_core"
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
    }
    set length [expr {[llength $head] + [llength $chain]}]
    lappend lengths $length
    puts "scan: chain $index on $clock, $length flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains, %d to %d flops, spread %.1f%%" [llength $lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
