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
# A domain's flops are parted into vertical strips of equal count, one strip a
# chain, and each strip is walked in rows of 20 um from south to north,
# alternating east and west, so that every chain ends near the scan pins.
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

set chains {}
foreach {clock indexes} [list clk_core $core_scan_chains clk_cfg $cfg_scan_chains] {
    foreach index $indexes chain [order [dict get $domains $clock] [llength $indexes]] {
        if {[first_stage [lindex $chain end]]} {
            set at [expr {[llength $chain] - 2}]
            while {$at >= 0 && [first_stage [lindex $chain $at]]} {
                incr at -1
            }
            set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
        }
        dict set chains $index [list $clock $chain]
    }
}

# Stitching
# The scan outputs are tied low in the RTL; their tie cells and buffers go.
set lengths {}
dict for {index entry} $chains {
    lassign $entry clock chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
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
    lappend lengths [llength $chain]
    puts "scan: chain $index on $clock, [llength $chain] flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains, %d to %d flops, spread %.1f%%" [llength $lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
