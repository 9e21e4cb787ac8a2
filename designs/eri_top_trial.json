{
  "top": "eri_top",
  "files": [
    "rtl/eri_pkg.sv",
    "rtl/eri_lane_pkg.sv",
    "rtl/eri_fp_fma.sv",
    "rtl/eri_fp_add.sv",
    "rtl/eri_clock_gate.sv",
    "rtl/eri_sync.sv",
    "rtl/eri_reset_sync.sv",
    "rtl/eri_sram_256x32.sv",
    "rtl/eri_sram_256x128.sv",
    "rtl/eri_regfile_128x64.sv",
    "rtl/eri_bist_engine.sv",
    "rtl/eri_lane_pipe.sv",
    "rtl/eri_lane_crossbar.sv",
    "rtl/eri_lane_accumulator.sv",
    "rtl/eri_lane_hrr.sv",
    "rtl/eri_lane_results.sv",
    "rtl/eri_lane_staging.sv",
    "rtl/eri_lane_program.sv",
    "rtl/eri_lane.sv",
    "rtl/eri_dispatch.sv",
    "rtl/eri_boys_seed.sv",
    "rtl/eri_boys_program.sv",
    "rtl/eri_boys.sv",
    "rtl/eri_outfifo.sv",
    "build/trial/src/rtl/eri_ahb.sv",
    "rtl/eri_bist_ctrl.sv",
    "rtl/eri_tap.sv",
    "rtl/eri_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eri_tb",
    "files": [
      "tb/eri_ahb_monitor.sv",
      "tb/eri_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/boys_grid.hex",
      "tests/cases/workload.rec",
      "tests/cases/workload.exp",
      "tests/cases/workload.txt",
      "tests/cases/classes.rec",
      "tests/cases/classes.exp",
      "tests/cases/classes.txt",
      "tests/cases/inorder.rec",
      "tests/cases/inorder.exp",
      "tests/cases/inorder.txt",
      "tests/cases/boys_edge.rec",
      "tests/cases/boys_edge.exp",
      "tests/cases/boys_edge.txt",
      "tests/cases/small.rec",
      "tests/cases/small.exp",
      "tests/cases/small.txt",
      "tests/cases/streams.rec",
      "tests/cases/streams.exp",
      "tests/cases/streams.txt",
      "tests/cases/fill.rec",
      "tests/cases/fill.exp",
      "tests/cases/fill.txt",
      "tests/cases/fma_edge.rec",
      "tests/cases/fma_edge.exp",
      "tests/cases/fma_edge.txt",
      "tests/cases/acc_drain.rec",
      "tests/cases/acc_drain.exp",
      "tests/cases/acc_drain.txt",
      "tests/cases/lane_cycles.rec",
      "tests/cases/lane_cycles.exp",
      "tests/cases/lane_cycles.txt",
      "tests/cases/lane_cycles_counts.txt",
      "tests/cases/capture_drain.rec",
      "tests/cases/capture_drain.exp",
      "tests/cases/capture_drain.txt",
      "tests/cases/quartet_cycles.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=classes +seed=2",
      "+test=backpressure +seed=4",
      "+test=reset_clk +seed=5",
      "+test=reset_jtag +then=bist_edge",
      "+test=ahb +seed=7",
      "+test=boys_edge +then=lane_cycles",
      "+test=bist_ahb +fault=u_boys.g_grid[1].u_sram.u_macro,255,127 +fault_macros=33",
      "+test=bist_tap +fault=u_lane2.g_bank[5].u_bank.u_macro,60,7:u_boys.g_grid[0].u_sram.u_macro,3,40 +fault_macros=21:32 +then=tap_snapshot",
      "+test=bist_powerup +verilator+rand+reset+2",
      "+test=streams +then=acc_drain",
      "+test=capture +then=capture_drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eri_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "eri_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eri_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fma_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
