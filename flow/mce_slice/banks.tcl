set arrangement [expr {[info exists ::env(SLICE_BANKS)] ? $::env(SLICE_BANKS) : ""}]
if {$arrangement ni {facing stacked}} { error "SLICE_BANKS must be facing or stacked, not '$arrangement'" }

proc place_bank {name x y orient} {
  set macro [get_cells -filter "ref_name == $::sram" [string map {/ ?} $name]]
  if {[llength $macro] != 1} { error "no single $::sram at $name" }
  set inst [$::block findInst [get_full_name $macro]]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# south row, flush with the die's south edge and the core's ends, pins up toward the logic
# The reference pair sits at the west end, where voxels arrive, and the I accumulator pair at the east end.
set macro_height [expr {[$macro_master getHeight] / 1000.0}]
set core_west $side_margin
set core_east [expr {$side_margin + $core_width}]
set ref_x1 [expr {ceil(($core_west + $macro_width + $gap) / $site_width - 1e-6) * $site_width}]
set acc_x1 [expr {floor(($core_east - $macro_width) / $site_width + 1e-6) * $site_width}]
set acc_x0 [expr {floor(($acc_x1 - $gap - $macro_width) / $site_width + 1e-6) * $site_width}]
place_bank u_ref/u_bank0 $core_west 0 MX
place_bank u_ref/u_bank1 $ref_x1 0 MX
place_bank u_acc_i/u_bank0 $acc_x0 0 MX
place_bank u_acc_i/u_bank1 $acc_x1 0 MX

# Q accumulator pair over the I pair, across a channel of rows that opens west onto the logic
# facing: the Q banks turn their pins down, so both pairs' pins meet in a channel of 10 rows.
# stacked: the Q banks face the logic above, and the I banks' pins have a channel of 20 rows under the Q banks,
# enough for the I wrapper's own cells and for its nets to leave westward rather than over the Q banks.
set channel_rows [dict get {facing 10 stacked 20} $arrangement]
if {[info exists ::env(SLICE_BANK_CHANNEL)] && $::env(SLICE_BANK_CHANNEL) ne ""} { set channel_rows $::env(SLICE_BANK_CHANNEL) }
set first_row [expr {int(ceil(($macro_height + 10.0 - $south_margin) / $row_height - 1e-6))}]
# The Q pair stands a track above the end of its halo, so that the channel's top row stays clear of it.
set upper_y [expr {$south_margin + ($first_row + $channel_rows) * $row_height + 10.0 + 0.42}]
set upper_orient [dict get {facing R0 stacked MX} $arrangement]
place_bank u_acc_q/u_bank0 $acc_x0 $upper_y $upper_orient
place_bank u_acc_q/u_bank1 $acc_x1 $upper_y $upper_orient
puts [format "banks %s: south row at x %.2f, %.2f, %.2f, %.2f; Q pair at y %.2f in %s, %d channel rows" \
  $arrangement $core_west $ref_x1 $acc_x0 $acc_x1 $upper_y $upper_orient $channel_rows]

# No rows beside or between the banks, and 10 um clear along their pin edges for the pin escapes.
cut_rows -halo_width_x $gap -halo_width_y 10.0

# The lowest row is left out between the pairs. Its rail's stacked vias would stretch two TopMetal1 supply pins
# 0.41 um below the ends of release 1.0's straps.
foreach row [$block getRows] {
  if {abs([lindex [$row getOrigin] 1] - round($south_margin * 1000)) < 1} { odb::dbRow_destroy $row }
}

# bist_fail[5:3] each sit 1.44 um east of bist_fail[2:0], halfway to the next pin, so that every pin of release
# 1.0 keeps its place.
set spine_east_ports {rst_n idle {bist_fail[0]} {bist_fail[1]} {bist_fail[2]} scan_out*}
proc place_added_pins {} {
  set block [ord::get_db_block]
  foreach bit {3 4 5} {
    set anchor [[lindex [[$block findBTerm "bist_fail\[[expr {$bit - 3}]\]"] getBPins] 0] getBBox]
    set x [expr {([$anchor xMin] + [$anchor xMax]) / 2000.0 + 1.44}]
    place_edge_pins [get_ports "bist_fail\[$bit\]"] north $x 0
  }
}
