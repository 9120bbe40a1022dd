source flow/mce_top/common.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/mce_slice.lef
read_views
read_verilog $build/synth/1_synth.v
link_design mce_top
set_flow_rc
read_sdc constraints/mce_top/func.sdc
suppress_message PPL 70

# synthesis buffers and ties
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers

# outline from the slice abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster mce_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set west_margin 60.0
set channel 40.0
set spine 250.0
set edge_margin [expr {10 * $row_height}]

proc snap {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }

set west_x $west_margin
set east_x [snap [expr {$west_x + $slice_width + $channel}] $site_width]
set south_y $edge_margin
set north_y [snap [expr {$south_y + $slice_height + $spine + $row_height - 0.01}] $row_height]
set die_width [snap [expr {$east_x + $slice_width + $edge_margin + $site_width}] $site_width]
set die_height [snap [expr {$north_y + $slice_height + $edge_margin + $row_height}] $row_height]
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
puts "floorplan: die $die_width x $die_height, slice $slice_width x $slice_height"
puts "floorplan: spine y $spine_bottom to $spine_top, channel x [expr {$west_x + $slice_width}] to $east_x"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# slices by lane, the northern pair mirrored so that each spine-facing edge meets the spine
set placements [list \
  u_slice0 $west_x $south_y R0 \
  u_slice1 $west_x $north_y MX \
  u_slice2 $east_x $south_y R0 \
  u_slice3 $east_x $north_y MX]
set slices [get_cells -filter "ref_name == mce_slice" *]
if {[llength $slices] != 4} { error "expected four mce_slice instances, found [llength $slices]" }
foreach {name x y orientation} $placements {
  if {[get_cells $name] eq ""} { error "no slice instance $name" }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# rows only where cells may stand: the spine, the channel and the west margin, 2.4 um clear of the slices
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] { odb::dbRow_destroy $row }
set halo 2.4
set core_bottom $row_height
set core_top [expr {$die_height - $row_height}]
set channel_west [expr {$west_x + $slice_width + $halo}]
set channel_east [expr {$east_x - $halo}]
set row_areas [list \
  spine $site_width [expr {$spine_bottom + $halo}] [expr {$die_width - $site_width}] [expr {$spine_top - $halo}] \
  channel_south $channel_west $core_bottom $channel_east $spine_bottom \
  channel_north $channel_west $spine_top $channel_east $core_top \
  margin_south $site_width $core_bottom [expr {$west_x - $halo}] $spine_bottom \
  margin_north $site_width $spine_top [expr {$west_x - $halo}] $core_top]
set row_count 0
foreach {area x0 y0 x1 y1} $row_areas {
  set first [expr {int(ceil(($y0 - $core_bottom) / $row_height - 1e-6))}]
  set last [expr {int(floor(($y1 - $core_bottom) / $row_height + 1e-6))}]
  set x0 [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
  set sites [expr {int(floor(($x1 - $x0) / $site_width + 1e-6))}]
  for {set index $first} {$index < $last} {incr index} {
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    set y [expr {$core_bottom + $index * $row_height}]
    odb::dbRow_create $block ${area}_$index $site [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      $orientation HORIZONTAL $sites [expr {round($site_width * $dbu)}]
    incr row_count
  }
}
puts "floorplan: $row_count rows"

# pins
proc place_row {names layer edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.2 1.0} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $die_width $position] -pin_size {0.2 1.0} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  lsort -dictionary $names
}

# stream pins spread over the spine's height, control bits first
set in_names [concat [port_names {in_valid in_first in_last}] [port_names in_data*]]
set in_step [snap [expr {($spine_top - $spine_bottom - 20) / [llength $in_names]}] 0.42]
place_row $in_names Metal3 west [expr {$spine_bottom + 10.08}] $in_step
set out_names [concat [port_names {out_valid out_first}] [port_names out_data*]]
set out_step [snap [expr {($spine_top - $spine_bottom - 20) / [llength $out_names]}] 0.42]
place_row $out_names Metal3 east [expr {$spine_bottom + 10.08}] $out_step

# register-file pins at the south-west corner, their wires turn north in the west margin
set axi_names [concat [port_names axi_aresetn] [port_names axi_clk_out] [port_names s_axi_*]]
place_row $axi_names Metal2 south 4.8 1.44

# test pins under the channel, and both clocks on TopMetal1 in the middle of it
set channel_middle [expr {($west_x + $slice_width + $east_x) / 2}]
set test_names [concat [port_names core_rst_n] [port_names {scan_en test_mode}] [port_names scan_in*] [port_names scan_out*]]
set test_start [snap [expr {$channel_middle - 0.96 * [llength $test_names] / 2}] 0.48]
place_row $test_names Metal2 south $test_start 0.96
set clock_x [expr {[snap [expr {$channel_middle - 1.46}] 2.28] + 1.46}]
place_pin -pin_name clk -layer TopMetal1 -location [list [expr {$clock_x - 4.56}] 0] -pin_size {1.64 2.0} -force_to_die_boundary
place_pin -pin_name scan_clk -layer TopMetal1 -location [list [expr {$clock_x + 4.56}] 0] -pin_size {1.64 2.0} -force_to_die_boundary

foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [get_full_name $port] has no place" }
}

# everything outside the spine takes only repeaters and clock buffers
foreach {y0 y1} [list 0 $spine_bottom $spine_top $die_height] {
  set blockage [odb::dbBlockage_create $block 0 [expr {round($y0 * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

write_stage floorplan
report_cell_counts $build/reports/floorplan_cells.txt
