source flow/common/session.tcl
set build_dir $::env(PATHS_BUILD)
set level $::env(PATHS_LEVEL)
set corner $::env(PATHS_CORNER)
set corners [list $corner]
set record $::env(PATHS_RECORD)
set flat [expr {[info exists ::env(PATHS_FLAT)] && $::env(PATHS_FLAT) ne ""}]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# VIEWS AND DESIGN
# A top is timed either alone, with the strip's timing views from the folder given, or flat with the
# strip's netlist and parasitics in each of its four places.
if {[string match bin_slice* $level]} {
    lassign [sram_views RM_IHPSG13_1P_512x64_c2_bm_bist] macro_lefs macro_libs
} elseif {$flat} {
    lassign [sram_views {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}] macro_lefs macro_libs
} else {
    lassign [sram_views RM_IHPSG13_1P_512x16_c2_bm_bist] macro_lefs macro_libs
    dict lappend macro_libs $corner $::env(PATHS_SLICE_VIEWS)/bin_slice_$corner.lib
}
read_timing_views $corners $macro_libs
if {$flat} {
    read_verilog $build_dir/[setting PATHS_SLICE_DIR bin_slice]/final.v
    read_verilog $build_dir/$level/final.v
    if {![link_design -hier -no_black_boxes hawkfish]} {
        error "path classes: a cell of the netlists is in no Liberty file"
    }
} else {
    read_db $build_dir/$level/final.odb
}
set slices [get_cells -quiet -filter "ref_name == bin_slice" *]
set slice_names [lmap slice $slices { get_full_name $slice }]

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the port delays count from the registers' mean clock arrival.
if {$flat} {
    read_spef $::env(PATHS_SPEF)
    foreach slice $slice_names {
        read_spef -path $slice $::env(PATHS_SLICE_SPEF)
    }
} else {
    set_wire_values
    read_spef $::env(PATHS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set scene [lindex [sta::scenes] 0]

# Setup at the slow corner, hold at the fast one, unless asked otherwise.
set check [setting PATHS_CHECK [expr {$corner eq "fast" ? "hold" : "setup"}]]
set side [dict get {setup max hold min} $check]
set path_count [setting PATHS_COUNT 2000]
set slack_max [setting PATHS_SLACK_MAX [expr {$check eq "setup" ? 1.0 : 0.3}]]
set shown [setting PATHS_SHOWN [expr {$check eq "setup" ? 1 : 5}]]

# SMALL DRIVERS ON LONG NETS
# A net counts as long behind its driver where the driver has drive strength 1 or 2 and the net's wire
# capacitance exceeds 40 fF (about 160 um of the strip's routes, at 0.25 fF per um), or its routed length
# 400 um. Such a stage takes 0.5 to 1.5 ns at the slow corner where a drive 4 or 8 cell takes 0.2 to 0.3 ns.
set long_cap [expr {[setting PATHS_LONG_CAP_FF 40.0] * 1e-15}]
set long_length [setting PATHS_LONG_LENGTH_UM 400.0]
set block_db [expr {$flat ? "" : [ord::get_db_block]}]

proc drive_strength {pin} {
    if {[is_port $pin] || ![regexp {_(\d+)$} [get_property [$pin instance] ref_name] -> strength]} {
        return ""
    }
    return $strength
}

# Routed length in um from the database, where the level is loaded from one.
proc net_length {name} {
    if {$::block_db eq ""} {
        return ""
    }
    set net [$::block_db findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
        return ""
    }
    expr {double([$wire getLength]) / [$::block_db getDbUnitsPerMicron]}
}

# {pin cell strength arrival delay net fanout pin_cap wire_cap length wire_delay long} for each driver on
# the path, in order. The launch stage has no delay here, since its clock arrival is not a point of the
# path; the full report below each table gives it.
proc path_stages {end} {
    set points [$end points]
    set stages {}
    set previous ""
    for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set pin [$point pin]
        if {![$pin is_driver]} {
            set previous [$point arrival]
            continue
        }
        set arrival [$point arrival]
        set delay [expr {$previous eq "" ? "" : $arrival - $previous}]
        set net [$pin net]
        set wire_delay 0.0
        if {$index + 1 < [llength $points]} {
            set wire_delay [expr {[[lindex $points $index+1] arrival] - $arrival}]
        }
        if {$net eq "NULL"} {
            lappend stages [list [get_full_name $pin] - "" $arrival $delay - 0 0.0 0.0 "" $wire_delay 0]
            continue
        }
        set name [get_full_name $net]
        set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        set wire_cap [$net wire_capacitance $::scene $::side]
        set pin_cap [$net pin_capacitance $::scene $::side]
        set length [net_length $name]
        set strength [drive_strength $pin]
        set cell [expr {[is_port $pin] ? "port" : [get_property [$pin instance] ref_name]}]
        set long [expr {$strength ne "" && $strength <= 2 \
            && ($wire_cap > $::long_cap || ($length ne "" && $length > $::long_length))}]
        lappend stages [list [get_full_name $pin] $cell $strength $arrival $delay $name $fanout $pin_cap $wire_cap $length $wire_delay $long]
    }
    return $stages
}

# CLASS RULES
# The first rule that matches names the class. Strip instances are found by their master, so the
# rules serve the strip alone, a top with the strip's views and the flat design.
proc strip_of {pin} {
    set name [get_full_name $pin]
    foreach slice $::slice_names {
        if {[string first "$slice/" $name] == 0} {
            return $slice
        }
    }
    return ""
}

proc is_port {pin} {
    expr {[$pin instance] eq "NULL" || [$pin is_top_level_port]}
}

proc on_macro {pin master} {
    expr {![is_port $pin] && [string match $master [get_property [$pin instance] ref_name]]}
}

proc path_class {end stages} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_name [get_full_name $start]
    set finish_name [get_full_name $finish]
    if {[on_macro $start RM_IHPSG13_*]} {
        return "sram read"
    }
    if {[on_macro $finish RM_IHPSG13_*]} {
        return "sram input"
    }
    if {[string match *u_kernel.halo_shift* $start_name] && [string match *u_lane.corrected* $finish_name]} {
        return "halo shift to stage C"
    }
    if {[llength $::slice_names] && ([on_macro $start bin_slice] || [on_macro $finish bin_slice]
                                     || [strip_of $start] ne [strip_of $finish])} {
        return "strip boundary"
    }
    if {[is_port $start]} {
        return [expr {[string match -nocase *rst* $start_name] ? "reset port" : "input port"}]
    }
    if {[is_port $finish]} {
        return "output port"
    }
    set launch [$end startpoint_clock]
    set capture [$end endpoint_clock]
    if {$launch ne "NULL" && $capture ne "NULL" && [get_name $launch] ne [get_name $capture]} {
        return "[get_name $launch] to [get_name $capture]"
    }
    if {[string match */SCD $finish_name]} {
        return "scan data"
    }
    # A long wire only delays, so it can cause a setup miss but no hold miss.
    if {$::check eq "setup" && [lsearch -index end $stages 1] >= 0} {
        return "long net, small driver"
    }
    return other
}

