HANDOFF_VIEWS = $(BUILD)/views
HANDOFF_WORK = $(HANDOFF_VIEWS)/work
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/mce_top
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/mce_slice
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
# Largest amount, in ns, by which a parent may time a port of the top's views kinder than the top's sign-off or flat
# timing, and larger amounts by port class, check and side (doc/handoff.rst, section Views in a parent). The slice
# views of releases 1.0 and 1.1, on which their tops were built, carry no derates in their check arcs, so the scan
# ports, which reach a slice, keep up to 0.20 ns against flat timing. The AXI4-Lite handshake outputs take the late of
# their two output delays, which write_timing_model gives as one.
HANDOFF_TOLERANCE = 0.005
HANDOFF_ALLOWANCES = scan:setup:flat:0.18 scan:hold:flat:0.21 s_axi_*:hold:signoff:0.17 s_axi_*:hold:flat:0.17
HANDOFF_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
# With TOP_VIEW_PAIR at 1, each corner has a late and an early view and the input transition budgets they were
# timed at, in place of the single view.
TOP_VIEW_CORNER_FILES = $(if $(filter 1,$(TOP_VIEW_PAIR)),max.lib min.lib transitions.tsv,lib)
TOP_VIEWS = $(TOP_BUILD)/views/mce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(foreach file,$(TOP_VIEW_CORNER_FILES),\
  $(TOP_BUILD)/views/mce_top_$(corner)$(if $(filter lib,$(file)),.,_)$(file)))
TOP_VIEW_SLOW = $(TOP_BUILD)/views/mce_top_slow$(if $(filter 1,$(TOP_VIEW_PAIR)),_max).lib
# effective SDC of both levels by mode and corner from sign-off, and the project's SDC in source/ for reference
# arguments: views folder, core period, sign-off runs of the top and the slice
# write_sdc gives values in the session's units (loads in fF) and writes no units command, so every copy starts with
# the session's set_cmd_units.
HANDOFF_HERE = [file join [file dirname [file normalize [info script]]]
HANDOFF_NO_HELPER = \# Reference only. at_mean_arrival belongs to the sign-off installation, which is not handed over,\n\# so this file cannot be read as it stands. The effective SDC of each mode and corner holds the delays it resolved.
HANDOFF_CORNER_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_CORNER_$(corner)))
HANDOFF_CONSTRAINTS = \
	$(if $(4),,$(error HANDOFF_CONSTRAINTS needs the views folder and period and the sign-off runs of the top and the slice)) \
	rm -rf $(1)/source $(1)/grade.tcl $(1)/mce_slice_*.sdc $(1)/mce_top_*.sdc; \
	mkdir -p $(1)/source; \
	{ echo "\# core period of this release, set by make views"; echo "set ::env(MCE_CORE_PERIOD) $(2)"; \
	  cat constraints/grade.tcl; } > $(1)/source/grade.tcl; \
	for sdc in $(foreach level,mce_slice mce_top,$(foreach mode,$(HANDOFF_MODES),$(level)/$(mode))) mce_slice/interface; do \
	  sed -e 's|source constraints/grade.tcl|source $(HANDOFF_HERE) grade.tcl]|' \
	    -e 's|source constraints/mce_slice/interface.sdc|source $(HANDOFF_HERE) mce_slice_interface.sdc]|' \
	    -e 's|source constraints/mce_top/func.sdc|source $(HANDOFF_HERE) mce_top_func.sdc]|' \
	    -e 's|^source /opt/signoff/sdc.tcl$$|$(HANDOFF_NO_HELPER)|' \
	    constraints/$$sdc.sdc > $(1)/source/$$(echo $$sdc | tr / _).sdc || exit 1; \
	done; \
	for run in mce_slice:$(4) mce_top:$(3); do \
	  level=$${run%%:*}; signoff=$${run\#*:}; \
	  timed=$$(ls -d $$signoff/timing/*/*/ 2>/dev/null | wc -l); \
	  test $$timed -eq $(words $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS))) || \
	    { echo "$$signoff timed $$timed modes and corners, not those of HANDOFF_MODES and HANDOFF_CORNERS"; exit 1; }; \
	  for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNER_PAIRS); do \
	    corner=$${pair\#*:}; here=$$signoff/timing/$$mode/$$corner; \
	    awk -v level=$$level 'NR == 1 || NR == 3 { ok += /^\#+$$/ } NR == 2 { ok += $$0 == "\# Created by write_sdc" } \
	      NR == 4 { ok += $$0 == "current_design " level } END { exit ok != 4 }' $$here/effective.sdc || \
	      { echo "$$here/effective.sdc is no write_sdc output of $$level"; exit 1; }; \
	    grep '^set ::so::vars ' $$here/sta.tcl | grep -F "\"MCE_CORE_PERIOD\" \"$(2)\"" | \
	      grep -F "\"SIGNOFF_CORNER\" \"$$corner\"" | grep -qF "\"SIGNOFF_MODE\" \"$$mode\"" && \
	      grep -q "^set ::so::sdc \[list \".*/constraints/$$level/$$mode.sdc\"]$$" $$here/sta.tcl || \
	      { echo "$$here/sta.tcl does not time $$level in $$mode at $$corner and $(2) ns"; exit 1; }; \
	    units=$$(awk '/^ *set_cmd_units / { count++; line = $$0; at = NR } /^ *constraints effective.sdc/ { written = NR } \
	      END { if (count != 1 || !written || at > written) exit 1; sub(/^ +/, "", line); print line }' $$here/sta.tcl) || \
	      { echo "$$here/sta.tcl sets no single units command before write_sdc"; exit 1; }; \
	    { echo "\# $$level in $$mode at $$corner, as write_sdc wrote it in the sign-off run $$(basename $$signoff)"; \
	      echo "\# $$(echo $$units | sed -e 's/^set_cmd_units //' -e 's/-\([a-z]*\) \([A-Za-z]*\)/\1 in \2,/g' -e 's/,$$//')"; \
	      echo "$$units"; cat $$here/effective.sdc; } > $(1)/$${level}_$${mode}_$${pair%%:*}.sdc || exit 1; \
	  done; done; \
	done; \
	python3 scripts/handoff_folder_check.py $(1)
handoff_empty :=
handoff_comma := ,
handoff_list = $(subst $(handoff_empty) $(handoff_empty),$(handoff_comma),$(strip $(1)))
HANDOFF_NEEDS = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
# timing only, so the views follow THREADS rather than the layout's thread count
HANDOFF_SESSION = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_SIGNOFF_TOP = python3 scripts/handoff_signoff_run.py $(HANDOFF_TOP_SIGNOFF) $(TOP_BUILD)/final.odb
HANDOFF_SIGNOFF_SLICE = python3 scripts/handoff_signoff_run.py $(HANDOFF_SLICE_SIGNOFF) $(SLICE_BUILD)/final.odb

.PHONY: top-views flat-netlists corner-parasitics pin-orders port-budgets handoff-inputs handoff-placements \
  handoff-parent handoff-checks handoff-folder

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
define TOP_VIEW_SESSIONS
$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef \
  $(TOP_SLICE_VIEWS)/mce_slice_$*.lib)
