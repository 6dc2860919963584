# Port timing of one mode and corner, as the block sees it or as a parent sees the hand-off set
set platform $::env(PLATFORM_DIR)
set view $::env(CHECK_VIEW)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff $::env(HANDOFF)
set output $::env(CHECK_OUTPUT)

# Sample ports of each group
set samples [dict create func {
    obs_in {obs_tvalid obs_tdata[0] obs_tdata[31]}
    stream_out {fwd_tvalid fwd_tdata[0] pss_tvalid pss_tdata[31] rpt_tvalid rpt_tdata[63]}
    cfg_in {cfg_awaddr[0] cfg_wdata[31] cfg_arvalid cfg_rready}
    cfg_out {cfg_rdata[0] cfg_rvalid cfg_awready cfg_irq}
} shift {
    scan_in {scan_in[0] scan_in[7] scan_in[14] scan_in[15]}
    scan_out {scan_out[0] scan_out[7] scan_out[14] scan_out[15]}
}]

set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
set spef $handoff/ssbv_$corner.spef
set lib $handoff/ssbv_${mode}_$corner.lib
set sdc $handoff/ssbv_${mode}_$corner.sdc
set inputs [expr {$view eq "block" ? [list $::env(BUILD)/6_final.odb $spef $::env(SDC_DIR)/ssbv_$mode.sdc]
    : [list $handoff/ssbv.lef $handoff/ssbv.v $lib $sdc $handoff/ssbv_grade.tcl]}]
foreach input $inputs {
    if {![file exists $input]} {
        error "handoff_check: no $input"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

if {$view eq "block"} {
    # The routed block with the project's own constraints
    foreach macro $::env(MACROS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
        read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
    }
    read_db $::env(BUILD)/6_final.odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/ssbv_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    # A parent that holds only an instance of the block, with the hand-off views
    read_lef $handoff/ssbv.lef
    read_liberty $lib

    set ports {}
    set input [open $handoff/ssbv.v]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*(\w+)\s*;} $line - direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $input
    set top [file rootname $output].v
    set out [open $top w]
    puts $out "module ssbv_parent ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $out "  $direction $range $name;"
    }
    puts $out "  ssbv u_ssbv ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $top
    link_design ssbv_parent

    read_sdc $sdc

    # The views' delay arcs are nominal, so the grade's derates apply to the block's cell too
    source $handoff/ssbv_grade.tcl
    ssbv_grade_timing
    puts "grade: [llength [ssbv_grade_current_limits $platform/lef/sg13g2_tech.lef]] current limits"
}

# Worst slack through each sample port, setup and hold
# The block is timed a second time without clock reconvergence credit, which
# a view cannot carry, so that the two can be compared.
set passes [expr {$view eq "block" ? {block 1 block_no_credit 0} : {parent 1}}]
set out [open $output w]
set count 0
foreach {name credit} $passes {
    set ::sta_crpr_enabled $credit
    dict for {group ports} [dict get $samples $mode] {
        foreach port_name $ports {
            set port [get_ports $port_name]
            set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths $direction $port -path_delay $delay]
                set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
                puts $out [join [list $name $mode $corner $group $port_name $check $slack] \t]
                incr count
            }
        }
    }
}
close $out

# Register transfers between the two clocks, whose slack bounds the edge
# misalignment that the parent may leave between the clock pins
if {$view eq "block" && $mode eq "func"} {
    set ::sta_crpr_enabled 1
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        set launch [all_registers -clock $from -edge_triggered]
        set capture [all_registers -clock $to -edge_triggered]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from $launch -to $capture -path_delay $delay]
            set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
            puts "crossing: $corner $from to $to $check $slack"
        }
    }
}
puts "check: $view $mode $corner, $count port paths"
