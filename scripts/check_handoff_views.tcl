source flow/common/session.tcl
set build_dir $::env(HANDOFF_BUILD)
set block $::env(HANDOFF_BLOCK)
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set out [open $::env(HANDOFF_ARCS) w]

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# VIEWS AND DATABASE
# The same cells, macros, constraints and corner as the session that wrote the block's timing view.
set sram_masters {bin_slice RM_IHPSG13_1P_512x64_c2_bm_bist hawkfish RM_IHPSG13_1P_512x16_c2_bm_bist}
lassign [sram_views [dict get $sram_masters $block]] macro_lefs macro_libs
if {$block eq "hawkfish"} {
    set slice_dir [expr {[info exists ::env(HANDOFF_SLICE_DIR)] ? $::env(HANDOFF_SLICE_DIR) : "bin_slice"}]
    dict lappend macro_libs $corner $build_dir/$slice_dir/views/bin_slice_$corner.lib
}
read_timing_views $corners $macro_libs
read_db $::env(HANDOFF_DB)
set sdc_name [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : $block}]
read_sdc constraints/${sdc_name}_views.sdc
set_wire_values
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# PARASITICS
# A driver whose net reaches nothing else has nothing to annotate. The timer names a missing net NULL.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split [string trim $text] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        puts $out "fail unparsed line of the annotation report: $line"
        continue
    }
    set net [get_nets -quiet -of_objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts $out "fail the net of $name has no parasitics in $::env(HANDOFF_SPEF)"
    }
}

# OPERATING POINT
# Port slews and external loads as the views' SDC sets them.
foreach port [all_inputs] {
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $out "slew [get_full_name $port] $edge $side [get_property $port slew_${side}_$edge]"
        }
    }
}
foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    puts $out "load [get_full_name $port] [format %.6f [expr {$load * 1e12}]]"
}

# PORT DELAYS
# The views' SDC has no port delays, because the model times from the ports themselves. Here each
# clock in turn launches every data input and captures every output with zero delay, so that the
# worst slack from or to a port gives its arc. Inputs and outputs are timed apart, so that no path
# from an input to an output stands in for an arc.
set data_inputs [all_inputs]
foreach clock [all_clocks] {
    set data_inputs [delete_from_list $data_inputs [get_property $clock sources]]
}
foreach clock [all_clocks] {
    set clock_pin [get_full_name [get_property $clock sources]]

    # INPUT CHECKS
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                set end [lindex [find_timing_paths -${edge}_from $port -rise_to $clock -path_delay $side -sort_by_slack] 0]
                if {$end ne ""} {
                    set margin [expr {$check eq "setup" ? [$end target_clk_time] - [$end slack] : -[$end target_clk_time] - [$end slack]}]
                    puts $out "arc $name $clock_pin ${check}_rising $edge [ns $margin]"
                }
            }
        }
        if {[llength [find_timing_paths -from $port -fall_to $clock -path_delay min_max]]} {
            puts $out "fail $name reaches a register on the falling edge of [get_full_name $clock], which is not compared"
        }
    }
    unset_input_delay -clock $clock $data_inputs

    # CLOCK TO OUTPUT
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                set end [lindex [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side -sort_by_slack] 0]
                if {$end ne ""} {
                    puts $out "arc $name $clock_pin rising_edge_$side $edge [ns [$end data_arrival_time]]"
                }
            }
        }
        if {[llength [find_timing_paths -fall_from $clock -to $port -path_delay min_max]]} {
            puts $out "fail $name is driven from the falling edge of [get_full_name $clock], which is not compared"
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}
puts $out end
close $out
