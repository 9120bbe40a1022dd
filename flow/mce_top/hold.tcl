source flow/mce_top/common.tcl
set corner $::env(TOP_HOLD_CORNER)
read_views $corner
read_db $build/$::env(TOP_HOLD_FROM).odb
set_flow_rc
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# hold at one corner
# Hold is repaired with 100 ps to spare. 30 ps was found to leave nothing at sign-off, and with 50 ps top run 3
# passed sign-off but missed hold by 22 ps in flat timing, on the stream and scan inputs: their budgets count from
# the mean clock arrival over every register, and flat, with the slices' registers counted, that mean lies earlier
# than at the top alone.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
write_db $build/$::env(TOP_HOLD_TO).odb
report_stage_timing hold_$corner
