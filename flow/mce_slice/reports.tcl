source flow/mce_slice/libraries.tcl

read_db $build/place.odb
read_sdc constraints/mce_slice/func.sdc
set_flow_rc
estimate_parasitics -placement
file mkdir $build/reports $build/images

# placed timing, functional mode, slow corner
utl::redirectFileBegin $build/reports/place_timing.rpt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew}
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/place_area.rpt
report_design_area
utl::redirectFileEnd

# congestion from a trial global route, with the adjustments that the router will use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeFileBegin $build/reports/place_congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd

save_image -width 900 $build/images/place.png
