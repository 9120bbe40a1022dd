source flow/mce_top/common.tcl

# one corner a session, because with several loaded the fast view takes the slow corner's clock-to-output
set corner $::env(TOP_VIEW_CORNER)
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner, expected one of [dict keys $corner_libs]" }
read_views $corner
read_db $build/final.odb

# extracted timing
set top_abstract_view 1
set clock_tree_built 1
read_sdc constraints/mce_top/func.sdc
set_propagated_clock [all_clocks]
# write_timing_model relates an arc only to a clock on an input port. With axi_clk and axi_clk_out in place the
# AXI4-Lite ports would get no arcs and axi_clk_out an arc to itself, so both are removed and core_clk is timed
# through the AXI clock gate to the register file and to axi_clk_out.
delete_generated_clock [get_clocks {axi_clk axi_clk_out}]
read_spef $build/final.spef

# abstract views
set view_dir $build/views
file mkdir $view_dir
# Both are written under a temporary name and kept only once the view passes the checks below.
set liberty $view_dir/mce_top_$corner.lib
write_timing_model -library_name mce_top_$corner -cell_name mce_top $liberty.part
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mce_top.lef.part
}

# cell, ports and stream arcs in the written view
set text [exec cat $liberty.part]
if {![regexp {cell\s*\(\s*"?mce_top"?\s*\)} $text]} { error "$liberty has no cell mce_top" }
set starts {}
foreach {match name} [regexp -all -inline -indices {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
  lappend starts [string range $text {*}$name] [lindex $match 0]
}
lappend starts {} [string length $text]
set arcs [dict create]
set related [dict create]
foreach {pin start} [lrange $starts 0 end-2] {next end} [lrange $starts 2 end] {
  set body [string range $text $start [expr {$end - 1}]]
  dict set arcs $pin [lmap {match type} [regexp -all -inline {timing_type\s*:\s*"?(\w+)"?} $body] { set type }]
  dict set related $pin [lsort -unique [lmap {match clock} [regexp -all -inline {related_pin\s*:\s*"?([^";\s]+)"?} $body] { set clock }]]
}

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $arcs [$bterm getName]]} { error "$liberty has no pin [$bterm getName]" }
  incr ports
}
set checked 0
foreach pattern {in_* out_* s_axi_*valid s_axi_*ready axi_clk_out} {
  set matched [get_ports $pattern]
  if {![llength $matched]} { error "no port matches $pattern" }
  foreach port $matched {
    set name [get_full_name $port]
    set needed [expr {[get_property $port direction] eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
    foreach type $needed {
      if {$type ni [dict get $arcs $name]} { error "$liberty has no $type arc on $name" }
    }
    if {[dict get $related $name] ne "clk"} { error "$liberty times $name against [dict get $related $name], not clk" }
    incr checked
  }
}
puts "$liberty: cell mce_top, $ports signal ports, arcs to clk checked on $checked stream, handshake and clock ports"

file rename -force $liberty.part $liberty
if {$corner eq "slow"} {
  file rename -force $view_dir/mce_top.lef.part $view_dir/mce_top.lef
}
