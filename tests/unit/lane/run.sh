#!/bin/bash
# Build and run the lane testbench with one and two FMA pipes, and the memory test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane_unit
mkdir -p "$build"
cd "$root"

# Generate the block program beside the build, check the scratch map, and hold the committed
# program to its generator
echo "lane: generating the block program"
python3 model/lane_program.py --output "$build/eri_lane_program.sv" --report "$build/scratch_map.txt" \
  > "$build/lane_program.log"
tail -n 1 "$build/lane_program.log"
if ! cmp -s "$build/eri_lane_program.sv" rtl/eri_lane_program.sv; then
  echo "lane: FAIL, rtl/eri_lane_program.sv differs from its generator's output ($build/eri_lane_program.sv)"
  exit 1
fi

# Write the cases from the reference model
echo "lane: writing cases"
python3 tests/unit/lane/make_cases.py --out "$build/small" --quartet 0,0,0,0,1 --quartet 0,0,0,0,3 \
  --quartet 1,0,0,0,1 --quartet 1,0,0,0,3 --quartet 2,0,0,0,1 --quartet 0,0,1,0,1 --quartet 1,0,1,0,2 \
  --quartet 2,0,2,0,3 --quartet 1,1,1,1,1 --quartet 2,2,0,0,2 --quartet 0,0,2,2,2 --quartet 2,1,1,1,1 \
  --quartet 2,1,2,1,2 > /dev/null
python3 tests/unit/lane/make_cases.py --seed 2 --out "$build/dddd" --quartet 2,2,2,2,1 --quartet 2,2,2,2,3 \
  > /dev/null
python3 tests/unit/lane/make_cases.py --seed 3 --out "$build/dddd_batch" --quartet 2,2,2,2,1 \
  --quartet 2,2,2,2,3 --quartet 2,2,2,2,1 --quartet 2,2,2,2,2 > /dev/null
# Four (ps|ss) quartets of one primitive, then a contracted (dd|ps) or (dd|dd) quartet: with two pipes,
# both issue last steps of target chains in consecutive cycles, which fills the accumulator's queue
python3 tests/unit/lane/make_cases.py --seed 4 --out "$build/queue_ddps" --quartet 1,0,0,0,1 --quartet 1,0,0,0,1 \
  --quartet 1,0,0,0,1 --quartet 1,0,0,0,1 --quartet 2,2,1,0,2 > /dev/null
python3 tests/unit/lane/make_cases.py --seed 5 --out "$build/queue_dddd" --quartet 1,0,0,0,1 --quartet 1,0,0,0,1 \
  --quartet 1,0,0,0,1 --quartet 1,0,0,0,1 --quartet 2,2,2,2,2 > /dev/null

files=(rtl/eri_pkg.sv rtl/eri_lane_pkg.sv rtl/macros/fakeram7_256x32.v rtl/eri_sram_256x32.sv rtl/eri_clock_gate.sv
       rtl/eri_fp_fma.sv rtl/eri_fp_add.sv rtl/eri_bist_engine.sv rtl/eri_lane_program.sv rtl/eri_lane_staging.sv
       rtl/eri_lane_pipe.sv rtl/eri_lane_crossbar.sv rtl/eri_lane_accumulator.sv rtl/eri_lane_hrr.sv
       rtl/eri_lane_results.sv rtl/eri_lane.sv tests/unit/lane/icg_model.sv tests/unit/lane/tb_lane.sv)

passed=0
failed=0
for pipes in 2 1; do
  echo "lane: building with FMA_PIPES=$pipes"
  ${LANE_SIM:-verilator} --binary --timing --assert -j 4 -Wno-fatal -Wno-LATCH -Wno-INITIALDLY \
    --top-module tb_lane -GFMA_PIPES=$pipes -Mdir "$build/obj_p$pipes" -o tb_lane "${files[@]}" \
    > "$build/verilate_p$pipes.log" 2>&1
  if grep -q "%Warning" "$build/verilate_p$pipes.log"; then
    grep "%Warning" "$build/verilate_p$pipes.log" | head -n 5
  fi
  for run in "small 0 0" "small 30 20" "dddd 0 0" "dddd 25 10" "dddd_batch 0 0" "queue_ddps 0 0" "queue_dddd 0 0"; do
    set -- $run
    echo "lane: FMA_PIPES=$pipes case $1 stall $2% gap $3%"
    if "$build/obj_p$pipes/tb_lane" +feed="$build/$1.feed" +exp="$build/$1.exp" +stall=$2 +gap=$3 \
        > "$build/run_p${pipes}_$1_$2.log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep "tb_lane:" "$build/run_p${pipes}_$1_$2.log" | tail -n 3
  done
done

# Memory test: a clean run, a stuck bit in bank 3 at address 77, and a start in the middle of traffic
for run in "clean +bist=1" \
           "fault +bist=1 +fault=g_bank[3].u_bank.u_macro,77,5 +expect_fail=08 +expect_bank=3 +expect_address=77" \
           "middle +bist_mid=3000 +stall=20"; do
  set -- $run
  name=$1
  shift
  echo "lane: FMA_PIPES=2 BIST $name"
  if "$build/obj_p2/tb_lane" +feed="$build/small.feed" +exp="$build/small.exp" "$@" \
      > "$build/run_bist_$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "tb_lane:\|fault:" "$build/run_bist_$name.log" | grep -v "records" | tail -n 4
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
