# Release 1.4: the low-power derivative of release 1.1, at release 1.1's core period, with each slice array split
# into two single-port banks. Like the 120 MHz grade, it runs release 1.0's rules and stage scripts in a make of its
# own, with the grade's stage settings. Its other inputs are the build folders, the sources that lowpower-source
# writes, the SRAM master, the bank arrangement (flow/mce_slice/banks.tcl) and the slice's checks below.
LP_PERIOD := 8.68
LP_RC_SPREAD = $(G120_RC_SPREAD)
LP_ANTENNA_MARGIN = $(G120_ANTENNA_MARGIN)
LP_VIEW_OCV = $(G120_VIEW_OCV)
# The smallest and largest transition at each slice pin in the built top, by corner, for the slice views in context
# (scripts/slice_transitions.py writes it with make transition-budget-lowpower, from the top's sign-off on the slice
# flow's views).
LP_TRANSITION_BUDGET := constraints/mce_slice/transitions_lowpower.csv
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
# The clock tree's leaf buffer. Left to the builder, every leaf was a buf_16 (4.9 mW of the slice's workload power).
LP_CTS_SINK_BUFFER := sg13g2_buf_4
# The slice's mean register clock insertion by corner (sign-off's clock_arrival_core_clk_func figures of slice run 6),
# from which the top's hold stage derives the slice's output budgets (flow/mce_top/hold.tcl). A slice that changes its
# tree needs new figures; the budget check at the four placements (make views-lowpower) fails otherwise.
LP_SLICE_INSERTION := slow:2.029 typ:1.291 fast:0.886
# Macro input pins that the slice's slew and antenna ECO gives a diode (flow/mce_slice/slew_eco.tcl): the strict
# antenna deck read 243.3 against the project's 220 at u_ref/u_bank0/A_ADDR[5] on slice run 7, whose route came down
# 52 um of Metal2 to the pin, with the macro's own Metal2 to its row register behind it and the driver 380 um away,
# joined only on Metal5.
LP_MACRO_DIODE_PINS := u_ref/u_bank0/A_ADDR[5]
# The AXI reset pin gates BVALID and RVALID, and those gates stand beside their pins (flow/mce_top/place.tcl).
LP_PIN_GATE_SOURCE := axi_aresetn
LP_PIN_GATES := s_axi_bvalid s_axi_rvalid
# Slice outputs whose registers in the top take a delay cell after the timing ECO (flow/mce_top/budget_eco.tcl): on
# top run 7 the slice's output budget at u_slice0/vout_data[46] read -0.060 ns against its minimum of -0.050 ns at
# slow, the only pin under it, with the pickup register taking the pin's net directly.
LP_BUDGET_HOLD_PINS := u_slice0/vout_data[46]
SLICE_LP_BUILD ?= $(BUILD)/mce_slice_low_power
TOP_LP_BUILD = $(BUILD)/mce_top_low_power
LP_VARIABLES = MCE_CORE_PERIOD=$(LP_PERIOD) SLICE_BUILD=$(SLICE_LP_BUILD) SLICE_DESIGN=designs/mce_slice_low_power.json \
  TOP_BUILD=$(TOP_LP_BUILD) TOP_SLICE_VIEWS=$(SLICE_LP_BUILD)/views TOP_RTL=$(LOWPOWER_SOURCE)/rtl \
  TOP_SLICE_GDS=$(SLICE_LP_BUILD)/final.gds ECO1_SUBMAKE=1 G120_SUBMAKE=1 LP_SUBMAKE=1 MCE_RC_SPREAD='$(LP_RC_SPREAD)' \
  SLICE_ANTENNA_MARGIN=$(LP_ANTENNA_MARGIN) MCE_VIEW_OCV=$(LP_VIEW_OCV) SLICE_TRANSITION_BUDGET=$(LP_TRANSITION_BUDGET) \
  SLICE_SRAM=$(LP_SRAM) SLICE_MACROS=flow/mce_slice/banks.tcl SLICE_CORE_WIDTH=$(LP_CORE_WIDTH) SLICE_BANKS=$(LP_BANKS) SLICE_BANK_CHANNEL=$(LP_BANK_CHANNEL) \
  MCE_REBUFFER_CHAIN=$(LP_REBUFFER_CHAIN) SLICE_CTS_SINK_BUFFER=$(LP_CTS_SINK_BUFFER) SLICE_CHAIN_ENDS_UNGATED=1 TOP_SINKS_ON_LEAVES=1 TOP_AXI_CLK_OUT_DELAYS=2 TOP_CHANNEL_PLAIN=1 \
  TOP_SLICE_OUTPUT_INSERTION='$(LP_SLICE_INSERTION)' TOP_PIN_GATES='$(LP_PIN_GATES)' TOP_PIN_GATE_SOURCE=$(LP_PIN_GATE_SOURCE) \
  SLICE_MACRO_DIODE_PINS='$(LP_MACRO_DIODE_PINS)' TOP_BUDGET_HOLD_PINS='$(LP_BUDGET_HOLD_PINS)'
