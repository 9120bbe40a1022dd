# the grade's period and the figures that follow from it
source constraints/grade.tcl

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# at-speed MBIST runs with test_mode low, as in function
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift
set_case_analysis 0 [get_ports scan_en]
# the controller holds bist_en high for the whole run, so the collars select the macros' BIST ports
set_case_analysis 1 [get_ports bist_en]

set port_clocks core_clk
source constraints/mce_slice/interface.sdc

# scan ports, quiet outside shift
set_input_delay {*}$outside -max $slice_budget(scan) [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $slice_budget(scan) [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
