# Sign-off of the compact derivative of the low-power implementation (lp) of the top: lp's RTL laid
# out again on all layers in an outline at least 20% smaller (flow/compact), with the compact
# partition and lp's pins moved with the outline along their edges. It reads revision A's
# constraints and budgets.
include = "signoff/pdc_top_compact.limits.toml"
design = "designs/pdc_top_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/pdc_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pdc_top.scan_shift.sdc"]
corners = ["shift_slow", "shift_fast"]

# Corners
# The kit's three serve functional mode. Shift mode has corners of its own, with the same cells and
# RC, because the partition's timing view belongs to one mode: its shift-mode view clocks the
# partition's registers and ports on scan_clk.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_fast"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Scan ports in functional mode, half a period of their chain's clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[12]", "scan_in[13]", "scan_in[14]",
        "scan_in[16]", "scan_in[17]", "scan_in[18]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
        "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[12]", "scan_out[13]", "scan_out[14]",
        "scan_out[16]", "scan_out[17]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]",
        "scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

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

# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte address bits and the upper write data are not read (interface specification, APB registers)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.acknowledge", "u_apb_regs.u_handshake.request"]
reason = "four-phase APB request and acknowledge between pclk and core_clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.pclk_release", "u_reset.u_pclk_sync.stage1", "u_reset.u_pclk_sync.stage2"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.core_release", "u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_handshake.core_alive"]
modes = ["func"]
reason = "core_alive is 1 whenever the core domain is out of reset and enters the pclk domain through a two-flop synchronizer, as a reset release does"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.access_address", "u_apb_regs.u_handshake.access_wdata", "u_apb_regs.u_handshake.access_write"]
reason = "APB address, data and direction are held in pclk flops from the request until the acknowledge; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.hold_data", "u_apb_regs.u_handshake.hold_error"]
reason = "read data and error are held in core flops from the acknowledge on; pclk takes them only through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_quad_control.quad_rst_n_reg"]
to = ["u_quad*.rst_n"]
reason = "the quadrant reset drives each partition's rst_n pin, which enters the partition's own reset synchronizers on core_clk and adc_clk (the partition's sign-off checks them); its inputs are masked two cycles before it asserts"

[files]
synth = "build/compact/pdc_top/1_synth.v"
def = "build/compact/pdc_top/final.def"
gds = "build/compact/pdc_top/final.gds"

# The compact partition, whose own run is pdc_quad_compact's
[[macro]]
name = "pdc_quad"
lef = "build/compact/pdc_quad/views/pdc_quad.lef"
gds = "build/compact/pdc_quad/final.gds"
lib = { slow = "build/compact/pdc_quad/views/pdc_quad_slow_1p08V_125C.lib", typical = "build/compact/pdc_quad/views/pdc_quad_typ_1p20V_25C.lib", fast = "build/compact/pdc_quad/views/pdc_quad_fast_1p32V_m40C.lib", shift_slow = "build/compact/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.lib", shift_fast = "build/compact/pdc_quad/views/pdc_quad_shift_fast_1p32V_m40C.lib" }
report = "build/signoff/pdc_quad_compact/report.json"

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
