include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"

[files]
synth = "build/synth-bin_slice/netlist.v"
def = "build/bin_slice/final.def"
gds = "build/bin_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# Derived from the top in doc/bus_plan.rst: one cycle from a top register to the strip's input
# register, and from the strip's output register to the top's, split by what each side needs.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10
