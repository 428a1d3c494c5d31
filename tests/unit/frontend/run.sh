#!/bin/sh
# Front-end unit bench: generate the data, build, and run a few traffic patterns
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/periph/frontend
mkdir -p "$out"
cd "$root"

echo "generating bursts"
python3 tests/unit/frontend/gen.py "$out"

echo "building"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_frontend -Mdir "$out/obj" \
  -o tb_frontend tests/unit/frontend/tb_frontend.sv \
  rtl/top/ldpc_frontend.sv rtl/top/ldpc_fe_stats.sv rtl/top/ldpc_fe_table.sv > "$out/build.log"

status=0
for run in "+valid=100 +ready=100" "+valid=70 +ready=100 +seed=2" "+valid=100 +ready=60 +seed=3" "+valid=50 +ready=50 +seed=4"; do
  echo "running $run"
  "$out/obj/tb_frontend" +data="$out" $run > "$out/run.log" 2>&1 || true
  grep -E "^(segment .* done|ERROR)" "$out/run.log" | head -20
  if grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"; then
    echo "pass: $run"
  else
    echo "FAIL: $run"
    status=1
  fi
done
exit $status
