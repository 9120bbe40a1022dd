set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SLICE_SRAM)] && $::env(SLICE_SRAM) ne ""} { set sram $::env(SLICE_SRAM) }
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/parasitics.tcl
source flow/antennas.tcl
set build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/mce_slice"}]

# Setup is signed off at the slow corner and hold at both. A view of the block is written with one corner loaded,
# because with several the fast view takes the slow corner's clock-to-output.
set corners [expr {[info exists ::env(SLICE_CORNERS)] ? $::env(SLICE_CORNERS) : "slow fast"}]
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_files $corner] cells macro
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $sram_dir/lib/${sram}_$macro.lib
}
