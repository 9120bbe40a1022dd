# Release 1.1: the ECO levels mce_slice_eco1 and mce_top_eco1, each a scripted stage on the release 1.0 final
# database that the same make run builds. The patched sources come from eco/eco1/source.mk.
ECO1 := eco/eco1
SLICE_ECO1_BUILD := $(BUILD)/mce_slice_eco1
TOP_ECO1_BUILD := $(BUILD)/mce_top_eco1
ECO1_CHECKS_BUILD := $(BUILD)/checks_eco1
# written by eco1-source, and only when the patched copy changes
ECO1_STAMP := $(BUILD)/eco1/src.sha256
eco1_files = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
ECO1_SLICE_OPENROAD = SLICE_BUILD=$(SLICE_ECO1_BUILD) /usr/bin/time -f '%e s %M kB' \
  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
ECO1_TOP_SESSION = TOP_BUILD=$(TOP_ECO1_BUILD) SLICE_VIEWS=$(SLICE_ECO1_BUILD)/views \
  /usr/bin/time -f '%e s %M kB' openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
SLICE_ECO1_VIEWS := $(SLICE_ECO1_BUILD)/views/mce_slice.lef \
  $(foreach corner,slow fast typ,$(SLICE_ECO1_BUILD)/views/mce_slice_$(corner).lib)

.PHONY: eco1 slice-eco1 slice-eco1-synth slice-eco1-views slice-eco1-signoff slice-eco1-release \
  top-eco1 top-eco1-synth top-eco1-signoff top-eco1-release top-eco1-final-checks top-eco1-picture \
  eco1-checks eco1-strict-antenna views-eco1 eco1-release

eco1: slice-eco1 top-eco1
slice-eco1: $(SLICE_ECO1_BUILD)/final.gds $(SLICE_ECO1_VIEWS) $(SLICE_ECO1_BUILD)/synth/1_synth.v
top-eco1: $(TOP_ECO1_BUILD)/final.gds $(TOP_ECO1_BUILD)/synth/1_synth.v
slice-eco1-synth: $(SLICE_ECO1_BUILD)/synth/1_synth.v
top-eco1-synth: $(TOP_ECO1_BUILD)/synth/1_synth.v
slice-eco1-views: $(SLICE_ECO1_VIEWS)

ifndef ECO1_SUBMAKE
$(ECO1_STAMP): eco1-source ;

# the patched RTL, synthesized with the release 1.0 settings, for the equivalence check of each ECO level
$(SLICE_ECO1_BUILD)/synth/1_synth.v: $(ECO1_STAMP) $(SLICE_FLOW)/config.mk $(SLICE_SDC)
	mkdir -p $(SLICE_ECO1_BUILD)/synth $(SLICE_ECO1_BUILD)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(SLICE_ECO1_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(LAYOUT_THREADS) \
	  VERILOG_FILES="$(call eco1_files,designs/mce_slice_eco1.json)" synth 2>&1 | tee $(SLICE_ECO1_BUILD)/logs/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cp $(SLICE_ECO1_BUILD)/orfs/results/ihp-sg13g2/mce_slice/base/1_2_yosys.v $@

$(TOP_ECO1_BUILD)/synth/1_synth.v: $(ECO1_STAMP) $(TOP_FLOW)/config.mk constraints/mce_top/func.sdc $(SLICE_ECO1_VIEWS)
	mkdir -p $(TOP_ECO1_BUILD)/synth $(TOP_ECO1_BUILD)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ECO1_BUILD)/orfs PROJECT=$(CURDIR) SLICE_VIEWS=$(abspath $(SLICE_ECO1_BUILD)/views) \
	  NUM_CORES=$(LAYOUT_THREADS) VERILOG_FILES="$(filter-out %/mce_cordic.sv %/mce_corr.sv %/mce_sincos.sv \
	    %/mce_kernel_buffer.sv %/mce_rotator.sv %/mce_accumulator.sv %/mce_slice.sv %/mce_sram_2p.sv, \
	    $(call eco1_files,designs/mce_top_eco1.json))" \
	  $(CURDIR)/$(TOP_ECO1_BUILD)/orfs/results/ihp-sg13g2/mce_top/base/1_2_yosys.v 2>&1 \
	  | tee $(TOP_ECO1_BUILD)/logs/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_ECO1_BUILD)/orfs/results/ihp-sg13g2/mce_top/base/1_2_yosys.v $@

