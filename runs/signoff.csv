name,figure,value
rib_blanker,bench_delay_max_samples,257.291
rib_blanker,bench_delay_min_samples,257.059
rib_blanker,bench_factor_latency_cycles,568
rib_blanker,bench_llr_latency_cycles,5
rib_blanker,bench_llr_per_cycle,16
rib_blanker,bench_samples_per_cycle,2
rib_blanker,cell_area_um2,7249.95
rib_blanker,core_area_um2,19889.5
rib_blanker,die_area_um2,21177.2
rib_blanker,excepted_endpoints,90
rib_blanker,exceptions,15
rib_blanker,hold_slack_ns,0.002541
rib_blanker,max_delays_ns,2.9755
rib_blanker,period_ns,0.941
rib_blanker,power_mw,63.4901
rib_blanker,setup_slack_ns,0.007835
rib_blanker,synth_cells,45868
rib_blanker,timed_endpoints,37406
rib_blanker,wire_length_um,277474
rib_blanker_eco,bench_delay_max_samples,257.291
rib_blanker_eco,bench_delay_min_samples,257.059
rib_blanker_eco,bench_factor_latency_cycles,568
rib_blanker_eco,bench_llr_latency_cycles,5
rib_blanker_eco,bench_llr_per_cycle,16
rib_blanker_eco,bench_samples_per_cycle,2
rib_blanker_eco,cell_area_um2,7170.3
rib_blanker_eco,core_area_um2,19889.5
rib_blanker_eco,die_area_um2,21177.2
rib_blanker_eco,excepted_endpoints,56
rib_blanker_eco,exceptions,15
rib_blanker_eco,hold_slack_ns,0.002139
rib_blanker_eco,max_delays_ns,2.9755
rib_blanker_eco,period_ns,0.941
rib_blanker_eco,power_mw,63.6149
rib_blanker_eco,setup_slack_ns,0.010682
rib_blanker_eco,synth_cells,45272
rib_blanker_eco,timed_endpoints,37098
rib_blanker_eco,wire_length_um,287984
sunny_rib,bench_delay_max_samples,257.291
sunny_rib,bench_delay_min_samples,257.059
sunny_rib,bench_factor_latency_cycles,568
sunny_rib,bench_llr_latency_cycles,5
sunny_rib,bench_llr_per_cycle,16
sunny_rib,bench_samples_per_cycle,2
sunny_rib,cell_area_um2,6756.47
sunny_rib,core_area_um2,146966
sunny_rib,die_area_um2,150391
sunny_rib,excepted_endpoints,447
sunny_rib,exceptions,23
sunny_rib,hold_slack_ns,0.00376
sunny_rib,max_delays_ns,12.9755
sunny_rib,period_ns,0.941
sunny_rib,power_mw,275.841
sunny_rib,setup_slack_ns,0.034542
sunny_rib,synth_cells,43314
sunny_rib,timed_endpoints,29387
sunny_rib,wire_length_um,332353
sunny_rib_eco,bench_delay_max_samples,257.291
sunny_rib_eco,bench_delay_min_samples,257.059
sunny_rib_eco,bench_factor_latency_cycles,568
sunny_rib_eco,bench_llr_latency_cycles,5
sunny_rib_eco,bench_llr_per_cycle,16
sunny_rib_eco,bench_samples_per_cycle,2
sunny_rib_eco,cell_area_um2,6662.23
sunny_rib_eco,core_area_um2,146966
sunny_rib_eco,die_area_um2,150391
sunny_rib_eco,excepted_endpoints,447
sunny_rib_eco,exceptions,23
sunny_rib_eco,hold_slack_ns,0.00195
sunny_rib_eco,max_delays_ns,12.9755
sunny_rib_eco,period_ns,0.941
sunny_rib_eco,power_mw,275.986
sunny_rib_eco,setup_slack_ns,0.007924
sunny_rib_eco,synth_cells,42639
sunny_rib_eco,timed_endpoints,29179
sunny_rib_eco,wire_length_um,329480
