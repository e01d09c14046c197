proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Places the instances west to east from x, with their lower edges at y.
proc place_macro_row {insts x y gap orientation} {
    foreach inst $insts {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [expr {$orientation in {R90 R270 MXR90 MYR90} ? [$master getHeight] : [$master getWidth]}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {[snap [expr {$x + $width + $gap + 0.479}] 0.48]}]
    }
}

# Holds the cells whose names match the patterns inside the boxes; other cells may share them.
proc guide_cells {name patterns boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "floorplan: $count cells held in region $name"
}

# Drops the guide regions once global placement has used them. The legalizer keeps every cell outside
# a group out of a region, so repair and clock tree buffers would otherwise stand at its border.
proc release_guides {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        puts "floorplan: region [$region getName] released"
        odb::dbRegion_destroy $region
    }
}

# Keeps a band at the SRAM's pin edge, beyond its keep-out, half free for the hold delay cells of its inputs.
proc keep_pin_room {inst halo band} {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    switch [$inst getOrient] {
        R0 { create_blockage -region [list $x0 [expr {$y0 - $halo - $band}] $x1 [expr {$y0 - $halo}]] -max_density 50 }
        MX { create_blockage -region [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $band}]] -max_density 50 }
        default { error "pin room: no rule for [$inst getName] in [$inst getOrient]" }
    }
}

# Ports of a bus in bit order, scalars as they come.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend group [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 [lsort -index 1 $group]] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Spreads the ports evenly along one edge between two coordinates, on tracks of the layer.
proc place_edge_pins {names edge layer from to} {
    set die [ord::get_die_area]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set index 0
    foreach name $names {
        set along [expr {[snap [expr {$from + $index * $step}] $pitch]}]
        switch $edge {
            west { set location [list [lindex $die 0] $along] }
            east { set location [list [lindex $die 2] $along] }
            south { set location [list $along [lindex $die 1]] }
            north { set location [list $along [lindex $die 3]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
