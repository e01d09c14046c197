source flow/common/session.tcl
set build_dir $::env(FLAT_BUILD)
set spef_dir $::env(FLAT_SPEF_DIR)
set corners {slow fast}
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# VIEWS AND NETLISTS
lassign [sram_views {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}] macro_lefs macro_libs
read_timing_views $corners $macro_libs
# The strip's build folder and the top's constraints name the speed grade.
set slice_dir [expr {[info exists ::env(FLAT_SLICE_DIR)] ? $::env(FLAT_SLICE_DIR) : "bin_slice"}]
set sdc_name [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "hawkfish"}]
read_verilog $build_dir/$slice_dir/final.v
read_verilog $build_dir/$::env(FLAT_TOP_DIR)/final.v
if {![link_design -hier -no_black_boxes hawkfish]} {
    error "flat timing: a cell of the netlists is in no Liberty file"
}
set slices [get_cells -filter "ref_name == bin_slice" *]
if {[llength $slices] != 4} {
    error "flat timing: [llength $slices] strips placed, not 4"
}

# PARASITICS
# Max RC at the slow corner, min RC at the fast one, one file a level and corner.
foreach corner $corners {
    read_spef -corner $corner $spef_dir/hawkfish_$corner.spef
    foreach slice $slices {
        read_spef -corner $corner -path [get_full_name $slice] $spef_dir/bin_slice_$corner.spef
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${sdc_name}_func.sdc
set_propagated_clock [all_clocks]
if {$::env(FLAT_FAULT) ne ""} {
    source $::env(FLAT_FAULT)
}

# ANNOTATION
# A driver whose output joins no net has nothing to annotate and is only listed.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split [string trim $text] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        fail "unparsed line of the annotation report: $line"
    } elseif {[llength [get_nets -quiet -of_objects [get_pins $name]]]} {
        fail "net of $name has no parasitics"
    } else {
        puts "note: $name drives no net"
    }
}

# SLACK
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side -scene $corner]
        set total [total_negative_slack -$side -scene $corner]
        set negative [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]]
        set end [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        puts [format "flat %s at %s: worst slack %.3f ns, total negative slack %.3f ns, %d negative endpoints, from %s to %s" $check $corner \
            $worst $total $negative [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$worst < 0.0} {
            fail "$check slack at $corner is negative"
        }
    }
}

# The register's clock arrival at the corner, late or early, from the timer's report.
proc clock_arrival {pin corner side} {
    set register [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    if {[llength $register] != 1} {
        fail "[get_full_name $pin] is on no register"
        return ---
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $register]
    set found ---
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
            fail "unparsed line of the arrival report: $line"
        } elseif {$edge eq "^" && [string is double -strict $early]} {
            set found [format %.3f [expr {$side eq "max" ? $late : $early}]]
        }
    }
    return $found
}

# STRIP BOUNDARIES
# The chain ports join the top's scan ports with no register between, so their paths count in the
# totals above and are left out here. Launch arrivals are the register's own, capture arrivals the path's.
foreach slice $slices {
    set name [get_full_name $slice]
    array set pins {into {} out_of {}}
    foreach pin [get_pins -of_objects $slice] {
        if {![string match */scan_* [get_full_name $pin]]} {
            lappend pins([expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]) $pin
        }
    }
    foreach direction {into out_of} {
        foreach corner $corners {
            foreach {check side} {setup max hold min} {
                set ends [find_timing_paths -through $pins($direction) -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    fail "no $check path crosses $direction $name at $corner"
                    continue
                }
                set end [lindex $ends 0]
                set start [get_property $end startpoint]
                puts [format "boundary %s %s %s at %s: slack %s ns, clock %s ns at %s, %s ns at %s" \
                    [string map {_ " "} $direction] $name $check $corner [ns [$end slack]] \
                    [clock_arrival $start $corner $side] [get_full_name $start] \
                    [ns [$end target_clk_delay]] [get_full_name [get_property $end endpoint]]]
                if {[$end slack] < 0.0} {
                    fail "$check path $direction $name is negative at $corner"
                }
            }
        }
    }
}

# CLOCK CROSSINGS
# The two clocks are timed together. The worst slack of each direction bounds the skew that the chip
# may leave between the clock ports.
set axi_registers [all_registers -clock clk_axi -cells]
set core_registers [all_registers -clock clk_core -cells]
foreach corner $corners {
    foreach {from to name} [list $axi_registers $core_registers "clk_axi to clk_core" $core_registers $axi_registers "clk_core to clk_axi"] {
        foreach {check side} {setup max hold min} {
            set end [lindex [find_timing_paths -from $from -to $to -path_delay $side -scenes $corner -sort_by_slack] 0]
            if {$end eq ""} {
                fail "no $check path from $name at $corner"
                continue
            }
            puts [format "crossing %s %s at %s: slack %s ns" $name $check $corner [ns [$end slack]]]
        }
    }
}

if {$failures} {
    puts "FLAT TIMING FAIL: $failures faults"
    exit 1
}
puts "FLAT TIMING PASS"
