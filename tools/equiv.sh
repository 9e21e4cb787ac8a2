#!/bin/bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/ref" "$dir/net"

libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
removed=()
for port in $EQ_REMOVE; do removed+=(--remove-port "$port"); done

echo "equivalence: reference of $EQ_TOP from RTL"
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${removed[@]}" --threads "$THREADS" \
    -o "$dir/ref/ref.v" --findings "$dir/ref/findings.txt" $EQ_FILES > "$dir/ref.log" 2>&1 \
    || { tail -20 "$dir/ref.log"; exit 1; }

echo "equivalence: netlist $EQ_NETLIST without $EQ_REMOVE"
python3 scripts/remove_ports.py "$EQ_NETLIST" "$dir/net/net.v" $EQ_REMOVE
cp -r "$EQ_STAGES" "$dir/net/stages"

dont_care=""
if grep -qE '^(x|undriven|full_case|parallel_case)' "$dir/ref/findings.txt"; then
    dont_care="golden_x: dont_care"
else
    dont_care="golden_x: free"
fi
lib_list=$(printf "'%s', " $EQ_LIBS)
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${lib_list%, }]
mode: replace
$dont_care
coarse_cells: true
clock: [$EQ_CLOCKS]
constants: {scan_en: 0}
hints: ['net/stages']
threads: $THREADS
budget_wall_s: ${EQ_WALL:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
[ -n "${EQ_CONTROL_RULE:-}" ] && echo "control_rule: off" >> "$dir/job.yaml"

echo "equivalence: checking in $dir"
cd "$dir"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equivalence: $EQ_TOP netlist equals the RTL" ;;
    1) echo "equivalence: $EQ_TOP NOT EQUIVALENT" ;;
    *) echo "equivalence: $EQ_TOP no answer (exit $status)" ;;
esac
exit $status
