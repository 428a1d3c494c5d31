name,figure,value
ldpc_dec,bench_cycles_per_codeword,2306
ldpc_dec,bench_cycles_per_iteration,567
ldpc_dec,cell_area_um2,3405.92
ldpc_dec,core_area_um2,180573
ldpc_dec,die_area_um2,182439
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,2
ldpc_dec,hold_slack_ns,0.00965
ldpc_dec,period_ns,0.9412
ldpc_dec,power_mw,431.921
ldpc_dec,setup_slack_ns,0.075673
ldpc_dec,synth_cells,12664
ldpc_dec,timed_endpoints,28414
ldpc_dec,wire_length_um,403806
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
