set targets {
    bin_slice {
        die {3000.0 419.58}
        macros {RM_IHPSG13_1P_512x64_c2_bm_bist {count 3 orientation R0 edge north}}
        halo {4.8 3.78}
        pin_room 50
        sides {input west output east}
        signal_layers {Metal2 Metal3 Metal4 Metal5}
        supply_layer TopMetal1
        max_utilization 70.0
        scan_chains 2
        spare_clusters 46
    }
    hawkfish {
        die {3600.0 1800.0}
        flat_utilization {52.0 1.0}
        macros {
            RM_IHPSG13_1P_512x16_c2_bm_bist {count 4 orientation {R0 MX} edge west}
            bin_slice {count 4 orientation R0 channel 35.0}
        }
        halo {4.8 3.78}
        pin_room 50
        sides {
            input {west {clk_core rst_core_n hist_in_*} south {clk_axi rst_axi_n s_axi_* scan_* test_mode}}
            output {east {hist_out_*} south {s_axi_* irq scan_*}}
        }
        signal_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
        supply_layer TopMetal2
        max_utilization 70.0
        scan_chains 4
        spare_clusters 53
    }
}

set spare_kinds {nand2 nor2 inv buf mux2 a21o flop tielo tiehi}

set block_name $::env(CHECK_BLOCK)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
    source $::env(CHECK_FAULT)
}
set target [dict get $targets $block_name]
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# OUTLINE
set die [box_um [$block getDieArea]]
lassign [dict get $target die] width height
if {abs([lindex $die 2] - $width) > 0.5 || abs([lindex $die 3] - $height) > 0.5} {
    fault "die is [lindex $die 2] x [lindex $die 3] um, not $width x $height"
}
set core [box_um [$block getCoreArea]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
dict for {master wanted} [dict get $target macros] {
    set insts [expr {[dict exists $macros $master] ? [dict get $macros $master] : {}}]
    if {[llength $insts] != [dict get $wanted count]} {
        fault "$master: [llength $insts] placed, not [dict get $wanted count]"
    }
    foreach inst $insts {
        set name [$inst getName]
        if {[$inst getOrient] ni [dict get $wanted orientation]} {
            fault "$name is [$inst getOrient], not [dict get $wanted orientation], so its pins do not face the logic"
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
            fault "$name lies outside the core"
        }
        if {[dict exists $wanted edge]} {
            switch [dict get $wanted edge] {
                north { set gap [expr {[lindex $core 3] - $y1}] }
                west { set gap [expr {$x0 - [lindex $core 0]}] }
            }
            if {$gap > 10.0} {
                fault [format "%s stands %.2f um off the %s core edge" $name $gap [dict get $wanted edge]]
            }
        }
    }
    if {[dict exists $wanted channel]} {
        set rows [lsort -real -index 2 [lmap inst $insts { concat [list $inst] [box_um [$inst getBBox]] }]]
        foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
            set channel [expr {[lindex $upper 2] - [lindex $lower 4]}]
            if {$channel <= 0.0 || $channel > [dict get $wanted channel]} {
                fault [format "channel of %.2f um between %s and %s" $channel [[lindex $lower 0] getName] [[lindex $upper 0] getName]]
            }
            if {abs([lindex $upper 1] - [lindex $lower 1]) > 0.01} {
                fault "[[lindex $upper 0] getName] and [[lindex $lower 0] getName] are not stacked in one column"
            }
        }
        puts "channels between $master: [expr {[llength $insts] - 1}] checked"
        foreach inst $insts {
            lassign [box_um [$inst getBBox]] x0 y0
            set rows [expr {($y0 - [lindex $core 1]) / 3.78}]
            set sites [expr {($x0 - [lindex $core 0]) / 0.48}]
            if {abs($rows - round($rows)) > 0.001 || abs($sites - round($sites)) > 0.001} {
                fault [format "%s stands off the row and site grid at (%.2f, %.2f)" [$inst getName] $x0 $y0]
            }
        }
    }
}

