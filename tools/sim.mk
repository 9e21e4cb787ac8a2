# Simulator

# build the testbench into a binary of its own; run it from the project root
BENCH_SIM       := poppy verilate
BENCH_SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
BENCH_SIM_BUILD  = $(BENCH_SIM) $(BENCH_SIM_FLAGS) --top-module eri_tb

# four-state runs of a testbench, compiled and run at once: $(SIM_RUN) --top TOP FILES
# The exit code is 1 on $error, $fatal or a compile error.
SIM_TOOL        := poppy
SIM_RUN          = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4

# netlists run on the kit's cell models with their specify blocks off
SIM_GATE_RUN     = $(SIM_RUN) -nospecify
