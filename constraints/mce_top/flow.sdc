source constraints/mce_top/func.sdc

# Flow only. test_mode and scan_en are left free, so that placement and repair see the shift-mode reset bypass and
# build the scan_en tree to every scan flop and clock gate. Both are held still by the tester, so they get no
# external delay.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {test_mode scan_en}]