LP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_VARIABLES)

# the derivative's own make: the bank settings reach the stage scripts, and the slice is held to its banks
ifdef LP_SUBMAKE
export SLICE_SRAM SLICE_MACROS SLICE_CORE_WIDTH SLICE_BANKS SLICE_BANK_CHANNEL MCE_REBUFFER_CHAIN SLICE_CHAIN_ENDS_UNGATED
export SLICE_CTS_SINK_BUFFER SLICE_MACRO_DIODE_PINS
export TOP_SINKS_ON_LEAVES TOP_AXI_CLK_OUT_DELAYS TOP_CHANNEL_PLAIN TOP_SLICE_OUTPUT_INSERTION TOP_PIN_GATES TOP_PIN_GATE_SOURCE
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

# the top's final checks, with the derivative's slice views
.PHONY: top-lowpower-final-checks
top-lowpower-final-checks:
	$(LP_MAKE) top-final-checks

# the slice views in context, which the top's sign-off and hand-off read once the budget exists
.PHONY: slice-lowpower-context transition-budget-lowpower check-transitions-lowpower
slice-lowpower-context: lowpower-source
	$(LP_MAKE) slice-context-views

top-lowpower-signoff: $(if $(wildcard $(LP_TRANSITION_BUDGET)),slice-lowpower-context)

# the slice pins' transitions in the top's sign-off, written as the budget or checked against it
LP_CHECKS_BUILD := $(BUILD)/checks_lowpower
transition-budget-lowpower:
	MCE_CORE_PERIOD=$(LP_PERIOD) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_low_power \
	  --out $(LP_CHECKS_BUILD)/transitions_budget --threads $(THREADS) --write $(LP_TRANSITION_BUDGET)

check-transitions-lowpower:
	MCE_CORE_PERIOD=$(LP_PERIOD) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_low_power \
	  --out $(LP_CHECKS_BUILD)/transitions --threads $(THREADS) --budget $(LP_TRANSITION_BUDGET)

# the merged top, with the slices' cells and banks drawn
.PHONY: picture-lowpower
picture-lowpower:
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_LP_BUILD)/final.gds --top mce_top --out $(TOP_LP_BUILD)/final_small.png \
	  --width 1600 --outline $(LP_SRAM) --outline mce_slice

# the project's own checks on the derivative's layouts, as sign-off exported and extracted them
# The flat timing and the netlist runs take the bank master and its model in place of release 1.0's macro.
LP_SRAM_MODEL := lowpower/tb/models/$(LP_SRAM).sv
LP_TOP_NETLIST = $(BUILD)/signoff/mce_top_low_power/layout/final.v
LP_SLICE_NETLIST = $(BUILD)/signoff/mce_slice_low_power/layout/final.v
LP_CHECK_VARIABLES = MCE_CORE_PERIOD=$(LP_PERIOD) CHECK_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_low_power \
  CHECK_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_low_power CHECK_TOP_GDS=$(TOP_LP_BUILD)/final.gds CHECKS_BUILD=$(LP_CHECKS_BUILD) \
  SLICE_SRAM=$(LP_SRAM)
LP_SCAN_SHIFT = python3 scripts/scan_shift_sim.py --top-netlist $(LP_TOP_NETLIST) --slice-netlist $(LP_SLICE_NETLIST) \
  --sram $(LP_SRAM) --sram-model $(LP_SRAM_MODEL) --out $(LP_CHECKS_BUILD)/scan --threads $(THREADS)
LP_FOUR_STATE = python3 scripts/four_state_reset.py --rtl --design designs/mce_top_low_power.json \
  --top-netlist $(LP_TOP_NETLIST) --slice-netlist $(LP_SLICE_NETLIST) --sram-model $(LP_SRAM_MODEL) \
  --out $(LP_CHECKS_BUILD)/fourstate

.PHONY: checks-lowpower strict-antenna-lowpower
strict-antenna-lowpower:
	$(MAKE) --no-print-directory check-strict-antenna $(LP_CHECK_VARIABLES)

