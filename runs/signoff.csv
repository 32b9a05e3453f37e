name,figure,value
nakusp_tfm,bench_amplitude_cycles,6144
nakusp_tfm,bench_coherence_cycles,7069
nakusp_tfm,bench_coherence_refetches,925
nakusp_tfm,bench_frame_cycles,122127
nakusp_tfm,bench_lanes,16
nakusp_tfm,cell_area_um2,559807
nakusp_tfm,coherence_fetch_lane_cycles,98304
nakusp_tfm,core_area_um2,9.66712e+06
nakusp_tfm,die_area_um2,9.80185e+06
nakusp_tfm,excepted_endpoints,658
nakusp_tfm,exceptions,12
nakusp_tfm,hold_slack_ns,0.04987
nakusp_tfm,max_delays_ns,12.5
nakusp_tfm,period_ns,12.5
nakusp_tfm,power_mw,139.244
nakusp_tfm,setup_slack_ns,0.108004
nakusp_tfm,synth_cells,37618
nakusp_tfm,timed_endpoints,39187
nakusp_tfm,wire_length_um,3.83649e+06
nakusp_tfm_eco,bench_amplitude_cycles,6144
nakusp_tfm_eco,bench_coherence_cycles,7069
nakusp_tfm_eco,bench_coherence_refetches,925
nakusp_tfm_eco,bench_frame_cycles,122127
nakusp_tfm_eco,bench_lanes,16
nakusp_tfm_eco,bench_narrow_coherence_cycles,6168
nakusp_tfm_eco,bench_narrow_coherence_refetches,24
nakusp_tfm_eco,bench_narrow_frame_cycles,121196
nakusp_tfm_eco,cell_area_um2,563726
nakusp_tfm_eco,coherence_fetch_lane_cycles,98304
nakusp_tfm_eco,core_area_um2,9.66712e+06
nakusp_tfm_eco,die_area_um2,9.80185e+06
nakusp_tfm_eco,eco_cells_changed,298
nakusp_tfm_eco,excepted_endpoints,658
nakusp_tfm_eco,exceptions,12
nakusp_tfm_eco,hold_slack_ns,0.049876
nakusp_tfm_eco,max_delays_ns,12.5
nakusp_tfm_eco,period_ns,12.5
nakusp_tfm_eco,power_mw,139.301
nakusp_tfm_eco,setup_slack_ns,0.085109
nakusp_tfm_eco,synth_cells,38081
nakusp_tfm_eco,timed_endpoints,39249
nakusp_tfm_eco,wire_length_um,3.9265e+06
