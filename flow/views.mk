HANDOFF_VIEWS = $(BUILD)/views
HANDOFF_WORK = $(HANDOFF_VIEWS)/work
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/mce_top
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/mce_slice
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
# largest port slack difference between the parent timing of the top's views and the top's sign-off, in ns
HANDOFF_TOLERANCE = 0.35
HANDOFF_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_VIEWS = $(TOP_BUILD)/views/mce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/views/mce_top_$(corner).lib)
# SDC by mode of both levels, each sourcing its neighbours from its own folder, and the grade file with the release's
# core period set in it
HANDOFF_HERE = [file join [file dirname [file normalize [info script]]]
HANDOFF_CONSTRAINTS = \
	{ echo "\# core period of this release, set by make views"; echo "set ::env(MCE_CORE_PERIOD) $(2)"; \
	  cat constraints/grade.tcl; } > $(1)/grade.tcl; \
	for sdc in $(foreach level,mce_slice mce_top,$(foreach mode,$(HANDOFF_MODES),$(level)/$(mode))) mce_slice/interface; do \
	  sed -e 's|source constraints/grade.tcl|source $(HANDOFF_HERE) grade.tcl]|' \
	    -e 's|source constraints/mce_slice/interface.sdc|source $(HANDOFF_HERE) mce_slice_interface.sdc]|' \
	    -e 's|source constraints/mce_top/func.sdc|source $(HANDOFF_HERE) mce_top_func.sdc]|' \
	    constraints/$$sdc.sdc > $(1)/$$(echo $$sdc | tr / _).sdc || exit 1; \
	done; \
	! grep -l 'source constraints/' $(1)/*.sdc
handoff_empty :=
handoff_comma := ,
handoff_list = $(subst $(handoff_empty) $(handoff_empty),$(handoff_comma),$(strip $(1)))
HANDOFF_NEEDS = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
# timing only, so the views follow THREADS rather than the layout's thread count
HANDOFF_SESSION = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_SIGNOFF_TOP = python3 scripts/handoff_signoff_run.py $(HANDOFF_TOP_SIGNOFF) $(TOP_BUILD)/final.odb
HANDOFF_SIGNOFF_SLICE = python3 scripts/handoff_signoff_run.py $(HANDOFF_SLICE_SIGNOFF) $(SLICE_BUILD)/final.odb

.PHONY: top-views flat-netlists corner-parasitics pin-orders port-budgets handoff-inputs handoff-placements \
  handoff-parent handoff-checks

top-views: $(TOP_VIEWS)
flat-netlists: $(HANDOFF_VIEWS)/mce_top_flat.v $(HANDOFF_VIEWS)/mce_top_flat_pg.v
corner-parasitics: $(foreach level,mce_slice mce_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(level)_$(corner).spef))
pin-orders: $(HANDOFF_VIEWS)/mce_slice_pins.csv $(HANDOFF_VIEWS)/mce_top_pins.csv
port-budgets: $(HANDOFF_VIEWS)/mce_slice_budgets.csv $(HANDOFF_VIEWS)/mce_top_budgets.csv
handoff-checks: handoff-placements handoff-parent

# The routed databases and the sign-off runs are read as they stand and never rebuilt from here, so every file below
# is written again on each call.
handoff-inputs: ;

# top abstract, one corner a session, timed with the parasitics that sign-off timed; the LEF comes with the slow view
$(TOP_BUILD)/views/mce_top_%.lib: handoff-inputs
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef \
	  $(TOP_SLICE_VIEWS)/mce_slice_$*.lib)
	$(HANDOFF_SIGNOFF_TOP)
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	TOP_VIEW_CORNER=$* TOP_VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef \
	  $(HANDOFF_SESSION) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0

# each pin's antenna gate and diffusion areas, added to the abstract that the slow view's session writes afresh
TOP_LEF_POSTPROCESS = python3 scripts/lef_antenna.py $@ --def $(TOP_BUILD)/final.def \
  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(TOP_SLICE_VIEWS)/mce_slice.lef
$(TOP_BUILD)/views/mce_top.lef: $(TOP_BUILD)/views/mce_top_slow.lib
	$(TOP_LEF_POSTPROCESS)

# flat netlists of the block, as the sign-off runs exported them
$(HANDOFF_VIEWS)/mce_top_flat.v: handoff-inputs
	$(call HANDOFF_NEEDS,$(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_SLICE_SIGNOFF)/layout/final.v)
	$(HANDOFF_SIGNOFF_TOP)
	$(HANDOFF_SIGNOFF_SLICE)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/handoff_flat_netlist.py --top $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  --slice $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(addprefix --lef ,$(HANDOFF_KIT_LEFS)) --out $@

$(HANDOFF_VIEWS)/mce_top_flat_pg.v: handoff-inputs
	$(call HANDOFF_NEEDS,$(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v $(HANDOFF_SLICE_SIGNOFF)/layout/final.pg.v)
	$(HANDOFF_SIGNOFF_TOP)
	$(HANDOFF_SIGNOFF_SLICE)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/handoff_flat_netlist.py --top $(HANDOFF_TOP_SIGNOFF)/layout/final.pg.v \
	  --slice $(HANDOFF_SLICE_SIGNOFF)/layout/final.pg.v $(addprefix --lef ,$(HANDOFF_KIT_LEFS)) --supplies --out $@

# parasitics by corner, as sign-off extracted and timed them
$(HANDOFF_VIEWS)/mce_top_%.spef: handoff-inputs
	$(call HANDOFF_NEEDS,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef)
	$(HANDOFF_SIGNOFF_TOP)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef $@

$(HANDOFF_VIEWS)/mce_slice_%.spef: handoff-inputs
	$(call HANDOFF_NEEDS,$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef)
	$(HANDOFF_SIGNOFF_SLICE)
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef $@

# pin orders
$(HANDOFF_VIEWS)/mce_slice_pins.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(SLICE_BUILD)/final.def $(SLICE_BUILD)/views/mce_slice.lef)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/pin_order.py $(SLICE_BUILD)/final.def --lef $(SLICE_BUILD)/views/mce_slice.lef --out $@

$(HANDOFF_VIEWS)/mce_top_pins.csv: $(TOP_BUILD)/views/mce_top.lef
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.def)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/pin_order.py $(TOP_BUILD)/final.def --lef $(TOP_BUILD)/views/mce_top.lef --out $@

# port budgets, one mode a session
$(HANDOFF_VIEWS)/mce_slice_budgets.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(SLICE_BUILD)/final.v)
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
	  BUDGET_LEVEL=mce_slice BUDGET_MODE=$$mode BUDGET_NETLIST=$(SLICE_BUILD)/final.v \
	    BUDGET_CSV=$(HANDOFF_WORK)/mce_slice_budgets_$$mode.csv SLICE_BUILD=$(SLICE_BUILD) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_budgets.tcl || exit 1; \
	done
	awk 'FNR > 1 || NR == 1' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/mce_slice_budgets_$(mode).csv) > $@

$(HANDOFF_VIEWS)/mce_top_budgets.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.v $(TOP_SLICE_VIEWS)/mce_slice_slow.lib)
	mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
	  BUDGET_LEVEL=mce_top BUDGET_MODE=$$mode BUDGET_NETLIST=$(TOP_BUILD)/final.v \
	    BUDGET_CSV=$(HANDOFF_WORK)/mce_top_budgets_$$mode.csv TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_budgets.tcl || exit 1; \
	done
	awk 'FNR > 1 || NR == 1' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/mce_top_budgets_$(mode).csv) > $@

# the slice's budgets at its four placements, in the top's sign-off timing of every mode and corner
handoff-placements: $(HANDOFF_VIEWS)/mce_slice_budgets.csv
	python3 scripts/handoff_slice_placements.py --budgets $< --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --odb $(TOP_BUILD)/final.odb --modes $(call handoff_list,$(HANDOFF_MODES)) \
	  --corners $(call handoff_list,$(HANDOFF_CORNERS)) --out $(HANDOFF_WORK)/placements \
	  --csv $(HANDOFF_VIEWS)/mce_slice_placements.csv --threads $(THREADS)

# the top's LEF and Liberty in a parent, against the top's sign-off
handoff-parent: $(TOP_VIEWS)
	python3 scripts/handoff_parent_timing.py --views $(TOP_BUILD)/views --signoff $(HANDOFF_TOP_SIGNOFF) \
	  --odb $(TOP_BUILD)/final.odb --corners $(call handoff_list,$(HANDOFF_CORNERS)) \
	  --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_WORK)/parent --threads $(THREADS)
	cp $(HANDOFF_WORK)/parent/port_slacks.csv $(HANDOFF_VIEWS)/mce_top_parent_slacks.csv

# hand-off views of both levels; the nominal parasitics of earlier hand-offs give way to the corner files
views: top-views flat-netlists corner-parasitics pin-orders port-budgets
	$(HANDOFF_SIGNOFF_TOP) $(TOP_BUILD)/final.gds
	$(HANDOFF_SIGNOFF_SLICE) $(SLICE_BUILD)/final.gds
	cp $(TOP_BUILD)/views/mce_top.lef $(TOP_BUILD)/views/mce_top_*.lib $(HANDOFF_VIEWS)/
	cp $(SLICE_BUILD)/views/mce_slice.lef $(SLICE_BUILD)/views/mce_slice_*.lib $(HANDOFF_VIEWS)/
	cp $(TOP_BUILD)/final.gds $(HANDOFF_VIEWS)/mce_top.gds
	cp $(SLICE_BUILD)/final.gds $(HANDOFF_VIEWS)/mce_slice.gds
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_VIEWS)/mce_top.v
	cp $(HANDOFF_SLICE_SIGNOFF)/layout/final.v $(HANDOFF_VIEWS)/mce_slice.v
	$(call HANDOFF_CONSTRAINTS,$(HANDOFF_VIEWS),$(MCE_CORE_PERIOD))
	rm -f $(HANDOFF_VIEWS)/mce_slice.spef $(HANDOFF_VIEWS)/mce_top.spef