checks-lowpower: lowpower-source
	@status=0; \
	$(MAKE) --no-print-directory -k check-flat-timing check-ir-split $(LP_CHECK_VARIABLES) || status=1; \
	$(LP_SCAN_SHIFT) || status=1; \
	$(LP_FOUR_STATE) || status=1; \
	$(MAKE) --no-print-directory slice-lowpower-final-checks || status=1; \
	$(MAKE) --no-print-directory top-lowpower-final-checks || status=1; \
	$(MAKE) --no-print-directory floorplan-lowpower || status=1; \
	$(MAKE) --no-print-directory pin-gates-lowpower || status=1; \
	exit $$status

# hand-off views of the derivative, as the grade's: a max and a min top view at each corner, the slice views in
# context, and the parent check at 5 ps with no class allowance; the slice's budgets at its four placements come
# with handoff-checks
LP_VIEWS := $(BUILD)/views_lowpower
LP_VIEW_TOLERANCE = $(G120_VIEW_TOLERANCE)
LP_VIEW_ALLOWANCES = $(G120_VIEW_ALLOWANCES)
LP_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(LP_SRAM).lef
LP_VIEW_VARIABLES = HANDOFF_TOLERANCE=$(LP_VIEW_TOLERANCE) HANDOFF_ALLOWANCES='$(LP_VIEW_ALLOWANCES)' \
  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_low_power HANDOFF_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_low_power \
  HANDOFF_VIEWS=$(LP_VIEWS) HANDOFF_VIEW_PAIR=1 TOP_VIEW_PAIR=1 TOP_SLICE_VIEWS=$(SLICE_LP_BUILD)/context \
  HANDOFF_KIT_LEFS='$(LP_KIT_LEFS)'

.PHONY: views-lowpower
views-lowpower: slice-lowpower-context
	$(MAKE) --no-print-directory check-transitions-lowpower
	$(LP_MAKE) top-views flat-netlists corner-parasitics pin-orders port-budgets handoff-checks $(LP_VIEW_VARIABLES)
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_top_low_power $(TOP_LP_BUILD)/final.odb $(TOP_LP_BUILD)/final.gds
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_slice_low_power $(SLICE_LP_BUILD)/final.odb \
	  $(SLICE_LP_BUILD)/final.gds
	cp $(TOP_LP_BUILD)/views/mce_top.lef $(TOP_LP_BUILD)/views/mce_top_*_max.lib $(TOP_LP_BUILD)/views/mce_top_*_min.lib \
	  $(TOP_LP_BUILD)/views/mce_top_*_transitions.tsv $(LP_VIEWS)/
	cp $(SLICE_LP_BUILD)/context/mce_slice.lef $(SLICE_LP_BUILD)/context/mce_slice_*.lib $(LP_VIEWS)/
	cp $(LP_TRANSITION_BUDGET) $(LP_VIEWS)/mce_slice_transitions.csv
	cp $(LP_VIEWS)/work/parent/class_pessimism.csv $(LP_VIEWS)/mce_top_parent_pessimism.csv
	cp $(TOP_LP_BUILD)/final.gds $(LP_VIEWS)/mce_top.gds
	cp $(SLICE_LP_BUILD)/final.gds $(LP_VIEWS)/mce_slice.gds
	cp $(LP_TOP_NETLIST) $(LP_VIEWS)/mce_top.v
	cp $(LP_SLICE_NETLIST) $(LP_VIEWS)/mce_slice.v
	$(call HANDOFF_CONSTRAINTS,$(LP_VIEWS),$(LP_PERIOD),$(BUILD)/signoff/mce_top_low_power,$(BUILD)/signoff/mce_slice_low_power)

