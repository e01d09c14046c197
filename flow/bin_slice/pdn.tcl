source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

connect_supplies

# CORE GRID
# Metal1 rails under every row, joined to vertical TopMetal1 straps that are the strip's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -spacing 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
sram_grid sram {RM_IHPSG13_1P_512x64.*}

pdngen

check_supplies
save_stage 2_pdn
