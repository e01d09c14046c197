source [file join [file dirname [info script]] setup.tcl]

load_stage 4_global
set_layout_dont_use
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# One tie cell serves up to eight pins nearby, the fanout limit.
merge_tie_cells sg13g2_tielo L_LO 8 60
merge_tie_cells sg13g2_tiehi L_HI 8 60

# LEGAL PLACEMENT
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 {*}$repair_options

# SETUP REPAIR
repair_timing -setup
detailed_placement
global_connect
check_placement

check_supplies
check_constraints {rst_core_n rst_axi_n}
estimate_parasitics -placement
report_timing_summary $build_dir/reports/5_place
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_place
write_verilog $build_dir/5_place.v
