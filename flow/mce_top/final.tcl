source flow/mce_top/common.tcl
read_stage eco {slow fast}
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

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_balance $build/reports/final_balance.txt
report_stage_timing final
