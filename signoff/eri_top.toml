# Sungazer-ERI top level: implementation

include = ["signoff/eri_top.limits.toml", "signoff/eri_top.bumps.toml"]
design = "designs/eri_top.json"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/eco.def"
gds = "build/top/final.gds"

# The chip's floorplan takes revision 4 in place of revision 3 unchanged: ports, pin shapes, their
# order along each edge, die and core are release 1.2's. The start holds only those, extracted
# from release 1.2's routed top by scripts/def_outline_pins.py.
[frozen]
start = "signoff/frozen/eri_top_release_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "all-layer revision 4 of the top: the chip's floorplan and bumps take it in revision 3's place, so the ports, the pin shapes and layers, their order along each edge, and the die and core outline stay release 1.2's; cells, placement and wiring change"

[[mode]]
name = "func"
sdc = ["constraints/eri_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eri_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eri_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eri_top.sdc"]

# Scan ports: 40% of the shift period while chains shift, 10% of the period at speed
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.1111]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.1111]

# JTAG: 40% of the tck period outside, 20 ns outside shift and 10 ns in it
[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their at-speed budgets while chains shift
[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# The hardened lane, placed four times; views from its placed layout for now
[[macro]]
name = "eri_lane"
lef = "build/lane/abstract/eri_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/abstract/eri_lane_SS.lib", typical = "build/lane/abstract/eri_lane_TT.lib", fast = "build/lane/abstract/eri_lane_FF.lib" }

# Memories, each with the project's model
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Chains are stitched by the layout flow after the first placement
[[inserted]]
hold = { scan_en = 0, scan_in = 0, "eri_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and chains with their lockup latches are stitched by location after global placement, so a lane's scan_in comes from the top's own chain segment rather than from the scan_in port as in the RTL; the RTL ties scan_out low"

# AHB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave decodes a 16 KB region behind the bus decoder's ahb_hsel, so address bits 31 to 14 are not read; it treats NONSEQ and SEQ alike, and bursts, protection and locked transfers ask nothing of a register slave"

# Lockup latches where chains cross a partition or the tck segment
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold shift data for half a cycle across clock-tree boundaries"

# Test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for a whole test and constant in each mode"

# rst_n enters the two-flop reset synchronizer in functional use
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous at the pin, synchronized by u_reset_sync"

# In test_mode the synchronizer is bypassed and the tester drives rst_n in step with clk
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode selects the pin past the synchronizer; the tester changes rst_n only between shift and capture"

# trst_n resets the TAP controller, the instruction register, the BIST request, tdo and tdo_en at once
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous reset of the TAP state and instruction flops, u_tap.bist_request, u_tap.tdo and u_tap.tdo_en, and of the reset synchronizer u_tap.u_reset_sync; the rest of the tck logic takes the copy synchronized by u_tap.u_reset_sync, and test_mode holds trst_n inactive"

# Scan shift from the tck segment into a lane chain
[[crossing]]
scheme = "other"
from = ["scan_lockup_*_tck_out"]
to = ["u_lane*.scan_in"]
reason = "scan shift path from the tck segment into a lane chain: the lane's scan flops take scan_in only while scan_en is high, and in shift clk and tck come from one tester clock, with the lockup latch holding the data for half a cycle"

# BIST request from the TAP into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "four-phase request, idle on both sides after reset"

# Acknowledge and the TAP's view of busy and done back into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.ack_q", "u_bist.view_busy_q", "u_bist.view_done_q"]
reason = "four-phase acknowledge, and the busy and done of the TAP's copy of the status; busy rises before done falls and falls after it rises, so the two bits never change together"

# The TAP's synchronized done, echoed back into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_status_sync.q[0]"]
reason = "a level that changes only after the TAP's view of done has changed and crossed; u_bist.u_done_echo brings it back so that the copy changes only while the TAP holds done low"

# The TAP's copy of the status words
[[crossing]]
scheme = "qualified"
from = ["u_bist.view_fail", "u_bist.view_address"]
reason = "loaded only while the TAP's synchronized done is low, as its echo shows, and stable while it is high; the TAP qualifies them with done from u_tap.u_status_sync"
