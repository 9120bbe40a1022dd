source flow/mce_slice/libraries.tcl

read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 -verbose 1

# Diodes after routing cost another detailed route, so one round is allowed.
set margin [antenna_margin]
if {$margin > 0} {
  set repair [llength [gates_near_antenna_limit $build/reports/route_antennas_margin.rpt $margin]]
  set margin_option [list -ratio_margin $margin]
} else {
  set repair [check_antennas]
  set margin_option {}
}
if {$repair} {
  repair_antennas sg13g2_antennanp -iterations 3 {*}$margin_option
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets left"
}

write_db $build/route.odb

# parasitics for the hold and slew repair that follows, written after the database because extraction drops the
# router's patches
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
