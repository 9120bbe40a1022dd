set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {units band downward} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {int(($downward ? -$y : $y) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_*lgcp* [[[$pin getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc chain_ends_ungated {chain_flops} {
  foreach end {0 1} {
    if {$end} { set chain_flops [lreverse $chain_flops] }
    if {[gated [lindex $chain_flops 0]]} {
      set index 0
      while {$index < [llength $chain_flops] && [gated [lindex $chain_flops $index]]} { incr index }
      if {$index == [llength $chain_flops]} { error "stitch: every flop of a chain is behind a clock gate" }
      set free [lindex $chain_flops $index]
      set chain_flops [linsert [lreplace $chain_flops $index $index] 0 $free]
    }
    if {$end} { set chain_flops [lreverse $chain_flops] }
  }
  return $chain_flops
}

# flops and synchronizer stages
# A synchronizer's stages stay together and in order, because its first stage may feed nothing but the second.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}
set next_stage {}
foreach inst $flops {
  if {![string match $synchronizer_pattern [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D" && [[$pin getInst] findITerm SCD] ne "NULL"} {
      dict set next_stage [$inst getName] [$pin getInst]
    }
  }
}
set later_stages [lmap inst [dict values $next_stage] {$inst getName}]
set units {}
foreach inst $flops {
  if {[$inst getName] in $later_stages} continue
  set unit [list $inst]
  while {[dict exists $next_stage [[lindex $unit end] getName]]} {
    lappend unit [dict get $next_stage [[lindex $unit end] getName]]
  }
  lappend units $unit
}

# Each chain takes a vertical strip with an equal share of the flops and runs down its west half and back up its
# east half, so that both ends lie near the spine edge.
set keyed {}
foreach unit $units {
  lappend keyed [list [lindex [centre [lindex $unit 0]] 0] $unit]
}
set total [llength $flops]
set strips [lrepeat $scan_chains {}]
set count 0
foreach entry [lsort -integer -index 0 $keyed] {
  set chain [expr {min($scan_chains - 1, $count * $scan_chains / $total)}]
  lset strips $chain [concat [lindex $strips $chain] [list [lindex $entry 1]]]
  incr count [llength [lindex $entry 1]]
}

set band [expr {int(15.12 * [$block getDbUnitsPerMicron])}]
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lindex $strips $chain]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]
  set chain_flops [concat {*}$order]
  # Where SLICE_CHAIN_ENDS_UNGATED is set, a chain neither starts nor ends on a flop behind a clock gate, whose early
  # gated clock puts it outside the port skew that scan_in and scan_out allow. The nearest free flop takes its place.
  if {[info exists ::env(SLICE_CHAIN_ENDS_UNGATED)] && $::env(SLICE_CHAIN_ENDS_UNGATED) eq "1"} {
    set chain_flops [chain_ends_ungated $chain_flops]
  }

  # scan_in[chain] to the first flop, each Q to the next scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $chain_flops {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The tie goes, and the last Q drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      $pin disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { incr used }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old
  }

  puts $report "chain $chain [llength $chain_flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $chain_flops {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $chain_flops] flops"
}
close $report