# slice: the zero test's inputs moved from bits 8 and 9 to bit 10, found on the release 1.0 netlist
$(SLICE_ECO1_BUILD)/eco_plan.tcl: $(SLICE_BUILD)/final.odb scripts/eco1_plan.py
	mkdir -p $(SLICE_ECO1_BUILD)/logs
	rm -f $@
	python3 scripts/eco1_plan.py slice $(SLICE_BUILD)/final.v --out $@ 2>&1 | tee $(SLICE_ECO1_BUILD)/logs/eco_plan.log; \
	  test $${PIPESTATUS[0]} -eq 0

ECO1_RESTORE_LIST = python3 $(ECO1)/restore_list.py $(1)/final.def $(2)/routed.def \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(2)/restore.tcl
$(SLICE_ECO1_BUILD)/final.odb: $(SLICE_ECO1_BUILD)/eco_plan.tcl $(ECO1)/slice_eco.tcl $(ECO1)/restore_list.py $(ECO1)/finish.tcl
	ECO_BASE=$(SLICE_BUILD) ECO_BUILD=$(SLICE_ECO1_BUILD) ROUTE_THREADS=$(LAYOUT_THREADS) \
	  $(ECO1_SLICE_OPENROAD) $(ECO1)/slice_eco.tcl 2>&1 | tee $(SLICE_ECO1_BUILD)/logs/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(call ECO1_RESTORE_LIST,$(SLICE_BUILD),$(SLICE_ECO1_BUILD)) | tee $(SLICE_ECO1_BUILD)/logs/restore_list.log; \
	  test $${PIPESTATUS[0]} -eq 0
	ECO_LEVEL=slice ECO_BASE=$(SLICE_BUILD) ECO_BUILD=$(SLICE_ECO1_BUILD) \
	  $(ECO1_SLICE_OPENROAD) $(ECO1)/finish.tcl 2>&1 | tee $(SLICE_ECO1_BUILD)/logs/finish.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_ECO1_BUILD)/final.gds: $(SLICE_ECO1_BUILD)/final.odb $(SLICE_FLOW)/stream.py
	klayout -zz -r $(SLICE_FLOW)/stream.py -rd def_file=$(SLICE_ECO1_BUILD)/final.def -rd out_file=$@ -rd top=mce_slice \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SLICE_SRAM_LEF)" \
	  -rd gds="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(SLICE_SRAM_GDS)" 2>&1 | tee $(SLICE_ECO1_BUILD)/logs/stream.log; \
	  test $${PIPESTATUS[0]} -eq 0

