# The reset mends of releases 1.0 to 1.3: one ECO, eco/reset, on the routed databases of each layout that the same
# make run builds. Release 1.0.1 is release 1.0's layout with it (levels mce_slice_reset and mce_top_reset), release
# 1.1.1 release 1.1's (mce_*_eco1_reset) and release 1.2.1 the 120 MHz grade's (mce_*_120mhz_reset), whose hand-off
# views make release 1.3.1. The patched sources come from eco/reset/source.mk.
RESET_OPENROAD = /usr/bin/time -f '%e s %M kB' openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
RESET_RESTORE_LIST = python3 $(ECO1)/restore_list.py $(1)/final.def $(2)/routed.def \
  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(2)/restore.tcl
reset_files = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: reset-releases reset-checks views

ifndef ECO1_SUBMAKE

# $(1) level suffix, $(2) and $(3) the base slice and top builds, $(4) the core period, $(5) the source stamp,
# $(6) the base's own stage settings, $(7) the slice's final utilization range, $(8) the slice's transition budget
# where the top is signed off on the slice views in context, $(9) the patched sources
define RESET_LEVELS
RESET_SLICE_$(1) := $(BUILD)/mce_slice_$(1)
RESET_TOP_$(1) := $(BUILD)/mce_top_$(1)
RESET_SLICE_VIEWS_$(1) := $(BUILD)/mce_slice_$(1)/views/mce_slice.lef \
  $(foreach corner,slow fast typ,$(BUILD)/mce_slice_$(1)/views/mce_slice_$(corner).lib)
RESET_ENV_$(1) := MCE_CORE_PERIOD=$(4) $(6)
RESET_TOP_LEFS_$(1) := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(BUILD)/mce_slice_$(1)/views/mce_slice.lef

.PHONY: slice-$(1) top-$(1) slice-$(1)-signoff top-$(1)-signoff slice-$(1)-release top-$(1)-release
slice-$(1): $(BUILD)/mce_slice_$(1)/final.gds $$(RESET_SLICE_VIEWS_$(1)) $(BUILD)/mce_slice_$(1)/synth/1_synth.v
top-$(1): $(BUILD)/mce_top_$(1)/final.gds $(BUILD)/mce_top_$(1)/synth/1_synth.v
reset-releases: slice-$(1) top-$(1)

# the patched RTL, synthesized with the base's settings, for the equivalence check
$(BUILD)/mce_slice_$(1)/synth/1_synth.v: $(5) $(SLICE_FLOW)/config.mk $(SLICE_SDC)
	mkdir -p $(BUILD)/mce_slice_$(1)/synth $(BUILD)/mce_slice_$(1)/logs
	$$(RESET_ENV_$(1)) $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/mce_slice_$(1)/orfs FLOW_VARIANT=base NUM_CORES=$(LAYOUT_THREADS) \
	  VERILOG_FILES="$$(call reset_files,designs/mce_slice_$(1).json)" synth 2>&1 | tee $(BUILD)/mce_slice_$(1)/logs/synth.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	cp $(BUILD)/mce_slice_$(1)/orfs/results/ihp-sg13g2/mce_slice/base/1_2_yosys.v $$@

$(BUILD)/mce_top_$(1)/synth/1_synth.v: $(5) $(TOP_FLOW)/config.mk constraints/mce_top/func.sdc $$(RESET_SLICE_VIEWS_$(1))
	mkdir -p $(BUILD)/mce_top_$(1)/synth $(BUILD)/mce_top_$(1)/logs
	$$(RESET_ENV_$(1)) $$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/mce_top_$(1)/orfs PROJECT=$(CURDIR) SLICE_VIEWS=$(CURDIR)/$(BUILD)/mce_slice_$(1)/views \
	  NUM_CORES=$(LAYOUT_THREADS) VERILOG_FILES="$$(filter-out %/mce_cordic.sv %/mce_corr.sv %/mce_sincos.sv \
	    %/mce_kernel_buffer.sv %/mce_rotator.sv %/mce_accumulator.sv %/mce_slice.sv %/mce_sram_2p.sv, \
	    $$(call reset_files,designs/mce_top_$(1).json))" \
	  $(CURDIR)/$(BUILD)/mce_top_$(1)/orfs/results/ihp-sg13g2/mce_top/base/1_2_yosys.v 2>&1 \
	  | tee $(BUILD)/mce_top_$(1)/logs/synth.log; test $$$${PIPESTATUS[0]} -eq 0
	cp $(BUILD)/mce_top_$(1)/orfs/results/ihp-sg13g2/mce_top/base/1_2_yosys.v $$@

