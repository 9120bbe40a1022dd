# Release 1.2: the 120 MHz speed grade, the release 1.1 function implemented anew with core_clk at 8.333 ns.
# The grade runs release 1.0's rules, stage scripts, floorplan, pin and macro placement and power grid in a make of its
# own, whose only different inputs are the core period, the build folders, the release 1.1 sources that
# eco1-source writes and the stage settings below; no stage is copied.
G120_PERIOD := 8.333

# Stage settings of the grade. Each is unset in releases 1.0 and 1.1, whose layouts stay as they were built.
# Sign-off times the kit's nominal extraction with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one. The flow estimates, extracts and repairs against the same figures, where it used the nominal ones and left
# wire-bound paths up to 0.43 ns kinder than sign-off.
G120_RC_SPREAD := slow 1.12 fast 0.88
# The kit's strict antenna deck reads some cumulative ratios up to 0.4% above OpenROAD's checker, and the grade's
# first slice kept one gate at 200.2 against 200. The slice's antenna repair keeps the top's 10% margin.
G120_ANTENNA_MARGIN := 10
# write_timing_model leaves the 5% derates out of its setup and hold arcs, and the grade's first slice view was
# 0.117 ns kinder than flat timing on scan_in. The grade's views of both levels carry them (flow/view_ocv.tcl).
G120_VIEW_OCV := 1
# The smallest and largest transition at each slice pin in the built top, by corner, at which the slice views in
# context time their arcs (scripts/slice_transitions.py writes it with make transition-budget-120mhz).
G120_TRANSITION_BUDGET := constraints/mce_slice/transitions_120mhz.csv
SLICE_G120_BUILD := $(BUILD)/mce_slice_120mhz
TOP_G120_BUILD := $(BUILD)/mce_top_120mhz
G120_CHECKS_BUILD := $(BUILD)/checks_120mhz
G120_VIEWS := $(BUILD)/views_120mhz
G120_VARIABLES = MCE_CORE_PERIOD=$(G120_PERIOD) SLICE_BUILD=$(SLICE_G120_BUILD) SLICE_DESIGN=designs/mce_slice_120mhz.json \
  TOP_BUILD=$(TOP_G120_BUILD) TOP_SLICE_VIEWS=$(SLICE_G120_BUILD)/views TOP_RTL=$(ECO1_SOURCE)/rtl \
  TOP_SLICE_GDS=$(SLICE_G120_BUILD)/final.gds ECO1_SUBMAKE=1 G120_SUBMAKE=1 MCE_RC_SPREAD='$(G120_RC_SPREAD)' \
  SLICE_ANTENNA_MARGIN=$(G120_ANTENNA_MARGIN) MCE_VIEW_OCV=$(G120_VIEW_OCV) SLICE_TRANSITION_BUDGET=$(G120_TRANSITION_BUDGET)
G120_MAKE = $(MAKE) --no-print-directory $(G120_VARIABLES)

.PHONY: slice-120mhz-context transition-budget-120mhz check-transitions-120mhz
.PHONY: slice-120mhz top-120mhz slice-120mhz-place top-120mhz-place slice-120mhz-signoff top-120mhz-signoff \
  slice-120mhz-release top-120mhz-release release-120mhz slice-120mhz-final-checks top-120mhz-final-checks \
  checks-120mhz strict-antenna-120mhz floorplan-120mhz views-120mhz picture-120mhz

# layouts: the slice to GDS with its views, then the top on those views
slice-120mhz: eco1-source
	$(G120_MAKE) slice-gds slice-views

slice-120mhz-place: eco1-source
	$(G120_MAKE) slice-place

top-120mhz: eco1-source
	$(G120_MAKE) top-gds

top-120mhz-place: eco1-source
	$(G120_MAKE) top-stitch

# the slice views in context, which the top's sign-off and hand-off read
slice-120mhz-context: eco1-source
	$(G120_MAKE) slice-context-views

