# Clock pins of the instances of the named masters.
proc clock_pins_of {masters pin} {
    set pins {}
    foreach master $masters {
        foreach inst [instances_of $master] {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
        }
    }
    return $pins
}

proc is_block_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Earliest, mean and latest arrival of each clock at its registers and at the macros' clock pins,
# midway between early and late, for each corner.
proc report_clock_arrivals {clocks} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock $clocks {
            set head "($clock ^) r "
            set times {registers {} macros {}}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
                set at [string first $head $text]
                if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                    dict lappend times [expr {[is_block_pin $pin] ? "macros" : "registers"}] [expr {($early + $late) / 2}]
                }
            }
            dict for {kind values} $times {
                if {![llength $values]} continue
                set values [lsort -real $values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts [format "clock %s at %s: %d %s, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
                    $clock $corner [llength $values] $kind [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
            }
        }
    }
}

# Mean arrival of a clock at the given clock pins, midway between early and late.
proc mean_arrival {clock pins corner} {
    set head "($clock ^) r "
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

# Clock pins of a clock's registers, outside macros.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![is_block_pin $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the registers that drive the given output ports.
proc output_register_clock_pins {ports} {
    set pins {}
    foreach start [get_fanin -to $ports -startpoints_only -flat] {
        if {[get_property $start direction] eq "input" && ![is_block_pin $start]} {
            lappend pins $start
        }
    }
    return $pins
}

# Clock pins of the registers that the given input ports drive.
proc input_register_clock_pins {ports} {
    set pins {}
    foreach end [get_fanout -from $ports -endpoints_only -flat] {
        set inst [$end instance]
        if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
            dict set pins [get_full_name $inst] [get_pins [get_full_name $inst]/CLK]
        }
    }
    return [dict values $pins]
}

# Clock pins of the registers of one clock that capture data launched by registers of another.
proc crossing_capture_pins {launch capture} {
    set captures {}
    foreach cell [all_registers -clock $capture -cells] {
        dict set captures [get_full_name $cell] 1
    }
    set pins {}
    foreach end [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat] {
        set name [get_full_name [$end instance]]
        if {[dict exists $captures $name]} {
            dict unset captures $name
            lappend pins [get_pins $name/CLK]
        }
    }
    return $pins
}

# Delays the tree of a clock at its port with a chain of buffers, one at a time, until its registers'
# mean arrival is later than the reference clock's mean arrival at the given pins by at least the lead,
# at every corner. A chain from an earlier call is taken out first. The estimate command times each
# step.
proc match_tree_latency {clock reference reference_pins lead buffer estimate} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    set earlier [get_cells -quiet ${clock}_delay_*]
    if {[llength $earlier]} {
        remove_buffers $earlier
        eval $estimate
    }
    set own_pins [register_clock_pins $clock]
    set port [[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    lassign [$port getFirstPinLocation] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set chain {}
    while {1} {
        set gaps [lmap corner $corners { expr {[mean_arrival $clock $own_pins $corner] - [mean_arrival $reference $reference_pins $corner]} }]
        set gap_text [join [lmap corner $corners gap $gaps { format "%s %.3f ns" $corner $gap }] ", "]
        puts "clock $clock: [llength $chain] delay buffers, later than $reference at the reference pins by $gap_text"
        if {[tcl::mathfunc::min {*}$gaps] >= $lead || [llength $chain] >= 40} break
        set index [llength $chain]
        lappend chain [insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location $location \
            -buffer_name ${clock}_delay_$index -net_name ${clock}_delay_$index]
        eval $estimate
    }
    if {[tcl::mathfunc::min {*}$gaps] < $lead} {
        error "clock $clock: 40 delay buffers leave it less than $lead ns later than $reference"
    }
    puts "clock $clock: [llength $chain] delay buffers at its port"
}

# Arrival of the clock at the clock pin of each block of the named master, midway between early and
# late, for each corner. The block's own registers come later by the latency that its view gives.
proc report_block_clock_pins {master pin} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach inst [instances_of $master] {
            set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $clock_pin]
            if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
                puts [format "clock %s at %s: %s/%s at %.3f ns" $clock $corner [$inst getName] $pin [expr {($early + $late) / 2}]]
            }
        }
    }
}