# slice: two hold flops and an OR in each collar, on the base's final database
$(BUILD)/mce_slice_$(1)/final.odb: $(2)/final.odb $(RESET_ECO)/slice_eco.tcl $(ECO1)/restore_list.py $(ECO1)/finish.tcl
	mkdir -p $(BUILD)/mce_slice_$(1)/logs
	$$(RESET_ENV_$(1)) ECO_BASE=$(2) ECO_BUILD=$(BUILD)/mce_slice_$(1) ROUTE_THREADS=$(LAYOUT_THREADS) \
	  SLICE_BUILD=$(BUILD)/mce_slice_$(1) $(RESET_OPENROAD) $(RESET_ECO)/slice_eco.tcl 2>&1 \
	  | tee $(BUILD)/mce_slice_$(1)/logs/eco.log; test $$$${PIPESTATUS[0]} -eq 0
	$$(call RESET_RESTORE_LIST,$(2),$(BUILD)/mce_slice_$(1)) | tee $(BUILD)/mce_slice_$(1)/logs/restore_list.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	$$(RESET_ENV_$(1)) ECO_LEVEL=slice ECO_BASE=$(2) ECO_BUILD=$(BUILD)/mce_slice_$(1) SLICE_BUILD=$(BUILD)/mce_slice_$(1) \
	  $(RESET_OPENROAD) $(ECO1)/finish.tcl 2>&1 | tee $(BUILD)/mce_slice_$(1)/logs/finish.log; test $$$${PIPESTATUS[0]} -eq 0

$(BUILD)/mce_slice_$(1)/final.gds: $(BUILD)/mce_slice_$(1)/final.odb $(SLICE_FLOW)/stream.py
	klayout -zz -r $(SLICE_FLOW)/stream.py -rd def_file=$(BUILD)/mce_slice_$(1)/final.def -rd out_file=$$@ -rd top=mce_slice \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SLICE_SRAM_LEF)" \
	  -rd gds="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(SLICE_SRAM_GDS)" 2>&1 \
	  | tee $(BUILD)/mce_slice_$(1)/logs/stream.log; test $$$${PIPESTATUS[0]} -eq 0

# views of the mended slice, one corner a session
$(BUILD)/mce_slice_$(1)/views/mce_slice_%.lib: $(BUILD)/mce_slice_$(1)/final.odb $(SLICE_FLOW)/views.tcl flow/view_ocv.tcl \
  $(SLICE_SDC) scripts/lef_antenna.py
	mkdir -p $(BUILD)/mce_slice_$(1)/views $(BUILD)/mce_slice_$(1)/logs
	$$(RESET_ENV_$(1)) SLICE_CORNERS=$$* SLICE_VIEW_SOURCE=final SLICE_BUILD=$(BUILD)/mce_slice_$(1) $(RESET_OPENROAD) \
	  $(SLICE_FLOW)/views.tcl 2>&1 | tee $(BUILD)/mce_slice_$(1)/logs/views_$$*.log; test $$$${PIPESTATUS[0]} -eq 0
	if [ $$* = slow ]; then \
	  python3 scripts/lef_antenna.py $(BUILD)/mce_slice_$(1)/views/mce_slice.lef \
	    --def $(BUILD)/mce_slice_$(1)/views/mce_slice_source.def \
	    --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(SLICE_SRAM_LEF); \
	fi

$(BUILD)/mce_slice_$(1)/views/mce_slice.lef: $(BUILD)/mce_slice_$(1)/views/mce_slice_slow.lib ;

ifneq ($(8),)
# the slice pins' transitions in the mended top's sign-off, written as the slice's budget
.PHONY: transition-budget-$(1)
transition-budget-$(1):
	$$(RESET_ENV_$(1)) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_$(1) \
	  --out $(BUILD)/checks_$(1)/transitions_budget --threads $$(THREADS) --write $(8)

