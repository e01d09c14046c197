source flow/common/session.tcl
set level $::env(FILL_LEVEL)
set corner $::env(FILL_CORNER)
set corners [list $corner]
set record $::env(FILL_RECORD)
set slice_dir [expr {[info exists ::env(FILL_SLICE_DIR)] ? $::env(FILL_SLICE_DIR) : "bin_slice"}]
set sdc_name [expr {[info exists ::env(FILL_SDC)] ? $::env(FILL_SDC) : ""}]

# VIEWS
# A top takes the strip's timing views from the folder given, those written from the fill parasitics
# or the flow's own.
if {$level eq $slice_dir} {
    lassign [sram_views RM_IHPSG13_1P_512x64_c2_bm_bist] macro_lefs macro_libs
    set sdc_file constraints/[expr {$sdc_name ne "" ? $sdc_name : "bin_slice"}]_func.sdc
} else {
    lassign [sram_views RM_IHPSG13_1P_512x16_c2_bm_bist] macro_lefs macro_libs
    dict lappend macro_libs $corner $::env(FILL_SLICE_VIEWS)/bin_slice_$corner.lib
    set sdc_file constraints/[expr {$sdc_name ne "" ? $sdc_name : "hawkfish"}]_func.sdc
}
read_timing_views $corners $macro_libs
read_db $::env(FILL_BUILD)/$level/final.odb

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the port delays count from the registers' mean clock arrival.
set_wire_values
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ANNOTATION
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split [string trim $text] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "fill timing: unparsed line of the annotation report: $line"
    }
    # Spare cells' outputs join no net, which the database gives as NULL. The marker outputs of
    # strips 1 to 3 join nets without a load, which have no wire to annotate.
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} {
        continue
    }
    set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {[llength $pins] < 2} {
        puts "note: $name drives a net without a load"
    } else {
        puts "net of $name has no parasitics"
        incr unannotated
    }
}
if {$unannotated} {
    error "fill timing: $unannotated driven nets have no parasitics"
}

# SLACK
# A negative worst path also lists its nets, the launch clock and data first, then the capture clock.
proc path_nets {path} {
    set nets {}
    foreach pin [$path pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

set lines {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set negative [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]]
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend lines [format "fill timing %s %s %s: worst slack %.3f ns, total negative slack %.3f ns, %d negative endpoints, from %s to %s" \
        $level $corner $check $worst [total_negative_slack -$side] $negative \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$worst < 0.0} {
        foreach {part path} [list launch [$end path] capture [$end target_clk_path]] {
            foreach net [path_nets $path] {
                lappend lines "fill timing $level $corner $check $part net $net"
            }
        }
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout nets} > [file rootname $record].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout nets} > [file rootname $record].hold.rpt

set channel [open $record w]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts $channel "fill timing $level $corner: finished"
close $channel
