../../../rtl/common/ldpc_sram_128x64.sv
../../../models/fakeram7_128x64.v
../../../rtl/top/ldpc_ctrl_schedule.sv
../../../rtl/top/ldpc_ctrl_issue.sv
../../../rtl/top/ldpc_ctrl_writeback.sv
../../../rtl/top/ldpc_ctrl_loader.sv
../../../rtl/top/ldpc_ctrl_sequence.sv
../../../rtl/top/ldpc_controller.sv
../../../tests/unit/controller/tb_controller.sv
