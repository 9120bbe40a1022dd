# the grade's period and the figures that follow from it
source constraints/grade.tcl

create_clock -name scan_clk -period $scan_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test_mode is high through shift, and the collars hold the macros in BIST mode with every enable low
set_case_analysis 1 [get_ports test_mode]

set port_clocks scan_clk
source constraints/mce_slice/interface.sdc

# The top's scan pins are timed at 20 ns, and up to 5 ns of buffered wire to and from the slice give 25 ns.
# scan_en has no case analysis here, so its path to every scan flop and clock gate is timed from the pin.
set_input_delay {*}$outside -max $slice_budget(shift) [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $slice_budget(shift) [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
