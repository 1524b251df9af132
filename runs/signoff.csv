name,figure,value
dabke_vcm,bench_cycles,23040
dabke_vcm,bench_line_rate_pct,100
dabke_vcm,bench_steady_from_ns,19489.2
dabke_vcm,bench_steady_to_ns,200596
dabke_vcm,cell_area_um2,727765
dabke_vcm,core_area_um2,3.99313e+06
dabke_vcm,die_area_um2,4.105e+06
dabke_vcm,excepted_endpoints,10784
dabke_vcm,exceptions,27
dabke_vcm,hold_slack_ns,0.032883
dabke_vcm,max_delays_ns,8
dabke_vcm,period_ns,8.421
dabke_vcm,power_mw,38.9552
dabke_vcm,setup_slack_ns,1.13421
dabke_vcm,synth_cells,24563
dabke_vcm,timed_endpoints,38201
dabke_vcm,wire_length_um,2.97348e+06
