# the grade's period and the figures that follow from it
source constraints/grade.tcl

create_clock -name core_clk -period $core_period [get_ports clk]
set port_clocks core_clk

# The top's root mux passes either clock to clk, never both. The flow times both at once, with test_mode and
# scan_en free, so that shift paths get the same repair as functional ones. A timing view of the block is written
# with core_clk alone, because its arcs belong to the pin clk and one clock gives each of them once.
if {![info exists ::slice_abstract_view]} {
  create_clock -name scan_clk -period $scan_clk_period -add [get_ports clk]
  set_clock_groups -physically_exclusive -group core_clk -group scan_clk
  lappend port_clocks scan_clk
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/mce_slice/interface.sdc

# scan ports in each mode
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $slice_budget(scan) [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $slice_budget(scan) [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {"scan_clk" in $port_clocks} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -add_delay -max $slice_budget(shift) [get_ports {scan_in* scan_en}]
  set_input_delay {*}$outside -add_delay -min 0.0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$outside -add_delay -max $slice_budget(shift) [get_ports scan_out*]
  set_output_delay {*}$outside -add_delay -min 0.0 [get_ports scan_out*]
}
