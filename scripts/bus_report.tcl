source flow/common/session.tcl
set build_dir $::env(BUS_BUILD)
set database $build_dir/hawkfish/final.odb
read_liberty [view_file lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell]
read_db $database
set block [ord::get_db_block]

proc um {value} {
    format %.0f [ord::dbu_to_microns $value]
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# CELL CLASSES
# Buffers and inverters are the repeaters. Delay cells are buffers too, but are counted apart as hold repair.
set classes {}

proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::classes $name]} {
        set cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            set class macro
        } elseif {$cell eq ""} {
            set class other
        } elseif {[get_property $cell is_buffer]} {
            set class [expr {[string match *dly* $name] ? "delay" : "buffer"}]
        } elseif {[get_property $cell is_inverter]} {
            set class inverter
        } elseif {[get_property $cell is_sequential]} {
            set class register
        } else {
            set class logic
        }
        dict set ::classes $name $class
    }
    dict get $::classes $name
}

proc is_repeater {inst} {
    expr {[cell_class $inst] in {buffer inverter delay}}
}

# Synthesis names its cells _N_ inside their module; the layout flow names the cells it adds by purpose.
proc from_synthesis {inst} {
    regexp {(^|\.)_\d+_$} [$inst getName]
}

proc module_of {inst} {
    expr {[regexp {^([^.]+)\.} [$inst getName] -> module] ? $module : "top"}
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# CONNECTIVITY
# A pin is a pair of its kind (iterm or bterm) and the object.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Cells without an output, such as antenna diodes, are no loads.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [llength [signal_iterms [$iterm getInst] OUTPUT]]} {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list bterm $bterm]
        }
    }
    return $loads
}

proc pin_net {pin} {
    [lindex $pin 1] getNet
}

# A path is the pin at its far end past the repeaters, the repeaters and the nets on the way.
proc trace_back {pin} {
    set net [pin_net $pin]
    set repeaters {}
    set nets {}
    while {1} {
        lappend nets $net
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "iterm" || ![is_repeater [[lindex $driver 1] getInst]]} {
            return [list $driver $repeaters $nets]
        }
        set inst [[lindex $driver 1] getInst]
        lappend repeaters $inst
        set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    }
}

proc trace_forward {pin} {
    set paths {}
    set stack [list [list [pin_net $pin] {} {}]]
    while {[llength $stack]} {
        set stack [lassign $stack item]
        lassign $item net repeaters nets
        lappend nets $net
        set loads [loads_of $net]
        if {![llength $loads]} {
            lappend paths [list {} $repeaters $nets]
        }
        foreach load $loads {
            set inst [expr {[lindex $load 0] eq "iterm" ? [[lindex $load 1] getInst] : ""}]
            if {$inst ne "" && [is_repeater $inst]} {
                lappend stack [list [[lindex [signal_iterms $inst OUTPUT] 0] getNet] [concat $repeaters [list $inst]] $nets]
            } else {
                lappend paths [list $load $repeaters $nets]
            }
        }
    }
    return $paths
}

