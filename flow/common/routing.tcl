# Global routing room by layer: Metal2 carries most pin access, so it keeps more room. Metal3 keeps
# less: at 0.5 the lanes band under the strip's eastern SRAM showed some 1,700 gcell edges over
# capacity, all with free tracks, and the reroute after each repair led the kernel's broadcast nets
# round them and added up to 1.8 ns.
proc set_routing_room {top_layer} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4-$top_layer 0.15
}

# Puts a diode beside each input port, where the wires of the level above join the block. The
# abstract then gives these pins diffusion area, so that no wire at that level can break the
# antenna rule on the gates inside.
proc protect_input_ports {diode_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$bterm getFirstPinLocation] found x y
        set diode [odb::dbInst_create $block $master port_diode_[incr count]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
    }
    puts "antennas: $count diodes at the input ports"
}

# Closes a session of route edits, times the design on its global routes and opens the next session.
proc refresh_global_routes {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
