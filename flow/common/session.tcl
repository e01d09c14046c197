set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# The views that the sign-off reads: the flow's copy of the kit where it has one, else the kit's own.
proc view_file {kind name library} {
    set copy $::platform_dir/$kind/$name
    expr {[file exists $copy] ? $copy : "$::kit_dir/$library/$kind/$name"}
}

# Reads the technology, the cells and the macros' abstracts.
proc read_layout_views {macro_lefs} {
    read_lef [view_file lef sg13g2_tech.lef sg13g2_stdcell]
    read_lef [view_file lef sg13g2_stdcell.lef sg13g2_stdcell]
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Reads the named corners of the cells and macros.
proc read_timing_views {corners macro_libs} {
    set files {
        slow sg13g2_stdcell_slow_1p08V_125C.lib
        typ sg13g2_stdcell_typ_1p20V_25C.lib
        fast sg13g2_stdcell_fast_1p32V_m40C.lib
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options [view_file lib [dict get $files $corner] sg13g2_stdcell]
        foreach lib [dict get $macro_libs $corner] {
            read_liberty {*}$options $lib
        }
    }
}

# The SRAMs' abstracts, and their Liberty files by corner.
proc sram_views {masters} {
    set lefs {}
    set libs {slow {} typ {} fast {}}
    foreach master $masters {
        lappend lefs [view_file lef $master.lef sg13g2_sram]
        dict lappend libs slow [view_file lib ${master}_slow_1p08V_125C.lib sg13g2_sram]
        dict lappend libs typ [view_file lib ${master}_typ_1p20V_25C.lib sg13g2_sram]
        dict lappend libs fast [view_file lib ${master}_fast_1p32V_m55C.lib sg13g2_sram]
    }
    return [list $lefs $libs]
}

# Wire values for timing before extraction. The platform's values are nominal; the slow corner takes
# its capacitance times 1.12 (max RC) and the fast corner times 0.88 (min RC), as the sign-off
# extracts them, so that repair sees the sign-off's slack.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The capacitance in pF per um that metal fill adds to a wire of the platform's line, from
# fill_capacitance (fF per um by layer, and "signal" for the placement estimate's wires).
proc fill_allowance {line} {
    if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> key]} {
    } elseif {[regexp {^\s*set_wire_rc\s.*-signal} $line]} {
        set key signal
    } else {
        return 0.0
    }
    if {![dict exists $::fill_capacitance $key]} {
        return 0.0
    }
    expr {[dict get $::fill_capacitance $key] * 1e-3}
}

proc set_wire_values {} {
    set lines [split [read [set channel [open $::platform_dir/setRC.tcl]]] "\n"]
    close $channel
    set several [expr {[llength $::corners] > 1}]
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                if {[info exists ::fill_capacitance]} {
                    set value [expr {$value + [fill_allowance $line]}]
                }
                set line "$head[expr {$value * $scale}]$tail"
            }
            if {$several} {
                append line " -corner $corner"
            }
            eval $line
        }
    }
}

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across horizontal ones.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Extracts the routed wires with the flow's rules and times each corner with its own capacitance. The
# nominal SPEF is kept beside one file for each corner.
proc read_extracted_wires {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    set root [file rootname $spef]
    foreach corner {slow typ fast} {
        exec python3 scripts/corner_spef.py $spef $corner ${root}_$corner.spef
    }
    foreach corner $::corners {
        set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$options ${root}_$corner.spef
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_sdc $::sdc_file
    set_wire_values
}

proc set_layout_dont_use {} {
    set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
}

proc report_timing_summary {prefix} {
    file mkdir [file dirname $prefix]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 > $prefix.hold.rpt
    report_design_area > $prefix.area.rpt
    set wns [format %.3f [worst_slack -max]]
    set tns [format %.3f [total_negative_slack -max]]
    puts "timing: setup worst slack $wns ns, total negative slack $tns ns"
    set scenes [sta::scenes]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            set corner [$scene name]
            puts [format "timing at %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $corner \
                [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        }
    }
    report_design_area
}
