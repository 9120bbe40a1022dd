source flow/mce_slice/libraries.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/mce_slice/func.sdc
set_flow_rc
read_flow_spef $build/final.spef
file mkdir $build/reports $build/images

# routed timing, functional mode
utl::redirectFileBegin $build/reports/final_timing.rpt
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_clock_skew

# macro clock tap and the hold left at the macro inputs
source flow/mce_slice/macro_tap.tcl
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == input"]
foreach corner $corners {
  macro_tap $corner 1
  report_checks -path_delay min -to $macro_pins -scenes $corner -format end -group_path_count 3
}
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/final_area.rpt
report_design_area
utl::redirectFileEnd

save_image -width 900 $build/images/final.png
