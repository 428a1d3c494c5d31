../../../rtl/xbar/ldpc_xbar_rotate.sv
../../../rtl/xbar/ldpc_xbar.sv
../../../tests/unit/xbar/tb_xbar.sv
