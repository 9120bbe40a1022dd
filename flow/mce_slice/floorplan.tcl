source flow/mce_slice/libraries.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $build/synth/1_synth.v
link_design mce_slice
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc

set db [ord::get_db]
set block [ord::get_db_block]

proc report_cells {block title} {
  set cells 0
  set buffers 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set name [$master getName]
    if {[regexp {^sg13g2_buf_} $name]} { incr buffers }
    if {[regexp {^sg13g2_s?df} $name]} { incr flops }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts [format "%s: %d cells, %d without buffers, %d flops, %.0f um2" $title $cells [expr {$cells - $buffers}] $flops $area]
}

# synthesis buffers and ties
report_cells $block "synthesized"
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers
report_cells $block "buffers removed"

# outline
# The width is the macro row: three macros of 685.49 um, two 14.4 um gaps and 7.2 um at either end, 2,100 um on the
# site grid. The height comes from 52% utilization, counted as cells and macros over the core on the final
# placement. Scan replacement adds the scan twins' extra area. Placement repair brings back part of the buffers
# that synthesis had, and the clock tree, timing repair, port buffers and the delay cells for the SRAM input hold
# add the rest. Slice run 6 ended at 464,156 um2 of cells for 408,492 um2 of buffer-free logic with scan, 13.6% over
# it, and at 49.3% on a core sized with 25%, so
#   core height = (3 x 150,650 um2 + (logic + scan) x 1.13) / 0.52 / 2,100 um
# With 374,000 um2 of logic and 37,000 um2 of scan, that is 222 rows or 839 um. The chip floorplan holds that outline
# for every speed grade, so the core stays at 222 rows and the height that the netlist would ask for is reported.
# The core starts one row above the die's south edge, so that the rails and straps that end on the core edge stay
# inside the die, while the macros sit flush with the die edge.
set core_rows 222
set utilization 0.52
set growth 1.13
set gap 14.4
set edge 7.2
set side_margin 4.8
set north_margin 7.56
set south_margin 3.78
foreach library [$db getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set macro_master [$db findMaster $sram]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]

set macro_area 0.0
set logic_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin]} {
    set twin [$db findMaster $twin]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}
set core_width [expr {ceil((3 * $macro_width + 2 * $gap + 2 * $edge) / $site_width) * $site_width}]
if {[info exists ::env(SLICE_CORE_WIDTH)] && $::env(SLICE_CORE_WIDTH) ne ""} { set core_width $::env(SLICE_CORE_WIDTH) }
set core_area [expr {($macro_area + ($logic_area + $scan_area) * $growth) / $utilization}]
set core_height [expr {double($core_rows) * $row_height}]
puts [format "outline: macros %.0f um2, logic %.0f um2, scan %.0f um2, core %.2f x %.2f um, %d rows for 52%%" \
  $macro_area $logic_area $scan_area $core_width $core_height \
  [expr {int(ceil($core_area / $core_width / $row_height))}]]

set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$south_margin + $core_height + $north_margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $south_margin [expr {$side_margin + $core_width}] [expr {$south_margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if {[info exists ::env(SLICE_MACROS)] && $::env(SLICE_MACROS) ne ""} {
  source $::env(SLICE_MACROS)
} else {
  # macro row on the south edge, pins up toward the spine
  set x [expr {$side_margin + $edge}]
  foreach wrapper {u_ref u_acc_i u_acc_q} {
    set macro [get_cells -filter "ref_name == $sram" ${wrapper}?u_macro]
    if {[llength $macro] != 1} { error "no single $sram under $wrapper" }
    set inst [$block findInst [get_full_name $macro]]
    $inst setOrient MX
    $inst setLocation [expr {round($x * 1000)}] 0
    $inst setPlacementStatus FIRM
    set x [expr {ceil(($x + $macro_width + $gap) / $site_width) * $site_width}]
  }

  # No rows beside or between the macros, and a 10 um channel above their pin edge for the pin escapes.
  cut_rows -halo_width_x $gap -halo_width_y 10.0
}

# pins
proc place_edge_pins {ports edge first step} {
  set die [[ord::get_db_block] getDieArea]
  set right [expr {[$die xMax] / 1000.0}]
  set top [expr {[$die yMax] / 1000.0}]
  set position $first
  foreach port $ports {
    switch $edge {
      west { set location [list 0.5 $position]; set layer Metal3; set size {1.0 0.3} }
      east { set location [list [expr {$right - 0.5}] $position]; set layer Metal3; set size {1.0 0.3} }
      north { set location [list $position [expr {$top - 0.5}]]; set layer Metal4; set size {0.3 1.0} }
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      lappend ports [get_ports $name]
    }
  }
  return $ports
}

# Voxels enter on the west edge and leave on the east edge, starting 20 um below the spine corner, every sixth
# horizontal track. The other pins sit in the middle of the spine edge, every sixth vertical track, with clk alone
# in the middle and 10 um clear on either side of it.
set corner_y [expr {floor(($die_height - 20.0) / 0.42) * 0.42}]
place_edge_pins [ports_in_order {vin_valid vin_first vin_last vin_flush vin_addr* vin_data*}] west $corner_y -2.52
place_edge_pins [ports_in_order {vout_valid vout_first vout_data*}] east $corner_y -2.52

set spine_west [ports_in_order {scan_in* scan_en test_mode bist_en bist_read bist_write bist_data bist_addr*}]
if {![info exists spine_east_ports]} { set spine_east_ports {rst_n idle bist_fail* scan_out*} }
set spine_east [ports_in_order $spine_east_ports]
set middle [expr {round($die_width / 2 / 0.48) * 0.48}]
place_edge_pins [get_ports clk] north $middle 0
place_edge_pins $spine_west north [expr {$middle - 10.08 - ([llength $spine_west] - 1) * 2.88}] 2.88
place_edge_pins $spine_east north [expr {$middle + 10.08}] 2.88
if {[llength [info procs place_added_pins]]} { place_added_pins }

report_design_area
write_db $build/floorplan.odb
