name,figure,value
hdlc_mapper,bench_ingress_words_per_kcycle,1000
hdlc_mapper,bench_mapped_latency_cycles,6
hdlc_mapper,cell_area_um2,4581.62
hdlc_mapper,core_area_um2,19584.3
hdlc_mapper,die_area_um2,20836.6
hdlc_mapper,excepted_endpoints,320
hdlc_mapper,exceptions,26
hdlc_mapper,hold_slack_ns,0.003188
hdlc_mapper,max_delays_ns,15.8889
hdlc_mapper,period_ns,0.88888
hdlc_mapper,power_mw,89.4281
hdlc_mapper,setup_slack_ns,0.009768
hdlc_mapper,synth_cells,29248
hdlc_mapper,timed_endpoints,23774
hdlc_mapper,wire_length_um,217706
hdlc_mapper_1200,bench_ingress_words_per_kcycle,1000
hdlc_mapper_1200,bench_mapped_latency_cycles,6
hdlc_mapper_1200,cell_area_um2,4596.49
hdlc_mapper_1200,core_area_um2,19584.3
hdlc_mapper_1200,die_area_um2,20836.6
hdlc_mapper_1200,excepted_endpoints,320
hdlc_mapper_1200,exceptions,26
hdlc_mapper_1200,hold_slack_ns,0.001397
hdlc_mapper_1200,max_delays_ns,15.8333
hdlc_mapper_1200,period_ns,0.83333
hdlc_mapper_1200,power_mw,95.0485
hdlc_mapper_1200,setup_slack_ns,0.005339
hdlc_mapper_1200,synth_cells,29405
hdlc_mapper_1200,timed_endpoints,23790
hdlc_mapper_1200,wire_length_um,224418
hdlc_mapper_eco,bench_ingress_words_per_kcycle,1000
hdlc_mapper_eco,bench_mapped_latency_cycles,6
hdlc_mapper_eco,cell_area_um2,4594.45
hdlc_mapper_eco,core_area_um2,19584.3
hdlc_mapper_eco,die_area_um2,20836.6
hdlc_mapper_eco,excepted_endpoints,320
hdlc_mapper_eco,exceptions,26
hdlc_mapper_eco,hold_slack_ns,0.003188
hdlc_mapper_eco,max_delays_ns,15.8889
hdlc_mapper_eco,period_ns,0.88888
hdlc_mapper_eco,power_mw,89.4767
hdlc_mapper_eco,setup_slack_ns,0.008923
hdlc_mapper_eco,synth_cells,29405
hdlc_mapper_eco,timed_endpoints,23790
hdlc_mapper_eco,wire_length_um,219556
hdlc_mapper_final,bench_control_ingress_words_per_kcycle,1000
hdlc_mapper_final,bench_ingress_words_per_kcycle,1000
hdlc_mapper_final,bench_mapped_latency_cycles,6
hdlc_mapper_final,cell_area_um2,5053.54
hdlc_mapper_final,core_area_um2,19584.3
hdlc_mapper_final,die_area_um2,20836.6
hdlc_mapper_final,excepted_endpoints,324
hdlc_mapper_final,exceptions,26
hdlc_mapper_final,hold_slack_ns,0.001648
hdlc_mapper_final,max_delays_ns,15.8889
hdlc_mapper_final,period_ns,0.88888
hdlc_mapper_final,power_mw,90.4929
hdlc_mapper_final,setup_slack_ns,0.008792
hdlc_mapper_final,synth_cells,31776
hdlc_mapper_final,timed_endpoints,26422
hdlc_mapper_final,wire_length_um,251210
hdlc_mapper_final_eco,bench_control_ingress_words_per_kcycle,1000
hdlc_mapper_final_eco,bench_ingress_words_per_kcycle,1000
hdlc_mapper_final_eco,bench_mapped_latency_cycles,6
hdlc_mapper_final_eco,cell_area_um2,5048.56
hdlc_mapper_final_eco,core_area_um2,19584.3
hdlc_mapper_final_eco,die_area_um2,20836.6
hdlc_mapper_final_eco,excepted_endpoints,324
hdlc_mapper_final_eco,exceptions,26
hdlc_mapper_final_eco,hold_slack_ns,0.001655
hdlc_mapper_final_eco,max_delays_ns,15.8889
hdlc_mapper_final_eco,period_ns,0.88888
hdlc_mapper_final_eco,power_mw,90.5605
hdlc_mapper_final_eco,setup_slack_ns,0.01087
hdlc_mapper_final_eco,synth_cells,32117
hdlc_mapper_final_eco,timed_endpoints,26438
hdlc_mapper_final_eco,wire_length_um,254399
hdlc_mapper_metal,bench_ingress_words_per_kcycle,1000
hdlc_mapper_metal,bench_mapped_latency_cycles,6
hdlc_mapper_metal,cell_area_um2,4764.15
hdlc_mapper_metal,core_area_um2,19584.3
hdlc_mapper_metal,die_area_um2,20836.6
hdlc_mapper_metal,excepted_endpoints,320
hdlc_mapper_metal,exceptions,26
hdlc_mapper_metal,hold_slack_ns,0.003324
hdlc_mapper_metal,max_delays_ns,15.8889
hdlc_mapper_metal,period_ns,0.88888
hdlc_mapper_metal,power_mw,89.4753
hdlc_mapper_metal,setup_slack_ns,0.01662
hdlc_mapper_metal,synth_cells,29833
hdlc_mapper_metal,timed_endpoints,23790
hdlc_mapper_metal,wire_length_um,221912
hdlc_mapper_spare,bench_ingress_words_per_kcycle,1000
hdlc_mapper_spare,bench_mapped_latency_cycles,6
hdlc_mapper_spare,cell_area_um2,4764.15
hdlc_mapper_spare,core_area_um2,19584.3
hdlc_mapper_spare,die_area_um2,20836.6
hdlc_mapper_spare,excepted_endpoints,320
hdlc_mapper_spare,exceptions,26
hdlc_mapper_spare,hold_slack_ns,0.003193
hdlc_mapper_spare,max_delays_ns,15.8889
hdlc_mapper_spare,period_ns,0.88888
hdlc_mapper_spare,power_mw,89.4826
hdlc_mapper_spare,setup_slack_ns,0.008261
hdlc_mapper_spare,synth_cells,29405
hdlc_mapper_spare,timed_endpoints,23790
hdlc_mapper_spare,wire_length_um,221256
