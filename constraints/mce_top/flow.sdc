source constraints/mce_top/func.sdc

# Flow only. test_mode and scan_en are left free, so that placement and repair see the shift-mode reset bypass and
# build the scan_en tree to every scan flop and clock gate. Both are held still by the tester, so they get no
# external delay.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {test_mode scan_en}]

# The derivative gates BVALID and RVALID with test_mode, which holds them open in shift. test_mode is a constant in
# every sign-off mode, and its pin under the channel is 2 mm from those outputs, so the flow does not time it there.
if {[info exists ::env(TOP_PIN_GATES)] && $::env(TOP_PIN_GATES) ne ""} {
  set_false_path -from [get_ports test_mode] -to [get_ports $::env(TOP_PIN_GATES)]
}
