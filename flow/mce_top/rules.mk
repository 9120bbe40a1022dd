TOP_BUILD := $(BUILD)/mce_top
TOP_FLOW := flow/mce_top
TOP_SLICE_VIEWS ?= $(BUILD)/mce_slice/views
# the RTL folder: release 1.0's, or the patched copy for the 120 MHz grade
TOP_RTL ?= rtl
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/mce_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  PROJECT=$(CURDIR) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) TOP_RTL_DIR=$(abspath $(TOP_RTL)) \
  NUM_CORES=$(LAYOUT_THREADS)
TOP_SESSION = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  /usr/bin/time -f '%e s %M kB' openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

TOP_SDC := $(wildcard constraints/mce_top/*.sdc) constraints/grade.tcl

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-stitch top-timing top-early top-checks top-picture top-ci

top-synth: $(TOP_BUILD)/synth/1_synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-stitch: $(TOP_BUILD)/stitch.odb
top-timing: $(foreach mode,func shift mbist,$(TOP_BUILD)/reports/placed_summary_$(mode).txt)

# The slice's views come from its own rules, which these never trigger: the root Makefile builds the slice first.
TOP_SLICE_VIEW_FILES = $(addprefix $(TOP_SLICE_VIEWS)/mce_slice,.lef _slow.lib _fast.lib _typ.lib)
TOP_NEEDS_VIEWS = for view in $(TOP_SLICE_VIEW_FILES); do test -f $$view || { echo "missing slice view $$view"; exit 1; }; done

$(TOP_BUILD)/synth/1_synth.v: $(TOP_FLOW)/config.mk $(wildcard $(TOP_RTL)/*.sv) constraints/mce_top/func.sdc constraints/grade.tcl
	$(TOP_NEEDS_VIEWS)
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	$(TOP_ORFS) $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/ihp-sg13g2/mce_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/common.tcl flow/parasitics.tcl \
  $(TOP_SDC)
	$(TOP_NEEDS_VIEWS)
	$(TOP_SESSION) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/scan.tcl
	$(TOP_SESSION) $(TOP_FLOW)/scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/scan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_SESSION) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl
	$(TOP_SESSION) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/place.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/place.odb $(TOP_FLOW)/stitch.tcl
	$(TOP_SESSION) $(TOP_FLOW)/stitch.tcl 2>&1 | tee $(TOP_BUILD)/logs/stitch.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/reports/placed_summary_%.txt: $(TOP_BUILD)/stitch.odb $(TOP_FLOW)/timing.tcl $(TOP_SDC)
	TOP_MODE=$* $(TOP_SESSION) $(TOP_FLOW)/timing.tcl 2>&1 | tee $(TOP_BUILD)/logs/timing_$*.log; test $${PIPESTATUS[0]} -eq 0

top-early: $(TOP_BUILD)/stitch.odb
	signoff run signoff/mce_top.toml --early $(TOP_BUILD)/stitch.odb

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(TOP_SLICE_VIEWS)/mce_slice.lef

top-checks: $(TOP_BUILD)/stitch.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_BUILD)/stitch.def $(addprefix --lef ,$(TOP_LEFS))
	$(PYTHON_EXE) scripts/check_channel.py $(TOP_BUILD)/stitch.def $(addprefix --lef ,$(TOP_LEFS))

top-picture: $(TOP_BUILD)/stitch.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(CURDIR)/$(TOP_BUILD)/stitch.def \
	  -rd slice_lef=$(TOP_SLICE_VIEWS)/mce_slice.lef -rd out=$(TOP_BUILD)/stitch.png -rd width=1600

top-ci:
	$(MAKE) --no-print-directory top-stitch
	$(MAKE) --no-print-directory top-checks
	$(MAKE) --no-print-directory top-timing
	$(MAKE) --no-print-directory top-early

# clock tree, routing and layout
.PHONY: top-cts top-route top-final top-gds top-final-checks top-final-picture top-signoff top-release

top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# hold is repaired one corner a session: fast, then slow
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stitch.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/common.tcl $(TOP_SDC)
	$(TOP_NEEDS_VIEWS)
	$(TOP_SESSION) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/cts.log; test $${PIPESTATUS[0]} -eq 0
	TOP_HOLD_CORNER=fast TOP_HOLD_FROM=cts_setup TOP_HOLD_TO=cts_hold_fast $(TOP_SESSION) $(TOP_FLOW)/hold.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/hold_fast.log; test $${PIPESTATUS[0]} -eq 0
	TOP_HOLD_CORNER=slow TOP_HOLD_FROM=cts_hold_fast TOP_HOLD_TO=cts_hold_slow $(TOP_SESSION) $(TOP_FLOW)/hold.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/hold_slow.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_BUILD)/cts_hold_slow.odb $@
	for corner in slow fast; do \
	  TOP_REPORT_CORNER=$$corner $(TOP_SESSION) $(TOP_FLOW)/cts_report.tcl 2>&1 | tee $(TOP_BUILD)/logs/cts_report_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl
	ROUTE_THREADS=$(LAYOUT_THREADS) $(TOP_SESSION) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/route.log; test $${PIPESTATUS[0]} -eq 0

# diodes beside the gates that the router left near the antenna limit
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_FLOW)/antenna_eco.tcl
	ROUTE_THREADS=$(LAYOUT_THREADS) $(TOP_SESSION) $(TOP_FLOW)/antenna_eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/antenna_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# setup in every mode at the slow corner with sign-off's scaled capacitance, repaired only where it misses;
# otherwise a copy of eco.odb
TOP_TIMING_ECO = for mode in func shift mbist; do \
	  TIMING_ECO_STEP=check TIMING_ECO_DB=$(1) TIMING_ECO_MODE=$$mode $(TOP_SESSION) $(TOP_FLOW)/timing_eco.tcl 2>&1 \
	    | tee $(TOP_BUILD)/logs/timing_eco_check_$(1)_$$mode.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  test -s $(TOP_BUILD)/reports/timing_eco_$(1)_$$mode.txt || exit 1; \
	done
$(TOP_BUILD)/eco_timing.odb: $(TOP_BUILD)/eco.odb $(TOP_FLOW)/timing_eco.tcl
	rm -f $(TOP_BUILD)/reports/timing_eco_eco*_*.txt
	$(call TOP_TIMING_ECO,eco)
	if ! awk '$$2 < 0 { miss = 1 } END { exit !miss }' $(TOP_BUILD)/reports/timing_eco_eco_*.txt; then \
	  cp $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco_timing.def; cp $(TOP_BUILD)/eco.odb $@; exit 0; \
	fi; \
	TIMING_ECO_STEP=fix TIMING_ECO_DB=eco TIMING_ECO_MODE=flow ROUTE_THREADS=$(LAYOUT_THREADS) \
	  $(TOP_SESSION) $(TOP_FLOW)/timing_eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/timing_eco_fix.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	$(call TOP_TIMING_ECO,eco_timing); \
	if awk '$$2 < 0 { miss = 1 } END { exit !miss }' $(TOP_BUILD)/reports/timing_eco_eco_timing_*.txt; then \
	  echo "timing_eco: setup still missed"; cat $(TOP_BUILD)/reports/timing_eco_eco_timing_*.txt; rm -f $@; exit 1; \
	fi

# a delay cell in front of the registers behind each slice output named in TOP_BUDGET_HOLD_PINS (set only by the
# derivative); otherwise a copy of eco_timing.odb
TOP_BUDGET_HOLD_PINS ?=
$(TOP_BUILD)/eco_budget.odb: $(TOP_BUILD)/eco_timing.odb $(TOP_FLOW)/budget_eco.tcl
	if [ -z "$(strip $(TOP_BUDGET_HOLD_PINS))" ]; then \
	  cp $(TOP_BUILD)/eco_timing.def $(TOP_BUILD)/eco_budget.def; cp $(TOP_BUILD)/eco_timing.odb $@; exit 0; \
	fi; \
	TOP_BUDGET_HOLD_PINS='$(TOP_BUDGET_HOLD_PINS)' ROUTE_THREADS=$(LAYOUT_THREADS) $(TOP_SESSION) $(TOP_FLOW)/budget_eco.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/budget_eco.log; test $${PIPESTATUS[0]} -eq 0

# extracted timing one corner a session, as sign-off times it
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco_budget.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/final_report.tcl
	$(TOP_SESSION) $(TOP_FLOW)/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/final.log; test $${PIPESTATUS[0]} -eq 0
	for corner in slow fast; do \
	  TOP_REPORT_CORNER=$$corner $(TOP_SESSION) $(TOP_FLOW)/final_report.tcl 2>&1 | tee $(TOP_BUILD)/logs/final_report_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# stream with the cells' and the slices' layouts merged
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SLICE_GDS = $(BUILD)/mce_slice/final.gds
# cells of the kit's SRAM that are empty in its own layout
TOP_KIT_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	test -f $(TOP_SLICE_GDS) || { echo "missing slice layout $(TOP_SLICE_GDS)"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SLICE_VIEWS)/mce_slice.lef
	GDS_ALLOW_EMPTY='$(TOP_KIT_EMPTY_CELLS)' klayout -zz -rd design_name=mce_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$(TOP_BUILD)/final_partial.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $(TOP_BUILD)/final_partial.gds $@

top-final-checks: $(TOP_BUILD)/final.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_BUILD)/final.def $(addprefix --lef ,$(TOP_LEFS))
	$(PYTHON_EXE) scripts/check_channel.py $(TOP_BUILD)/final.def $(addprefix --lef ,$(TOP_LEFS))

top-final-picture: $(TOP_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(CURDIR)/$(TOP_BUILD)/final.def \
	  -rd slice_lef=$(TOP_SLICE_VIEWS)/mce_slice.lef -rd out=$(TOP_BUILD)/final.png -rd width=1600


top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/mce_top.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_top

top-release: $(TOP_BUILD)/final.gds
	signoff run signoff/mce_top.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_top_release
