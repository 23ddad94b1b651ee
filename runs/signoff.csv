name,figure,value
glaslyn_prf,bench_cycles,3353
glaslyn_prf,bench_full_end_ns,1804.2
glaslyn_prf,bench_full_start_ns,196.2
glaslyn_prf,bench_idle_end_ns,3425
glaslyn_prf,bench_idle_start_ns,1817
glaslyn_prf,bench_operands_per_cycle,12
glaslyn_prf,bench_ops_per_cycle,6
glaslyn_prf,cell_area_um2,7781.67
glaslyn_prf,core_area_um2,21420.8
glaslyn_prf,die_area_um2,22290
glaslyn_prf,die_aspect,2
glaslyn_prf,excepted_endpoints,316
glaslyn_prf,exceptions,21
glaslyn_prf,hold_slack_ns,0.002006
glaslyn_prf,max_delays_ns,1
glaslyn_prf,period_ns,1.0713
glaslyn_prf,power_mw,124.718
glaslyn_prf,setup_slack_ns,0.002494
glaslyn_prf,synth_cells,48040
glaslyn_prf,timed_endpoints,23232
glaslyn_prf,wire_length_um,562788
glaslyn_prf_1067,bench_cycles,3378
glaslyn_prf_1067,bench_full_end_ns,1580.5
glaslyn_prf_1067,bench_full_start_ns,173.5
glaslyn_prf_1067,bench_idle_end_ns,2998.8
glaslyn_prf_1067,bench_idle_start_ns,1591.8
glaslyn_prf_1067,bench_operands_per_cycle,12
glaslyn_prf_1067,bench_ops_per_cycle,6
glaslyn_prf_1067,cell_area_um2,8430.71
glaslyn_prf_1067,core_area_um2,21420.8
glaslyn_prf_1067,die_area_um2,22290
glaslyn_prf_1067,die_aspect,2
glaslyn_prf_1067,excepted_endpoints,316
glaslyn_prf_1067,exceptions,21
glaslyn_prf_1067,hold_slack_ns,0.005028
glaslyn_prf_1067,max_delays_ns,1.9375
glaslyn_prf_1067,period_ns,0.9375
glaslyn_prf_1067,power_mw,145.838
glaslyn_prf_1067,setup_slack_ns,0.001871
glaslyn_prf_1067,synth_cells,49105
glaslyn_prf_1067,timed_endpoints,23224
glaslyn_prf_1067,wire_length_um,571075
glaslyn_prf_eco,bench_cycles,3353
glaslyn_prf_eco,bench_full_end_ns,1804.2
glaslyn_prf_eco,bench_full_start_ns,196.2
glaslyn_prf_eco,bench_idle_end_ns,3425
glaslyn_prf_eco,bench_idle_start_ns,1817
glaslyn_prf_eco,bench_operands_per_cycle,12
glaslyn_prf_eco,bench_ops_per_cycle,6
glaslyn_prf_eco,cell_area_um2,7858.77
glaslyn_prf_eco,core_area_um2,21420.8
glaslyn_prf_eco,die_area_um2,22290
glaslyn_prf_eco,die_aspect,2
glaslyn_prf_eco,eco_disturbance_pct,1.6698
glaslyn_prf_eco,excepted_endpoints,316
glaslyn_prf_eco,exceptions,21
glaslyn_prf_eco,hold_slack_ns,0.005088
glaslyn_prf_eco,max_delays_ns,1
glaslyn_prf_eco,period_ns,1.0713
glaslyn_prf_eco,power_mw,124.959
glaslyn_prf_eco,setup_slack_ns,0.002049
glaslyn_prf_eco,synth_cells,48040
glaslyn_prf_eco,timed_endpoints,23232
glaslyn_prf_eco,wire_length_um,565053
