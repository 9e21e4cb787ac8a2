# Sungazer-ERI lane partition: implementation

include = "signoff/eri_lane.limits.toml"
design = "designs/eri_lane.json"

[files]
synth = "build/lane/synth/synth.v"
def = "build/lane/eco.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eri_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eri_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eri_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eri_lane.sdc"]

# Port budgets, from the top's channels: 600 ps outside for inputs, 550 ps for outputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "feed_*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fma_issue*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.55]

# Scratch banks, with the project's model: a write replaces the word
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# Memories of the rest of the engine, for the top-level bench that tests the lane in place
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Chains are stitched by the layout flow after the first placement
[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched by location after global placement; the RTL ties scan_out low"

# Test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for a whole test and constant in each mode"

# Register arrays of two and more dimensions
[[retimed]]
registers = ["slot*", "boys*", "coef*", "u_hrr.h_hold*", "u_hrr.h_via*", "u_accumulator.acc_head*", "u_crossbar.chain_*", "g_bank*.u_bank.bypass_q*"]
reason = "synthesis names every index of these arrays, where the check's reading of the RTL flattens the inner ones (boys[0][5] against boys[5]), so the registers find no partner by name; the equivalence check proves the final netlist equal to the synthesized one, and the flow's equivalence proof pairs the placed netlist with the RTL"