# the slice pins' transitions in the top's sign-off, written as the budget or checked against it
transition-budget-120mhz:
	MCE_CORE_PERIOD=$(G120_PERIOD) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_120mhz \
	  --out $(G120_CHECKS_BUILD)/transitions_budget --threads $(THREADS) --write $(G120_TRANSITION_BUDGET)

check-transitions-120mhz:
	MCE_CORE_PERIOD=$(G120_PERIOD) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_120mhz \
	  --out $(G120_CHECKS_BUILD)/transitions --threads $(THREADS) --budget $(G120_TRANSITION_BUDGET)

# sign-off; the top's levels check reads the grade's slice run
slice-120mhz-signoff: slice-120mhz
	signoff run signoff/mce_slice_120mhz.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_slice_120mhz

top-120mhz-signoff: top-120mhz slice-120mhz-context
	signoff run signoff/mce_top_120mhz.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_top_120mhz

slice-120mhz-release: slice-120mhz
	signoff run signoff/mce_slice_120mhz.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_slice_120mhz_release

top-120mhz-release: top-120mhz slice-120mhz-context
	signoff run signoff/mce_top_120mhz.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_top_120mhz_release

release-120mhz:
	$(MAKE) --no-print-directory -k -j2 slice-120mhz-release top-120mhz-release

# final checks of the grade's layouts, with the grade's views and build folders
slice-120mhz-final-checks:
	$(G120_MAKE) slice-final-checks

top-120mhz-final-checks:
	$(G120_MAKE) top-final-checks

# outline, pins, pin order and macro placement of both levels against release 1.0
floorplan-120mhz:
	python3 scripts/compare_floorplan.py $(SLICE_BUILD)/final.def $(SLICE_G120_BUILD)/final.def \
	  --macro RM_IHPSG13_2P_512x32_c2_bm_bist \
	  --lef-reference $(SLICE_BUILD)/views/mce_slice.lef --lef-candidate $(SLICE_G120_BUILD)/views/mce_slice.lef
	python3 scripts/compare_floorplan.py $(TOP_BUILD)/final.def $(TOP_G120_BUILD)/final.def --macro mce_slice

# the merged top, with the slices' cells and macros drawn
picture-120mhz:
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_G120_BUILD)/final.gds --top mce_top --out $(TOP_G120_BUILD)/final_small.png \
	  --width 1600 --outline RM_IHPSG13_2P_512x32_c2_bm_bist --outline mce_slice

# the project's own checks on the grade's layouts, as sign-off exported and extracted them
G120_CHECK_VARIABLES = MCE_CORE_PERIOD=$(G120_PERIOD) CHECK_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_120mhz \
  CHECK_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_120mhz CHECK_TOP_GDS=$(TOP_G120_BUILD)/final.gds CHECKS_BUILD=$(G120_CHECKS_BUILD)
G120_FOUR_STATE = python3 scripts/four_state_reset.py --rtl --design designs/mce_top_120mhz.json \
  --top-netlist $(BUILD)/signoff/mce_top_120mhz/layout/final.v --slice-netlist $(BUILD)/signoff/mce_slice_120mhz/layout/final.v \
  --out $(G120_CHECKS_BUILD)/fourstate

strict-antenna-120mhz:
	$(MAKE) --no-print-directory check-strict-antenna $(G120_CHECK_VARIABLES)

checks-120mhz:
	@status=0; \
	$(MAKE) --no-print-directory -k check-flat-timing check-scan-shift check-ir-split $(G120_CHECK_VARIABLES) || status=1; \
	$(G120_FOUR_STATE) || status=1; \
	$(MAKE) --no-print-directory slice-120mhz-final-checks || status=1; \
	$(MAKE) --no-print-directory top-120mhz-final-checks || status=1; \
	$(MAKE) --no-print-directory floorplan-120mhz || status=1; \
	exit $$status

