source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pdn

# SCAN FLIP-FLOPS
swap_scan_flops scan_en
global_connect

check_supplies
save_stage 3_scan
