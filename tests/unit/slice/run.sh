#!/bin/sh
# Slice unit bench
# Usage: tests/unit/slice/run.sh [SEED] [GENERATOR OPTIONS]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
[ $# -gt 0 ] && shift
out=$root/build/slice/unit/seed$seed

echo "slice unit: generating the case"
python3 "$root/tests/unit/slice/slice_case.py" "$out" "$seed" "$@"

echo "slice unit: building"
verilator --binary --timing --assert --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -j 4 --Mdir "$out/obj" \
  --top-module tb_slice -o tb_slice \
  "$root"/models/fakeram_256x64.v "$root"/models/fakeram7_256x32.v "$root"/models/fakeram7_64x256.v \
  "$root"/rtl/common/ldpc_sram_256x64.sv "$root"/rtl/common/ldpc_sram_256x32.sv \
  "$root"/rtl/common/ldpc_sram_64x256.sv "$root"/rtl/slice/*.sv \
  "$root/tests/unit/slice/tb_slice.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "slice unit: running"
"$out/obj/tb_slice" +case="$out" +verilator+rand+reset+2 +verilator+seed+"$seed"
