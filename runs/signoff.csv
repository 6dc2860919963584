name,figure,value
ssbv,bench_decode_cycles,13780
ssbv,bench_fwd_max_cycles,3
ssbv,bench_fwd_min_cycles,3
ssbv,bench_hyp_per_window,18
ssbv,bench_pss_cycles,43
ssbv,cell_area_um2,3.06331e+06
ssbv,core_area_um2,6.35446e+06
ssbv,die_area_um2,6.50809e+06
ssbv,die_aspect,1.99349
ssbv,excepted_endpoints,392
ssbv,exceptions,10
ssbv,hold_slack_ns,0.053868
ssbv,max_delays_ns,23.076
ssbv,multicycles,3
ssbv,period_ns,7.692
ssbv,power_mw,150.418
ssbv,setup_slack_ns,0.172458
ssbv,synth_cells,147492
ssbv,timed_endpoints,104896
ssbv,wire_length_um,1.18462e+07
