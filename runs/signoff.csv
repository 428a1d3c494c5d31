name,figure,value
ldpc_dec,bench_cycles_per_codeword,2306
ldpc_dec,bench_cycles_per_iteration,567
ldpc_dec,cell_area_um2,3418.65
ldpc_dec,core_area_um2,165688
ldpc_dec,die_area_um2,167476
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.011252
ldpc_dec,period_ns,0.9412
ldpc_dec,power_mw,25.3334
ldpc_dec,setup_slack_ns,0.099567
ldpc_dec,synth_cells,12687
ldpc_dec,timed_endpoints,28414
ldpc_dec,wire_length_um,392683
ldpc_slice-ns,bench_cycles_per_codeword,2306
ldpc_slice-ns,bench_cycles_per_iteration,567
ldpc_slice-ns,cell_area_um2,6066.29
ldpc_slice-ns,core_area_um2,20250.2
ldpc_slice-ns,die_area_um2,20598.8
ldpc_slice-ns,excepted_endpoints,0
ldpc_slice-ns,exceptions,2
ldpc_slice-ns,hold_slack_ns,0.002777
ldpc_slice-ns,period_ns,0.9412
ldpc_slice-ns,power_mw,100.813
ldpc_slice-ns,setup_slack_ns,0.055567
ldpc_slice-ns,synth_cells,24686
ldpc_slice-ns,timed_endpoints,41606
ldpc_slice-ns,wire_length_um,415280
ldpc_slice-we,bench_cycles_per_codeword,2306
ldpc_slice-we,bench_cycles_per_iteration,567
ldpc_slice-we,cell_area_um2,6168.23
ldpc_slice-we,core_area_um2,20278.4
ldpc_slice-we,die_area_um2,20598.1
ldpc_slice-we,excepted_endpoints,0
ldpc_slice-we,exceptions,2
ldpc_slice-we,hold_slack_ns,0.004406
ldpc_slice-we,period_ns,0.9412
ldpc_slice-we,power_mw,101.738
ldpc_slice-we,setup_slack_ns,0.043498
ldpc_slice-we,synth_cells,24686
ldpc_slice-we,timed_endpoints,41606
ldpc_slice-we,wire_length_um,496256
ldpc_xbar,bench_cycles_per_codeword,2306
ldpc_xbar,bench_cycles_per_iteration,567
ldpc_xbar,cell_area_um2,3128.69
ldpc_xbar,core_area_um2,5715.36
ldpc_xbar,die_area_um2,5879.82
ldpc_xbar,excepted_endpoints,0
ldpc_xbar,exceptions,2
ldpc_xbar,hold_slack_ns,0.004462
ldpc_xbar,period_ns,0.9412
ldpc_xbar,power_mw,12.5312
ldpc_xbar,setup_slack_ns,0.054519
ldpc_xbar,synth_cells,18616
ldpc_xbar,timed_endpoints,17096
ldpc_xbar,wire_length_um,274010
