include = "signoff/cdec.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two at the clock controller, edge-aligned,
# and the paths between them are timed as synchronous.
related_clocks = [["clk_cfg", "clk_core"]]

# The longest checks of a whole run (the RTL comparison, DRC, mutants and
# gate-level simulation) take 16 to 18 minutes each on this block with
# eight jobs, and every time-out is six times the default. A lower setting
# has not been tried.
patience = 6

[files]
synth = "build/flow/synth/cdec.v"
def = "build/flow/finish/cdec.def"
gds = "build/flow/finish/cdec.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdec_shift.sdc"]

[timing]
max_slew_ns = 0.75

# Every port is driven by a 4x buffer of the neighbour and sees 10 fF, the
# pin and a short abutting wire.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The tester drives and samples every data port on clk_scan during shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The chip grid lands on the block's met5 straps where they meet the west
# and east edges of the block, so the drop is taken from both ends of every
# strap. The source lists are written by scripts/power_sources.py from the
# floorplan DEF, and make checks that they still match it.
[power]
workload = "test=workload"
sources.vccd1 = [
  ["met5", 21.04, 48.96], ["met5", 2991.96, 48.96], ["met5", 21.04, 76.16], ["met5", 2991.96, 76.16],
  ["met5", 21.04, 103.36], ["met5", 2991.96, 103.36], ["met5", 21.04, 130.56], ["met5", 2991.96, 130.56],
  ["met5", 21.04, 157.76], ["met5", 2991.96, 157.76], ["met5", 21.04, 184.96], ["met5", 2991.96, 184.96],
  ["met5", 21.04, 212.16], ["met5", 2991.96, 212.16], ["met5", 21.04, 239.36], ["met5", 2991.96, 239.36],
  ["met5", 21.04, 266.56], ["met5", 2991.96, 266.56], ["met5", 21.04, 293.76], ["met5", 2991.96, 293.76],
  ["met5", 21.04, 320.96], ["met5", 2991.96, 320.96], ["met5", 21.04, 348.16], ["met5", 2991.96, 348.16],
  ["met5", 21.04, 375.36], ["met5", 2991.96, 375.36], ["met5", 21.04, 402.56], ["met5", 2991.96, 402.56],
  ["met5", 21.04, 429.76], ["met5", 2991.96, 429.76], ["met5", 21.04, 456.96], ["met5", 2991.96, 456.96],
  ["met5", 21.04, 484.16], ["met5", 2991.96, 484.16], ["met5", 21.04, 511.36], ["met5", 2991.96, 511.36],
  ["met5", 21.04, 538.56], ["met5", 2991.96, 538.56], ["met5", 21.04, 565.76], ["met5", 2991.96, 565.76],
  ["met5", 21.04, 592.96], ["met5", 2991.96, 592.96], ["met5", 21.04, 620.16], ["met5", 2991.96, 620.16],
  ["met5", 21.04, 647.36], ["met5", 2991.96, 647.36], ["met5", 21.04, 674.56], ["met5", 2991.96, 674.56],
  ["met5", 21.04, 701.76], ["met5", 2991.96, 701.76], ["met5", 21.04, 728.96], ["met5", 2991.96, 728.96],
  ["met5", 21.04, 756.16], ["met5", 2991.96, 756.16], ["met5", 21.04, 783.36], ["met5", 2991.96, 783.36],
  ["met5", 21.04, 810.56], ["met5", 2991.96, 810.56], ["met5", 21.04, 837.76], ["met5", 2991.96, 837.76],
  ["met5", 21.04, 864.96], ["met5", 2991.96, 864.96], ["met5", 21.04, 892.16], ["met5", 2991.96, 892.16],
  ["met5", 21.04, 919.36], ["met5", 2991.96, 919.36], ["met5", 21.04, 946.56], ["met5", 2991.96, 946.56],
  ["met5", 21.04, 973.76], ["met5", 2991.96, 973.76], ["met5", 21.04, 1000.96], ["met5", 2991.96, 1000.96],
  ["met5", 21.04, 1028.16], ["met5", 2991.96, 1028.16], ["met5", 21.04, 1055.36], ["met5", 2991.96, 1055.36],
  ["met5", 21.04, 1082.56], ["met5", 2991.96, 1082.56], ["met5", 21.04, 1109.76], ["met5", 2991.96, 1109.76],
  ["met5", 21.04, 1136.96], ["met5", 2991.96, 1136.96], ["met5", 21.04, 1164.16], ["met5", 2991.96, 1164.16],
  ["met5", 21.04, 1191.36], ["met5", 2991.96, 1191.36], ["met5", 21.04, 1218.56], ["met5", 2991.96, 1218.56],
  ["met5", 21.04, 1245.76], ["met5", 2991.96, 1245.76], ["met5", 21.04, 1272.96], ["met5", 2991.96, 1272.96],
  ["met5", 21.04, 1300.16], ["met5", 2991.96, 1300.16], ["met5", 21.04, 1327.36], ["met5", 2991.96, 1327.36],
  ["met5", 21.04, 1354.56], ["met5", 2991.96, 1354.56], ["met5", 21.04, 1381.76], ["met5", 2991.96, 1381.76],
  ["met5", 21.04, 1408.96], ["met5", 2991.96, 1408.96], ["met5", 21.04, 1436.16], ["met5", 2991.96, 1436.16],
  ["met5", 21.04, 1463.36], ["met5", 2991.96, 1463.36],
]
sources.vssd1 = [
  ["met5", 21.04, 35.36], ["met5", 2992.07, 35.36], ["met5", 21.04, 62.56], ["met5", 2992.07, 62.56],
  ["met5", 21.04, 89.76], ["met5", 2992.07, 89.76], ["met5", 21.04, 116.96], ["met5", 2992.07, 116.96],
  ["met5", 21.04, 144.16], ["met5", 2992.07, 144.16], ["met5", 21.04, 171.36], ["met5", 2992.07, 171.36],
  ["met5", 21.04, 198.56], ["met5", 2992.07, 198.56], ["met5", 21.04, 225.76], ["met5", 2992.07, 225.76],
  ["met5", 21.04, 252.96], ["met5", 2992.07, 252.96], ["met5", 21.04, 280.16], ["met5", 2992.07, 280.16],
  ["met5", 21.04, 307.36], ["met5", 2992.07, 307.36], ["met5", 21.04, 334.56], ["met5", 2992.07, 334.56],
  ["met5", 21.04, 361.76], ["met5", 2992.07, 361.76], ["met5", 21.04, 388.96], ["met5", 2992.07, 388.96],
  ["met5", 21.04, 416.16], ["met5", 2992.07, 416.16], ["met5", 21.04, 443.36], ["met5", 2992.07, 443.36],
  ["met5", 21.04, 470.56], ["met5", 2992.07, 470.56], ["met5", 21.04, 497.76], ["met5", 2992.07, 497.76],
  ["met5", 21.04, 524.96], ["met5", 2992.07, 524.96], ["met5", 21.04, 552.16], ["met5", 2991.96, 552.16],
  ["met5", 21.04, 579.36], ["met5", 2991.96, 579.36], ["met5", 21.04, 606.56], ["met5", 2991.96, 606.56],
  ["met5", 21.04, 633.76], ["met5", 2991.96, 633.76], ["met5", 21.04, 660.96], ["met5", 2991.96, 660.96],
  ["met5", 21.04, 688.16], ["met5", 2991.96, 688.16], ["met5", 21.04, 715.36], ["met5", 2991.96, 715.36],
  ["met5", 21.04, 742.56], ["met5", 2991.96, 742.56], ["met5", 21.04, 769.76], ["met5", 2991.96, 769.76],
  ["met5", 21.04, 796.96], ["met5", 2991.96, 796.96], ["met5", 21.04, 824.16], ["met5", 2991.96, 824.16],
  ["met5", 21.04, 851.36], ["met5", 2991.96, 851.36], ["met5", 21.04, 878.56], ["met5", 2991.96, 878.56],
  ["met5", 21.04, 905.76], ["met5", 2991.96, 905.76], ["met5", 21.04, 932.96], ["met5", 2991.96, 932.96],
  ["met5", 21.04, 960.16], ["met5", 2991.96, 960.16], ["met5", 21.04, 987.36], ["met5", 2992.07, 987.36],
  ["met5", 21.04, 1014.56], ["met5", 2992.07, 1014.56], ["met5", 21.04, 1041.76], ["met5", 2992.07, 1041.76],
  ["met5", 21.04, 1068.96], ["met5", 2991.96, 1068.96], ["met5", 21.04, 1096.16], ["met5", 2991.96, 1096.16],
  ["met5", 21.04, 1123.36], ["met5", 2991.96, 1123.36], ["met5", 21.04, 1150.56], ["met5", 2991.96, 1150.56],
  ["met5", 21.04, 1177.76], ["met5", 2991.96, 1177.76], ["met5", 21.04, 1204.96], ["met5", 2991.96, 1204.96],
  ["met5", 21.04, 1232.16], ["met5", 2991.96, 1232.16], ["met5", 21.04, 1259.36], ["met5", 2991.96, 1259.36],
  ["met5", 21.04, 1286.56], ["met5", 2991.96, 1286.56], ["met5", 21.04, 1313.76], ["met5", 2991.96, 1313.76],
  ["met5", 21.04, 1340.96], ["met5", 2991.96, 1340.96], ["met5", 21.04, 1368.16], ["met5", 2991.96, 1368.16],
  ["met5", 21.04, 1395.36], ["met5", 2991.96, 1395.36], ["met5", 21.04, 1422.56], ["met5", 2991.96, 1422.56],
  ["met5", 21.04, 1449.76], ["met5", 2991.96, 1449.76], ["met5", 21.04, 1476.96], ["met5", 2991.96, 1476.96],
]