# at-speed runs on the derivative's final netlist: MBIST at 8.68 ns with the derivative's bench and cases, scan shift
# at the 50 ns scan_clk; hours, so outside make signoff
# Fault 15 is bank 1 of u_slice2's I accumulator, and the mask faults every other bank, so each of the six bank
# positions carries a fault in at least three slices.
LP_ATSPEED := $(BUILD)/atspeed_lowpower
LP_ATSPEED_TOP := $(BUILD)/signoff/mce_top_low_power
LP_ATSPEED_SLICE := $(BUILD)/signoff/mce_slice_low_power
LP_TIMED_SRAM_MODEL := lowpower/tb/models/$(LP_SRAM)_timed.sv
LP_ATSPEED_FAULTS := --fault sram_fault=15 --fault sram_fault_mask=ff7fff
LP_ATSPEED_SIM = MCE_CORE_PERIOD=$(LP_PERIOD) python3 scripts/atspeed_sim.py --sdf $(LP_ATSPEED)/sdf/mce_top_$(1).sdf \
  --arrival $(LP_ATSPEED)/sdf/arrival_$(1).txt --top-netlist $(LP_ATSPEED_TOP)/layout/final.v \
  --slice-netlist $(LP_ATSPEED_SLICE)/layout/final.v --corner $(1) --jobs $(ATSPEED_JOBS) \
  --timeout $(ATSPEED_TIMEOUT) --bench $(LOWPOWER_SOURCE)/tb/mce_tb.sv --cases $(LOWPOWER_SOURCE)/tests/cases \
  --sram $(LP_SRAM) --sram-model $(LP_TIMED_SRAM_MODEL) --macros 24 $(LP_ATSPEED_FAULTS)
LP_ATSPEED_TARGETS := $(foreach corner,$(ATSPEED_CORNERS),atspeed-lowpower-mbist-$(corner) atspeed-lowpower-shift-$(corner))

.PHONY: atspeed-lowpower $(LP_ATSPEED_TARGETS)
atspeed-lowpower: $(LP_ATSPEED_TARGETS)

$(LP_ATSPEED)/sdf/mce_top_%.sdf: $(LP_ATSPEED_TOP)/parasitics/%.spef $(LP_ATSPEED_SLICE)/parasitics/%.spef \
  scripts/sdf_write.tcl
	mkdir -p $(LP_ATSPEED)/sdf
	rm -f $@ $(LP_ATSPEED)/sdf/arrival_$*.txt
	MCE_CORE_PERIOD=$(LP_PERIOD) SLICE_SRAM=$(LP_SRAM) SDF_CORNER=$* SDF_OUT=$(LP_ATSPEED)/sdf \
	  SDF_TOP_NETLIST=$(LP_ATSPEED_TOP)/layout/final.v SDF_SLICE_NETLIST=$(LP_ATSPEED_SLICE)/layout/final.v \
	  SDF_TOP_SPEF=$(LP_ATSPEED_TOP)/parasitics/$*.spef SDF_SLICE_SPEF=$(LP_ATSPEED_SLICE)/parasitics/$*.spef \
	  /usr/bin/time -f "sdf_write: %e s, %M kB" sta -no_init -no_splash -threads 2 -exit scripts/sdf_write.tcl \
	  2>&1 | tee $(LP_ATSPEED)/sdf/sdf_$*.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@ && test -s $(LP_ATSPEED)/sdf/arrival_$*.txt

$(filter atspeed-lowpower-mbist-%,$(LP_ATSPEED_TARGETS)): atspeed-lowpower-mbist-%: $(LP_ATSPEED)/sdf/mce_top_%.sdf \
  lowpower-source
	$(call LP_ATSPEED_SIM,$*) mbist --out $(LP_ATSPEED)/mbist_$* 2>&1 | tee $(LP_ATSPEED)/mbist_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(filter atspeed-lowpower-shift-%,$(LP_ATSPEED_TARGETS)): atspeed-lowpower-shift-%: $(LP_ATSPEED)/sdf/mce_top_%.sdf
	$(call LP_ATSPEED_SIM,$*) shift --out $(LP_ATSPEED)/shift_$* 2>&1 | tee $(LP_ATSPEED)/shift_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the pin-to-pin paths through the gates beside the AXI reset pin, with sign-off's slow parasitics
.PHONY: pin-gates-lowpower
pin-gates-lowpower:
	mkdir -p $(LP_CHECKS_BUILD)
	TOP_BUILD=$(TOP_LP_BUILD) SLICE_VIEWS=$(SLICE_LP_BUILD)/views TOP_PIN_GATES='$(LP_PIN_GATES)' \
	  TOP_PIN_GATE_SOURCE=$(LP_PIN_GATE_SOURCE) PIN_GATES_SPEF=$(BUILD)/signoff/mce_top_low_power/parasitics/slow_1p08V_125C.spef \
	  PIN_GATES_REPORT=$(LP_CHECKS_BUILD)/pin_gates.txt openroad -no_init -no_splash -threads $(THREADS) -exit \
	  flow/mce_top/pin_gates_report.tcl 2>&1 | tee $(LP_CHECKS_BUILD)/pin_gates.log; test $${PIPESTATUS[0]} -eq 0
	cat $(LP_CHECKS_BUILD)/pin_gates.txt
