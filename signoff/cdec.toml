include = "signoff/cdec.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two at the clock controller, edge-aligned,
# and the paths between them are timed as synchronous.
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/synth/cdec.v"
def = "build/flow/place/cdec.def"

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

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view asks 0.04 ns of slew on its address and mask pins, which no sky130hd cell meets at ss_100C_1v60; the SDC holds them to 0.75 ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_sync.q", "u_reset_core.u_sync.stage1"]
reason = "the core reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.u_sync.q", "u_reset_cfg.u_sync.stage1"]
reason = "the register reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fa_n"]
to = ["u_lane_a.u_lane_reset_sync.u_sync.q", "u_lane_a.u_lane_reset_sync.u_sync.stage1"]
reason = "the lane A reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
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
