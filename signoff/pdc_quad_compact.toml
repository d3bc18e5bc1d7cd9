# Sign-off of the compact derivative of the low-power implementation (lp) of the partition: lp's
# RTL (revision B's function at 115 MHz with clock enables, eco/lp.patch) laid out again on all
# layers in an outline at least 20% smaller (flow/compact). It reads revision A's constraints and
# budgets.
include = "signoff/pdc_quad_compact.limits.toml"
design = "designs/pdc_quad_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/pdc_quad.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pdc_quad.scan_shift.sdc"]

# Partition boundary: every pkt_, cfg_ and evt_ signal is registered on both sides, so each
# side gets 55% of the core period.
[[timing.port]]
name = ["pkt_*", "cfg_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 4.78]
output_ns = [0.0, 4.78]

# Scan ports in functional mode, half a period of their chain's clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# Shift mode: half the scan_clk period on every port
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The rest, among them the idle scan_clk: half a core period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.free_gray", "u_capture.write_gray"]
reason = "Gray-coded ring pointers between adc_clk and core_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.adc_release", "u_reset.core_release", "u_reset.u_adc_sync.stage1", "u_reset.u_adc_sync.stage2", "u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer and release stages of each domain"

[files]
synth = "build/compact/pdc_quad/1_synth.v"
def = "build/compact/pdc_quad/final.def"
gds = "build/compact/pdc_quad/final.gds"

# The slow channel end to end, in the bench's slow_channel_link run (interface specification,
# Channel choice)
[[goal]]
figure = "bench_slow_channel_link_wait_cycles"
max = 6000

# The partition port check holds every block to the ageing bound, and fails without ageing.
[[fault]]
name = "ageing_disabled"
build = "python3 tests/cases/disable_ageing.py build/lp/src/rtl/quad/quad_channel_arbiter.sv"
command = "make partition-ports-lp-slow"
says = "headers of other channels"
