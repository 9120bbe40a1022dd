source flow/mce_top/common.tcl
set corner $::env(TOP_HOLD_CORNER)
read_views $corner
read_db $build/$::env(TOP_HOLD_FROM).odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# hold at one corner
# Hold is repaired with 50 ps to spare, since 30 ps was found to leave nothing at sign-off.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
write_db $build/$::env(TOP_HOLD_TO).odb
report_stage_timing hold_$corner
