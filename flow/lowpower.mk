# Release 1.4: the low-power derivative of release 1.1, at release 1.1's core period, with each slice array split
# into two single-port banks. Like the 120 MHz grade, it runs release 1.0's rules and stage scripts in a make of its
# own, with the grade's stage settings. Its other inputs are the build folders, the sources that lowpower-source
# writes, the SRAM master, the bank arrangement (flow/mce_slice/banks.tcl) and the slice's checks below.
LP_PERIOD := 8.68
LP_RC_SPREAD = $(G120_RC_SPREAD)
LP_ANTENNA_MARGIN = $(G120_ANTENNA_MARGIN)
LP_VIEW_OCV = $(G120_VIEW_OCV)
# The smallest and largest transition at each slice pin in the built top, by corner, for the slice views in context.
# None is measured yet, so the slice has no views in context.
LP_TRANSITION_BUDGET :=
LP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
# The outline is release 1.0's, whose width came from its three macros, so the banks don't set it.
LP_CORE_WIDTH := 2100.0
# The bank arrangement of banks.tcl. Facing, the other one, left six times the overflow at a trial global route.
LP_BANKS ?= stacked
# rows of the channel between the two accumulator pairs; empty takes banks.tcl's own figure for the arrangement
LP_BANK_CHANNEL ?=
# Setup repair at global routing strung 33 rebuffer cells on one path of the derivative's slice. Chains longer than
# this are taken out and setup repaired again without buffering (flow/mce_slice/global_route.tcl).
LP_REBUFFER_CHAIN := 6
SLICE_LP_BUILD ?= $(BUILD)/mce_slice_low_power
TOP_LP_BUILD = $(BUILD)/mce_top_low_power
LP_VARIABLES = MCE_CORE_PERIOD=$(LP_PERIOD) SLICE_BUILD=$(SLICE_LP_BUILD) SLICE_DESIGN=designs/mce_slice_low_power.json \
  TOP_BUILD=$(TOP_LP_BUILD) TOP_SLICE_VIEWS=$(SLICE_LP_BUILD)/views TOP_RTL=$(LOWPOWER_SOURCE)/rtl \
  TOP_SLICE_GDS=$(SLICE_LP_BUILD)/final.gds ECO1_SUBMAKE=1 G120_SUBMAKE=1 LP_SUBMAKE=1 MCE_RC_SPREAD='$(LP_RC_SPREAD)' \
  SLICE_ANTENNA_MARGIN=$(LP_ANTENNA_MARGIN) MCE_VIEW_OCV=$(LP_VIEW_OCV) SLICE_TRANSITION_BUDGET=$(LP_TRANSITION_BUDGET) \
  SLICE_SRAM=$(LP_SRAM) SLICE_MACROS=flow/mce_slice/banks.tcl SLICE_CORE_WIDTH=$(LP_CORE_WIDTH) SLICE_BANKS=$(LP_BANKS) SLICE_BANK_CHANNEL=$(LP_BANK_CHANNEL) \
  MCE_REBUFFER_CHAIN=$(LP_REBUFFER_CHAIN)
LP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_VARIABLES)

# the derivative's own make: the bank settings reach the stage scripts, and the slice is held to its banks
ifdef LP_SUBMAKE
export SLICE_SRAM SLICE_MACROS SLICE_CORE_WIDTH SLICE_BANKS SLICE_BANK_CHANNEL MCE_REBUFFER_CHAIN
LP_SOUTH_ROW := u_ref/u_bank0,u_ref/u_bank1,u_acc_i/u_bank0,u_acc_i/u_bank1
LP_BANK_ORIENT_facing := --macro-orient 'u_ref/*=MX' --macro-orient 'u_acc_i/*=MX' --macro-orient 'u_acc_q/*=R0' \
  --macro-pins 'u_ref/*=north' --macro-pins 'u_acc_i/*=north' --macro-pins 'u_acc_q/*=south'
