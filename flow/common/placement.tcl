# Joins the tie cells that repair_tie_fanout left, one for each load, into groups of up to
# $fanout loads that lie within $span um of the group's first tie, along rows of $span um. Each
# group keeps its first tie cell. Ties that drive a port or more than one load stay as they are.
# The joined nets are marked dont_touch, because design repair would give each pin its own tie
# cell again.
proc merge_tie_cells {master port fanout span} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $span]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ties [list $row $key $x $inst $net]
    }
    # lsort is stable, so rows keep their order along x
    set ties [lsort -integer -index 1 $ties]
    set ties [lsort -integer -index 0 $ties]

    set kept 0
    set removed 0
    set joined {}
    set group {}
    foreach tie $ties {
        lassign $tie row key x inst net
        lassign [lindex $group 0] first_row first_key first_x keeper keeper_net
        if {[llength $group] && [llength $group] < $fanout && $row == $first_row && abs($x - $first_x) <= $band} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $keeper_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict set joined $keeper_net 1
            incr removed
            lappend group $tie
        } else {
            set group [list $tie]
            incr kept
        }
    }
    foreach net [dict keys $joined] {
        $net setDoNotTouch 1
    }
    puts "ties: $master, $kept kept, $removed joined into them"
}