# KEEP-OUTS
lassign [dict get $target halo] halo_x halo_y
set crowded 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    foreach {name insts} $macros {
        foreach macro $insts {
            lassign [box_um [$macro getBBox]] m0 n0 m1 n1
            if {$x1 > $m0 - $halo_x + 0.01 && $x0 < $m1 + $halo_x - 0.01 && $y1 > $n0 - $halo_y + 0.01 && $y0 < $n1 + $halo_y - 0.01} {
                incr crowded
                if {$crowded <= 5} { fault "row [$row getName] enters the keep-out of [$macro getName]" }
            }
        }
    }
}
if {$crowded > 5} {
    fault "[expr {$crowded - 5}] more rows enter macro keep-outs"
}
foreach {name insts} $macros {
    if {[string match RM_* $name]} {
        foreach macro $insts {
            set room 0
            lassign [box_um [$macro getBBox]] m0 n0 m1 n1
            foreach blockage [$block getBlockages] {
                lassign [box_um [$blockage getBBox]] b0 c0 b1 c1
                set density [$blockage getMaxDensity]
                set touches [expr {[$macro getOrient] eq "MX" ? abs($c0 - $n1 - $halo_y) < 1.0 : abs($n0 - $halo_y - $c1) < 1.0}]
                if {$density > 0 && $density <= [dict get $target pin_room] && $touches} { set room 1 }
            }
            if {!$room} { fault "no room is kept for delay cells at the pins of [$macro getName]" }
        }
    }
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach {name insts} $macros {
    foreach macro $insts {
        lassign [box_um [$macro getBBox]] m0 n0 m1 n1
        set macro_area [expr {$macro_area + ($m1 - $m0 + 2 * $halo_x) * ($n1 - $n0 + 2 * $halo_y)}]
    }
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.1f%% of the core outside macros and keep-outs (%.0f um2 of cells)" $utilization $cell_area]
if {$utilization > [dict get $target max_utilization]} {
    fault [format "utilization %.1f%% is over %.1f%%" $utilization [dict get $target max_utilization]]
}

# FLAT STARTING UTILIZATION
# Cells and SRAMs of both levels over the top's core, on the synthesized netlists. The partition's
# area comes from its synthesis; the top's own cells are those of its floorplan database.
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "placed"}]
if {[dict exists $target flat_utilization] && $stage eq "placed"} {
    puts "flat starting utilization: judged on the floorplan database only"
} elseif {[dict exists $target flat_utilization]} {
    if {![info exists ::env(CHECK_PARTITION_AREA)] || ![string is double -strict $::env(CHECK_PARTITION_AREA)]} {
        error "flat starting utilization: no partition area given"
    }
    lassign [dict get $target flat_utilization] wanted tolerance
    set partitions 0
    set own_macros 0.0
    foreach {name insts} $macros {
        foreach macro $insts {
            if {![string match RM_* $name]} {
                incr partitions
            } else {
                set own_macros [expr {$own_macros + [um [[$macro getMaster] getWidth]] * [um [[$macro getMaster] getHeight]]}]
            }
        }
    }
    set flat_area [expr {$cell_area + $own_macros + $partitions * $::env(CHECK_PARTITION_AREA)}]
    set flat [expr {100.0 * $flat_area / $core_area}]
    puts [format "flat starting utilization: %.1f%% (%.0f um2 of cells and SRAMs in %.0f um2 of core, %d partitions)" $flat $flat_area $core_area $partitions]
    if {abs($flat - $wanted) > $tolerance} {
        fault [format "flat starting utilization %.1f%% is not within %.1f points of %.1f%%" $flat $tolerance $wanted]
    }
}

# ROUTING LAYERS
set top_layer [lindex [dict get $target signal_layers] end]
set wanted_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $wanted_level} {
    fault "signal routing ends on level [$block getMaxRoutingLayer], not on $top_layer"
}

# REGIONS
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { box_um $box }]
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set inside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach box $boxes {
            lassign $box b0 c0 b1 c1
            if {$x >= $b0 && $x < $b1 && $y >= $c0 && $y < $c1} {
                set inside [expr {$inside + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    set share [expr {100.0 * $inside / $area}]
    puts [format "region %s: %.1f%% of %.0f um2 taken by cells" [$region getName] $share $area]
    if {$share > [dict get $target max_utilization]} {
        fault [format "region %s is %.1f%% full" [$region getName] $share]
    }
}

# PINS
proc side_of {bterm die} {
    set box [$bterm getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    lassign $die d0 e0 d1 e1
    if {$x0 <= $d0 + 0.5} { return west }
    if {$x1 >= $d1 - 0.5} { return east }
    if {$y0 <= $e0 + 0.5} { return south }
    if {$y1 >= $e1 - 0.5} { return north }
    return inside
}
set signal_layers [dict get $target signal_layers]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                    fault "supply pin $name lies on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        fault "port $name is not placed"
        continue
    }
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni $signal_layers} {
        fault "port $name lies on $layer, outside the signal layers"
    }
    set direction [string tolower [$bterm getIoType]]
    set side [side_of $bterm $die]
    set wanted [dict get $target sides $direction]
    if {[llength $wanted] == 1} {
        set allowed [list $wanted]
    } else {
        set allowed {}
        dict for {edge patterns} $wanted {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { lappend allowed $edge }
            }
        }
    }
    if {$side ni $allowed} {
        incr wrong
        if {$wrong <= 5} { fault "port $name is on the $side edge, not $allowed" }
    }
}
if {$wrong > 5} {
    fault "[expr {$wrong - 5}] more ports are on the wrong edge"
}