$(HANDOFF_SIGNOFF_TOP)
mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
TOP_VIEW_STEP=slews TOP_VIEW_CORNER=$* TOP_VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef \
  TOP_VIEW_PAIR=$(TOP_VIEW_PAIR) $(HANDOFF_SESSION) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_slews_$*.log; \
  test $${PIPESTATUS[0]} -eq 0
TOP_VIEW_CORNER=$* TOP_VIEW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$*).spef TOP_VIEW_PAIR=$(TOP_VIEW_PAIR) \
  $(HANDOFF_SESSION) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0
endef

$(TOP_BUILD)/views/mce_top_%.lib: handoff-inputs
	$(TOP_VIEW_SESSIONS)

# one session pair writes all three files of a corner
$(TOP_BUILD)/views/mce_top_%_max.lib $(TOP_BUILD)/views/mce_top_%_min.lib $(TOP_BUILD)/views/mce_top_%_transitions.tsv: \
  handoff-inputs
	$(TOP_VIEW_SESSIONS)

# each pin's antenna gate and diffusion areas, added to the abstract that the slow view's session writes afresh
TOP_LEF_POSTPROCESS = python3 scripts/lef_antenna.py $@ --def $(TOP_BUILD)/final.def \
  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --cell-lef $(TOP_SLICE_VIEWS)/mce_slice.lef
$(TOP_BUILD)/views/mce_top.lef: $(TOP_VIEW_SLOW)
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
# The flat check's own folder gives func at slow and fast; typ is timed here. With HANDOFF_VIEW_PAIR=1, the parent
# reads each corner's max and min view in place of the single one.
HANDOFF_FLAT = $(patsubst $(BUILD)/views%,$(BUILD)/checks%,$(HANDOFF_VIEWS))/flat
handoff-parent: $(TOP_VIEWS)
	python3 scripts/flat_timing.py --top $(HANDOFF_TOP_SIGNOFF) --slice $(HANDOFF_SLICE_SIGNOFF) --modes func \
	  --corners typ --out $(HANDOFF_WORK)/flat --threads $(THREADS)
	$(if $(filter-out 1,$(HANDOFF_VIEW_PAIR)),$(error HANDOFF_VIEW_PAIR is 1 or unset, not $(HANDOFF_VIEW_PAIR)))
	python3 scripts/handoff_parent_timing.py --views $(TOP_BUILD)/views $(if $(HANDOFF_VIEW_PAIR),--pair) \
	  --signoff $(HANDOFF_TOP_SIGNOFF) --odb $(TOP_BUILD)/final.odb --corners $(call handoff_list,$(HANDOFF_CORNERS)) \
	  --flat $(HANDOFF_FLAT) --flat $(HANDOFF_WORK)/flat \
	  --tolerance $(HANDOFF_TOLERANCE) $(foreach allowance,$(HANDOFF_ALLOWANCES),--allow '$(allowance)') \
	  --out $(HANDOFF_WORK)/parent --threads $(THREADS)
	cp $(HANDOFF_WORK)/parent/port_slacks.csv $(HANDOFF_VIEWS)/mce_top_parent_slacks.csv

# a views folder as it stands, which make views also checks after writing the constraints
handoff-folder:
	python3 scripts/handoff_folder_check.py $(HANDOFF_VIEWS)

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
	$(call HANDOFF_CONSTRAINTS,$(HANDOFF_VIEWS),$(MCE_CORE_PERIOD),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_SLICE_SIGNOFF))
	rm -f $(HANDOFF_VIEWS)/mce_slice.spef $(HANDOFF_VIEWS)/mce_top.spef
