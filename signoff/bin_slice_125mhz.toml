include = "signoff/bin_slice_125mhz.limits.toml"
design = "designs/bin_slice_125mhz.json"

[files]
synth = "build/synth-bin_slice_125mhz/netlist.v"
def = "build/bin_slice_125mhz/final.def"
gds = "build/bin_slice_125mhz/filled.gds"

# The GDS carries the fill, so the kit's density rules are judged.
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_125mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_125mhz_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# The 125 MHz grade's: one core cycle from a top register to the strip's input register, and from
# the strip's output register to the top's, split by what each side needs.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.1]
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
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the strip's reset comes synchronized from the top, so no synchronizer bypass inside it reads test_mode; the port stays in the partition's test interface"

# The seed line buffer's SRAM is outside the strip; the top's bench needs its model.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# POWER
# The base grade's 13.3 mW at the workload, scaled by 125 / 115.2.
[[goal]]
figure = "power_mw"
max = 14.4
