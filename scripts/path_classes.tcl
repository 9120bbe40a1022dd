set level $::env(CLASSES_LEVEL)
set mode $::env(CLASSES_MODE)
set out $::env(CLASSES_OUT)
set spef $::env(CLASSES_SPEF)

# layout and parasitics, read as the sign-off run reads them
foreach library [split $::env(CLASSES_LIBERTY) :] { read_liberty $library }
read_db $::env(CLASSES_ODB)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
set ::clock_tree_built 1

# A load on a supply port crashes the timer, and all_outputs holds the supply ports, so those are skipped.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
}

# constraints of the mode
foreach {name value} [list SIGNOFF_CORNER $::env(CLASSES_CORNER) SIGNOFF_ROLE $::env(CLASSES_ROLE) SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(CLASSES_ROOT)
source constraints/$level/$mode.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries keep each net's reduced model, so the parasitics are read once more.
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# a session at the run of record's own period gives its worst slack only
if {[info exists ::env(CLASSES_WORST_ONLY)] && $::env(CLASSES_WORST_ONLY) eq "1"} {
  set table [open $out/classes.tsv w]
  puts $table "worst\tmax\t[format %.6f [sta::worst_slack -max]]"
  puts $table "worst\tmin\t[format %.6f [sta::worst_slack -min]]"
  puts $table end
  close $table
  puts "path_classes: done"
  exit
}

# pin kinds
proc port_group {name} {
  set base [regsub {\[.*} $name {}]
  foreach {group pattern} $::port_groups { if {[string match $pattern $base]} { return $group } }
  return port
}

proc kind {pin} {
  if {$pin eq "" || $pin eq "NULL"} { return none }
  if {[$pin is_top_level_port]} { return [port_group [get_full_name $pin]] }
  set instance [$pin instance]
  set cell [[$instance cell] name]
  if {[dict exists $::pin_kinds $cell]} {
    set name [get_name $pin]
    foreach {kind pattern} [dict get $::pin_kinds $cell] { if {[string match $pattern $name]} { return $kind } }
  }
  set name [get_full_name $instance]
  if {[dict exists $::registers $name]} { return [dict get $::registers $name] }
  return internal
}

proc clock_name {clock} { expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]} }

if {$level eq "mce_top"} {
  set port_groups {
    axi_in s_axi_awvalid axi_in s_axi_awaddr axi_in s_axi_wvalid axi_in s_axi_wdata axi_in s_axi_wstrb
    axi_in s_axi_bready axi_in s_axi_arvalid axi_in s_axi_araddr axi_in s_axi_rready
    axi_out s_axi_*
    stream_in in_* stream_out out_*
    scan_in scan_in scan_in scan_en scan_out scan_out
    reset core_rst_n reset axi_aresetn
    clock_out axi_clk_out
  }
  # a slice's pins by the bus they belong to
  set pin_kinds [dict create mce_slice {slice_bist bist_* slice *}]
  set registers {}
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "mce_slice"} { dict set registers [get_full_name $cell] register }
  }

  # name, start kinds, launch clocks, end kinds, capture clocks
  set classes {
    core_reg {register} {core_clk} {register internal} {core_clk}
    core_to_axi {register} {core_clk} {register internal} {axi_clk}
    axi_to_core {register} {axi_clk} {register internal} {core_clk}
    axi_reg {register} {axi_clk} {register internal} {axi_clk}
    axi_in {axi_in} {axi_clk_out} {*} {*}
    axi_out {*} {*} {axi_out} {axi_clk_out}
    stream_in {stream_in} {core_clk} {*} {*}
    stream_out {*} {*} {stream_out} {core_clk}
    scan_in {scan_in} {core_clk} {*} {*}
    scan_out {*} {*} {scan_out} {core_clk}
    to_slice {register} {core_clk axi_clk} {slice} {core_clk}
    from_slice {slice} {core_clk} {register internal} {core_clk axi_clk}
    bist_to_slice {register} {core_clk axi_clk} {slice_bist} {core_clk}
    bist_from_slice {slice_bist} {core_clk} {register internal} {core_clk axi_clk}
    reset {reset} {none} {*} {*}
    shift_internal {register slice slice_bist} {scan_clk} {register internal slice slice_bist} {scan_clk}
    shift_in {axi_in stream_in scan_in} {scan_clk} {*} {*}
    shift_out {*} {*} {axi_out stream_out scan_out clock_out} {scan_clk}
  }
} elseif {$level eq "mce_slice"} {
  set port_groups {
    out_port vout_* out_port idle out_port bist_fail out_port scan_out
    in_port vin_* in_port rst_n in_port bist_* in_port scan_in in_port scan_en in_port test_mode
  }
  set pin_kinds [dict create RM_IHPSG13_2P_512x32_c2_bm_bist {macro *}]
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    dict set registers $name [expr {[string match u_rotator* $name] ? "rotator" : "register"}]
  }

  set classes {
    reg {register rotator} {core_clk scan_clk} {register internal} {core_clk scan_clk}
    rotator {register rotator} {core_clk scan_clk} {rotator} {core_clk scan_clk}
    sram_read {macro} {core_clk scan_clk} {register rotator internal macro} {core_clk scan_clk}
    sram_in {register rotator} {core_clk scan_clk} {macro} {core_clk scan_clk}
    in_port {in_port} {core_clk scan_clk} {*} {*}
    out_port {*} {*} {out_port} {core_clk scan_clk}
  }
} else {
  error "path_classes: unknown level $level"
}

