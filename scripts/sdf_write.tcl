set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)

proc need {path} {
  if {![file isfile $path]} { error "sdf_write: missing $path" }
  return $path
}

# libraries of one corner
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SLICE_SRAM)] && $::env(SLICE_SRAM) ne ""} { set sram $::env(SLICE_SRAM) }
switch $corner {
  slow_1p08V_125C {
    read_liberty [need $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty [need $sram_lib/${sram}_slow_1p08V_125C.lib]
  }
  fast_1p32V_m40C {
    # the kit's SRAM views stop at -55 C on the fast side, as in the sign-off timing
    read_liberty [need $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    read_liberty [need $sram_lib/${sram}_fast_1p32V_m55C.lib]
  }
  default { error "sdf_write: unknown corner $corner" }
}

# both levels
read_verilog [need $::env(SDF_SLICE_NETLIST)]
read_verilog [need $::env(SDF_TOP_NETLIST)]
link_design mce_top

set slices [lmap slice [get_cells -filter "ref_name == mce_slice" u_slice*] { get_full_name $slice }]
if {[llength $slices] != 4} { error "sdf_write: expected four mce_slice instances, found [llength $slices]" }
foreach slice $slices {
  if {[llength [get_cells $slice/*]] == 0} { error "sdf_write: $slice is a black box" }
}

# parasitics, the slice's once for every copy
read_spef [need $::env(SDF_TOP_SPEF)]
foreach slice $slices {
  read_spef -path $slice [need $::env(SDF_SLICE_SPEF)]
}

# port drivers and loads as in the constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every loaded net annotated; unused ports and dummy clock loads drive nothing and have no parasitics
file mkdir $out
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set report [open $out/annotation_$corner.rpt w]
puts $report $text
close $report
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> unannotated partial]} {
  error "sdf_write: no annotation report"
}
if {$partial > 0} { error "sdf_write: $partial drivers are partially annotated" }
set listed 0
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} break
  if {$name eq "" || [string match "Found *" $name]} continue
  incr listed
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "sdf_write: unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {$listed != $unannotated} { error "sdf_write: annotation report lists $listed of $unannotated drivers" }
if {[llength $bare]} { error "sdf_write: [llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]" }
puts "sdf_write: every loaded driver has parasitics, $unannotated drivers without loads have none"

write_sdf -divider / -digits 4 -no_timestamp $out/mce_top_$corner.sdf
puts "sdf_write: wrote $out/mce_top_$corner.sdf"

# mean arrival of core_clk at the registers, which the bench takes as its clock
set ::clock_tree_built 1
read_sdc [need constraints/mce_top/func.sdc]
set_propagated_clock [all_clocks]
set arrival [mean_clock_arrival core_clk]
if {![string is double -strict $arrival] || $arrival <= 0.0} { error "sdf_write: no mean arrival of core_clk ($arrival)" }
set file [open $out/arrival_$corner.txt w]
puts $file [format "core_clk %.4f" $arrival]
close $file
puts [format "sdf_write: mean arrival of core_clk at the registers %.4f ns" $arrival]
