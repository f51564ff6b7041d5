# Ports, margins and derates common to every mode, sourced after the clocks

# clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data[*] out_keep[*] out_first out_last}]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# ingress, against clk
set ingress_inputs [get_ports {in_valid in_data[*] in_keep[*] in_first in_last in_ctx[*]}]
set_input_delay {*}$core_clock -max 3.4 $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports in_ready]

# egress, against clk
set egress_outputs [get_ports {out_valid out_data[*] out_keep[*] out_first out_last}]
set_input_delay {*}$core_clock -max 4.3 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 4.3 $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs

# register interface, against axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_clock -max 7.7 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# scan and test, a quarter of the period of the chain's clock
set core_scan [expr {0.25 * [get_property [get_clocks clk] period]}]
set axi_scan [expr {0.25 * [get_property [get_clocks axi_clk] period]}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_clock -max $axi_scan [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max $axi_scan [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets assert asynchronously and are released through a reset_sync in
# each domain; rst_n also reaches csr through the two synchronizing flops of
# u_csr_reset. Their ports get a bound of one core cycle and no hold check.
set_max_delay 8.55 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
