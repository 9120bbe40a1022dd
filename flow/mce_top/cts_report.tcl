source flow/mce_top/common.tcl
set corner $::env(TOP_REPORT_CORNER)
read_stage cts $corner
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$corner eq "slow"} {
  write_def $build/cts.def
  report_cell_counts $build/reports/cts_cells.txt
}
report_clock_balance $build/reports/cts_balance_$corner.txt
report_stage_timing cts_$corner