# the mended slice's views in context, which the top's sign-off reads, as for its base
RESET_CONTEXT_VIEWS_$(1) := $(BUILD)/mce_slice_$(1)/context/mce_slice.lef \
  $(foreach corner,slow fast typ,$(BUILD)/mce_slice_$(1)/context/mce_slice_$(corner).lib)
top-$(1)-signoff top-$(1)-release: $$(RESET_CONTEXT_VIEWS_$(1))
$(BUILD)/mce_slice_$(1)/context/mce_slice_%.lib: $(BUILD)/mce_slice_$(1)/final.odb $(SLICE_FLOW)/views_context.tcl \
  flow/view_ocv.tcl $(SLICE_SDC) $(8)
	mkdir -p $(BUILD)/mce_slice_$(1)/context $(BUILD)/mce_slice_$(1)/logs
	$$(RESET_ENV_$(1)) SLICE_BUILD=$(BUILD)/mce_slice_$(1) SLICE_CORNERS=$$* SLICE_CONTEXT_DIR=$(BUILD)/mce_slice_$(1)/context \
	  SLICE_TRANSITION_BUDGET=$(8) openroad -no_init -no_splash -threads $$(THREADS) -exit \
	  $(SLICE_FLOW)/views_context.tcl 2>&1 | tee $(BUILD)/mce_slice_$(1)/logs/context_$$*.log; test $$$${PIPESTATUS[0]} -eq 0

$(BUILD)/mce_slice_$(1)/context/mce_slice.lef: $(BUILD)/mce_slice_$(1)/views/mce_slice.lef
	mkdir -p $(BUILD)/mce_slice_$(1)/context
	cp $$< $$@
endif

# top: the AXI reset pin's gates on BVALID and RVALID beside their pins. The top's database holds the slice's
# abstract as the base wrote it, so the mended slice's abstract must be the same.
$(BUILD)/mce_top_$(1)/final.odb: $(3)/final.odb $(RESET_ECO)/top_eco.tcl $(ECO1)/restore_list.py $(ECO1)/finish.tcl \
  $$(RESET_SLICE_VIEWS_$(1))
	cmp $(2)/views/mce_slice.lef $(BUILD)/mce_slice_$(1)/views/mce_slice.lef
	mkdir -p $(BUILD)/mce_top_$(1)/logs
	$$(RESET_ENV_$(1)) ECO_BASE=$(3) ECO_BUILD=$(BUILD)/mce_top_$(1) ROUTE_THREADS=$(LAYOUT_THREADS) \
	  TOP_BUILD=$(BUILD)/mce_top_$(1) SLICE_VIEWS=$(BUILD)/mce_slice_$(1)/views \
	  $(RESET_OPENROAD) $(RESET_ECO)/top_eco.tcl 2>&1 | tee $(BUILD)/mce_top_$(1)/logs/eco.log; test $$$${PIPESTATUS[0]} -eq 0
	$$(call RESET_RESTORE_LIST,$(3),$(BUILD)/mce_top_$(1)) | tee $(BUILD)/mce_top_$(1)/logs/restore_list.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	$$(RESET_ENV_$(1)) ECO_LEVEL=top ECO_BASE=$(3) ECO_BUILD=$(BUILD)/mce_top_$(1) TOP_BUILD=$(BUILD)/mce_top_$(1) \
	  SLICE_VIEWS=$(BUILD)/mce_slice_$(1)/views $(RESET_OPENROAD) $(ECO1)/finish.tcl 2>&1 \
	  | tee $(BUILD)/mce_top_$(1)/logs/finish.log; test $$$${PIPESTATUS[0]} -eq 0
	for corner in slow fast; do \
	  $$(RESET_ENV_$(1)) TOP_REPORT_CORNER=$$$$corner TOP_BUILD=$(BUILD)/mce_top_$(1) SLICE_VIEWS=$(BUILD)/mce_slice_$(1)/views \
	    TOP_PIN_GATES='s_axi_bvalid s_axi_rvalid' $(RESET_OPENROAD) $(TOP_FLOW)/final_report.tcl 2>&1 \
	    | tee $(BUILD)/mce_top_$(1)/logs/final_report_$$$$corner.log; test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

