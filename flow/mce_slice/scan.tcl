source flow/mce_slice/libraries.tcl

read_db $build/floorplan.odb
read_sdc constraints/mce_slice/flow.sdc

# every flop to its scan twin
# scan_replace crashes on IHP once the power grid is built, so it runs ahead of it.
scan_replace

# Every scan enable that the RTL left open goes to scan_en. The clock gates' test enables are already there.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
  $pin connect $scan_enable
  incr flops
}
puts "scan enable joined to $flops flops"

write_db $build/scan.odb
