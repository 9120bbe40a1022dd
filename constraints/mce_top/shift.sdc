# the grade's period and the figures that follow from it
source constraints/grade.tcl

source /opt/signoff/sdc.tcl

# shift mode, with the root mux on scan_clk and scan_en left free so that its paths from the pin are timed
set_case_analysis 1 [get_ports test_mode]

# scan_clk
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan pins
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_pin_shift_budget $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_pin_shift_budget $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $scan_outputs

# functional pins, held and strobed by the tester like the scan pins
set held_inputs [get_ports {in_valid in_first in_last in_data[*] s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}[at_mean_arrival scan_clk] -max $scan_pin_shift_budget $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $held_inputs
set strobed_outputs [get_ports {out_valid out_first out_data[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_pin_shift_budget $strobed_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $strobed_outputs

# axi_clk_out
# While shifting, axi_clk_out carries scan_clk through the AXI clock gate, whose test enable is on. The tester strobes
# it with the other outputs, 20 ns before the next rising edge, where it must read low, so both edges of scan_clk are
# timed to the pin as data against that strobe.
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_pin_shift_budget [get_ports axi_clk_out]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports axi_clk_out]

# resets
set reset_pins [get_ports {core_rst_n axi_aresetn}]
# In test mode every reset is taken straight from its pin through the bypass muxes. The pins are asynchronous to
# scan_clk, so they get a bound of one core_clk period instead of a clocked check, and no hold check.
set_max_delay $reset_max_delay -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
