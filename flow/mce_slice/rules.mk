SLICE_BUILD := $(BUILD)/mce_slice
SLICE_FLOW := flow/mce_slice
SLICE_ORFS_RESULTS := $(SLICE_BUILD)/orfs/results/ihp-sg13g2/mce_slice/base
SLICE_ORFS_REPORTS := $(SLICE_BUILD)/orfs/reports/ihp-sg13g2/mce_slice/base
SLICE_SDC := $(wildcard constraints/mce_slice/*.sdc) constraints/grade.tcl
SLICE_DESIGN ?= designs/mce_slice.json
SLICE_RTL := $(SLICE_DESIGN) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
SLICE_OPENROAD = SLICE_BUILD=$(SLICE_BUILD) /usr/bin/time -f '%e s %M kB' \
  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
SLICE_OPENROAD_ROUTE = SLICE_BUILD=$(SLICE_BUILD) /usr/bin/time -f '%e s %M kB' \
  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
SLICE_VIEW_SOURCE ?= final
SLICE_VIEWS := $(SLICE_BUILD)/views/mce_slice.lef $(foreach corner,slow fast typ,$(SLICE_BUILD)/views/mce_slice_$(corner).lib)
# the SRAM master, which config.mk and libraries.tcl also take from SLICE_SRAM
SLICE_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SLICE_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SLICE_SRAM).gds
SLICE_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SLICE_SRAM).lef

# the placed slice against its floorplan and scan targets
SLICE_CHECKS ?= --utilization 40:52 --halo 14.4,0,14.4,10 \
  --macro-row u_ref/u_macro,u_acc_i/u_macro,u_acc_q/u_macro --macro-flush south \
  --macro-orient '*u_macro=MX' --macro-pins '*u_macro=north' \
  --pins 'north:clk,rst_n,idle,bist_*,scan_*,test_mode' --pins 'west:vin_*' --pins 'east:vout_*' \
  --pin-reach 'north:150:vin_*,vout_*' \
  --routing-layers Metal2-Metal5 --supply-layer TopMetal1 \
  --chains 4 --chain-max 1000 --chain-aim 850 --synchronizer '*sync*'

.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-checks slice-early slice-ci slice-views slice-reports \
  slice-cts slice-route slice-final slice-gds slice-route-reports slice-signoff slice-release slice-final-checks

slice-synth: $(SLICE_BUILD)/synth/1_synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/synth/1_synth.v: $(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_SDC)
	mkdir -p $(SLICE_BUILD)/synth $(SLICE_BUILD)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(LAYOUT_THREADS) synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE_BUILD)/synth/synth_stat.txt

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth/1_synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/libraries.tcl \
  flow/parasitics.tcl flow/antennas.tcl $(SLICE_SDC)
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_FLOW)/scan.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/scan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/scan.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/scan.odb $(SLICE_FLOW)/pdn.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/pdn.tcl 2>&1 | tee $(SLICE_BUILD)/logs/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/pdn.odb $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/stitch.tcl
	mkdir -p $(SLICE_BUILD)/reports
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/logs/place.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/macro_tap.tcl $(SLICE_SDC)
	$(SLICE_OPENROAD) $(SLICE_FLOW)/cts.tcl 2>&1 | tee $(SLICE_BUILD)/logs/cts.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/cts.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_SDC)
	$(SLICE_OPENROAD) $(SLICE_FLOW)/global_route.tcl 2>&1 | tee $(SLICE_BUILD)/logs/global_route.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/grt.odb $(SLICE_FLOW)/detail_route.tcl
	$(SLICE_OPENROAD_ROUTE) $(SLICE_FLOW)/detail_route.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/detail_route.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/route.odb $(SLICE_FLOW)/hold_eco.tcl
	$(SLICE_OPENROAD_ROUTE) $(SLICE_FLOW)/hold_eco.tcl 2>&1 | tee $(SLICE_BUILD)/logs/hold_eco.log; test $${PIPESTATUS[0]} -eq 0

# drivers over their slew limit and gates over their antenna ratio after the ECO, mended; otherwise a copy of eco.odb
$(SLICE_BUILD)/eco_slew.odb: $(SLICE_BUILD)/eco.odb $(SLICE_FLOW)/slew_eco.tcl
	rm -f $(SLICE_BUILD)/reports/slew_eco_eco.txt $(SLICE_BUILD)/reports/slew_eco_eco_slew.txt
	SLEW_ECO_STEP=check SLEW_ECO_DB=eco $(SLICE_OPENROAD) $(SLICE_FLOW)/slew_eco.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/slew_eco_check.log; test $${PIPESTATUS[0]} -eq 0
	test -f $(SLICE_BUILD)/reports/slew_eco_eco.txt
	if [ ! -s $(SLICE_BUILD)/reports/slew_eco_eco.txt ]; then cp $(SLICE_BUILD)/eco.odb $@; exit 0; fi; \
	SLEW_ECO_STEP=fix SLEW_ECO_DB=eco $(SLICE_OPENROAD_ROUTE) $(SLICE_FLOW)/slew_eco.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/slew_eco_fix.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	SLEW_ECO_STEP=check SLEW_ECO_DB=eco_slew $(SLICE_OPENROAD) $(SLICE_FLOW)/slew_eco.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/slew_eco_verify.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	test -f $(SLICE_BUILD)/reports/slew_eco_eco_slew.txt || exit 1; \
	if [ -s $(SLICE_BUILD)/reports/slew_eco_eco_slew.txt ]; then \
	  echo "slew_eco: faults left"; cat $(SLICE_BUILD)/reports/slew_eco_eco_slew.txt; rm -f $@; exit 1; \
	fi

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/eco_slew.odb $(SLICE_FLOW)/final.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/final.tcl 2>&1 | tee $(SLICE_BUILD)/logs/final.log; test $${PIPESTATUS[0]} -eq 0

# every path whole, because the kit's .lyt finds LEF files relative to the DEF
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/stream.py
	klayout -zz -r $(SLICE_FLOW)/stream.py -rd def_file=$(SLICE_BUILD)/final.def -rd out_file=$@ -rd top=mce_slice \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SLICE_SRAM_LEF)" \
	  -rd gds="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(SLICE_SRAM_GDS)" 2>&1 | tee $(SLICE_BUILD)/logs/stream.log; \
	  test $${PIPESTATUS[0]} -eq 0

# routed timing, macro tap and a layout picture
slice-route-reports: $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/final_reports.tcl $(SLICE_FLOW)/macro_tap.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) $(SLICE_FLOW)/final_reports.tcl 2>&1 | tee $(SLICE_BUILD)/logs/final_reports.log; \
	  test $${PIPESTATUS[0]} -eq 0
	convert $(SLICE_BUILD)/images/final.png -colors 64 PNG8:$(SLICE_BUILD)/images/final_small.png

slice-signoff: $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)
	signoff run signoff/mce_slice.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_slice

slice-release: $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)
	signoff run signoff/mce_slice.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_slice_release

slice-checks: $(SLICE_BUILD)/place.odb
	scripts/check_floorplan.py $(SLICE_BUILD)/place.odb $(SLICE_CHECKS)
	for mode in func shift mbist; do \
	  SLICE_MODE=$$mode $(SLICE_OPENROAD) $(SLICE_FLOW)/check_modes.tcl || exit 1; \
	done

slice-early: $(SLICE_BUILD)/place.odb
	signoff run signoff/mce_slice.toml --early $(SLICE_BUILD)/place.odb

slice-ci:
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory slice-checks
	$(MAKE) --no-print-directory slice-early

# the final slice against its utilization target of 52%, and its chains
SLICE_FINAL_UTILIZATION ?= 50:54
slice-final-checks: $(SLICE_BUILD)/final.odb
	scripts/check_floorplan.py $(SLICE_BUILD)/final.odb --utilization $(SLICE_FINAL_UTILIZATION) \
	  --chains 4 --chain-max 1000 --chain-aim 850 --synchronizer '*sync*'

slice-views: $(SLICE_VIEWS)

# Each corner is written in its own session, because with several loaded the fast view takes the slow corner's
# clock-to-output. The LEF comes with the slow view, with each pin's antenna gate and diffusion areas added.
$(SLICE_BUILD)/views/mce_slice_%.lib: $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb $(SLICE_FLOW)/views.tcl flow/view_ocv.tcl $(SLICE_SDC) \
  scripts/lef_antenna.py
	mkdir -p $(SLICE_BUILD)/views $(SLICE_BUILD)/logs
	SLICE_CORNERS=$* SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl 2>&1 \
	  | tee $(SLICE_BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0
	if [ $* = slow ]; then \
	  python3 scripts/lef_antenna.py $(SLICE_BUILD)/views/mce_slice.lef --def $(SLICE_BUILD)/views/mce_slice_source.def \
	    --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(SLICE_SRAM_LEF); \
	fi

$(SLICE_BUILD)/views/mce_slice.lef: $(SLICE_BUILD)/views/mce_slice_slow.lib ;

# Views in context, for the top's sign-off and hand-off: check arcs at the transition budget that the built top gives
# each pin, one corner a session. The top's layout keeps reading the views above, which exist before it.
SLICE_TRANSITION_BUDGET ?=
SLICE_CONTEXT_VIEWS := $(SLICE_BUILD)/context/mce_slice.lef \
  $(foreach corner,slow fast typ,$(SLICE_BUILD)/context/mce_slice_$(corner).lib)
.PHONY: slice-context-views
slice-context-views: $(SLICE_CONTEXT_VIEWS)

$(SLICE_BUILD)/context/mce_slice_%.lib: $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/views_context.tcl flow/view_ocv.tcl \
  $(SLICE_SDC) $(SLICE_TRANSITION_BUDGET)
	$(if $(SLICE_TRANSITION_BUDGET),,$(error views in context need SLICE_TRANSITION_BUDGET))
	mkdir -p $(SLICE_BUILD)/context $(SLICE_BUILD)/logs
	SLICE_BUILD=$(SLICE_BUILD) SLICE_CORNERS=$* SLICE_CONTEXT_DIR=$(SLICE_BUILD)/context \
	  SLICE_TRANSITION_BUDGET=$(SLICE_TRANSITION_BUDGET) openroad -no_init -no_splash -threads $(THREADS) -exit \
	  $(SLICE_FLOW)/views_context.tcl 2>&1 | tee $(SLICE_BUILD)/logs/context_$*.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_BUILD)/context/mce_slice.lef: $(SLICE_BUILD)/views/mce_slice.lef
	mkdir -p $(SLICE_BUILD)/context
	cp $< $@

slice-reports: $(SLICE_BUILD)/place.odb $(SLICE_FLOW)/reports.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) $(SLICE_FLOW)/reports.tcl 2>&1 | tee $(SLICE_BUILD)/logs/reports.log; \
	  test $${PIPESTATUS[0]} -eq 0
	convert $(SLICE_BUILD)/images/place.png -colors 64 PNG8:$(SLICE_BUILD)/images/place_small.png