# The scan ports carry nothing in functional mode and take the output
# stream's budget there, so that the chain ends stay constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view asks 0.04 ns of slew on its address and mask pins, which no sky130hd cell meets at ss_100C_1v60; the SDC holds them to 0.75 ns"

# The register map is word-aligned, and no register has a field at write
# data bits 13 to 15 or 30.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[30]"]
reason = "the two low address bits select no register in a word-aligned map, and no register field lies at write data bits 13 to 15 or 30"

# The sign-off takes at most twelve runs of a bench, and design.json lists
# twelve. The cases of the owed counts and of the diagnostic read at a core
# reset run as a second bench of the same top, in coverage and mutants, and
# in make case-sim.
[[extra_bench]]
top = "cdec_tb"
files = ["tb/cdec_tb_lane.sv", "tb/cdec_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=owed_fic", "+test=owed_stall", "+test=diag_core_reset", "+test=owed_saturation"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan; the chains, their lockup latches and the scan_out buffers are added after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the launching tree's clock is low"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.u_sync.q", "u_reset_core.u_sync.stage1"]
reason = "the core reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_reset_cfg.u_sync.q", "u_reset_cfg.u_sync.stage1"]
reason = "the register reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fa_n"]
to = ["u_lane_a.u_lane_reset_sync.u_sync.q", "u_lane_a.u_lane_reset_sync.u_sync.stage1"]
reason = "the lane A reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fb_n"]
to = ["u_lane_b.u_lane_reset_sync.u_sync.q", "u_lane_b.u_lane_reset_sync.u_sync.stage1"]
reason = "the lane B reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_a.wptr_gray", "u_lane_a.rptr_gray", "u_lane_b.wptr_gray", "u_lane_b.rptr_gray"]
reason = "lane FIFO pointers in Gray code, each through a two-flop synchronizer into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_a.lane_req", "u_lane_a.lane_ack", "u_lane_a.core_req", "u_lane_a.core_ack", "u_lane_b.lane_req", "u_lane_b.lane_ack", "u_lane_b.core_req", "u_lane_b.core_ack"]
reason = "reset handshake levels of the lane FIFO, so that a reset of either side restarts both pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_a.g_row[*].value", "u_lane_b.g_row[*].value"]
to = ["u_lane_a.head", "u_lane_b.head"]
reason = "FIFO words, read in the core clock only once the synchronized write pointer shows them written"

# POWER RECOVERY
# Release 1.1 takes the workload's power 20% below release 1.0 (58.7 mW),
# and gives back no cell area and no cells for it.
[[goal]]
figure = "power_mw"
max = 47.0

[[goal]]
figure = "cell_area_um2"
max = 574182

[[goal]]
figure = "placed_cells"
max = 47022
