name,figure,value
ssbv,bench_decode_cycles,11062
ssbv,bench_fwd_max_cycles,3
ssbv,bench_fwd_min_cycles,3
ssbv,bench_hyp_per_window,18
ssbv,bench_pss_cycles,43
ssbv,cell_area_um2,3.07157e+06
ssbv,core_area_um2,6.35789e+06
ssbv,die_area_um2,6.51156e+06
ssbv,die_aspect,1.99455
ssbv,excepted_endpoints,394
ssbv,exceptions,10
ssbv,hold_slack_ns,0.047544
ssbv,max_delays_ns,23.076
ssbv,multicycles,3
ssbv,period_ns,7.692
ssbv,power_mw,162.035
ssbv,setup_slack_ns,0.321823
ssbv,synth_cells,148911
ssbv,timed_endpoints,106199
ssbv,wire_length_um,1.15979e+07
ssbv_eco1,bench_decode_cycles,11062
ssbv_eco1,bench_fwd_max_cycles,3
ssbv_eco1,bench_fwd_min_cycles,3
ssbv_eco1,bench_hyp_per_window,18
ssbv_eco1,bench_pss_cycles,43
ssbv_eco1,cell_area_um2,3.09725e+06
ssbv_eco1,core_area_um2,6.35789e+06
ssbv_eco1,die_area_um2,6.51156e+06
ssbv_eco1,die_aspect,1.99455
ssbv_eco1,excepted_endpoints,394
ssbv_eco1,exceptions,10
ssbv_eco1,hold_slack_ns,0.02997
ssbv_eco1,max_delays_ns,23.076
ssbv_eco1,multicycles,3
ssbv_eco1,period_ns,7.692
ssbv_eco1,power_mw,162.701
ssbv_eco1,setup_slack_ns,0.236953
ssbv_eco1,synth_cells,150677
ssbv_eco1,timed_endpoints,106935
ssbv_eco1,wire_length_um,1.19691e+07
ssbv_fast,bench_decode_cycles,9361
ssbv_fast,bench_fwd_max_cycles,3
ssbv_fast,bench_fwd_min_cycles,3
ssbv_fast,bench_hyp_per_window,18
ssbv_fast,bench_pss_cycles,50
ssbv_fast,cell_area_um2,3.29588e+06
ssbv_fast,core_area_um2,6.68463e+06
ssbv_fast,die_area_um2,6.84217e+06
ssbv_fast,die_aspect,1.99443
ssbv_fast,excepted_endpoints,392
ssbv_fast,exceptions,10
ssbv_fast,hold_slack_ns,0.038498
ssbv_fast,max_delays_ns,19.53
ssbv_fast,multicycles,3
ssbv_fast,period_ns,6.51
ssbv_fast,power_mw,199.355
ssbv_fast,setup_slack_ns,0.234095
ssbv_fast,synth_cells,154558
ssbv_fast,timed_endpoints,118014
ssbv_fast,wire_length_um,1.21988e+07
ssbv_lanes3,bench_decode_cycles,11062
ssbv_lanes3,bench_fwd_max_cycles,3
ssbv_lanes3,bench_fwd_min_cycles,3
ssbv_lanes3,bench_hyp_per_window,6
ssbv_lanes3,bench_pss_cycles,41
ssbv_lanes3,cell_area_um2,2.21398e+06
ssbv_lanes3,core_area_um2,4.63144e+06
ssbv_lanes3,die_area_um2,4.76273e+06
ssbv_lanes3,die_aspect,1.99263
ssbv_lanes3,excepted_endpoints,392
ssbv_lanes3,exceptions,10
ssbv_lanes3,hold_slack_ns,0.053581
ssbv_lanes3,max_delays_ns,23.076
ssbv_lanes3,multicycles,3
ssbv_lanes3,period_ns,7.692
ssbv_lanes3,power_mw,93.9328
ssbv_lanes3,setup_slack_ns,0.418291
ssbv_lanes3,synth_cells,98466
ssbv_lanes3,timed_endpoints,83592
ssbv_lanes3,wire_length_um,7.71717e+06
