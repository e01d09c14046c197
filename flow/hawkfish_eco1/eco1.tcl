set repair_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $start_dir/final.odb
read_sdc $sdc_file
set_wire_values
set block [ord::get_db_block]

# START
read_extracted_wires $build_dir/start.spef
report_timing_summary $build_dir/reports/eco1_start
report_eco_slack start
set start [layout_snapshot]

# EDITS
# The commit acknowledge loses the reset term of its next state. The NOR that joins the handshake
# term (an OR-AND-invert of acknowledge, copy and pending) with the reset is replaced by the spare
# NAND2 nearest the register, with both inputs on the handshake term so that it inverts it. That
# frees two pins of the cluster's low tie net, which take the NOR's inputs, so every tie net keeps
# eight pins at most, the cells' fanout limit. Each line is an instance, a pin and the net that it
# is moved to, or {} to leave the pin open.
set edits {
    {u_config._0918_ Y {}}
    {spare_input_6_nand2 A u_config._0460_}
    {spare_input_6_nand2 B u_config._0460_}
    {spare_input_6_nand2 Y u_config._0461_}
    {u_config._0918_ A spare_input_6_low}
    {u_config._0918_ B spare_input_6_low}
}

# The database must be the one that the edits were written for.
set expected {
    {u_config.commit_ack$_SDFF_PP0_} sg13g2_sdfrbpq_2 {D u_config._0461_ Q _1224_}
    u_config._0918_ sg13g2_nor2_1 {A u_config._0460_ B net4322 Y u_config._0461_}
    u_config._0917_ sg13g2_o21ai_1 {A1 _1224_ B1 _1225_ Y u_config._0460_}
    spare_input_6_nand2 sg13g2_nand2_1 {A spare_input_6_low B spare_input_6_low}
}
foreach {name master pins} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco1: $name is not a $master in the start database"
    }
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "eco1: $name/$pin is not on net $net in the start database"
        }
    }
}
if {[[[$block findInst spare_input_6_nand2] findITerm Y] getNet] ne "NULL"} {
    error "eco1: spare_input_6_nand2 is already in use"
}

# The spare cells and their tie nets are dont_touch, so that repair leaves them alone. The tie net
# takes its flag back after the edits, and the spare that is taken into use loses it.
set spare_nets {spare_input_6_low}
foreach name $spare_nets {
    [$block findNet $name] setDoNotTouch 0
}
[$block findInst spare_input_6_nand2] setDoNotTouch 0

global_route -start_incremental
set touched {}
foreach edit $edits {
    lassign $edit name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [$block findNet $net_name]
        $iterm connect $net
        lappend touched $net
        puts "eco1: $name/$pin -> $net_name"
    } else {
        puts "eco1: $name/$pin left open"
    }
}
foreach name $spare_nets {
    [$block findNet $name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ROUTE
# Detailed routing of the touched nets alone. No cell is added for antennas: a violation stops the
# stage, since a metal-only change cannot take a diode.
detailed_route -output_drc $build_dir/reports/eco1.drc -verbose 1 -skip_antennas
set violations [check_antennas -report_file $build_dir/reports/eco1.antenna.rpt]
if {$violations != 0} {
    error "eco1: $violations nets break the antenna rules"
}

check_placement
check_supplies
check_constraints {rst_core_n rst_axi_n}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTED TIMING
read_extracted_wires $build_dir/final.spef
report_eco_changes $start $build_dir/reports/eco1.changes
report_eco_slack end
report_clock_arrivals {clk_core clk_axi}
report_timing_summary $build_dir/reports/eco1
stop_if_routed_missed
report_check_types -max_slew -max_capacitance -max_fanout -violators
