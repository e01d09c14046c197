# Scan twins of the kit's flip-flops; their other pins carry the same names.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replaces each flip-flop outside the skipped instances by its scan twin, with the scan enable on SCE.
proc swap_scan_flops {enable_port {skip {}}} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master] || [$inst getName] in $skip} continue
        set name [$inst getName]
        set group [$inst getGroup]
        $inst rename "${name}__plain"
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_twins $master]] $name]
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flip-flops swapped for scan flip-flops"
    return $count
}

proc scan_flops {} {
    set twins [dict values $::scan_twins]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $twins} {
            lappend found $inst
        }
    }
    return $found
}

proc scan_flops_of_clock {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set names [get_full_name $cell] 1
    }
    set found {}
    foreach inst [scan_flops] {
        if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flip-flops in columns of the given width from west to east, up one column and down the next.
proc snake_order {insts column_width} {
    set width [ord::microns_to_dbu $column_width]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {$x / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Splits ordered flip-flops into parts of nearly equal length.
proc split_evenly {insts parts} {
    set count [llength $insts]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend result [lrange $insts [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
    return $result
}

proc driven_by_tie {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A synchronizer's first stage: its D is tied, or it samples a reset input in a reset synchronizer.
proc first_stage {inst} {
    if {[driven_by_tie $inst D]} { return 1 }
    return [regexp {_reset\.clocked\\?\[0\\?\]} [$inst getName]]
}

# Joins the flip-flops from the scan input port to the scan output port, in the order given.
proc stitch_chain {index insts} {
    if {![llength $insts]} {
        error "scan: chain $index has no flip-flops"
    }
    # No chain ends on a synchronizer's first stage.
    for {set moved 0} {$moved < [llength $insts] && [first_stage [lindex $insts end]]} {incr moved} {
        set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL"} {
        remove_lone_drivers $old
    }
    puts "scan: chain $index holds [llength $insts] flip-flops"
}

# Removes the tie cells and buffers that drove a replaced scan output and now drive nothing.
set scan_removed_cells 0

proc remove_lone_drivers {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $driver
            incr ::scan_removed_cells
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr ::scan_removed_cells
            if {$input ne "NULL"} {
                remove_lone_drivers $input
            }
        }
    }
}

# Fails where a scan flip-flop is left out of the chains.
proc check_chains {} {
    set open 0
    foreach inst [scan_flops] {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open
        }
    }
    if {$open} {
        error "scan: $open scan flip-flops are on no chain"
    }
    puts "scan: $::scan_removed_cells tie cells and buffers of the replaced scan outputs removed"
}
