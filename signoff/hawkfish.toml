include = "signoff/hawkfish.limits.toml"
design = "designs/hawkfish.json"
# clk_axi is clk_core divided by two outside the block, with rising edges aligned.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/synth-hawkfish/netlist.v"
def = "build/hawkfish/final.def"
gds = "build/hawkfish/final.gds"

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
gds = "build/bin_slice/final.gds"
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
