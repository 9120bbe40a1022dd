source flow/mce_slice/libraries.tcl

read_db $build/pdn.odb
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc
# the platform's dont-use list; the RTL's own clock gates stay as instantiated
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Global routing leaves Metal2 most crowded on this kit, and the placer reads the same adjustments.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Of the densities 0.45, 0.60 and 0.70, the highest gave the least wire and the best TNS, with no overflow.
global_placement -timing_driven -density 0.70
write_db $build/global_place.odb

set scan_chains 4
set synchronizer_pattern *sync*
source flow/mce_slice/stitch.tcl

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# placed timing
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_tns

write_db $build/place.odb
