#!/bin/sh
# Register unit bench: build and run with both phases of axi_clk
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/periph/regs
mkdir -p "$out"
cd "$root"

echo "building"
verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tb_regs -Mdir "$out/obj" \
  -o tb_regs tests/unit/regs/tb_regs.sv rtl/top/ldpc_regs.sv rtl/top/ldpc_core_access.sv > "$out/build.log"

status=0
for phase in 0 1; do
  echo "running with axi_clk phase $phase"
  "$out/obj/tb_regs" +phase=$phase > "$out/run.log" 2>&1 || true
  grep -E "^(ERROR|\[)" "$out/run.log" | head -20
  if grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"; then
    echo "pass: phase $phase"
  else
    echo "FAIL: phase $phase"
    status=1
  fi
done
exit $status
