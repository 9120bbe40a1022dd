# the grade's period and the figures that follow from it
source constraints/grade.tcl

source /opt/signoff/sdc.tcl

# functional mode, with the root mux on clk and no scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period $core_period [get_ports clk]

# axi_clk
set axi_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" u_axi_clock_gate.*]
set axi_gate_out [get_pins -of_objects $axi_gate -filter "direction == output"]
# The gate passes every second core_clk pulse, rising at edge 1, falling at edge 2 and rising again at edge 5, so the
# duty cycle is 25%.
# It is combinational so that its latency follows the clock through CLK to GCLK only. Traced through the divider flop
# that drives GATE, the late latency reads about 1 ns too long.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} -combinational $axi_gate_out

# axi_clk_out, forwarded to the AXI4-Lite master
create_generated_clock -name axi_clk_out -source $axi_gate_out -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
# write_timing_model counts an input's driving cell into every arc, so the abstract views leave the drivers out.
if {![info exists ::top_abstract_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# beamformer stream
set stream_in [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.5 $stream_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $stream_in

# scan-converter stream
set stream_out [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 4.3 $stream_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $stream_out

# AXI4-Lite, against axi_clk_out at its pin
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock axi_clk_out -max 7.8 $axi_in
set_input_delay -clock axi_clk_out -min 0.0 $axi_in
set_output_delay -clock axi_clk_out -max 7.8 $axi_out
set_output_delay -clock axi_clk_out -min 0.0 $axi_out

# scan pins, static in this mode
# They are timed as ordinary core_clk ports with half a period each way, so that the chain ends near the pins stay
# checked without a false path on them.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_pin_budget $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max $scan_pin_budget $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_outputs

# resets
set reset_pins [get_ports {core_rst_n axi_aresetn}]
# Both reset pins are asynchronous to every clock and enter through two-flop synchronizers, so their paths get a
# bound of one core_clk period from the pin instead of a clocked check, and no hold check. In release 1.4 the AXI
# reset pin also gates s_axi_bvalid and s_axi_rvalid, so that both fall with the pin. That path takes the same bound,
# which leaves 0.88 ns from pin to pin after the 7.8 ns output budget.
set_max_delay $reset_max_delay -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
