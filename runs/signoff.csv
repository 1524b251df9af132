name,figure,value
dabke_vcm,bench_cycles,23040
dabke_vcm,bench_line_rate_pct,100
dabke_vcm,bench_steady_from_ns,19489.2
dabke_vcm,bench_steady_to_ns,200596
dabke_vcm,cell_area_um2,742456
dabke_vcm,core_area_um2,3.99313e+06
dabke_vcm,die_area_um2,4.105e+06
dabke_vcm,excepted_endpoints,10304
dabke_vcm,exceptions,27
dabke_vcm,hold_slack_ns,0.060164
dabke_vcm,max_delays_ns,8
dabke_vcm,period_ns,8.421
dabke_vcm,power_mw,39.4283
dabke_vcm,setup_slack_ns,0.891256
dabke_vcm,synth_cells,25120
dabke_vcm,timed_endpoints,38099
dabke_vcm,wire_length_um,3.03889e+06
dabke_vcm_8k,bench_cycles,23040
dabke_vcm_8k,bench_line_rate_pct,100
dabke_vcm_8k,bench_steady_from_ns,19489.2
dabke_vcm_8k,bench_steady_to_ns,200596
dabke_vcm_8k,cell_area_um2,797850
dabke_vcm_8k,core_area_um2,5.82814e+06
dabke_vcm_8k,die_area_um2,5.96307e+06
dabke_vcm_8k,excepted_endpoints,10440
dabke_vcm_8k,exceptions,27
dabke_vcm_8k,hold_slack_ns,0.028378
dabke_vcm_8k,max_delays_ns,8
dabke_vcm_8k,period_ns,8.421
dabke_vcm_8k,power_mw,40.1241
dabke_vcm_8k,setup_slack_ns,0.28521
dabke_vcm_8k,synth_cells,31705
dabke_vcm_8k,timed_endpoints,39037
dabke_vcm_8k,wire_length_um,3.55569e+06
dabke_vcm_eco,bench_cycles,23040
dabke_vcm_eco,bench_line_rate_pct,100
dabke_vcm_eco,bench_steady_from_ns,19489.2
dabke_vcm_eco,bench_steady_to_ns,200596
dabke_vcm_eco,cell_area_um2,832944
dabke_vcm_eco,core_area_um2,3.99313e+06
dabke_vcm_eco,die_area_um2,4.105e+06
dabke_vcm_eco,excepted_endpoints,10304
dabke_vcm_eco,exceptions,27
dabke_vcm_eco,hold_slack_ns,0.041896
dabke_vcm_eco,max_delays_ns,8
dabke_vcm_eco,period_ns,8.421
dabke_vcm_eco,power_mw,40.6096
dabke_vcm_eco,setup_slack_ns,0.420062
dabke_vcm_eco,synth_cells,39158
dabke_vcm_eco,timed_endpoints,38099
dabke_vcm_eco,wire_length_um,3.24667e+06
dabke_vcm_fast,bench_cycles,23040
dabke_vcm_fast,bench_line_rate_pct,100
dabke_vcm_fast,bench_steady_from_ns,16611.6
dabke_vcm_fast,bench_steady_to_ns,166194
dabke_vcm_fast,cell_area_um2,775095
dabke_vcm_fast,core_area_um2,3.99313e+06
dabke_vcm_fast,die_area_um2,4.105e+06
dabke_vcm_fast,excepted_endpoints,10336
dabke_vcm_fast,exceptions,27
dabke_vcm_fast,hold_slack_ns,0.040822
dabke_vcm_fast,max_delays_ns,6.6
dabke_vcm_fast,period_ns,6.956
dabke_vcm_fast,power_mw,47.5043
dabke_vcm_fast,setup_slack_ns,0.201252
dabke_vcm_fast,synth_cells,30883
dabke_vcm_fast,timed_endpoints,38115
dabke_vcm_fast,wire_length_um,3.10962e+06
dabke_vcm_kit2,bench_cycles,23040
dabke_vcm_kit2,bench_line_rate_pct,100
dabke_vcm_kit2,bench_steady_from_ns,19489.2
dabke_vcm_kit2,bench_steady_to_ns,200596
dabke_vcm_kit2,cell_area_um2,757410
dabke_vcm_kit2,core_area_um2,3.99313e+06
dabke_vcm_kit2,die_area_um2,4.105e+06
dabke_vcm_kit2,excepted_endpoints,10304
dabke_vcm_kit2,exceptions,27
dabke_vcm_kit2,hold_slack_ns,0.050076
dabke_vcm_kit2,max_delays_ns,8
dabke_vcm_kit2,period_ns,8.421
dabke_vcm_kit2,power_mw,39.3133
dabke_vcm_kit2,setup_slack_ns,0.551217
dabke_vcm_kit2,synth_cells,30436
dabke_vcm_kit2,timed_endpoints,38099
dabke_vcm_kit2,wire_length_um,3.15563e+06
dabke_vcm_metal_trial,bench_cycles,23040
dabke_vcm_metal_trial,bench_line_rate_pct,100
dabke_vcm_metal_trial,bench_steady_from_ns,19489.2
dabke_vcm_metal_trial,bench_steady_to_ns,200596
dabke_vcm_metal_trial,cell_area_um2,758209
dabke_vcm_metal_trial,core_area_um2,3.99313e+06
dabke_vcm_metal_trial,die_area_um2,4.105e+06
dabke_vcm_metal_trial,excepted_endpoints,10808
dabke_vcm_metal_trial,exceptions,27
dabke_vcm_metal_trial,hold_slack_ns,0.022143
dabke_vcm_metal_trial,max_delays_ns,8
dabke_vcm_metal_trial,period_ns,8.421
dabke_vcm_metal_trial,power_mw,38.9591
dabke_vcm_metal_trial,setup_slack_ns,1.39248
dabke_vcm_metal_trial,synth_cells,29422
dabke_vcm_metal_trial,timed_endpoints,38216
dabke_vcm_metal_trial,wire_length_um,3.08551e+06
dabke_vcm_spare,bench_cycles,23040
dabke_vcm_spare,bench_line_rate_pct,100
dabke_vcm_spare,bench_steady_from_ns,19489.2
dabke_vcm_spare,bench_steady_to_ns,200596
dabke_vcm_spare,cell_area_um2,772069
dabke_vcm_spare,core_area_um2,3.99313e+06
dabke_vcm_spare,die_area_um2,4.105e+06
dabke_vcm_spare,excepted_endpoints,10340
dabke_vcm_spare,exceptions,27
dabke_vcm_spare,hold_slack_ns,0.033919
dabke_vcm_spare,max_delays_ns,8
dabke_vcm_spare,period_ns,8.421
dabke_vcm_spare,power_mw,39.7835
dabke_vcm_spare,setup_slack_ns,1.41998
dabke_vcm_spare,synth_cells,30436
dabke_vcm_spare,timed_endpoints,38117
dabke_vcm_spare,wire_length_um,3.15452e+06
