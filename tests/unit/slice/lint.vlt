`verilator_config
// Inputs that the slice leaves unread
lint_off -rule UNUSEDSIGNAL -file "*ldpc_slice.sv" -match "*cmd_rd_row_flag*"
lint_off -rule UNUSEDSIGNAL -file "*ldpc_slice.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*ldpc_slice.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*ldpc_slice_config.sv" -match "*cfg_wdata*"
