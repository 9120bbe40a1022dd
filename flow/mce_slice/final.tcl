source flow/mce_slice/libraries.tcl

read_db $build/eco_slew.odb
set_flow_rc

# Plain fill only, because the kit's decap cells break M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# no gate left within the antenna margin, where one is set
set margin [antenna_margin]
if {$margin > 0} {
  set near [gates_near_antenna_limit $build/reports/final_antennas_margin.rpt $margin]
  if {[llength $near]} { error "final: gates within $margin% of their antenna limit: $near" }
  puts "final: no gate within $margin% of its antenna limit"
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
read_flow_spef $build/final.spef
report_design_area
foreach corner $corners {
  puts "final, $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