$(BUILD)/mce_top_$(1)/final.gds: $(BUILD)/mce_top_$(1)/final.odb $(BUILD)/mce_slice_$(1)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/mce_top_$(1)/klayout.lyt --reference-dir $(BUILD)/mce_top_$(1) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(BUILD)/mce_slice_$(1)/views/mce_slice.lef
	GDS_ALLOW_EMPTY='$(TOP_KIT_EMPTY_CELLS)' klayout -zz -rd design_name=mce_top -rd in_def=$(BUILD)/mce_top_$(1)/final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(BUILD)/mce_slice_$(1)/final.gds" -rd seal_file="" \
	  -rd out_file=$(BUILD)/mce_top_$(1)/final_partial.gds -rd tech_file=$(BUILD)/mce_top_$(1)/klayout.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(BUILD)/mce_top_$(1)/logs/gds.log; test $$$${PIPESTATUS[0]} -eq 0
	mv $(BUILD)/mce_top_$(1)/final_partial.gds $$@

slice-$(1)-signoff: slice-$(1)
	signoff run signoff/mce_slice_$(1).toml $$(SIGNOFF_BARS) -j $$(THREADS) --out $(BUILD)/signoff/mce_slice_$(1)

top-$(1)-signoff: top-$(1)
	signoff run signoff/mce_top_$(1).toml $$(SIGNOFF_BARS) -j $$(THREADS) --out $(BUILD)/signoff/mce_top_$(1)

# the project's own checks on the mended layouts, as sign-off exported and extracted them
.PHONY: reset-checks-$(1)
reset-checks: reset-checks-$(1)
reset-checks-$(1):
	@status=0; \
	$$(RESET_ENV_$(1)) $$(MAKE) --no-print-directory -k check-flat-timing check-scan-shift check-ir-split check-strict-antenna \
	  MCE_CORE_PERIOD=$(4) CHECK_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_$(1) CHECK_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_$(1) \
	  CHECK_TOP_GDS=$(BUILD)/mce_top_$(1)/final.gds CHECKS_BUILD=$(BUILD)/checks_$(1) || status=1; \
	$$(RESET_ENV_$(1)) python3 scripts/four_state_reset.py --rtl --design designs/mce_top_$(1).json \
	  --top-netlist $(BUILD)/signoff/mce_top_$(1)/layout/final.v --slice-netlist $(BUILD)/signoff/mce_slice_$(1)/layout/final.v \
	  --out $(BUILD)/checks_$(1)/fourstate || status=1; \
	scripts/check_floorplan.py $(BUILD)/mce_slice_$(1)/final.odb --utilization $(7) \
	  --chains 4 --chain-max 1000 --chain-aim 850 --synchronizer '*sync*' || status=1; \
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(BUILD)/mce_top_$(1)/final.def $$(addprefix --lef ,$$(RESET_TOP_LEFS_$(1))) \
	  || status=1; \
	$(PYTHON_EXE) scripts/check_channel.py $(BUILD)/mce_top_$(1)/final.def $$(addprefix --lef ,$$(RESET_TOP_LEFS_$(1))) \
	  || status=1; \
	exit $$$$status

