# Deliberate spare faults: one cluster without its MUX2, one spare input left open and one spare flip-flop under dont_touch.
set block [ord::get_db_block]
set mux [$block findInst spare_lanes_0_mux2]
set nand [$block findInst spare_write_0_nand2]
set nets [lmap name {spare_lanes_0_low spare_lanes_0_high spare_write_0_low} { $block findNet $name }]
foreach item [concat $mux $nand $nets] {
    $item setDoNotTouch 0
}
odb::dbInst_destroy $mux
[$nand findITerm B] disconnect
foreach item [concat $nand $nets] {
    $item setDoNotTouch 1
}
[$block findInst spare_control_0_flop] setDoNotTouch 1
