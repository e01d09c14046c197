# Deliberate floorplan faults: one SRAM turned so that its pins face the die edge, and one output moved to the input edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}
set bterm [$block findBTerm out_valid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal3] 0 100000 400 100200
}
