# LOADS
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# HISTOGRAM INPUT
set_input_delay {*}$core_outside -max 3.5 [get_ports hist_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports hist_in_*]

# HISTOGRAM OUTPUT
set_output_delay {*}$core_outside -max 4.3 [get_ports hist_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports hist_out_*]

# AXI4-LITE AND INTERRUPT
# Address bits 1:0 drive nothing. Their delay counts from the clock's edge, because an input that
# drives nothing and counts from a reference pin is taken for an unconstrained endpoint.
set axi_unused {s_axi_awaddr[1] s_axi_awaddr[0] s_axi_araddr[1] s_axi_araddr[0]}
set axi_inputs {}
foreach port [get_ports -filter "direction == input" s_axi_*] {
    if {[get_full_name $port] ni $axi_unused} {
        lappend axi_inputs $port
    }
}
set axi_unused [get_ports $axi_unused]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$axi_outside -max 9.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay -clock clk_axi -max 9.5 $axi_unused
set_input_delay -clock clk_axi -min 0.0 $axi_unused
set_output_delay {*}$axi_outside -max 9.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# TEST PORTS
# Chain 11 holds the AXI domain and shifts on clk_axi, every other chain on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 3.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
