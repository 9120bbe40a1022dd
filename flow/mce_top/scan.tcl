source flow/mce_top/common.tcl
read_stage floorplan

# scan twins of every top flop, before the grid, since scan_replace crashes on IHP once the grid is built
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flops replaced, SCE on scan_en"

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { error "flop [$inst getName] was not replaced" }
}

write_stage scan
report_cell_counts $build/reports/scan_cells.txt
