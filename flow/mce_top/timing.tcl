source flow/mce_top/common.tcl
read_stage stitch
set mode $::env(TOP_MODE)
read_sdc constraints/mce_top/$mode.sdc
estimate_parasitics -placement

set report $build/reports/placed_$mode.rpt
report_clock_properties > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

set summary [open $build/reports/placed_summary_$mode.txt w]
puts $summary "mode $mode"
puts $summary "corner slow_1p08V_125C"
puts $summary "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "endpoints_failing [sta::endpoint_violation_count max]"

# Before the tree, axi_clk_out as shift-mode data sees the whole unbuffered clock net, so the rest is reported apart.
set worst_data ""
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  if {[get_full_name [get_property $path endpoint]] eq "axi_clk_out"} continue
  set worst_data [format %.3f [get_property $path slack]]
  break
}
puts $summary "setup_wns_ns_without_axi_clk_out $worst_data"
close $summary
puts [exec cat $build/reports/placed_summary_$mode.txt]
