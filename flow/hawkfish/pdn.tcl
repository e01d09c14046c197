source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

connect_supplies

# CORE GRID
# Metal1 rails and TopMetal1 straps in the columns and channels, joined by horizontal TopMetal2 straps
# over the whole die. The TopMetal2 pitch is a sixth of the slice pitch, offset so that one pair lies in each channel.
set spans {}
foreach slice [instances_of bin_slice] {
    set box [$slice getBBox]
    lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [lsort -real -index 0 $spans] lowest next
set slice_pitch [expr {[lindex $next 0] - [lindex $lowest 0]}]
set channel_middle [expr {([lindex $lowest 1] + [lindex $next 0]) / 2}]
set pitch [expr {$slice_pitch / 6}]
set pair 14.0
set offset [expr {fmod($channel_middle - 7.56 - $pair / 2, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -spacing 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch $pitch -offset $offset -spacing [expr {$pair - 10.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# The strips' own TopMetal1 straps are their supply pins.
define_pdn_grid -macro -name slices -cells {bin_slice} -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# SEED SRAMS
sram_grid seed_srams {RM_IHPSG13_1P_512x16.*}

pdngen

check_supplies
save_stage 2_pdn