# hand-off views of the grade, beside those of releases 1.0 and 1.1
# The grade's top views come as a max and a min view at each corner. In a parent, every port class may be kinder than
# sign-off or flat timing by 5 ps, the rounding and transition error left on the stream ports, and no class has an
# allowance (doc/handoff.rst, section Views in a parent). The min view gives the AXI4-Lite handshake outputs their
# early delay, and the slice views in context give the slice pins, which the scan ports reach, their transitions.
G120_VIEW_TOLERANCE := 0.005
G120_VIEW_ALLOWANCES :=
G120_VIEW_VARIABLES = $(G120_VARIABLES) HANDOFF_TOLERANCE=$(G120_VIEW_TOLERANCE) \
  HANDOFF_ALLOWANCES='$(G120_VIEW_ALLOWANCES)' HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_120mhz \
  HANDOFF_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_120mhz HANDOFF_VIEWS=$(G120_VIEWS) HANDOFF_VIEW_PAIR=1 \
  TOP_VIEW_PAIR=1 TOP_SLICE_VIEWS=$(SLICE_G120_BUILD)/context
ifndef G120_SUBMAKE
ifndef ECO1_SUBMAKE
views: views-120mhz
endif
endif
views-120mhz: slice-120mhz-context
	$(MAKE) --no-print-directory check-transitions-120mhz
	$(MAKE) --no-print-directory top-views flat-netlists corner-parasitics pin-orders port-budgets handoff-checks \
	  $(G120_VIEW_VARIABLES)
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_top_120mhz $(TOP_G120_BUILD)/final.odb $(TOP_G120_BUILD)/final.gds
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_slice_120mhz $(SLICE_G120_BUILD)/final.odb $(SLICE_G120_BUILD)/final.gds
	cp $(TOP_G120_BUILD)/views/mce_top.lef $(TOP_G120_BUILD)/views/mce_top_*_max.lib $(TOP_G120_BUILD)/views/mce_top_*_min.lib \
	  $(TOP_G120_BUILD)/views/mce_top_*_transitions.tsv $(G120_VIEWS)/
	cp $(SLICE_G120_BUILD)/context/mce_slice.lef $(SLICE_G120_BUILD)/context/mce_slice_*.lib $(G120_VIEWS)/
	cp $(G120_TRANSITION_BUDGET) $(G120_VIEWS)/mce_slice_transitions.csv
	cp $(G120_VIEWS)/work/parent/class_pessimism.csv $(G120_VIEWS)/mce_top_parent_pessimism.csv
	cp $(TOP_G120_BUILD)/final.gds $(G120_VIEWS)/mce_top.gds
	cp $(SLICE_G120_BUILD)/final.gds $(G120_VIEWS)/mce_slice.gds
	cp $(BUILD)/signoff/mce_top_120mhz/layout/final.v $(G120_VIEWS)/mce_top.v
	cp $(BUILD)/signoff/mce_slice_120mhz/layout/final.v $(G120_VIEWS)/mce_slice.v
	$(call HANDOFF_CONSTRAINTS,$(G120_VIEWS),$(G120_PERIOD),$(BUILD)/signoff/mce_top_120mhz,$(BUILD)/signoff/mce_slice_120mhz)

# Paths through the slice pins in the grade top's sign-off sessions, rerun on the slice views in context (as signed
# off) and on the slice flow's views (release 1.2's, at func slow and fast), against flat timing of both netlists with
# SPEF: the figures of runs/release_13_views.rst, section Paths through the slices against flat timing. Minutes; outside
# make signoff and CI. THREADS sessions at a time, at most 4 unless THREADS is given.
G120_VIEW_PATHS := $(BUILD)/view_paths_120mhz
G120_VIEW_PATHS_THREADS = $(if $(filter command line environment,$(origin THREADS)),$(THREADS),$(shell t=$(THREADS); [ $$t -gt 4 ] && t=4; echo $$t))
.PHONY: view-paths-120mhz
view-paths-120mhz:
	MCE_CORE_PERIOD=$(G120_PERIOD) python3 scripts/view_paths.py --top-signoff $(BUILD)/signoff/mce_top_120mhz \
	  --slice-signoff $(BUILD)/signoff/mce_slice_120mhz --slice-views $(SLICE_G120_BUILD)/context \
	  --r12-views $(SLICE_G120_BUILD)/views --out $(G120_VIEW_PATHS) --threads $(G120_VIEW_PATHS_THREADS)

