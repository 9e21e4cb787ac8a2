#!/bin/bash
# Control unit tests: AHB slave, TAP and BIST controller, BIST engine, top smoke
set -u
cd "$(dirname "$0")/../../.."

build=build/control_unit
mkdir -p "$build"
passed=0
failed=0

# Build one bench with the simulator
compile() {
    local name=$1
    shift
    echo "control: building $name"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
            -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
        echo "control: build of $name failed, see $build/$name.build.log"
        return 1
    fi
}

# Run a bench; the last argument says whether it must pass or must fail
run() {
    local name=$1
    local label=$2
    local want=$3
    shift 3
    local log="$build/$name.$label.log"
    "$build/$name/$name" "$@" > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" = "$want" ]; then
        passed=$((passed + 1))
        echo "control: $name $label: ok ($result as expected)"
    else
        failed=$((failed + 1))
        echo "control: $name $label: WRONG ($result, expected $want), see $log"
    fi
}

missing() {
    failed=$((failed + 1))
    echo "control: $1: could not run"
}

pkg=rtl/eri_pkg.sv
macros="rtl/macros/fakeram7_256x32.v rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v"

# AHB slave against the protocol checker
if compile tb_ahb $pkg rtl/eri_ahb.sv rtl/eri_reset_sync.sv tests/unit/control/tb_ahb.sv; then
    run tb_ahb all pass
    run tb_ahb corrupted fail +corrupt_response
else
    missing tb_ahb
fi

# BIST engine on the macro models with injected faults
if compile tb_bist_engine rtl/eri_bist_engine.sv rtl/eri_sram_256x32.sv rtl/eri_sram_256x128.sv \
        rtl/eri_regfile_128x64.sv $macros tests/unit/control/tb_bist_engine.sv; then
    run tb_bist_engine clean pass +test=clean
    run tb_bist_engine lane pass +test=lane "+fault=g_lane[3].u_bank.u_macro,77,5,1"
    run tb_bist_engine order pass +test=order \
        "+fault=g_lane[6].u_bank.u_macro,200,9,1:g_lane[6].u_bank.u_macro,10,30,0:g_lane[0].u_bank.u_macro,255,31,0"
    run tb_bist_engine grid pass +test=grid "+fault=g_grid[1].u_sram.u_macro,128,127,1"
    run tb_bist_engine fifo pass +test=fifo "+fault=g_fifo[0].u_file.u_macro,127,0,0:g_fifo[1].u_file.u_macro,0,63,1"
    run tb_bist_engine unexpected_fault fail +test=clean "+fault=g_lane[2].u_bank.u_macro,3,3,1"
else
    missing tb_bist_engine
fi

# TAP, handshake and resets, also from random power-up states
tap_sources="$pkg rtl/eri_tap.sv rtl/eri_bist_ctrl.sv rtl/eri_sync.sv rtl/eri_reset_sync.sv"
if compile tb_tap_bist $tap_sources tests/unit/control/tb_tap_bist.sv; then
    run tb_tap_bist tap pass +test=tap
    for seed in 1 2 3 4 5 6 7 8; do
        run tb_tap_bist power_up_seed$seed pass +test=power_up +verilator+rand+reset+2 +verilator+seed+$seed
    done
else
    missing tb_tap_bist
fi

# Mutated copies that the benches must reject
mutants=$build/mutants
mkdir -p "$mutants"
sed 's/ \&\& !ack_q \&\& armed;/ \&\& !ack_q;/' rtl/eri_bist_ctrl.sv > "$mutants/eri_bist_ctrl.sv"
python3 - rtl/eri_tap.sv "$mutants/eri_tap.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
old = "  always_ff @(negedge tck or negedge tap_reset_n) begin\n    if (!tap_reset_n)\n      bist_request <= 1'b0;"
new = "  always_ff @(negedge tck) begin\n    if (!sync_reset_n)\n      bist_request <= 1'b0;"
assert old in text
open(sys.argv[2], "w").write(text.replace(old, new))
PYTHON
if cmp -s rtl/eri_bist_ctrl.sv "$mutants/eri_bist_ctrl.sv"; then
    missing "mutant without the post-reset guard"
elif compile tb_tap_bist_guard $pkg rtl/eri_tap.sv "$mutants/eri_bist_ctrl.sv" rtl/eri_sync.sv \
        rtl/eri_reset_sync.sv tests/unit/control/tb_tap_bist.sv --top-module tb_tap_bist; then
    run tb_tap_bist_guard without_guard fail +test=tap
else
    missing "mutant without the post-reset guard"
fi
if compile tb_tap_bist_sync $pkg "$mutants/eri_tap.sv" rtl/eri_bist_ctrl.sv rtl/eri_sync.sv \
        rtl/eri_reset_sync.sv tests/unit/control/tb_tap_bist.sv --top-module tb_tap_bist; then
    run tb_tap_bist_sync request_without_async_reset fail +test=power_up +verilator+rand+reset+2 +verilator+seed+1
else
    missing "mutant without the asynchronous request reset"
fi

# Top-level smoke test with every unit, BIST faults in a lane, the grid and the FIFO
units_present=yes
for unit in eri_lane eri_dispatch eri_boys eri_outfifo; do
    if [ ! -f "rtl/$unit.sv" ]; then
        echo "control: top smoke needs rtl/$unit.sv"
        units_present=no
    fi
done
top_sources="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v _pkg.sv) $macros"
top_sources="$top_sources $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ "$units_present" = yes ] && compile tb_top_smoke $top_sources tests/unit/control/tb_top_smoke.sv; then
    run tb_top_smoke clean pass
    run tb_top_smoke lane_fault pass "+fault=u_lane2.g_bank[5].u_bank.u_macro,147,3,1" +expect_macro=21 \
        +expect_address=147
    run tb_top_smoke grid_fault pass "+fault=u_boys.g_grid[1].u_sram.u_macro,9,100,0" +expect_macro=33 \
        +expect_address=9
    run tb_top_smoke fifo_fault pass "+fault=u_outfifo.u_high.u_macro,100,1,1" +expect_macro=35 +expect_address=100
    run tb_top_smoke unexpected_fault fail "+fault=u_lane0.g_bank[0].u_bank.u_macro,1,1,1"
else
    missing tb_top_smoke
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
