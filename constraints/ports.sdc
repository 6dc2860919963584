# Port groups
set obs_ports [get_ports {obs_tvalid obs_tdata[*]}]
set stream_outputs [get_ports {fwd_tvalid fwd_tdata[*] pss_tvalid pss_tdata[*] rpt_tvalid rpt_tdata[*]}]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
    cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
    cfg_rresp[*] cfg_rvalid cfg_irq}]

# Drivers and loads
# The block's timing views leave them to the parent design
if {![info exists views_only]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
    set_load 0.020 $stream_outputs
}

# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# Samples in, west edge
set_input_delay {*}$core_edge -max $obs_input_delay $obs_ports
set_input_delay {*}$core_edge -min 0.0 $obs_ports

# Forwarded samples, PSS reports and SSB records out, east edge
set_output_delay {*}$core_edge -max $stream_output_delay $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Register interface, north edge
set_input_delay {*}$cfg_edge -max $cfg_input_delay $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $cfg_output_delay $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# Resets, north edge
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports rst_cfg_n]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports rst_cfg_n]

# Scan chains, north edge
# A scan input takes the clock of its chain's first flop, and a scan output
# that of its last.
foreach chain [concat $core_scan_chains $mixed_scan_chain] {
    set in_edge $core_edge
    set in_period $core_period
    if {$chain == $mixed_scan_chain} {
        set in_edge $cfg_edge
        set in_period $cfg_period
    }
    set_input_delay {*}$in_edge -max [expr {0.4 * $in_period}] [get_ports scan_in[$chain]]
    set_input_delay {*}$in_edge -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_out[$chain]]
    set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out[$chain]]
}
