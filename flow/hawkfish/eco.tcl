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
place_changed_cells $start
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
