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
bottrop_vre-align80,bench_bscan_cycles,133
bottrop_vre-align80,bench_enface_cycles,261
bottrop_vre-align80,bench_first_voxel_cycles,7
bottrop_vre-align80,bench_surface_cycles,517
bottrop_vre-align80,bench_volume_cycles,19503
bottrop_vre-align80,cell_area_um2,228111
bottrop_vre-align80,core_area_um2,5.74334e+06
bottrop_vre-align80,die_area_um2,5.8163e+06
bottrop_vre-align80,excepted_endpoints,1806
bottrop_vre-align80,exceptions,15
bottrop_vre-align80,hold_slack_ns,0.096341
bottrop_vre-align80,max_delays_ns,5
bottrop_vre-align80,period_ns,12.5
bottrop_vre-align80,power_mw,87.0082
bottrop_vre-align80,setup_slack_ns,0.727228
bottrop_vre-align80,synth_cells,13142
bottrop_vre-align80,timed_endpoints,23279
bottrop_vre-align80,wire_length_um,1.10448e+06
bottrop_vre-eco1,bench_bscan_cycles,133
bottrop_vre-eco1,bench_enface_cycles,261
bottrop_vre-eco1,bench_first_voxel_cycles,7
bottrop_vre-eco1,bench_surface_cycles,517
bottrop_vre-eco1,bench_volume_cycles,19503
bottrop_vre-eco1,cell_area_um2,222766
bottrop_vre-eco1,core_area_um2,5.74334e+06
bottrop_vre-eco1,die_area_um2,5.8163e+06
bottrop_vre-eco1,excepted_endpoints,1674
bottrop_vre-eco1,exceptions,15
bottrop_vre-eco1,hold_slack_ns,0.102513
bottrop_vre-eco1,max_delays_ns,5
bottrop_vre-eco1,period_ns,12.5
bottrop_vre-eco1,power_mw,86.7929
bottrop_vre-eco1,setup_slack_ns,0.724445
bottrop_vre-eco1,synth_cells,13095
bottrop_vre-eco1,timed_endpoints,22885
bottrop_vre-eco1,wire_length_um,1.0791e+06
bottrop_vre_100,bench_bscan_cycles,133
bottrop_vre_100,bench_enface_cycles,261
bottrop_vre_100,bench_first_voxel_cycles,7
bottrop_vre_100,bench_surface_cycles,517
bottrop_vre_100,bench_volume_cycles,24380
bottrop_vre_100,cell_area_um2,230660
bottrop_vre_100,core_area_um2,5.74334e+06
bottrop_vre_100,die_area_um2,5.8163e+06
bottrop_vre_100,excepted_endpoints,1674
bottrop_vre_100,exceptions,15
bottrop_vre_100,hold_slack_ns,0.096315
bottrop_vre_100,max_delays_ns,5
bottrop_vre_100,period_ns,10
bottrop_vre_100,power_mw,93.8565
bottrop_vre_100,setup_slack_ns,0.274063
bottrop_vre_100,synth_cells,13121
bottrop_vre_100,timed_endpoints,22885
bottrop_vre_100,wire_length_um,1.08765e+06
bottrop_vre_100-eco1,bench_bscan_cycles,133
bottrop_vre_100-eco1,bench_enface_cycles,261
bottrop_vre_100-eco1,bench_first_voxel_cycles,7
bottrop_vre_100-eco1,bench_surface_cycles,517
bottrop_vre_100-eco1,bench_volume_cycles,24380
bottrop_vre_100-eco1,cell_area_um2,230660
bottrop_vre_100-eco1,core_area_um2,5.74334e+06
bottrop_vre_100-eco1,die_area_um2,5.8163e+06
bottrop_vre_100-eco1,excepted_endpoints,1674
bottrop_vre_100-eco1,exceptions,15
bottrop_vre_100-eco1,hold_slack_ns,0.096315
bottrop_vre_100-eco1,max_delays_ns,5
bottrop_vre_100-eco1,period_ns,10
bottrop_vre_100-eco1,power_mw,93.8579
bottrop_vre_100-eco1,setup_slack_ns,0.272387
bottrop_vre_100-eco1,synth_cells,13108
bottrop_vre_100-eco1,timed_endpoints,22885
bottrop_vre_100-eco1,wire_length_um,1.08824e+06
bottrop_vre_100-lp,bench_bscan_cycles,133
bottrop_vre_100-lp,bench_enface_cycles,261
bottrop_vre_100-lp,bench_first_voxel_cycles,7
bottrop_vre_100-lp,bench_surface_cycles,517
bottrop_vre_100-lp,bench_volume_cycles,24380
bottrop_vre_100-lp,cell_area_um2,226996
bottrop_vre_100-lp,core_area_um2,5.74334e+06
bottrop_vre_100-lp,die_area_um2,5.8163e+06
bottrop_vre_100-lp,excepted_endpoints,1742
bottrop_vre_100-lp,exceptions,15
bottrop_vre_100-lp,hold_slack_ns,0.100152
bottrop_vre_100-lp,max_delays_ns,5
bottrop_vre_100-lp,period_ns,10
bottrop_vre_100-lp,power_mw,70.0135
bottrop_vre_100-lp,setup_slack_ns,0.347302
bottrop_vre_100-lp,synth_cells,13137
bottrop_vre_100-lp,timed_endpoints,23075
bottrop_vre_100-lp,wire_length_um,1.10622e+06
bottrop_vre_100-widemap,bench_bscan_cycles,133
bottrop_vre_100-widemap,bench_enface_cycles,261
bottrop_vre_100-widemap,bench_first_voxel_cycles,6
bottrop_vre_100-widemap,bench_surface_cycles,261
bottrop_vre_100-widemap,bench_volume_cycles,24380
bottrop_vre_100-widemap,cell_area_um2,230073
bottrop_vre_100-widemap,core_area_um2,5.74334e+06
bottrop_vre_100-widemap,die_area_um2,5.8163e+06
bottrop_vre_100-widemap,excepted_endpoints,1798
bottrop_vre_100-widemap,exceptions,15
bottrop_vre_100-widemap,hold_slack_ns,0.082673
bottrop_vre_100-widemap,max_delays_ns,5
bottrop_vre_100-widemap,period_ns,10
bottrop_vre_100-widemap,power_mw,70.1371
bottrop_vre_100-widemap,setup_slack_ns,0.347554
bottrop_vre_100-widemap,synth_cells,13223
bottrop_vre_100-widemap,timed_endpoints,23454
bottrop_vre_100-widemap,wire_length_um,1.05831e+06
