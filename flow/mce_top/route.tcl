source flow/mce_top/common.tcl
read_stage cts slow
set ::clock_tree_built 1
read_sdc constraints/mce_top/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom [[[$block findInst u_slice0] getBBox] yMax]
set spine_top [[[$block findInst u_slice1] getBBox] yMin]

# drivers repaired ahead of the diodes
# Extracted loads came out above the placement estimate (Q pins at 311 fF against 300 with a margin of 30%), hence
# the margins. Buffers added after the diodes left their new nets unprotected.
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 50 -cap_margin 50 -max_wire_length $::max_wire_length
detailed_placement
unset_dont_touch [get_nets scan_clk]

# antenna diodes at the slices
# Each slice input gets an sg13g2_antennanp at its pin, and each gate that a slice drives one beside it, before the
# nets along the spine are routed. The slice abstract gives its pins' gate and diffusion areas, so the router's check
# and repair count the slices' gates as well.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master slice_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  set north [expr {[[$slice getBBox] yMin] >= $spine_top}]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set outline [$slice getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$north ? $spine_top - round(8 * $dbu) : $spine_bottom + round(3 * $dbu)}]
      if {[$box xMax] >= [$outline xMax] - $dbu} {
        set x [expr {[$outline xMax] + round(3 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box xMin] <= [$outline xMin] + $dbu} {
        set x [expr {[$outline xMin] - round(8 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      add_diode $net $x $y
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $slice || [$load getIoType] ne "INPUT"} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "route: $diodes antenna diodes at the slices' pins and loads"

# antenna diodes at the gates of long nets
# The router's own antenna repair could not be used here (see below), so every input on a net of more than 150 um
# half-perimeter gets a diode beside it before routing. That covers the clock trunks on TopMetal1 at the root mux.
set slice_diodes $diodes
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 150 * $dbu} continue
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$inst getLocation] x y
    add_diode $net $x $y
  }
}
puts "route: [expr {$diodes - $slice_diodes}] antenna diodes at the inputs of long nets"

global_connect
detailed_placement
check_placement -verbose

# global route
# The mouths of the channel carry the data pins of two slices and the test nets, which overflowed at adjustments of
# 0.3 and more. The remaining overflow lies at the slices' edge pins and is left to the detailed router.
set_global_routing_layer_adjustment Metal2-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0
global_route -congestion_iterations 30 -congestion_report_file $build/reports/route_congestion.rpt -verbose \
  -allow_congestion

# antenna repair on the global routes
# The diodes above stand where legalization put them, and the router may reach one only through a higher layer,
# which leaves the gate bare on the lower one. In top run 3 that left four nets over the limit (worst ratio 924) and
# in the first try of run 4 one (208).
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion

# clock trunks
# clk and scan_clk are guided up the middle of the channel on TopMetal1 from their pins to the row of the root mux, and
# down to the mux there. The global router left them on Metal4 and Metal5 near the spine, partly over the slices.
set gcell [expr {round(7.2 * $dbu)}]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set mux [$block findInst u_clock_mux.u_mux]
foreach {port mux_pin} {clk A0 scan_clk A1} {
  set net [[$block findBTerm $port] getNet]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set pin_box [[$block findBTerm $port] getBBox]
  set load_box [[$mux findITerm $mux_pin] getBBox]
  set pin_column [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2) / $gcell}]
  set load_column [expr {(([$load_box xMin] + [$load_box xMax]) / 2) / $gcell}]
  set load_row [expr {(([$load_box yMin] + [$load_box yMax]) / 2) / $gcell}]
  odb::dbGuide_create $net $tm1 $tm1 [odb::new_Rect [expr {$pin_column * $gcell}] 0 \
    [expr {($pin_column + 1) * $gcell}] [expr {($load_row + 1) * $gcell}]] 0
  set west [expr {min($pin_column, $load_column) * $gcell}]
  set east [expr {(max($pin_column, $load_column) + 1) * $gcell}]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $west [expr {$load_row * $gcell}] $east \
      [expr {($load_row + 1) * $gcell}]] 0
  }
  puts "route: $port guided on TopMetal1 in gcell column $pin_column to row $load_row"
}
estimate_parasitics -global_routing
report_stage_timing global_route

# fill ahead of detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route
set_thread_count $::env(ROUTE_THREADS)
set route_options [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# After detailed routing the router's repair is left out, because in top run 3 its rerouted guides were refused as
# congested (DRT-0352). What remains is reported.
check_antennas -report_file $build/reports/route_antennas.rpt
write_stage route