# hand-off views of the mended release, as its base's views are made
.PHONY: views-$(1)
views: views-$(1)
views-$(1): $$(if $(8),$$(RESET_CONTEXT_VIEWS_$(1)))
	$$(if $(8),$$(RESET_ENV_$(1)) python3 scripts/slice_transitions.py --top-signoff $(BUILD)/signoff/mce_top_$(1) \
	  --out $(BUILD)/checks_$(1)/transitions --threads $$(THREADS) --budget $(8))
	$$(RESET_ENV_$(1)) $$(MAKE) --no-print-directory top-views flat-netlists corner-parasitics pin-orders port-budgets \
	  handoff-checks MCE_CORE_PERIOD=$(4) TOP_BUILD=$(BUILD)/mce_top_$(1) SLICE_BUILD=$(BUILD)/mce_slice_$(1) \
	  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/mce_top_$(1) HANDOFF_SLICE_SIGNOFF=$(BUILD)/signoff/mce_slice_$(1) \
	  HANDOFF_VIEWS=$(BUILD)/views_$(1) ECO1_SUBMAKE=1 \
	  $$(if $(8),TOP_SLICE_VIEWS=$(BUILD)/mce_slice_$(1)/context HANDOFF_TOLERANCE=$$(G120_VIEW_TOLERANCE) \
	    HANDOFF_ALLOWANCES='$$(G120_VIEW_ALLOWANCES)' HANDOFF_VIEW_PAIR=1 TOP_VIEW_PAIR=1 G120_SUBMAKE=1 \
	    SLICE_TRANSITION_BUDGET=$(8),TOP_SLICE_VIEWS=$(BUILD)/mce_slice_$(1)/views)
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_top_$(1) $(BUILD)/mce_top_$(1)/final.odb \
	  $(BUILD)/mce_top_$(1)/final.gds
	python3 scripts/handoff_signoff_run.py $(BUILD)/signoff/mce_slice_$(1) $(BUILD)/mce_slice_$(1)/final.odb \
	  $(BUILD)/mce_slice_$(1)/final.gds
	$$(if $(8),cp $(BUILD)/mce_top_$(1)/views/mce_top.lef $(BUILD)/mce_top_$(1)/views/mce_top_*_max.lib \
	  $(BUILD)/mce_top_$(1)/views/mce_top_*_min.lib $(BUILD)/mce_top_$(1)/views/mce_top_*_transitions.tsv $(BUILD)/views_$(1)/, \
	  cp $(BUILD)/mce_top_$(1)/views/mce_top.lef $(BUILD)/mce_top_$(1)/views/mce_top_*.lib $(BUILD)/views_$(1)/)
	$$(if $(8),cp $(BUILD)/mce_slice_$(1)/context/mce_slice.lef $(BUILD)/mce_slice_$(1)/context/mce_slice_*.lib \
	  $(BUILD)/views_$(1)/, cp $(BUILD)/mce_slice_$(1)/views/mce_slice.lef $(BUILD)/mce_slice_$(1)/views/mce_slice_*.lib \
	  $(BUILD)/views_$(1)/)
	$$(if $(8),cp $(8) $(BUILD)/views_$(1)/mce_slice_transitions.csv)
	$$(if $(8),cp $(BUILD)/views_$(1)/work/parent/class_pessimism.csv $(BUILD)/views_$(1)/mce_top_parent_pessimism.csv)
	cp $(BUILD)/mce_top_$(1)/final.gds $(BUILD)/views_$(1)/mce_top.gds
	cp $(BUILD)/mce_slice_$(1)/final.gds $(BUILD)/views_$(1)/mce_slice.gds
	cp $(BUILD)/signoff/mce_top_$(1)/layout/final.v $(BUILD)/views_$(1)/mce_top.v
	cp $(BUILD)/signoff/mce_slice_$(1)/layout/final.v $(BUILD)/views_$(1)/mce_slice.v
	$$(call HANDOFF_CONSTRAINTS,$(BUILD)/views_$(1),$(4),$(BUILD)/signoff/mce_top_$(1),$(BUILD)/signoff/mce_slice_$(1))

# at-speed runs on the mended netlists with back-annotated delays: both MBIST fault runs and the scan shift at each
# corner; hours, so outside make signoff
.PHONY: atspeed-$(1)
atspeed-$(1): $(foreach corner,$(ATSPEED_CORNERS),atspeed-$(1)-mbist-$(corner) atspeed-$(1)-shift-$(corner))

$(BUILD)/atspeed_$(1)/sdf/mce_top_%.sdf: $(BUILD)/signoff/mce_top_$(1)/parasitics/%.spef \
  $(BUILD)/signoff/mce_slice_$(1)/parasitics/%.spef scripts/sdf_write.tcl
	mkdir -p $(BUILD)/atspeed_$(1)/sdf
	rm -f $$@ $(BUILD)/atspeed_$(1)/sdf/arrival_$$*.txt
	SDF_CORNER=$$* SDF_OUT=$(BUILD)/atspeed_$(1)/sdf SDF_TOP_NETLIST=$(BUILD)/signoff/mce_top_$(1)/layout/final.v \
	  SDF_SLICE_NETLIST=$(BUILD)/signoff/mce_slice_$(1)/layout/final.v \
	  SDF_TOP_SPEF=$(BUILD)/signoff/mce_top_$(1)/parasitics/$$*.spef SDF_SLICE_SPEF=$(BUILD)/signoff/mce_slice_$(1)/parasitics/$$*.spef \
	  /usr/bin/time -f "sdf_write: %e s, %M kB" sta -no_init -no_splash -threads 2 -exit scripts/sdf_write.tcl \
	  2>&1 | tee $(BUILD)/atspeed_$(1)/sdf/sdf_$$*.log; test $$$${PIPESTATUS[0]} -eq 0
	test -s $$@ && test -s $(BUILD)/atspeed_$(1)/sdf/arrival_$$*.txt

