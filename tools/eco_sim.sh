#!/bin/bash
# One run of the top's testbench in the simulator
set -euo pipefail

threads=4
while [ $# -gt 0 ]; do
    case $1 in
        -threads) threads=$2; shift 2 ;;
        -files) files=$2; shift 2 ;;
        -top) top=$2; shift 2 ;;
        -log) log=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "eco_sim: unknown option $1" >&2; exit 5 ;;
    esac
done

# A run passes only where its last line says so; the simulator's own exit tells nothing of that
echo "eco_sim: $top $*"
poppy sim -f "$files" --top "$top" --threads "$threads" "$@" > "$log" 2>&1 || true
grep -v "warning:" "$log" | tail -4
tail -1 "$log" | grep -qx "BENCH PASS"
