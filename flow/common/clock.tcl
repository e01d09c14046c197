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

# Mean arrival of a clock at its registers, outside macros, midway between early and late.
proc mean_register_arrival {clock corner} {
    set head "($clock ^) r "
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_block_pin $pin]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

# Delays the tree of a clock at its port with a chain of buffers, one at a time, for as long as that
# brings its registers' mean arrival nearer to the reference clock's at every corner. A chain from an
# earlier call is taken out first. The estimate command times each step.
proc match_tree_latency {clock reference buffer estimate} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    set earlier [get_cells -quiet ${clock}_delay_*]
    if {[llength $earlier]} {
        remove_buffers $earlier
        eval $estimate
    }
    set port [[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    lassign [$port getFirstPinLocation] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set chain {}
    set worst Inf
    while {1} {
        set gaps [lmap corner $corners { expr {[mean_register_arrival $reference $corner] - [mean_register_arrival $clock $corner]} }]
        set miss [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
        if {$miss >= $worst} {
            remove_buffers [list [lindex $chain end]]
            set chain [lrange $chain 0 end-1]
            eval $estimate
            break
        }
        set worst $miss
        set gap_text [join [lmap corner $corners gap $gaps { format "%s %.3f ns" $corner $gap }] ", "]
        puts "clock $clock: [llength $chain] delay buffers, later than $reference by $gap_text"
        set index [llength $chain]
        lappend chain [insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location $location \
            -buffer_name ${clock}_delay_$index -net_name ${clock}_delay_$index]
        eval $estimate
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