# Registers, ports and macro pins reached through logic, back to the drivers or forward to the loads.
proc cone_ends {inst direction} {
    set ends {}
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach iterm [signal_iterms $cell [expr {$direction eq "back" ? "INPUT" : "OUTPUT"}]] {
            set pins [expr {$direction eq "back" ? [list [driver_of [$iterm getNet]]] : [loads_of [$iterm getNet]]}]
            foreach pin $pins {
                if {[lindex $pin 0] ne "iterm"} {
                    lappend ends $pin
                    continue
                }
                set next [[lindex $pin 1] getInst]
                if {[cell_class $next] in {register macro}} {
                    lappend ends $pin
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $ends
}

# A register is named without its bit index, logic by its module.
proc end_label {pin} {
    lassign $pin kind object
    if {$kind eq ""} {
        return "no load"
    }
    if {$kind eq "bterm"} {
        return "port [regsub {\[\d+\]$} [$object getName] {}]"
    }
    set inst [$object getInst]
    set name [plain_name $inst]
    switch [cell_class $inst] {
        macro { return "$name pins" }
        register { return [regsub -all {\[\d+\]} [regsub {\$_.*$} $name {}] {}] }
        default { return "[module_of $inst] [cell_class $inst]" }
    }
}

proc tally {labels} {
    set counts {}
    foreach label $labels {
        dict incr counts $label
    }
    join [lmap {label count} $counts { expr {$count > 1 ? "$label x$count" : $label} }] ", "
}

proc describe_ends {pins direction} {
    set labels {}
    set cones {}
    foreach pin $pins {
        lappend labels [end_label $pin]
        lassign $pin kind object
        if {$kind eq "iterm" && [cell_class [$object getInst]] eq "logic"} {
            foreach end [cone_ends [$object getInst] $direction] {
                lappend cones [end_label $end]
            }
        }
    }
    set text [tally $labels]
    if {[llength $cones]} {
        append text " (through logic: [join [lsort -unique $cones] {, }])"
    }
    return $text
}

# SLICES AND CHANNELS
# A wire may enter a slice's outline as deep as the slice's signal pins reach. Deeper, it passes over the slice.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bin_slice"} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $slices]
set slice_master [[lindex $slices 0] getMaster]
set pin_depth 0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set depth [expr {min([$box xMax], [$slice_master getWidth] - [$box xMin], [$box yMax], [$slice_master getHeight] - [$box yMin])}]
            set pin_depth [expr {max($pin_depth, $depth)}]
        }
    }
}
set outlines {}
foreach slice $slices {
    set box [$slice getBBox]
    lappend outlines [list [plain_name $slice] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The columns west and east of the slices, and the channels north of, between and south of them.
set die [$block getDieArea]
set west_edge [[[lindex $slices 0] getBBox] xMin]
set east_edge [[[lindex $slices 0] getBBox] xMax]
set regions [list [list west [$die xMin] [$die yMin] $west_edge [$die yMax]] [list east $east_edge [$die yMin] [$die xMax] [$die yMax]]]
set channel "north of"
set channel_top [$die yMax]
foreach slice $slices {
    regexp {\[(\d+)} [$slice getName] -> q
    lappend regions [list "$channel $q" $west_edge [[$slice getBBox] yMax] $east_edge $channel_top]
    set channel "between $q and"
    set channel_top [[$slice getBBox] yMin]
}
lappend regions [list "south of $q" $west_edge [$die yMin] $east_edge $channel_top]

# ROUTED WIRES
# Wire length of a net by layer and by region along the wires' centre lines, and the deepest that any
# of its shapes, vias included, reaches into a slice outline.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set wire_cache {}

proc net_wires {net} {
    if {[dict exists $::wire_cache $net]} {
        return [dict get $::wire_cache $net]
    }
    set wires [dict create routed 0 layers {} regions {} depth 0 deepest {}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires routed 1
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            foreach outline $::outlines {
                lassign $outline name x0 y0 x1 y1
                set depth [expr {min(min([$shape xMax], $x1) - $x0, $x1 - max([$shape xMin], $x0), \
                    min([$shape yMax], $y1) - $y0, $y1 - max([$shape yMin], $y0))}]
                if {$depth > [dict get $wires depth]} {
                    dict set wires depth $depth
                    dict set wires deepest "$name $layer"
                }
            }
            if {[$shape isVia] || [$shapes isPatch]} continue
            dict update wires layers lengths {
                dict incr lengths $layer [$shape getLength]
            }
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
            set across [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
            set from [expr {($horizontal ? [$shape xMin] : [$shape yMin]) + $width / 2}]
            set to [expr {($horizontal ? [$shape xMax] : [$shape yMax]) - $width / 2}]
            foreach region $::regions {
                lassign $region name x0 y0 x1 y1
                lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high start end
                set length [expr {min($to, $end) - max($from, $start)}]
                if {$across >= $low && $across < $high && $length > 0} {
                    dict update wires regions lengths {
                        dict incr lengths $name $length
                    }
                }
            }
        }
    }
    dict set ::wire_cache $net $wires
    return $wires
}

# BUSES
# Each bus is a list of pins and a direction: back from the loads to their drivers, or forward from the drivers.
proc slice_pins {slice patterns} {
    set pins {}
    foreach iterm [$slice getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
                lappend pins [list iterm $iterm]
                break
            }
        }
    }
    return $pins
}

proc port_pins {patterns direction} {
    set pins {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend pins [list bterm $bterm]
                break
            }
        }
    }
    return $pins
}

