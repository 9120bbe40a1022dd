source constraints/mce_top/func.sdc

# mbist mode
set bist_enable [get_cells -filter "ref_name =~ sg13g2_*df*" u_mbist.bist_en*]
if {[llength $bist_enable] != 1} { error "mbist.sdc: expected one MBIST enable register, found [llength $bist_enable]" }
# The controller's enable register is held at 1, so that the slices' collars stay in BIST and the March paths from the
# controller through the BIST bus are the ones timed.
set_case_analysis 1 [get_pins [get_full_name $bist_enable]/Q]
