# Kinds of spare cell in every cluster, by the suffix of their names.
set spare_kinds {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_2
    buf sg13g2_buf_2
    mux2 sg13g2_mux2_1
    a21o sg13g2_a21o_1
    flop sg13g2_sdfrbp_1
}

# Tie cells with their nets and the inputs they hold, eight on each. The flip-flop's scan enable is
# held low and its reset released. A net must not take its tie cell's name, since the two share one
# name space in the Verilog netlist.
set spare_ties {
    tielo {sg13g2_tielo L_LO low {nand2 {A B} nor2 {A B} mux2 {A0 A1} flop {SCE D}}}
    tiehi {sg13g2_tiehi L_HI high {inv A buf A mux2 S a21o {A1 A2 B1} flop {RESET_B SCD}}}
}

# Rows of a cluster from south to north, each from west to east
set spare_rows {
    {flop}
    {tielo nand2 nor2 inv buf}
    {mux2 a21o tiehi}
}

# A cluster's centre lies within this reach of every point of its tile.
set spare_reach 100.0
set spare_clusters {}

# Rows of the core across the point x, from south to north.
proc rows_across {x} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend found [list [$box yMin] $row]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Whether a placement blockage lies across the rows from the lower to the upper one, between x0 and x1.
proc blocked {lower upper x0 x1} {
    set y0 [[$lower getBBox] yMin]
    set y1 [[$upper getBBox] yMax]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $y1 && $y0 < [$box yMax] && [$box xMin] < $x1 && $x0 < [$box xMax]} {
            return 1
        }
    }
    return 0
}

proc row_width {kinds cells} {
    set width 0
    foreach kind $kinds {
        incr width [[[dict get $cells $kind] getMaster] getWidth]
    }
    return $width
}

# Places one cluster on legal sites around (x, y) in microns, in the row that holds y and the rows
# below and above it, and fixes it there, so that legalization moves the cells around it instead.
# Left movable, single spares in the lanes' dense band were pushed 35 um out of their cluster.
# The legalizer refuses fixed cells under a placement blockage, and movable clusters in
# the seed SRAMs' shared bands were pushed up to 150 um out of them. Where the pin room at the SRAMs
# covers those rows, the cluster takes the nearest free row in a single line.
# The gates, the ties and their nets are dont_touch, so that repair neither sizes, buffers nor
# removes them. The flip-flop stays free, because the tree builder must move its clock pin onto a
# leaf and stops on a dont_touch sink.
proc place_spare_cluster {name x y clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    dict for {kind master} $::spare_kinds {
        dict set cells $kind [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    }
    dict for {tie spec} $::spare_ties {
        lassign $spec master port level loads
        set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_$tie]
        dict set cells $tie $cell
        set net [odb::dbNet_create $block ${name}_$level]
        [$cell findITerm $port] connect $net
        dict for {kind pins} $loads {
            foreach pin $pins {
                [[dict get $cells $kind] findITerm $pin] connect $net
            }
        }
        $net setDoNotTouch 1
    }
    [[dict get $cells flop] findITerm CLK] connect $clock_net

    # ROWS
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set rows [rows_across $centre_x]
    set middle [lsearch -exact [lmap row $rows { expr {[[$row getBBox] yMin] <= $centre_y && $centre_y < [[$row getBBox] yMax]} }] 1]
    set first [expr {$middle - [llength $::spare_rows] / 2}]
    if {$middle < 0 || $first < 0 || $first + [llength $::spare_rows] > [llength $rows]} {
        error "spares: no rows for cluster $name at ($x, $y)"
    }
    set layout $::spare_rows
    set used_rows [lrange $rows $first [expr {$first + [llength $layout] - 1}]]
    set half [expr {[tcl::mathfunc::max {*}[lmap kinds $layout { row_width $kinds $cells }]] / 2}]
    if {[blocked [lindex $used_rows 0] [lindex $used_rows end] [expr {$centre_x - $half}] [expr {$centre_x + $half}]]} {
        set layout [list [concat {*}$::spare_rows]]
        set half [expr {[row_width [lindex $layout 0] $cells] / 2}]
        set used_rows {}
        foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
            set row [lindex $rows [expr {$middle + $offset}]]
            if {$row ne "" && ![blocked $row $row [expr {$centre_x - $half}] [expr {$centre_x + $half}]]} {
                set used_rows [list $row]
                break
            }
        }
        if {![llength $used_rows]} {
            error "spares: no row free of blockages for cluster $name at ($x, $y)"
        }
    }
    foreach kinds $layout row $used_rows {
        set width [row_width $kinds $cells]
        set site [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set cell_x [expr {$row_x + ($centre_x - $width / 2 - $row_x) / $site * $site}]
        foreach kind $kinds {
            set cell [dict get $cells $kind]
            $cell setOrient [$row getOrient]
            $cell setLocation $cell_x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            incr cell_x [[$cell getMaster] getWidth]
        }
    }

    dict for {kind cell} $cells {
        $cell setDoNotTouch [expr {$kind ne "flop"}]
    }
    lappend ::spare_clusters $name
}

# Cuts the box into the fewest equal tiles whose centres lie within the reach of every point of
# their tile, and places a cluster at each centre. Clusters are numbered along the region.
proc place_spare_region {region box clock_net} {
    set reach $::spare_reach
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set columns 1} {$columns <= 1000} {incr columns} {
        set half [expr {$width / $columns / 2.0}]
        if {$half >= $reach} continue
        set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($reach ** 2 - $half ** 2)) - 1e-6)))}]
        if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
        if {[llength $best] && $columns > [lindex $best 0] * [lindex $best 1]} break
    }
    lassign $best columns rows
    set index [llength [lsearch -all $::spare_clusters spare_${region}_*]]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
            place_spare_cluster spare_${region}_$index $x $y $clock_net
            incr index
        }
    }
    puts [format "spares: region %s, %.0f x %.0f um, %d x %d clusters" $region $width $height $columns $rows]
}

proc report_spares {} {
    set cells [expr {[llength $::spare_clusters] * ([dict size $::spare_kinds] + [dict size $::spare_ties])}]
    puts "spares: [llength $::spare_clusters] clusters, $cells cells"
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