# views of the ECO slice, one corner a session, as for release 1.0
$(SLICE_ECO1_BUILD)/views/mce_slice_%.lib: $(SLICE_ECO1_BUILD)/final.odb $(SLICE_FLOW)/views.tcl $(SLICE_SDC) scripts/lef_antenna.py
	mkdir -p $(SLICE_ECO1_BUILD)/views $(SLICE_ECO1_BUILD)/logs
	SLICE_CORNERS=$* SLICE_VIEW_SOURCE=final $(ECO1_SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl 2>&1 \
	  | tee $(SLICE_ECO1_BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0
	if [ $* = slow ]; then \
	  python3 scripts/lef_antenna.py $(SLICE_ECO1_BUILD)/views/mce_slice.lef --def $(SLICE_ECO1_BUILD)/views/mce_slice_source.def \
	    --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(SLICE_SRAM_LEF); \
	fi

$(SLICE_ECO1_BUILD)/views/mce_slice.lef: $(SLICE_ECO1_BUILD)/views/mce_slice_slow.lib ;

# top: the identifier's two bits, with three cells in the place of fill beside the read data registers. The top's
# database holds the slice's abstract as release 1.0 wrote it, so the ECO slice's abstract must be the same.
$(TOP_ECO1_BUILD)/eco_plan.tcl: $(TOP_BUILD)/final.odb scripts/eco1_plan.py
	mkdir -p $(TOP_ECO1_BUILD)/logs
	rm -f $@
	python3 scripts/eco1_plan.py top $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def --out $@ 2>&1 \
	  | tee $(TOP_ECO1_BUILD)/logs/eco_plan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_ECO1_BUILD)/final.odb: $(TOP_ECO1_BUILD)/eco_plan.tcl $(ECO1)/top_eco.tcl $(ECO1)/restore_list.py $(ECO1)/finish.tcl \
  $(SLICE_ECO1_VIEWS)
	cmp $(TOP_SLICE_VIEWS)/mce_slice.lef $(SLICE_ECO1_BUILD)/views/mce_slice.lef
	ECO_BASE=$(TOP_BUILD) ECO_BUILD=$(TOP_ECO1_BUILD) ROUTE_THREADS=$(LAYOUT_THREADS) \
	  $(ECO1_TOP_SESSION) $(ECO1)/top_eco.tcl 2>&1 | tee $(TOP_ECO1_BUILD)/logs/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(call ECO1_RESTORE_LIST,$(TOP_BUILD),$(TOP_ECO1_BUILD)) | tee $(TOP_ECO1_BUILD)/logs/restore_list.log; \
	  test $${PIPESTATUS[0]} -eq 0
	ECO_LEVEL=top ECO_BASE=$(TOP_BUILD) ECO_BUILD=$(TOP_ECO1_BUILD) \
	  $(ECO1_TOP_SESSION) $(ECO1)/finish.tcl 2>&1 | tee $(TOP_ECO1_BUILD)/logs/finish.log; test $${PIPESTATUS[0]} -eq 0
	for corner in slow fast; do \
	  TOP_REPORT_CORNER=$$corner $(ECO1_TOP_SESSION) $(TOP_FLOW)/final_report.tcl 2>&1 \
	    | tee $(TOP_ECO1_BUILD)/logs/final_report_$$corner.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

$(TOP_ECO1_BUILD)/final.gds: $(TOP_ECO1_BUILD)/final.odb $(SLICE_ECO1_BUILD)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_ECO1_BUILD)/klayout.lyt --reference-dir $(TOP_ECO1_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(SLICE_ECO1_BUILD)/views/mce_slice.lef
	GDS_ALLOW_EMPTY='$(TOP_KIT_EMPTY_CELLS)' klayout -zz -rd design_name=mce_top -rd in_def=$(TOP_ECO1_BUILD)/final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(SLICE_ECO1_BUILD)/final.gds" -rd seal_file="" \
	  -rd out_file=$(TOP_ECO1_BUILD)/final_partial.gds -rd tech_file=$(TOP_ECO1_BUILD)/klayout.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_ECO1_BUILD)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $(TOP_ECO1_BUILD)/final_partial.gds $@

endif

# channel and TopMetal2 spacing, and the slice's utilization and chains, as for release 1.0
ECO1_TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(SLICE_ECO1_BUILD)/views/mce_slice.lef
top-eco1-final-checks: $(TOP_ECO1_BUILD)/final.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_ECO1_BUILD)/final.def $(addprefix --lef ,$(ECO1_TOP_LEFS))
	$(PYTHON_EXE) scripts/check_channel.py $(TOP_ECO1_BUILD)/final.def $(addprefix --lef ,$(ECO1_TOP_LEFS))

slice-eco1-final-checks: $(SLICE_ECO1_BUILD)/final.odb
	scripts/check_floorplan.py $(SLICE_ECO1_BUILD)/final.odb --utilization 50:54 \
	  --chains 4 --chain-max 1000 --chain-aim 850 --synchronizer '*sync*'