# PATHS
set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -slack_max $slack_max]
set ends [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends]
set channel [open [file rootname $record].endpoints w]
puts $channel [format "%-8s  %-24s  %-4s  %s" slack class long "start -> end"]
set classes {}
foreach end $ends {
    set stages [path_stages $end]
    set class [path_class $end $stages]
    set long [llength [lsearch -all -index end $stages 1]]
    dict lappend classes $class [list $end $stages]
    puts $channel [format "%8s  %-24s  %4d  %s -> %s" [ns [$end slack]] $class $long \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel

# CLASS TABLE
set lines {}
set title "path classes $level[expr {$flat ? " flat" : ""}] $corner $check"
lappend lines [format "%s: %d endpoints within %+.3f ns%s" $title [llength $ends] $slack_max \
    [expr {[llength $ends] >= $path_count ? ", list cut at $path_count" : ""}]]
foreach class [lsort [dict keys $classes]] {
    set members [dict get $classes $class]
    set negative 0
    set long 0
    foreach member $members {
        lassign $member end stages
        if {[$end slack] < 0.0} {
            incr negative
        }
        if {[lsearch -index end $stages 1] >= 0} {
            incr long
        }
    }
    set end [lindex $members 0 0]
    lappend lines [format "%s class %-24s %5d negative, %5d listed, %5d with a long net, worst %s ns from %s to %s" $title $class \
        $negative [llength $members] $long [ns [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# WORST PATHS OF EACH CLASS
set report [file rootname $record].paths.rpt
file delete $report
dict for {class members} $classes {
    foreach member [lrange $members 0 [expr {$shown - 1}]] {
        lassign $member end stages
        set text [format "%s %s: slack %s ns, %s -> %s\n" $class $check [ns [$end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        append text [format "  %-52s %-18s %7s %7s  %-40s %4s %8s %8s %8s %7s\n" driver cell delay arrival net fanout pin_ff wire_ff length wire]
        foreach stage $stages {
            lassign $stage pin cell strength arrival delay net fanout pin_cap wire_cap length wire_delay long
            set delay [if {$delay eq ""} { string cat - } else { ns $delay }]
            set length [if {$length eq ""} { string cat - } else { format %.0f $length }]
            append text [format "  %-52s %-18s %7s %7s  %-40s %4s %8.1f %8.1f %8s %7s%s\n" $pin $cell $delay [ns $arrival] $net $fanout \
                [expr {$pin_cap * 1e15}] [expr {$wire_cap * 1e15}] $length [ns $wire_delay] [if {$long} { string cat "  long" }]]
        }
        set channel [open $report a]
        puts $channel $text
        close $channel
        with_output_to_variable detail {report_checks -path_delay $side -to [get_property $end endpoint] \
            -format full_clock_expanded -fields {slew cap fanout nets} -digits 3}
        set channel [open $report a]
        puts $channel $detail
        close $channel
    }
}

# PORT AND BOUNDARY TIMES
# Setup only. Each time counts from the mean clock arrival at the registers, in which the port budgets
# are given, so a port's budget and the time inside add up to the window (period less uncertainty)
# at zero slack. The inside time of a port path is window - budget - slack; the budget is read from
# the path's own report. Crossing the strip, the time up to the first pin inside the strip (or from
# the last pin inside it) is split off in the same frame.
proc window {end} {
    set uncertainty [expr {[$end target_clk_time] + [$end target_clk_delay] + [$end check_crpr] \
        - [$end margin] - [$end data_required_time]}]
    expr {[$end target_clk_time] - $uncertainty}
}

proc external_delay {end} {
    if {[$end is_output_delay]} {
        return [$end margin]
    }
    with_output_to_variable text {report_checks -path_delay max -from [get_property $end startpoint] \
        -to [get_property $end endpoint] -format full -digits 4}
    if {![regexp {(-?[0-9.]+)\s+\S+\s+(\^|v)?\s*input external delay} $text -> delay]} {
        error "path classes: no input external delay in the report of [get_full_name [get_property $end startpoint]]"
    }
    expr {$delay * 1e-9}
}

proc bus_name {name} {
    regsub {\[\d+\]$} $name {}
}

if {$check eq "setup"} {
    set clock [lindex [lsort -command {apply {{a b} { expr {[get_property $a period] < [get_property $b period] ? -1 : 1}}}} [all_clocks]] 0]
    set mean [expr {[mean_clock_arrival [get_name $clock]] * 1e-9}]
    lappend lines [format "%s: mean clock arrival of %s %s ns" $title [get_name $clock] [ns $mean]]

    # Port buses of this level: the time inside from the port, or to it.
    set worst {}
    foreach {direction option} {input -from output -to} {
        foreach port [get_ports -filter "direction == $direction" *] {
            if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
            set end [lindex [find_timing_paths -path_delay max $option $port -group_path_count 1 -sort_by_slack] 0]
            if {$end eq "" || [$end is_unconstrained]} continue
            set bus [bus_name [get_full_name $port]]
            if {![dict exists $worst $bus] || [$end slack] < [[dict get $worst $bus] slack]} {
                dict set worst $bus $end
            }
        }
    }
    dict for {bus end} $worst {
        set delay [external_delay $end]
        set inside [expr {[window $end] - $delay - [$end slack]}]
        lappend lines [format "%s port %-20s budget %s ns, slack %s ns, inside %s ns, from %s to %s" $title $bus [ns $delay] \
            [ns [$end slack]] [ns $inside] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    # Strip pins at a top: the top's time to a strip input, and from a strip output.
    foreach slice $slices {
        set name [get_full_name $slice]
        set worst {}
        foreach pin [get_pins -of_objects $slice] {
            set pin_name [get_full_name $pin]
            if {[string match */clk $pin_name]} continue
            set direction [get_property $pin direction]
            set option [expr {$direction eq "input" && !$flat ? "-to" : "-through"}]
            set end [lindex [find_timing_paths -path_delay max $option $pin -group_path_count 1 -sort_by_slack] 0]
            if {$end eq "" || [$end is_unconstrained]} continue
            set bus "$direction [bus_name [string range $pin_name [string length $name/] end]]"
            if {![dict exists $worst $bus] || [$end slack] < [[lindex [dict get $worst $bus] 0] slack]} {
                dict set worst $bus [list $end $pin]
            }
        }
        dict for {bus found} $worst {
            lassign $found end pin
            set direction [lindex $bus 0]
            # The first pin inside the strip going in, the last one coming out; at a top with the strip's
            # views, the strip's own pin.
            set boundary ""
            foreach point [$end points] {
                set in [expr {[strip_of [$point pin]] eq $name || [get_full_name [$point pin]] eq [get_full_name $pin]}]
                if {$direction eq "input" && $in} {
                    set boundary [$point arrival]
                    break
                }
                if {$direction eq "output" && $in} {
                    set boundary [$point arrival]
                }
            }
            if {$boundary eq ""} continue
            set at_pin [expr {$boundary - $mean}]
            if {$direction eq "input"} {
                set top_part $at_pin
                set strip_part [expr {[window $end] - $top_part - [$end slack]}]
            } else {
                set strip_part $at_pin
                set top_part [expr {[window $end] - $strip_part - [$end slack]}]
            }
            lappend lines [format "%s strip pin %s %-22s top %s ns, strip %s ns, slack %s ns, from %s to %s" $title $name $bus \
                [ns $top_part] [ns $strip_part] [ns [$end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}

set channel [open $record w]
foreach line $lines {
    puts $line
    puts $channel $line
}
puts $channel "$title: finished"
close $channel
