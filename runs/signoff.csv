name,figure,value
bottrop_vre,bench_bscan_cycles,133
bottrop_vre,bench_enface_cycles,261
bottrop_vre,bench_first_voxel_cycles,7
bottrop_vre,bench_surface_cycles,517
bottrop_vre,bench_volume_cycles,19503
bottrop_vre,cell_area_um2,222563
bottrop_vre,core_area_um2,5.74334e+06
bottrop_vre,die_area_um2,5.8163e+06
bottrop_vre,excepted_endpoints,1674
bottrop_vre,exceptions,15
bottrop_vre,hold_slack_ns,0.085109
bottrop_vre,max_delays_ns,5
bottrop_vre,period_ns,12.5
bottrop_vre,power_mw,86.7583
bottrop_vre,setup_slack_ns,0.724445
bottrop_vre,synth_cells,13082
bottrop_vre,timed_endpoints,22873
bottrop_vre,wire_length_um,1.06238e+06