# SCAN
# Chains are stitched after the first global placement, so the floorplan database has none yet.
if {$stage eq "floorplan"} {
    puts "scan: not judged before the chains are stitched"
} else {
    # The net that drives a pin, followed back through buffers and pairs of inverters. The scan
    # enable reaches the east column through some 33 repeaters.
    proc source_net {net} {
        set inverted 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        expr {$inverted ? "NULL" : $net}
    }

    set plain 0
    set scan 0
    set off_chain 0
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dfrbp* $master]} { incr plain }
        if {[string match spare_* [$inst getName]] && [string match sg13g2_sdfrbp* $master]} {
            incr off_chain
        } elseif {[string match sg13g2_sdfrbp* $master]} {
            incr scan
            if {[source_net [[$inst findITerm SCE] getNet]] ne $enable} { fault "[$inst getName] does not take scan_en" }
            if {[[$inst findITerm SCD] getNet] eq "NULL"} { fault "[$inst getName] is on no chain" }
        }
    }
    if {$plain} {
        fault "$plain flip-flops have no scan"
    }
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set net [source_net $net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} { incr chains }
        }
    }
    puts "scan: $scan scan flip-flops, $chains chains end on a scan flip-flop"
    if {$off_chain} {
        puts "scan: $off_chain spare flip-flops stay off the chains, their scan enable tied low, because the chains are stitched before the spares are placed"
    }
    if {$chains != [dict get $target scan_chains]} {
        fault "$chains chains are stitched, not [dict get $target scan_chains]"
    }
}

# SPARES
# Spare cells are placed with the legal placement. Where the database should hold them, every cluster
# has each kind, its gates and ties are dont_touch, and each input is held by a tie cell of at most
# eight loads, or for the flip-flop's clock, by the clock.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+)_(\d+)_(\w+)$} [$inst getName] -> region index kind]} {
        dict set spares ${region}_$index $kind $inst
    }
}
set counts {}
dict for {cluster cells} $spares {
    dict for {kind inst} $cells {
        dict incr counts $kind
    }
}
if {[dict size $spares]} {
    puts "spares: [dict size $spares] clusters, [tcl::mathop::+ {*}[dict values $counts]] cells ([join [lmap {kind count} $counts { list $kind $count }] {, }])"
} else {
    puts "spares: none"
}
# A spare that an ECO has taken into use drives a net, and the spare rules no longer hold for it.
proc spare_in_use {inst} {
    set ::in_use_nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ::in_use_nets [[$iterm getNet] getName]
        }
    }
    return [llength $::in_use_nets]
}

if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    if {[dict size $spares] != [dict get $target spare_clusters]} {
        fault "[dict size $spares] spare clusters are placed, not [dict get $target spare_clusters]"
    }
    set open 0
    set loose {}
    dict for {cluster cells} $spares {
        foreach kind $spare_kinds {
            if {![dict exists $cells $kind]} {
                fault "spare cluster $cluster has no $kind"
            }
        }
        dict for {kind inst} $cells {
            if {![string match tie* $kind] && [spare_in_use $inst]} {
                puts "spare in use: [$inst getName] drives [join $in_use_nets {, }]"
                continue
            }
            if {$kind eq "flop" && [$inst isDoNotTouch]} {
                fault "[$inst getName] is dont_touch, which stops the clock tree"
            } elseif {$kind ne "flop" && ![$inst isDoNotTouch]} {
                fault "[$inst getName] is not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net eq "NULL"} {
                    incr open
                    if {$open <= 5} { fault "[$inst getName]/$pin is floating" }
                    continue
                }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
                }
                if {$kind eq "flop" && $pin eq "CLK"} {
                    if {$driver eq "" && ![llength [$net getBTerms]]} { fault "[$inst getName]/CLK is on [$net getName], which nothing drives" }
                } elseif {![string match sg13g2_tie* $driver]} {
                    incr open
                    if {$open <= 5} { fault "[$inst getName]/$pin is on [$net getName], which no tie cell holds" }
                } elseif {![$net isDoNotTouch]} {
                    if {![dict exists $loose [$net getName]]} { fault "[$net getName] is not dont_touch" }
                    dict set loose [$net getName] 1
                } elseif {[llength [$net getITerms]] - 1 > 8} {
                    fault "[$net getName] holds [expr {[llength [$net getITerms]] - 1}] spare pins, over 8"
                }
            }
        }
    }
    if {$open > 5} {
        fault "[expr {$open - 5}] more spare inputs are not tied"
    }
}

if {[llength $faults]} {
    puts "floorplan check of $block_name: [llength $faults] faults"
    exit 1
}
puts "floorplan check of $block_name: pass"