# at-speed runs on the grade's final netlist: MBIST with core_clk at 8.333 ns and the bench and cases of release 1.1,
# scan shift at the 50 ns scan_clk; hours, so outside make signoff
G120_ATSPEED := $(BUILD)/atspeed_120mhz
G120_ATSPEED_TOP := $(BUILD)/signoff/mce_top_120mhz
G120_ATSPEED_SLICE := $(BUILD)/signoff/mce_slice_120mhz
G120_ATSPEED_SIM = MCE_CORE_PERIOD=$(G120_PERIOD) python3 scripts/atspeed_sim.py --sdf $(G120_ATSPEED)/sdf/mce_top_$(1).sdf \
  --arrival $(G120_ATSPEED)/sdf/arrival_$(1).txt --top-netlist $(G120_ATSPEED_TOP)/layout/final.v \
  --slice-netlist $(G120_ATSPEED_SLICE)/layout/final.v --corner $(1) --jobs $(ATSPEED_JOBS) \
  --timeout $(ATSPEED_TIMEOUT) --bench $(ECO1_SOURCE)/tb/mce_tb.sv --cases $(ECO1_SOURCE)/tests/cases
G120_ATSPEED_TARGETS := $(foreach corner,$(ATSPEED_CORNERS),atspeed-120mhz-mbist-$(corner) atspeed-120mhz-shift-$(corner))

.PHONY: atspeed-120mhz $(G120_ATSPEED_TARGETS)
atspeed-120mhz: $(G120_ATSPEED_TARGETS)

$(G120_ATSPEED)/sdf/mce_top_%.sdf: $(G120_ATSPEED_TOP)/parasitics/%.spef $(G120_ATSPEED_SLICE)/parasitics/%.spef \
  scripts/sdf_write.tcl
	mkdir -p $(G120_ATSPEED)/sdf
	rm -f $@ $(G120_ATSPEED)/sdf/arrival_$*.txt
	MCE_CORE_PERIOD=$(G120_PERIOD) SDF_CORNER=$* SDF_OUT=$(G120_ATSPEED)/sdf \
	  SDF_TOP_NETLIST=$(G120_ATSPEED_TOP)/layout/final.v SDF_SLICE_NETLIST=$(G120_ATSPEED_SLICE)/layout/final.v \
	  SDF_TOP_SPEF=$(G120_ATSPEED_TOP)/parasitics/$*.spef SDF_SLICE_SPEF=$(G120_ATSPEED_SLICE)/parasitics/$*.spef \
	  /usr/bin/time -f "sdf_write: %e s, %M kB" sta -no_init -no_splash -threads 2 -exit scripts/sdf_write.tcl \
	  2>&1 | tee $(G120_ATSPEED)/sdf/sdf_$*.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@ && test -s $(G120_ATSPEED)/sdf/arrival_$*.txt

$(filter atspeed-120mhz-mbist-%,$(G120_ATSPEED_TARGETS)): atspeed-120mhz-mbist-%: $(G120_ATSPEED)/sdf/mce_top_%.sdf eco1-source
	$(call G120_ATSPEED_SIM,$*) mbist --out $(G120_ATSPEED)/mbist_$* 2>&1 | tee $(G120_ATSPEED)/mbist_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(filter atspeed-120mhz-shift-%,$(G120_ATSPEED_TARGETS)): atspeed-120mhz-shift-%: $(G120_ATSPEED)/sdf/mce_top_%.sdf
	$(call G120_ATSPEED_SIM,$*) shift --out $(G120_ATSPEED)/shift_$* 2>&1 | tee $(G120_ATSPEED)/shift_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0
