# mean register arrival less the latest macro clock pin
proc macro_tap {corner {verbose 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  set near_sum 0.0
  set near 0
  dict for {pin times} $latencies {
    set time [dict get $times $corner]
    set sum [expr {$sum + $time}]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    if {$y < 340 * $units} {
      set near_sum [expr {$near_sum + $time}]
      incr near
    }
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set near_mean [expr {$near_sum / $near}]
  set earliest 1.0
  set latest -1.0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
      if {![string match *CLK [[$pin getMTerm] getName]]} continue
      set vertex [lindex [[get_pins "[$macro getName]/[[$pin getMTerm] getName]"] vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set tap [expr {($mean - $latest) * 1e9}]
  if {$verbose} {
    puts [format "macro tap %s: registers mean %.3f ns (%d within 120 um of the macros %.3f ns), macro clock pins %.3f to %.3f ns, tap %.3f ns (near %.3f ns)" \
      $corner [expr {$mean * 1e9}] $near [expr {$near_mean * 1e9}] [expr {$earliest * 1e9}] [expr {$latest * 1e9}] \
      $tap [expr {($near_mean - $latest) * 1e9}]]
  }
  return $tap
}
