name,figure,value
ldpc_dec,bench_cycles_per_codeword,2306
ldpc_dec,bench_cycles_per_iteration,567
ldpc_dec,cell_area_um2,3375.39
ldpc_dec,core_area_um2,180573
ldpc_dec,die_area_um2,182439
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.012421
ldpc_dec,period_ns,0.9412
ldpc_dec,power_mw,431.288
ldpc_dec,setup_slack_ns,0.059075
ldpc_dec,synth_cells,13215
ldpc_dec,timed_endpoints,29050
ldpc_dec,wire_length_um,401849
ldpc_dec_eco,bench_cycles_per_codeword,2306
ldpc_dec_eco,bench_cycles_per_iteration,567
ldpc_dec_eco,cell_area_um2,3375.39
ldpc_dec_eco,core_area_um2,180573
ldpc_dec_eco,die_area_um2,182439
ldpc_dec_eco,excepted_endpoints,0
ldpc_dec_eco,exceptions,2
ldpc_dec_eco,hold_slack_ns,0.012421
ldpc_dec_eco,period_ns,0.9412
ldpc_dec_eco,power_mw,431.351
ldpc_dec_eco,setup_slack_ns,0.059075
ldpc_dec_eco,synth_cells,13215
ldpc_dec_eco,timed_endpoints,29058
ldpc_dec_eco,wire_length_um,401849
ldpc_slice_ns,bench_cycles_per_codeword,2306
ldpc_slice_ns,bench_cycles_per_iteration,567
ldpc_slice_ns,cell_area_um2,6085.43
ldpc_slice_ns,core_area_um2,21966.6
ldpc_slice_ns,die_area_um2,22334
ldpc_slice_ns,excepted_endpoints,0
ldpc_slice_ns,exceptions,2
ldpc_slice_ns,hold_slack_ns,0.005864
ldpc_slice_ns,period_ns,0.9412
ldpc_slice_ns,power_mw,101.547
ldpc_slice_ns,setup_slack_ns,0.034895
ldpc_slice_ns,synth_cells,24686
ldpc_slice_ns,timed_endpoints,41606
ldpc_slice_ns,wire_length_um,435458
ldpc_slice_ns_eco,bench_cycles_per_codeword,2306
ldpc_slice_ns_eco,bench_cycles_per_iteration,567
ldpc_slice_ns_eco,cell_area_um2,6092.06
ldpc_slice_ns_eco,core_area_um2,21966.6
ldpc_slice_ns_eco,die_area_um2,22334
ldpc_slice_ns_eco,eco_cells,70
ldpc_slice_ns_eco,excepted_endpoints,0
ldpc_slice_ns_eco,exceptions,2
ldpc_slice_ns_eco,hold_slack_ns,0.005992
ldpc_slice_ns_eco,period_ns,0.9412
ldpc_slice_ns_eco,power_mw,101.56
ldpc_slice_ns_eco,setup_slack_ns,0.034674
ldpc_slice_ns_eco,synth_cells,25028
ldpc_slice_ns_eco,timed_endpoints,41638
ldpc_slice_ns_eco,wire_length_um,436378
ldpc_slice_we,bench_cycles_per_codeword,2306
ldpc_slice_we,bench_cycles_per_iteration,567
ldpc_slice_we,cell_area_um2,6166.09
ldpc_slice_we,core_area_um2,21986.2
ldpc_slice_we,die_area_um2,22325.9
ldpc_slice_we,excepted_endpoints,0
ldpc_slice_we,exceptions,2
ldpc_slice_we,hold_slack_ns,0.009169
ldpc_slice_we,period_ns,0.9412
ldpc_slice_we,power_mw,101.691
ldpc_slice_we,setup_slack_ns,0.024714
ldpc_slice_we,synth_cells,24686
ldpc_slice_we,timed_endpoints,41606
ldpc_slice_we,wire_length_um,476283
ldpc_slice_we_eco,bench_cycles_per_codeword,2306
ldpc_slice_we_eco,bench_cycles_per_iteration,567
ldpc_slice_we_eco,cell_area_um2,6172.06
ldpc_slice_we_eco,core_area_um2,21986.2
ldpc_slice_we_eco,die_area_um2,22325.9
ldpc_slice_we_eco,eco_cells,59
ldpc_slice_we_eco,excepted_endpoints,0
ldpc_slice_we_eco,exceptions,2
ldpc_slice_we_eco,hold_slack_ns,0.009169
ldpc_slice_we_eco,period_ns,0.9412
ldpc_slice_we_eco,power_mw,101.71
ldpc_slice_we_eco,setup_slack_ns,0.025711
ldpc_slice_we_eco,synth_cells,25028
ldpc_slice_we_eco,timed_endpoints,41638
ldpc_slice_we_eco,wire_length_um,478304
ldpc_xbar,bench_cycles_per_codeword,2306
ldpc_xbar,bench_cycles_per_iteration,567
ldpc_xbar,cell_area_um2,3149.53
ldpc_xbar,core_area_um2,6521.69
ldpc_xbar,die_area_um2,6701.71
ldpc_xbar,excepted_endpoints,0
ldpc_xbar,exceptions,2
ldpc_xbar,hold_slack_ns,0.009473
ldpc_xbar,period_ns,0.9412
ldpc_xbar,power_mw,12.6444
ldpc_xbar,setup_slack_ns,0.057974
ldpc_xbar,synth_cells,18616
ldpc_xbar,timed_endpoints,17096
ldpc_xbar,wire_length_um,284608
