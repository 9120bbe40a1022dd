set level $::env(ECO_LEVEL)
if {$level eq "slice"} {
  source flow/mce_slice/libraries.tcl
} else {
  source flow/mce_top/common.tcl
  read_views slow
}
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)
read_db $out/routed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# wires that the router wrote anew where they lay, as restore_list.py found them, take their release 1.0 form
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base/final.odb
set base_block [[$base_db getChip] getBlock]
set restore_nets {}
source $out/restore.tcl
foreach name $restore_nets {
  set net [$block findNet $name]
  set base_net [$base_block findNet $name]
  if {$net eq "NULL" || $base_net eq "NULL" || [$base_net getWire] eq "NULL"} { error "finish: no wire of $name to restore" }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$base_net getWire]
}
puts "finish: [llength $restore_nets] wires in their release 1.0 form"
odb::dbDatabase_destroy $base_db
if {![design_is_routed]} { error "finish: unrouted nets left" }

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
if {$level eq "top"} {
  write_verilog -include_pwr_gnd $out/final_pg.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $out/final.spef
} else {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/final.spef

  set ::clock_tree_built 1
  read_sdc constraints/mce_slice/flow.sdc
  read_spef $out/final.spef
  report_design_area
  foreach corner $corners {
    puts "final, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
}
