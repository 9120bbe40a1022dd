source flow/mce_top/common.tcl
set corner $::env(TOP_REPORT_CORNER)
read_stage final $corner
read_flow_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
report_clock_balance $build/reports/final_balance_$corner.txt
report_stage_timing final_$corner
