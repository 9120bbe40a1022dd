source flow/mce_top/common.tcl
read_stage eco_budget slow
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]

check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/final_antennas.rpt

write_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
report_cell_counts $build/reports/final_cells.txt

# extraction, timed one corner a session in final_report.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