top-eco1-picture: $(TOP_ECO1_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(CURDIR)/$(TOP_ECO1_BUILD)/final.def \
	  -rd slice_lef=$(SLICE_ECO1_BUILD)/views/mce_slice.lef -rd out=$(TOP_ECO1_BUILD)/final.png -rd width=1600

# sign-off of the ECO levels
slice-eco1-signoff: $(SLICE_ECO1_BUILD)/final.gds $(SLICE_ECO1_VIEWS) $(SLICE_ECO1_BUILD)/synth/1_synth.v
	signoff run signoff/mce_slice_eco1.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_slice_eco1

slice-eco1-release: $(SLICE_ECO1_BUILD)/final.gds $(SLICE_ECO1_VIEWS) $(SLICE_ECO1_BUILD)/synth/1_synth.v
	signoff run signoff/mce_slice_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_slice_eco1_release

top-eco1-signoff: $(TOP_ECO1_BUILD)/final.gds $(TOP_ECO1_BUILD)/synth/1_synth.v
	signoff run signoff/mce_top_eco1.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/signoff/mce_top_eco1

top-eco1-release: $(TOP_ECO1_BUILD)/final.gds $(TOP_ECO1_BUILD)/synth/1_synth.v
	signoff run signoff/mce_top_eco1.toml --release -j $(THREADS) --out $(BUILD)/signoff/mce_top_eco1_release

eco1-release:
	$(MAKE) --no-print-directory -k -j2 slice-eco1-release top-eco1-release

# the project's own checks on the release 1.1 layouts, as sign-off exported and extracted them
ECO1_CHECK_VARIABLES = CHECK_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_eco1 CHECK_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_eco1 \
  CHECK_TOP_GDS=$(TOP_ECO1_BUILD)/final.gds CHECKS_BUILD=$(ECO1_CHECKS_BUILD)
ECO1_FOUR_STATE = python3 scripts/four_state_reset.py --rtl --design designs/mce_top_eco1.json \
  --top-netlist $(BUILD)/signoff/mce_top_eco1/layout/final.v --slice-netlist $(BUILD)/signoff/mce_slice_eco1/layout/final.v \
  --out $(ECO1_CHECKS_BUILD)/fourstate
eco1-strict-antenna:
	$(MAKE) --no-print-directory check-strict-antenna $(ECO1_CHECK_VARIABLES)

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k check-flat-timing check-scan-shift check-ir-split \
	  $(ECO1_CHECK_VARIABLES) || status=1; \
	$(ECO1_FOUR_STATE) || status=1; \
	$(MAKE) --no-print-directory slice-eco1-final-checks || status=1; \
	$(MAKE) --no-print-directory top-eco1-final-checks || status=1; \
	exit $$status

# hand-off views of release 1.1, beside those of release 1.0
ECO1_VIEWS := $(BUILD)/views_eco1
ECO1_VIEW_VARIABLES = TOP_BUILD=$(TOP_ECO1_BUILD) SLICE_BUILD=$(SLICE_ECO1_BUILD) TOP_SLICE_VIEWS=$(SLICE_ECO1_BUILD)/views \
  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_eco1 HANDOFF_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_eco1 \
  HANDOFF_VIEWS=$(ECO1_VIEWS) ECO1_SUBMAKE=1
ifndef ECO1_SUBMAKE
views: views-eco1
endif
views-eco1:
	$(MAKE) --no-print-directory top-views flat-netlists corner-parasitics pin-orders port-budgets handoff-checks \
	  $(ECO1_VIEW_VARIABLES)
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_top_eco1 $(TOP_ECO1_BUILD)/final.odb $(TOP_ECO1_BUILD)/final.gds
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_slice_eco1 $(SLICE_ECO1_BUILD)/final.odb $(SLICE_ECO1_BUILD)/final.gds
	cp $(TOP_ECO1_BUILD)/views/mce_top.lef $(TOP_ECO1_BUILD)/views/mce_top_*.lib $(ECO1_VIEWS)/
	cp $(SLICE_ECO1_BUILD)/views/mce_slice.lef $(SLICE_ECO1_BUILD)/views/mce_slice_*.lib $(ECO1_VIEWS)/
	cp $(TOP_ECO1_BUILD)/final.gds $(ECO1_VIEWS)/mce_top.gds
	cp $(SLICE_ECO1_BUILD)/final.gds $(ECO1_VIEWS)/mce_slice.gds
	cp $(BUILD)/signoff/mce_top_eco1/layout/final.v $(ECO1_VIEWS)/mce_top.v
	cp $(BUILD)/signoff/mce_slice_eco1/layout/final.v $(ECO1_VIEWS)/mce_slice.v
	$(call HANDOFF_CONSTRAINTS,$(ECO1_VIEWS),$(MCE_CORE_PERIOD),$(BUILD)/signoff/mce_top_eco1,$(BUILD)/signoff/mce_slice_eco1)

# at-speed runs on the release 1.1 final netlist, with the patched bench and cases; hours, so outside make signoff
ECO1_ATSPEED := $(BUILD)/atspeed_eco1
ECO1_ATSPEED_SIGNOFF_TOP := $(BUILD)/signoff/mce_top_eco1
ECO1_ATSPEED_SIGNOFF_SLICE := $(BUILD)/signoff/mce_slice_eco1
ECO1_ATSPEED_SIM = python3 scripts/atspeed_sim.py --sdf $(ECO1_ATSPEED)/sdf/mce_top_$(1).sdf \
  --arrival $(ECO1_ATSPEED)/sdf/arrival_$(1).txt --top-netlist $(ECO1_ATSPEED_SIGNOFF_TOP)/layout/final.v \
  --slice-netlist $(ECO1_ATSPEED_SIGNOFF_SLICE)/layout/final.v --corner $(1) --jobs $(ATSPEED_JOBS) \
  --timeout $(ATSPEED_TIMEOUT) --bench $(BUILD)/eco1/src/tb/mce_tb.sv --cases $(BUILD)/eco1/src/tests/cases
ECO1_ATSPEED_TARGETS := $(foreach corner,$(ATSPEED_CORNERS),atspeed-eco1-mbist-$(corner) atspeed-eco1-shift-$(corner))

.PHONY: atspeed-eco1 $(ECO1_ATSPEED_TARGETS)
atspeed-eco1: $(ECO1_ATSPEED_TARGETS)

$(ECO1_ATSPEED)/sdf/mce_top_%.sdf: $(ECO1_ATSPEED_SIGNOFF_TOP)/parasitics/%.spef $(ECO1_ATSPEED_SIGNOFF_SLICE)/parasitics/%.spef \
  scripts/sdf_write.tcl
	mkdir -p $(ECO1_ATSPEED)/sdf
	rm -f $@ $(ECO1_ATSPEED)/sdf/arrival_$*.txt
	SDF_CORNER=$* SDF_OUT=$(ECO1_ATSPEED)/sdf SDF_TOP_NETLIST=$(ECO1_ATSPEED_SIGNOFF_TOP)/layout/final.v \
	  SDF_SLICE_NETLIST=$(ECO1_ATSPEED_SIGNOFF_SLICE)/layout/final.v \
	  SDF_TOP_SPEF=$(ECO1_ATSPEED_SIGNOFF_TOP)/parasitics/$*.spef SDF_SLICE_SPEF=$(ECO1_ATSPEED_SIGNOFF_SLICE)/parasitics/$*.spef \
	  /usr/bin/time -f "sdf_write: %e s, %M kB" sta -no_init -no_splash -threads 2 -exit scripts/sdf_write.tcl \
	  2>&1 | tee $(ECO1_ATSPEED)/sdf/sdf_$*.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@ && test -s $(ECO1_ATSPEED)/sdf/arrival_$*.txt

$(filter atspeed-eco1-mbist-%,$(ECO1_ATSPEED_TARGETS)): atspeed-eco1-mbist-%: $(ECO1_ATSPEED)/sdf/mce_top_%.sdf $(ECO1_STAMP)
	$(call ECO1_ATSPEED_SIM,$*) mbist --out $(ECO1_ATSPEED)/mbist_$* 2>&1 | tee $(ECO1_ATSPEED)/mbist_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(filter atspeed-eco1-shift-%,$(ECO1_ATSPEED_TARGETS)): atspeed-eco1-shift-%: $(ECO1_ATSPEED)/sdf/mce_top_%.sdf
	$(call ECO1_ATSPEED_SIM,$*) shift --out $(ECO1_ATSPEED)/shift_$* 2>&1 | tee $(ECO1_ATSPEED)/shift_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0
