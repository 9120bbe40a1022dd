source flow/mce_slice/libraries.tcl

set step $::env(SLEW_ECO_STEP)
set stage $::env(SLEW_ECO_DB)
read_db $build/$stage.odb
set_flow_rc
set block [ord::get_db_block]
set faults $build/reports/slew_eco_$stage.txt

# check: gates over their antenna ratio, then pins over their slew limit on extracted wires
# Extraction drops the router's patches from the database, so it is never written back, and the fix step reads the
# database afresh.
if {$step eq "check"} {
  set found {}
  set report $build/reports/slew_eco_antennas_$stage.rpt
  check_antennas -report_file $report
  set pin ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} { error "slew_eco: antenna violation before any pin in $report" }
      set fault [list antenna [string map {\\ {}} [lindex $pin 0]] [lindex $pin 1]]
      if {$fault ni $found} { lappend found $fault }
    }
  }
  close $file
  # SLICE_MACRO_DIODE_PINS names macro input pins that get a diode beside them although OpenROAD passes them: the
  # macro's LEF gives each input only its gate area, while its own layout carries Metal2 from the pin to the first gate
  # inside, which the kit's deck read in the stricter form of the project's check (scripts/strict_antenna.py) counts.
  if {[info exists ::env(SLICE_MACRO_DIODE_PINS)]} {
    foreach name $::env(SLICE_MACRO_DIODE_PINS) {
      if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { error "slew_eco: bad macro pin $name" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [$inst findITerm $pin_name] eq "NULL"} {
        error "slew_eco: no macro pin $name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} { error "slew_eco: macro pin $name has no net" }
      set protected 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { set protected 1 }
      }
      if {$protected} {
        puts "slew_eco: $name already has a diode on [$net getName]"
        continue
      }
      set fault [list antenna $inst_name $pin_name]
      if {$fault ni $found} { lappend found $fault }
      puts "slew_eco: $name on [$net getName] listed for a diode"
    }
  }
  set margin [antenna_margin]
  if {$margin > 0} {
    foreach gate [gates_near_antenna_limit $build/reports/slew_eco_antennas_margin_$stage.rpt $margin] {
      lassign $gate inst_name pin_name ratio limit
      puts "slew_eco: $inst_name/$pin_name at $ratio of $limit"
      set fault [list antenna $inst_name $pin_name]
      if {$fault ni $found} { lappend found $fault }
    }
  }

  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  set ::clock_tree_built 1
  read_sdc constraints/mce_slice/flow.sdc
  read_flow_spef $build/$stage.spef
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set slew 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {"slew $name" ni $found} { lappend found "slew $name" }
      incr slew
    }
  }
  if {$slew == 0 && [string match *VIOLATED* $text]} { error "slew_eco: unread slew report" }
  report_check_types -max_slew -max_capacitance

  set file [open $faults w]
  foreach fault $found { puts $file $fault }
  close $file
  puts "slew_eco: [llength $found] faults on $stage, listed in $faults"
  exit
}

# fix: a driver over its slew limit is upsized in place and a gate over its antenna ratio gets a diode beside it
# The ECO's repair buffers are legalized where the rows leave room, which can put a long-wire buffer far from the
# point that repair chose for it, as in the 120 MHz grade's first slice (a buf_1 driving 370 um of Metal3 to an SRAM
# address pin, over its slew limit and its antenna ratio).
if {$step ne "fix"} { error "slew_eco: unknown step $step" }
set file [open $build/reports/slew_eco_eco.txt]
set found [split [string trim [read $file]] \n]
close $file
if {![llength $found]} { error "slew_eco: nothing to fix" }

set resized {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes {}
foreach fault $found {
  if {[lindex $fault 0] eq "slew"} {
    set name [lindex $fault 1]
    set net [get_nets -of_objects [get_pins $name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { error "slew_eco: no driver on the net of $name" }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst in $resized} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_\d+$} $master -> kind]} {
      error "slew_eco: $name is driven by [$inst getName] ($master), which has no stronger footprint of its kind"
    }
    if {$master eq "${kind}_16"} { error "slew_eco: [$inst getName] is already ${kind}_16" }
    set stronger [expr {$master eq "${kind}_8" ? "${kind}_16" : "${kind}_8"}]
    puts "slew_eco: [$inst getName] $master to $stronger for $name"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend resized $inst
  } elseif {[lindex $fault 0] eq "antenna"} {
    lassign [lrange $fault 1 2] inst_name pin_name
    # the database keeps a register's bus index escaped, as the report does before it is read
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]] }
    if {$inst eq "NULL"} { error "slew_eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {[$box yMax] + $row_height}]
    } else {
      set x [$box xMax]
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $diode_master slew_eco_diode_[llength $diodes]]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    puts "slew_eco: [$diode getName] beside $inst_name/$pin_name on [[$iterm getNet] getName]"
  } else {
    error "slew_eco: unknown fault $fault"
  }
}
set moved [concat $resized $diodes]

# legalize the resized drivers and the diodes only, then route their nets again
foreach inst [$block getInsts] {
  if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach inst $moved {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
global_connect

detailed_route -output_drc $build/reports/slew_eco_drc.rpt -droute_end_iter 40 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets left"
}
check_placement -verbose
write_db $build/eco_slew.odb
