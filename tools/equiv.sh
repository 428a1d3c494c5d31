#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

threads=4
clocks=()
resets=()
reset_cycles=16
libs=()
blackboxes=()
while [ $# -gt 0 ]; do
    case $1 in
        -threads) threads=$2; shift 2 ;;
        -top) top=$2; shift 2 ;;
        -work) work=$2; shift 2 ;;
        -netlist) netlist=$2; shift 2 ;;
        -hints) hints=$2; shift 2 ;;
        -clock) clocks+=("$2"); shift 2 ;;
        -reset) resets+=("$2"); shift 2 ;;
        -reset_cycles) reset_cycles=$2; shift 2 ;;
        -lib) libs+=("$2"); shift 2 ;;
        -blackbox) blackboxes+=("$2"); shift 2 ;;
        -budget) budget=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "equiv: unknown option $1" >&2; exit 5 ;;
    esac
done
sources=("$@")
budget=${budget:-1800}

# Work in the real folder, with every input one folder below it
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/libs"
cd_back=$PWD

# Link or copy the libraries
lib_list=()
for lib in "${libs[@]}"; do
    copy="$work/in/libs/$(basename "$lib")"
    ln "$(realpath "$lib")" "$copy" 2>/dev/null || cp "$(realpath "$lib")" "$copy"
    lib_list+=("'in/libs/$(basename "$lib")'")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $top"
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
box_options=()
for box in "${blackboxes[@]}"; do box_options+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" \
    > "$work/ref.log" 2>&1

# Take the scan outputs off a copy of the netlist
echo "equiv: netlist $netlist"
python3 tools/remove_port.py scan_out "$netlist" "$work/in/net.v"
cp -r "$(realpath "$hints")" "$work/in/hints"

# Unknowns of the RTL may take any value only where the findings name them
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

clock_list=$(printf "'%s', " "${clocks[@]}")
reset_map=$(printf "%s, " "${resets[@]/=/: }")
libraries=$(IFS=,; echo "${lib_list[*]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
reset: {${reset_map%, }}
reset_cycles: $reset_cycles
hints: ['in/hints']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Only exit 0 is a proof
echo "equiv: proving $top (budget ${budget} s)"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
cd "$cd_back"
grep -h "Verdict" "$work/run.log" || tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "equiv: FAIL, $top is not proved equal to its RTL (exit $status)"
    exit 1
fi
echo "equiv: PASS, $top is equal to its RTL"
