#!/bin/bash
# The bench's runs on a copy of the RTL built with FMA_PIPES = 2, with the assertions on.
#
# Usage: BENCH_SIM="..." scripts/bench_pipes2.sh OUT [--plant-old-room]
#
# Every run of the design description's bench must end with BENCH PASS and no assertion or
# error line. The lane_cycles phase is left out of the boys_edge run, because its measured
# counts hold for one pipe only (the bench fails it by design on two); nothing else is left
# out. --plant-old-room builds the copy with the accumulator's room bound of 2 x FMA_PIPES,
# which lets nine targets into the queue of eight, for the check's own test.
set -uo pipefail

out=${1:?output folder}
plant=${2:-}
sim=${BENCH_SIM:?BENCH_SIM must name the simulator build command}
root=$(pwd)

rm -rf "$out" && mkdir -p "$out/rtl" || exit 1
files=$(python3 scripts/design_files.py designs/eri_top.json) || exit 1
copies=()
for f in $files; do
    cp "$f" "$out/rtl/" || exit 1
    copies+=("$out/rtl/$(basename "$f")")
done

# FMA_PIPES = 2 in the copy of the package
sed -i 's/localparam int FMA_PIPES = 1;/localparam int FMA_PIPES = 2;/' "$out/rtl/eri_pkg.sv"
grep -q 'localparam int FMA_PIPES = 2;' "$out/rtl/eri_pkg.sv" \
    || { echo "bench-pipes2: FAIL, could not set FMA_PIPES = 2 in the copy of eri_pkg"; exit 1; }
if [ "$plant" = "--plant-old-room" ]; then
    sed -i "s/6'(3 \* P - 1)/6'(2 * P)/" "$out/rtl/eri_lane_accumulator.sv"
    grep -q "6'(2 \* P) < 6'(ACC_QUEUE)" "$out/rtl/eri_lane_accumulator.sv" \
        || { echo "bench-pipes2: FAIL, could not plant the old room bound"; exit 1; }
    echo "bench-pipes2: planted the room bound count + 2 x FMA_PIPES < 8"
elif [ -n "$plant" ]; then
    echo "bench-pipes2: FAIL, unknown option $plant"; exit 1
fi

echo "bench-pipes2: building the bench with FMA_PIPES = 2 in $out"
if ! $sim --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 --assert \
        --top-module eri_tb -Mdir "$out/obj" -o eri_tb "${copies[@]}" rtl/macros/*.v \
        build/gatecheck/cells.v tb/eri_ahb_monitor.sv tb/eri_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"; echo "bench-pipes2: FAIL, the bench did not build"; exit 1
fi

python3 -c 'import json; [print(p) for p in json.load(open("designs/eri_top.json"))["bench"]["plusargs"]]' \
    > "$out/runs.txt" || exit 1
[ "$(wc -l < "$out/runs.txt")" -ge 12 ] || { echo "bench-pipes2: FAIL, fewer than 12 runs listed"; exit 1; }

pids=()
names=()
while read -r args; do
    name=$(echo "$args" | sed 's/^+test=//; s/ .*//')
    if [ "$name" = "boys_edge" ]; then
        args=$(echo "$args" | sed 's/ +then=lane_cycles//')
    fi
    echo "$args" > "$out/$name.args"
    timeout 900 "$out/obj/eri_tb" $args > "$out/$name.log" 2>&1 &
    pids+=($!)
    names+=("$name")
    if [ "${#pids[@]}" -ge 6 ]; then
        for p in "${pids[@]}"; do wait "$p"; done
        pids=()
    fi
done < "$out/runs.txt"
for p in "${pids[@]}"; do wait "$p"; done

failed=0
for name in "${names[@]}"; do
    log="$out/$name.log"
    figure=$(grep -a -m1 '^FIGURE .*utilization_pct' "$log" | sed 's/^FIGURE //')
    if grep -aq '^BENCH PASS' "$log" && ! grep -aq -E '%Error|%Fatal|Assertion failed' "$log"; then
        echo "  $name: pass${figure:+, $figure}"
    else
        echo "  $name: FAIL $(grep -a -m1 -E 'Assertion failed|%Error|%Fatal|BENCH FAIL' "$log" | cut -c1-160)"
        [ -s "$log" ] || echo "  $name: no output"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "bench-pipes2: FAIL, $failed of ${#names[@]} runs failed with FMA_PIPES = 2"
    exit 1
fi
echo "bench-pipes2: PASS, ${#names[@]} runs with FMA_PIPES = 2 (boys_edge without its lane_cycles phase)"