# instances and ports that start each kind
proc starts_of {kinds} {
  set found {}
  foreach port [get_ports *] {
    if {[sta::port_direction $port] ni {input bidirect}} continue
    if {[port_group [get_full_name $port]] in $kinds} { lappend found $port }
  }
  dict for {name kind} $::registers { if {$kind in $kinds} { lappend found [get_cells $name] } }
  dict for {cell patterns} $::pin_kinds {
    foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
      foreach pin [get_pins -of_objects $instance] {
        if {[sta::pin_direction $pin] ne "output"} continue
        if {[kind $pin] in $kinds} { lappend found $pin }
      }
    }
  }
  return $found
}

proc belongs {end starts launches ends captures} {
  set start [kind [get_property $end startpoint]]
  set launch [clock_name [get_property $end startpoint_clock]]
  set finish [kind [get_property $end endpoint]]
  set capture [clock_name [get_property $end endpoint_clock]]
  expr {($starts eq "*" || $start in $starts) && ($launches eq "*" || $launch in $launches) &&
        ($ends eq "*" || $finish in $ends) && ($captures eq "*" || $capture in $captures)}
}

proc ends_from {side from} {
  set arguments [list -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {$from ne "*"} { lappend arguments -from $from }
  find_timing_paths {*}$arguments
}

proc emit {table args} { puts $table [join $args \t] }

# worst path and endpoint count of each class
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 4
sta::set_report_path_no_split 1

set table [open $out/classes.tsv w]
emit $table worst max [format %.6f [sta::worst_slack -max]]
emit $table worst min [format %.6f [sta::worst_slack -min]]
foreach {name starts launches ends captures} $classes {
  set from "*"
  if {$starts ne "*"} {
    set from [starts_of $starts]
    if {![llength $from]} { emit $table empty $name; continue }
  }
  foreach side {max min} {
    set worst ""
    set seen {}
    foreach end [ends_from $side $from] {
      if {![belongs $end $starts $launches $ends $captures]} continue
      dict set seen [get_full_name [get_property $end endpoint]] 1
      if {$worst eq ""} { set worst $end }
    }
    if {$worst eq ""} { emit $table none $name $side; continue }
    emit $table class $name $side [format %.6f [get_property $worst slack]] [dict size $seen] \
      [get_full_name [get_property $worst startpoint]] [clock_name [get_property $worst startpoint_clock]] \
      [get_full_name [get_property $worst endpoint]] [clock_name [get_property $worst endpoint_clock]]
    sta::redirect_file_begin $out/$name.$side.rpt
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
  }
}

# Each endpoint's worst path is checked against the classes, so that a path of no class shows up.
foreach side {max min} {
  set count 0
  set worst ""
  foreach end [ends_from $side *] {
    set found 0
    foreach {name starts launches ends captures} $classes {
      if {[belongs $end $starts $launches $ends $captures]} { set found 1; break }
    }
    if {$found} continue
    incr count
    if {$worst eq ""} { set worst $end }
  }
  if {$worst eq ""} { emit $table none unclassified $side; continue }
  emit $table class unclassified $side [format %.6f [get_property $worst slack]] $count \
    [get_full_name [get_property $worst startpoint]] [clock_name [get_property $worst startpoint_clock]] \
    [get_full_name [get_property $worst endpoint]] [clock_name [get_property $worst endpoint_clock]]
  sta::redirect_file_begin $out/unclassified.$side.rpt
  sta::report_path_ends [list $worst]
  sta::redirect_file_end
}
emit $table end
close $table
puts "path_classes: done"