LP_BANK_ORIENT_stacked := --macro-orient '*u_bank?=MX' --macro-pins '*u_bank?=north'
SLICE_CHECKS := --utilization 40:52 --halo 14.4,10,14.4,10 \
  --macro-row $(LP_SOUTH_ROW) --macro-flush south --macro-group u_acc_q/u_bank0,u_acc_q/u_bank1 \
  --macro-core-edge west:u_ref/u_bank0 --macro-core-edge east:u_acc_i/u_bank1,u_acc_q/u_bank1 \
  $(LP_BANK_ORIENT_$(SLICE_BANKS)) \
  --pins 'north:clk,rst_n,idle,bist_*,scan_*,test_mode' --pins 'west:vin_*' --pins 'east:vout_*' \
  --pin-reach 'north:150:vin_*,vout_*' \
  --routing-layers Metal2-Metal5 --supply-layer TopMetal1 \
  --chains 4 --chain-max 1000 --chain-aim 850 --synchronizer '*sync*'
SLICE_FINAL_UTILIZATION := 42:47
$(SLICE_BUILD)/floorplan.odb: $(SLICE_MACROS)
endif

.PHONY: slice-lowpower top-lowpower slice-lowpower-place top-lowpower-place slice-lowpower-signoff \
  top-lowpower-signoff slice-lowpower-early slice-lowpower-checks slice-lowpower-final-checks slice-lowpower-report \
  floorplan-lowpower

# layouts: the slice to GDS with its views, then the top on those views
slice-lowpower: lowpower-source
	$(LP_MAKE) slice-gds slice-views

slice-lowpower-place: lowpower-source
	$(LP_MAKE) slice-place

top-lowpower: lowpower-source
	$(LP_MAKE) top-gds

top-lowpower-place: lowpower-source
	$(LP_MAKE) top-stitch

# sign-off; the top's reads the slice's sign-off report and the slice flow's views
slice-lowpower-signoff: slice-lowpower
	signoff run signoff/mce_slice_low_power.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_slice_low_power

top-lowpower-signoff: top-lowpower
	signoff run signoff/mce_top_low_power.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_top_low_power

slice-lowpower-early: slice-lowpower-place
	signoff run signoff/mce_slice_low_power.toml --early $(SLICE_LP_BUILD)/place.odb -j $(THREADS) \
	  --out $(BUILD)/signoff/mce_slice_low_power_early

# CI: the derivative's slice through placement, its checks and the early sign-off
.PHONY: slice-lowpower-ci
slice-lowpower-ci:
	$(MAKE) --no-print-directory slice-lowpower-checks
	$(MAKE) --no-print-directory slice-lowpower-early

# the placed slice against its floorplan, scan and mode targets, and every bank's supply pins against the grid
slice-lowpower-checks: slice-lowpower-place
	$(LP_MAKE) slice-checks
	scripts/pdn_check_banks.py $(SLICE_LP_BUILD)/place.odb --master $(LP_SRAM) --banks 6

slice-lowpower-final-checks:
	$(LP_MAKE) slice-final-checks

# placed timing of the memory paths, the BIST bus's wire, a trial global route and a picture of the placement
slice-lowpower-report: slice-lowpower-place
	$(LP_MAKE) slice-reports
	SLICE_BUILD=$(SLICE_LP_BUILD) SLICE_SRAM=$(LP_SRAM) MCE_CORE_PERIOD=$(LP_PERIOD) MCE_RC_SPREAD='$(LP_RC_SPREAD)' \
	  openroad -no_init -no_splash -threads $(THREADS) -exit \
	  flow/mce_slice/banks_report.tcl 2>&1 | tee $(SLICE_LP_BUILD)/logs/banks_report.log; test $${PIPESTATUS[0]} -eq 0

# outline, pins, pin order and slice placement of both levels against release 1.0; the slice adds only
# bist_fail[5:3] on its north edge, and its macros differ by design
LP_ADDED_PINS := --added-pin 'north:bist_fail[3],bist_fail[4],bist_fail[5]'
floorplan-lowpower:
	python3 scripts/compare_floorplan.py $(SLICE_BUILD)/final.def $(SLICE_LP_BUILD)/final.def --other-macros \
	  $(LP_ADDED_PINS) --lef-reference $(SLICE_BUILD)/views/mce_slice.lef --lef-candidate $(SLICE_LP_BUILD)/views/mce_slice.lef
	python3 scripts/compare_floorplan.py $(TOP_BUILD)/final.def $(TOP_LP_BUILD)/final.def --macro mce_slice
