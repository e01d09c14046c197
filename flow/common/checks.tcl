# Stops the run where the constraints leave a port or endpoint untimed. Asynchronous inputs, which
# a delay limit binds in place of an input delay, are the only inputs allowed to go without one.
proc check_constraints {{asynchronous {}}} {
    with_output_to_variable report { check_setup -verbose }
    set open {}
    set excused 0
    foreach line [split $report "\n"] {
        set item [string trim $line]
        if {$item eq "" || [string match {\[*} $item]} continue
        if {[string match "Warning:*" $line]} {
            set excused [string match "*input ports missing set_input_delay*" $line]
            if {!$excused} {
                lappend open $line
            }
        } elseif {!$excused || $item ni $asynchronous} {
            lappend open $line
        }
    }
    if {[llength $open]} {
        puts [join $open "\n"]
        error "constraints: check_setup is not clean"
    }
}

# Stops the run where a macro lies off the die or the grid, overlaps another or has the wrong orientation.
proc check_macros {orientations} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [[ord::get_db_block] getDieArea]
    set boxes {}
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {![$inst isPlaced]} { lappend faults "$name is not placed" }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} { lappend faults "$name is off the manufacturing grid" }
        set wanted [dict get $orientations [$master getName]]
        if {[$inst getOrient] ni $wanted} { lappend faults "$name is [$inst getOrient], not $wanted" }
        foreach {other x2 y2 x3 y3} $boxes {
            if {$x0 < $x3 && $x2 < $x1 && $y0 < $y3 && $y2 < $y1} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# Stops the run where a supply pin of any instance is left off its net.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are unconnected"
    }
}

# Stops the run where a supply net is not whole, from its pins to every cell on a row.
proc check_supplies {} {
    check_supply_pins
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Stops the run ahead of detailed routing where setup or hold misses by more than the given slack,
# since the router cannot win that back and takes the longest of all steps.
proc stop_if_missed {limit} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "before detailed routing: setup worst slack %.3f ns, hold worst slack %.3f ns" $setup $hold]
    if {$setup < -$limit || $hold < -$limit} {
        error "timing: missed by more than $limit ns on global routes, not worth a detailed route"
    }
}

# Stops the run where the routed design misses setup or hold on its extracted wires.
proc stop_if_routed_missed {} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup < 0.0 || $hold < 0.0} {
        error [format "timing: the routed design misses, setup %.3f ns, hold %.3f ns" $setup $hold]
    }
}
