# The database that an ECO round starts from. The sign-off's parasitics describe the released
# database, so a round that reads them starts from final, and a build's round from the route stage.
proc eco_base {} {
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
        return final
    }
    return 7_route
}

# The parasitics of an ECO round. A round on a released database takes the sign-off's own files from
# ECO_PARASITICS (slow_*, typ_* and fast_*.spef), so that it repairs what the sign-off saw. Without
# it the routed wires are extracted with the same rules and corner factors.
proc read_eco_parasitics {spef} {
    if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) eq ""} {
        read_extracted_wires $spef
        return
    }
    foreach corner $::corners {
        set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $files] != 1} {
            error "ECO parasitics: expected one ${corner}_*.spef in $::env(ECO_PARASITICS), found [llength $files]"
        }
        set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$options [lindex $files 0]
    }
    puts "parasitics: the sign-off's files from $::env(ECO_PARASITICS)"
}

# What each cell and net is before the edits: master and place of each cell, and length, shape count
# and bounding box of each net's wire.
# Cells that hold repair put in, as two lists: delay cells and buffers that it names hold, to take
# out; and port buffers that it turned into delay cells, to size back to the buffer that buffer_ports
# puts in, since every port needs its buffer. Spares stay.
proc hold_padding_cells {} {
    set padding {}
    set ports {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        set delay [string match sg13g2_dlygate* [[$inst getMaster] getName]]
        if {!$delay && ![string match hold* [lindex [split $name .] end]]} continue
        set at_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
                set at_port 1
            }
        }
        if {!$at_port} {
            lappend padding $name
        } elseif {$delay} {
            lappend ports $name
        }
    }
    return [list $padding $ports]
}

proc layout_snapshot {} {
    set cells {}
    set wires {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        dict set wires [$net getName] [wire_digest $net]
    }
    return [list $cells $wires]
}

proc wire_digest {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cells of the start that kept master and place are LOCKED while the changed ones are legalized, so
# that detailed placement moves only new and resized cells. Fillers are not in the start.
proc lock_unchanged_cells {snapshot} {
    set cells [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Legalizes the new and resized cells around the locked rest.
proc place_changed_cells {snapshot} {
    set locked [lock_unchanged_cells $snapshot]
    detailed_placement
    unlock_cells $locked
}

# Cells added, removed, resized and moved, and nets whose wiring changed, against a snapshot. Filler
# cells are left out of the counts.
proc report_eco_changes {snapshot file} {
    lassign $snapshot cells wires
    set block [ord::get_db_block]
    set counts {added 0 removed 0 resized 0 moved 0 rerouted 0}
    set seen {}
    set lines {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} continue
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $cells $name]} {
            dict incr counts added
            lappend lines "added $name $master"
            continue
        }
        lassign [dict get $cells $name] old_master old_location old_orient
        if {$old_master ne $master} {
            dict incr counts resized
            lappend lines "resized $name $old_master $master"
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            dict incr counts moved
            lappend lines "moved $name"
        }
    }
    dict for {name entry} $cells {
        if {[string match sg13g2_fill_* [lindex $entry 0]] || [dict exists $seen $name]} continue
        dict incr counts removed
        lappend lines "removed $name [lindex $entry 0]"
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set before [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}]
        if {$before ne [wire_digest $net]} {
            dict incr counts rerouted
            lappend lines "rerouted $name"
        }
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
        [dict get $counts moved] [dict get $counts rerouted]]
    return $counts
}

# Slack at each corner, for the record of a round.
proc report_eco_slack {label} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts [format "eco %s at %s: setup %.3f ns, hold %.3f ns" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
}

# Detailed routing of the changed nets, then antenna repair and routing again while the check
# finds violations on rerouted long nets, three rounds at most. The router's own antenna cure is
# left out: on a loaded routed database it judged untouched nets by their old global routes and
# moved a seed SRAM's output net onto other layers, 100 fF against its limit of 64 fF. Diodes cure
# what the check finds on the detailed wires instead.
proc route_changed_nets {snapshot report_prefix} {
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $report_prefix.drc -verbose 1 -skip_antennas
    foreach round {1 2 3} {
        set violations [check_antennas -report_file $report_prefix.antenna.rpt]
        puts "eco: antenna check round $round, $violations nets in violation"
        if {$violations == 0} {
            return
        }
        remove_fillers
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 30
        place_changed_cells $snapshot
        global_route -end_incremental
        filler_placement $fillers
        global_connect
        check_placement
        detailed_route -output_drc $report_prefix.drc -verbose 1 -skip_antennas
    }
    error "eco: antenna violations remain after three rounds of repair"
}
