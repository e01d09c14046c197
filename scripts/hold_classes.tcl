# Sorts the hold cells of a routed level by the path that they pad, from where the path starts to
# where it ends, and reports the worst hold path of each class at each corner.
set repair_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(CHECK_BLOCK)/setup.tcl
load_stage final
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set block_db [ord::get_db_block]

# PIN CLASSES
# Registers are named by the clock that reaches them where a level has more than one.
set register_clock {}
if {[llength [all_clocks]] > 1} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach cell [all_registers -clock $name -cells] {
            dict set register_clock [get_full_name $cell] $name
        }
    }
}

proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::register_clock $name]} {
        return "register [dict get $::register_clock $name]"
    }
    return register
}
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match RM_IHPSG13* [$master getName]]} {
        return "sram [string map {A_DIN data A_BM data A_ADDR address} [regsub {\[.*} $pin {}]]"
    }
    if {[$master isBlock]} {
        return "slice input"
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        return [register_name $inst]
    }
    return logic
}

proc is_hold_cell {inst} {
    string match hold* [$inst getName]
}

# Follows a net through hold cells to the pins that it finally loads.
proc final_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_cell $inst]} {
            lappend loads {*}[final_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

proc first_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "input port"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_cell $inst]} {
            return [first_driver [[$inst findITerm A] getNet]]
        }
        set master [$inst getMaster]
        if {[string match RM_IHPSG13* [$master getName]]} { return "sram output" }
        if {[$master isBlock]} { return "slice output" }
        if {[string match sg13g2_*df* [$master getName]]} { return [register_name $inst] }
        if {[string match sg13g2_buf* [$master getName]]} {
            return [first_driver [[$inst findITerm A] getNet]]
        }
        return logic
    }
    return unknown
}

# HOLD CELLS BY CLASS
set counts {}
set ends {}
foreach inst [$block_db getInsts] {
    if {![is_hold_cell $inst]} continue
    set input_net [[$inst findITerm A] getNet]
    set start [first_driver $input_net]
    foreach load [final_loads [[$inst findITerm X] getNet]] {
        if {[string match *dbBTerm* $load]} {
            set end "output port"
            set pin [$load getName]
        } else {
            set end [pin_class $load]
            set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        set class "$start -> $end"
        dict incr counts $class
        dict lappend ends $class $pin
        break
    }
}
set total 0
dict for {class count} $counts {
    puts [format "hold cells: %5d  %s" $count $class]
    incr total $count
}
puts "hold cells: $total in all"

# WORST PATH OF EACH CLASS
file mkdir $build_dir/reports
set report $build_dir/reports/hold_classes.rpt
file delete $report
dict for {class pins} $ends {
    set worst Inf
    set worst_pin ""
    foreach pin [lsort -unique $pins] {
        set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
        set slack [get_property $object slack_min]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    puts [format "hold class %-36s worst slack %.3f ns at %s" $class $worst $worst_pin]
    foreach corner $corners {
        report_checks -path_delay min -scene $corner -to $worst_pin -format full_clock_expanded >> $report
    }
}
