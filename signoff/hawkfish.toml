include = "signoff/hawkfish.limits.toml"
design = "designs/hawkfish.json"
# clk_axi is clk_core divided by two outside the block, with rising edges aligned.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/synth-hawkfish/netlist.v"
def = "build/hawkfish/final.def"
gds = "build/hawkfish/filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/hawkfish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hawkfish_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bin_slice"
lef = "build/bin_slice/views/bin_slice.lef"
gds = "build/bin_slice/filled.gds"
lib = { slow = "build/bin_slice/views/bin_slice_slow.lib", typical = "build/bin_slice/views/bin_slice_typ.lib", fast = "build/bin_slice/views/bin_slice_fast.lib" }

# PORT BUDGETS
# The core chains leave the slices at their east edges and cross to the south pins in
# functional mode, where the scan flip-flops still check their scan inputs.
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional budgets held in shift mode too
[[timing.port]]
name = "hist_in_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_out_*"
modes = ["shift"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 9.5]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.5]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the layout flow"

# The kit's extra DRC rules run on one core and take over an hour on this die; they are left out
# as at a release of a design of over 10,000 cells. The GDS carries the fill, so the kit's density
# rules are judged.
[decks]
extra_rules = false
density = true

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stages", "u_core_reset.clocked"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's two-flop synchronizer; its clocked copy, for the registers that take it synchronously, passes both edges through two flip-flops without a clear"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset.stages", "u_axi_reset.clocked"]
modes = ["func"]
reason = "asserted asynchronously and released through the AXI domain's two-flop synchronizer; its clocked copy, for the registers that take it synchronously, passes both edges through two flip-flops without a clear"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide, so the byte address bits below the word are ignored"

# POWER
# Release 1.1 target at the workload: four slices at 13.3 mW and the top's own 6.47 mW less 10%.
[[goal]]
figure = "power_mw"
max = 59.0

# FAULTS
# The bench run of the clocked resets must fail on sources whose clocked reset falls at once.
[[fault]]
patch = "tests/faults/reset_unclocked.patch"
build = "make sources"
fails = "bench:run/test=reset_edge"

# A write and a copy that meet a reset's fall must be performed whole: the bench run fails when the
# write channel takes the asynchronous reset again, and when the copy takes its start of frame from
# the input register that the core reset clears at once.
[[fault]]
patch = "tests/faults/write_channel_async_reset.patch"
build = "make sources"
fails = "bench:run/test=reset_edge"

[[fault]]
patch = "tests/faults/copy_start_from_input.patch"
build = "make sources"
fails = "bench:run/test=reset_edge"
