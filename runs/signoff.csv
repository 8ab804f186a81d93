name,figure,value
wacc,bench_cycles,3565
wacc,bench_final_pass_products_per_cycle,36
wacc,bench_idle_end_ns,3206
wacc,bench_idle_start_ns,2806
wacc,bench_load_end_ns,2742
wacc,bench_load_start_ns,104
wacc,bench_products_per_cycle,48
wacc,cell_area_um2,4632.02
wacc,core_area_um2,145596
wacc,die_area_um2,147425
wacc,excepted_endpoints,514
wacc,exceptions,15
wacc,hold_slack_ns,0.003881
wacc,max_delays_ns,1
wacc,period_ns,1
wacc,power_mw,348.803
wacc,setup_slack_ns,0.011868
wacc,synth_cells,15905
wacc,timed_endpoints,26560
wacc,wire_length_um,644340
wacc_final,bench_cycles,13655
wacc_final,bench_final_pass_products_per_cycle,36
wacc_final,bench_idle_end_ns,7761
wacc_final,bench_idle_start_ns,7361
wacc_final,bench_load_end_ns,7297
wacc_final,bench_load_start_ns,4658.6
wacc_final,bench_products_per_cycle,48
wacc_final,cell_area_um2,4745.83
wacc_final,core_area_um2,145596
wacc_final,die_area_um2,147425
wacc_final,excepted_endpoints,866
wacc_final,exceptions,15
wacc_final,hold_slack_ns,0.005282
wacc_final,max_delays_ns,1
wacc_final,period_ns,1
wacc_final,power_mw,234.514
wacc_final,setup_slack_ns,0.012349
wacc_final,synth_cells,17072
wacc_final,timed_endpoints,27088
wacc_final,wire_length_um,674530
wacc_slice,bench_cycles,3565
wacc_slice,bench_final_pass_products_per_cycle,36
wacc_slice,bench_idle_end_ns,3206
wacc_slice,bench_idle_start_ns,2806
wacc_slice,bench_load_end_ns,2742
wacc_slice,bench_load_start_ns,104
wacc_slice,bench_products_per_cycle,48
wacc_slice,cell_area_um2,4084.41
wacc_slice,core_area_um2,22992.1
wacc_slice,die_area_um2,23654.6
wacc_slice,excepted_endpoints,0
wacc_slice,exceptions,4
wacc_slice,hold_slack_ns,-0.00521
wacc_slice,period_ns,1
wacc_slice,power_mw,69.7292
wacc_slice,setup_slack_ns,0.011042
wacc_slice,synth_cells,21696
wacc_slice,timed_endpoints,18654
wacc_slice,wire_length_um,207418
wacc_slice_final,bench_cycles,13655
wacc_slice_final,bench_final_pass_products_per_cycle,36
wacc_slice_final,bench_idle_end_ns,7761
wacc_slice_final,bench_idle_start_ns,7361
wacc_slice_final,bench_load_end_ns,7297
wacc_slice_final,bench_load_start_ns,4658.6
wacc_slice_final,bench_products_per_cycle,48
wacc_slice_final,cell_area_um2,4749.29
wacc_slice_final,core_area_um2,22992.1
wacc_slice_final,die_area_um2,23654.6
wacc_slice_final,excepted_endpoints,0
wacc_slice_final,exceptions,4
wacc_slice_final,hold_slack_ns,0.013885
wacc_slice_final,period_ns,1
wacc_slice_final,power_mw,47.6258
wacc_slice_final,setup_slack_ns,0.012345
wacc_slice_final,synth_cells,25156
wacc_slice_final,timed_endpoints,20502
wacc_slice_final,wire_length_um,247477
