# Joins the cells' and the SRAMs' supply pins to VDD and VSS.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Metal5 straps across the Metal4 supply pins of each SRAM, joined up to the TopMetal1 straps above.
proc sram_grid {name masters} {
    define_pdn_grid -macro -name $name -cells $masters -grid_over_boundary -halo {0 0 0 0}
    add_pdn_stripe -grid $name -layer Metal5 -width 2.4 -pitch 12.0 -offset 6.0
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