RESET_ATSPEED_SIM_$(1) = MCE_CORE_PERIOD=$(4) python3 scripts/atspeed_sim.py --sdf $(BUILD)/atspeed_$(1)/sdf/mce_top_$$(1).sdf \
  --arrival $(BUILD)/atspeed_$(1)/sdf/arrival_$$(1).txt --top-netlist $(BUILD)/signoff/mce_top_$(1)/layout/final.v \
  --slice-netlist $(BUILD)/signoff/mce_slice_$(1)/layout/final.v --corner $$(1) --jobs $$(ATSPEED_JOBS) \
  --timeout $$(ATSPEED_TIMEOUT) --bench $(9)/tb/mce_tb.sv --cases $(9)/tests/cases

$(foreach corner,$(ATSPEED_CORNERS),atspeed-$(1)-mbist-$(corner)): atspeed-$(1)-mbist-%: $(BUILD)/atspeed_$(1)/sdf/mce_top_%.sdf
	$$(call RESET_ATSPEED_SIM_$(1),$$*) mbist --runs mbist_fault_7 mbist_fault_f7f --out $(BUILD)/atspeed_$(1)/mbist_$$* 2>&1 \
	  | tee $(BUILD)/atspeed_$(1)/mbist_$$*.log; test $$$${PIPESTATUS[0]} -eq 0

$(foreach corner,$(ATSPEED_CORNERS),atspeed-$(1)-shift-$(corner)): atspeed-$(1)-shift-%: $(BUILD)/atspeed_$(1)/sdf/mce_top_%.sdf
	$$(call RESET_ATSPEED_SIM_$(1),$$*) shift --out $(BUILD)/atspeed_$(1)/shift_$$* 2>&1 \
	  | tee $(BUILD)/atspeed_$(1)/shift_$$*.log; test $$$${PIPESTATUS[0]} -eq 0

slice-$(1)-release: slice-$(1)
	signoff run signoff/mce_slice_$(1).toml --release -j $$(THREADS) --out $(BUILD)/signoff/mce_slice_$(1)_release

top-$(1)-release: top-$(1)
	signoff run signoff/mce_top_$(1).toml --release -j $$(THREADS) --out $(BUILD)/signoff/mce_top_$(1)_release
endef

$(eval $(call RESET_LEVELS,reset,$(BUILD)/mce_slice,$(BUILD)/mce_top,8.68,$(RESET_BASE_BUILD)/src.sha256,,50:54,,$(RESET_BASE_SOURCE)))
$(eval $(call RESET_LEVELS,eco1_reset,$(BUILD)/mce_slice_eco1,$(BUILD)/mce_top_eco1,8.68,$(RESET_ECO1_BUILD)/src.sha256,,50:54,,$(RESET_ECO1_SOURCE)))
$(eval $(call RESET_LEVELS,120mhz_reset,$(BUILD)/mce_slice_120mhz,$(BUILD)/mce_top_120mhz,$(G120_PERIOD),\
  $(RESET_ECO1_BUILD)/src.sha256,MCE_RC_SPREAD='$(G120_RC_SPREAD)' SLICE_ANTENNA_MARGIN=$(G120_ANTENNA_MARGIN) \
  MCE_VIEW_OCV=$(G120_VIEW_OCV),50:54,constraints/mce_slice/transitions_120mhz_reset.csv,$(RESET_ECO1_SOURCE)))

$(RESET_BASE_BUILD)/src.sha256: reset-base-source ;
$(RESET_ECO1_BUILD)/src.sha256: reset-eco1-source ;

endif