set buses {}
foreach {group patterns} {hist {hist_valid hist_beat* hist_addr* hist_bins*} win win_* ctl ctl_* cfg cfg_*} {
    foreach slice $slices {
        regexp {\[(\d+)} [$slice getName] -> q
        lappend buses "${group}_* to slice $q" back [slice_pins $slice $patterns]
    }
}
foreach slice $slices {
    regexp {\[(\d+)} [$slice getName] -> q
    lappend buses "out_* from slice $q" forward [slice_pins $slice out_*]
}
lappend buses hist_in_* forward [port_pins hist_in_* INPUT]
lappend buses hist_out_* back [port_pins hist_out_* OUTPUT]
lappend buses "s_axi_* inputs" forward [port_pins s_axi_* INPUT]
lappend buses "s_axi_* outputs, irq" back [port_pins {s_axi_* irq} OUTPUT]
lappend buses scan_in forward [port_pins scan_in* INPUT]
lappend buses scan_out back [port_pins scan_out* OUTPUT]

# The registers east of the slices are sorted by the driver that they share with the slices' clock,
# reset and scan enable pins.
set shared_drivers {}
foreach {group pin} {clock clk reset rst_n scan_en scan_en} {
    set driver [lindex [trace_back [list iterm [[lindex $slices 0] findITerm $pin]]] 0]
    dict set shared_drivers $driver $group
}
set east_pins {clock {} reset {} scan_en {}}
foreach inst [$block getInsts] {
    if {[[$inst getBBox] xMin] < $east_edge || [cell_class $inst] ne "register"} continue
    foreach iterm [signal_iterms $inst INPUT] {
        set driver [lindex [trace_back [list iterm $iterm]] 0]
        if {[dict exists $shared_drivers $driver]} {
            dict lappend east_pins [dict get $shared_drivers $driver] [list iterm $iterm]
        }
    }
}
lappend buses "clk_core to east column" back [dict get $east_pins clock]
lappend buses "core reset to east column" back [dict get $east_pins reset]
lappend buses "scan_en to east column" back [dict get $east_pins scan_en]

# MEASURES
set ends_rows {}
set repeater_rows {}
set layer_rows {}
set region_rows {}
set depth_rows {}
foreach {name direction pins} $buses {
    if {![llength $pins]} {
        error "bus report: no pins for $name"
    }
    set paths {}
    foreach pin $pins {
        if {$direction eq "back"} {
            lappend paths [trace_back $pin]
        } else {
            lappend paths {*}[trace_forward $pin]
        }
    }

    set ends [lmap path $paths { lindex $path 0 }]
    set near [expr {$direction eq "back" ? [tally [lmap pin $pins { end_label $pin }]] : [describe_ends $pins back]}]
    set far [describe_ends $ends $direction]
    lappend ends_rows [list $name [llength $pins] {*}[expr {$direction eq "back" ? [list $far $near] : [list $near $far]}]]

    set counts {}
    set repeaters {}
    set delays {}
    set nets {}
    foreach path $paths {
        set count 0
        foreach cell [lindex $path 1] {
            if {[cell_class $cell] eq "delay"} {
                dict set delays $cell 1
            } else {
                dict set repeaters $cell 1
                incr count
            }
        }
        lappend counts $count
        foreach net [lindex $path 2] {
            dict set nets $net 1
        }
    }
    set synthesized 0
    set in_channels 0
    foreach cell [concat [dict keys $repeaters] [dict keys $delays]] {
        incr synthesized [from_synthesis $cell]
        incr in_channels [expr {[[$cell getBBox] xMin] >= $west_edge && [[$cell getBBox] xMax] <= $east_edge}]
    }
    lappend repeater_rows [list $name [llength $paths] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
        [dict size $repeaters] [dict size $delays] $synthesized $in_channels [dict size $nets]]

    set layer_lengths {}
    set region_lengths {}
    set unrouted 0
    set deepest {0 - -}
    foreach net [dict keys $nets] {
        set wires [net_wires $net]
        if {![dict get $wires routed]} {
            incr unrouted
        }
        dict for {layer length} [dict get $wires layers] {
            dict incr layer_lengths $layer $length
        }
        dict for {region length} [dict get $wires regions] {
            dict incr region_lengths $region $length
        }
        if {[dict get $wires depth] > [lindex $deepest 0]} {
            set deepest [list [dict get $wires depth] [plain_name $net] [dict get $wires deepest]]
        }
    }
    set total 0
    dict for {layer length} $layer_lengths {
        incr total $length
    }
    set row [list $name $unrouted [um $total]]
    foreach layer $layers {
        lappend row [um [expr {[dict exists $layer_lengths $layer] ? [dict get $layer_lengths $layer] : 0}]]
    }
    lappend layer_rows $row
    lappend depth_rows [list $name [format %.2f [ord::dbu_to_microns [lindex $deepest 0]]] {*}[lrange $deepest 1 end]]
    set row [list $name]
    foreach region $regions {
        set region_name [lindex $region 0]
        lappend row [um [expr {[dict exists $region_lengths $region_name] ? [dict get $region_lengths $region_name] : 0}]]
    }
    lappend region_rows $row
}

# Every routed signal net of the top, bus or not.
set signal_nets 0
set nets_over {}
set deepest {0 - -}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr signal_nets
    set wires [net_wires $net]
    if {[dict get $wires depth] > $pin_depth} {
        lappend nets_over [plain_name $net]
    }
    if {[dict get $wires depth] > [lindex $deepest 0]} {
        set deepest [list [dict get $wires depth] [plain_name $net] [dict get $wires deepest]]
    }
}

# REPORT
proc write_table {channel header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    foreach row [concat [list $header] $rows] {
        puts $channel [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    puts $channel ""
}

set report [open $::env(BUS_REPORT) w]
puts $report "Buses of [$block getName] in $database"
puts $report ""
puts $report "ENDS"
write_table $report {bus bits from to} $ends_rows
puts $report "REPEATERS PER PATH"
puts $report "Each repeater and delay cell is counted once per bus. Of these, synthesis made some, and some stand in the channels."
write_table $report {bus paths min max repeaters "delay cells" "of synthesis" "in channels" nets} $repeater_rows
puts $report "WIRE LENGTH BY LAYER (um)"
write_table $report [concat {bus unrouted total} $layers] $layer_rows
puts $report "WIRE LENGTH BY REGION (um)"
write_table $report [concat bus [lmap region $regions { lindex $region 0 }]] $region_rows
puts $report "DEPTH INSIDE SLICE OUTLINES"
puts $report [format "The slices' signal pins reach %.2f um inside the outline; a wire deeper than that passes over the slice." \
    [ord::dbu_to_microns $pin_depth]]
write_table $report {bus "deepest (um)" net "slice and layer"} $depth_rows
puts $report [string trimright "Routed signal nets of the top: $signal_nets, of which over a slice: [llength $nets_over] [join [lrange $nets_over 0 19]]"]
puts $report [format "Deepest signal shape of the top inside a slice outline: %.2f um, net %s, %s" \
    [ord::dbu_to_microns [lindex $deepest 0]] [lindex $deepest 1] [lindex $deepest 2]]
close $report
puts "bus report: [expr {[llength $buses] / 3}] buses, [llength $nets_over] nets over slices"
