set repair_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set base [eco_base]
load_stage $base
set_layout_dont_use

# START
read_eco_parasitics $build_dir/$base.spef
report_timing_summary $build_dir/reports/8_eco_start
report_eco_slack start
set start [layout_snapshot]

# REPAIR ON EXTRACTED WIRES
# A net that the router leads round the SRAMs can come out far longer than its global route and break
# a capacitance limit, and the routed clock trees can differ from their global routes by 0.1 ns, which
# breaks hold on short paths between trees. Such nets are buffered and such ends padded.
remove_fillers
set_routing_room TopMetal1
global_route -start_incremental
if {[info exists eco_hold_again]} {
    lassign [hold_padding_cells] padding port_delays
    puts "eco: [llength $padding] hold and delay cells taken out, [llength $port_delays] port delay cells sized back to $port_buffer_cell before hold repair"
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
    foreach name $port_delays {
        replace_cell [get_cells $name] $port_buffer_cell
    }
}
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_options
repair_timing -hold -hold_margin 0.03 {*}$hold_options

# PORT BUFFERS
# Every input port but the clocks drives buffers alone, as buffer_ports leaves it at placement.
# Setup repair there can rebuffer a port's net so that the port also drives logic directly; such a
# port gets a buffer of the port cell again, after the port, driving all that the port drove.
proc buffer_bare_inputs {cell} {
    set added {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} {
            continue
        }
        set bare 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer
        lappend added [$bterm getName]
    }
    puts "eco: [llength $added] input ports given a buffer again: $added"
}
buffer_bare_inputs $port_buffer_cell

# SPARE REACH
# Every logic cell stands within 100 um of a spare of each kind (design plan, Spare cells; make
# spare-report). A logic cell that placement left farther from every cluster is moved toward the
# nearest cluster's NAND2, to 80 um from it, and legalized with the stage's other changes; a
# cluster's cells lie within a few microns of one another. Buffers, delay cells, ties and the clock
# trees' cells are not logic here, as in the spare report.
proc pull_into_spare_reach {reach target} {
    set block [ord::get_db_block]
    set clusters {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_nand2 [$inst getName]]} {
            set box [$inst getBBox]
            lappend clusters [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set limit [ord::microns_to_dbu $reach]
    set moved {}
    set pulled {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match spare_* $name] || ![string match sg13g2_* $master]} continue
        if {[regexp {^sg13g2_(fill|decap|tie|antenna|buf|dlygate)} $master]} continue
        set leaf [lindex [split $name .] end]
        if {[string match clkbuf_* $leaf] || [string match clkload* $leaf] || [regexp {^clk\w*_delay_\d+$} $name]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best {}
        set nearest inf
        foreach cluster $clusters {
            lassign $cluster cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $cluster
            }
        }
        if {$nearest <= $limit} continue
        lassign $best cx cy
        set scale [expr {[ord::microns_to_dbu $target] / $nearest}]
        set nx [expr {round($cx + ($x - $cx) * $scale - ([$box xMax] - [$box xMin]) / 2.0)}]
        set ny [expr {round($cy + ($y - $cy) * $scale - ([$box yMax] - [$box yMin]) / 2.0)}]
        $inst setPlacementStatus PLACED
        $inst setLocation $nx $ny
        lappend pulled $inst
        lappend moved "$name [format %.1f [ord::dbu_to_microns [expr {round($nearest)}]]]"
    }
    puts "eco: [llength $moved] logic cells moved into the spares' reach (name, um before): $moved"
    return $pulled
}
set pulled [pull_into_spare_reach 100 80]

# Legalizes the new, resized and moved cells around the locked rest.
set locked [lock_unchanged_cells $start]
foreach inst $pulled {
    $inst setPlacementStatus PLACED
}
detailed_placement
unlock_cells $locked
global_route -end_incremental

# ROUTE, ANTENNAS AND FILL
route_changed_nets $start $build_dir/reports/8_eco

check_supplies
check_constraints {rst_core_n rst_axi_n}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
save_stage 8_eco

# EXTRACTED TIMING
# After the database and DEF are written, since extraction drops the router's patches.
read_extracted_wires $build_dir/final.spef
report_eco_changes $start $build_dir/reports/8_eco.changes
report_eco_slack end
report_clock_arrivals {clk_core clk_axi}
report_block_clock_pins bin_slice clk
report_timing_summary $build_dir/reports/8_eco
stop_if_routed_missed
report_check_types -max_slew -max_capacitance -max_fanout -violators
