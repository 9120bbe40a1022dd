HANDOFF_VIEWS = $(BUILD)/views
TOP_VIEWS = $(TOP_BUILD)/views/mce_top.lef $(foreach corner,slow typ fast,$(TOP_BUILD)/views/mce_top_$(corner).lib)
HANDOFF_NEEDS = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: top-views pin-orders port-budgets handoff-inputs

top-views: $(TOP_VIEWS)
pin-orders: $(HANDOFF_VIEWS)/mce_slice_pins.csv $(HANDOFF_VIEWS)/mce_top_pins.csv
port-budgets: $(HANDOFF_VIEWS)/mce_slice_budgets.csv $(HANDOFF_VIEWS)/mce_top_budgets.csv

# The routed databases are read as they stand and never rebuilt from here, so every file below is written again on
# each call, in about half a minute in all.
handoff-inputs: ;

# top abstract, one corner a session; the LEF comes with the slow view
$(TOP_BUILD)/views/mce_top_%.lib: handoff-inputs
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SLICE_VIEWS)/mce_slice_$*.lib)
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	TOP_VIEW_CORNER=$* $(TOP_SESSION) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/views/mce_top.lef: $(TOP_BUILD)/views/mce_top_slow.lib ;

# pin orders
$(HANDOFF_VIEWS)/mce_slice_pins.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(SLICE_BUILD)/final.def $(SLICE_BUILD)/views/mce_slice.lef)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/pin_order.py $(SLICE_BUILD)/final.def --lef $(SLICE_BUILD)/views/mce_slice.lef --out $@

$(HANDOFF_VIEWS)/mce_top_pins.csv: $(TOP_BUILD)/views/mce_top.lef
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.def)
	mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/pin_order.py $(TOP_BUILD)/final.def --lef $(TOP_BUILD)/views/mce_top.lef --out $@

# port budgets
$(HANDOFF_VIEWS)/mce_slice_budgets.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(SLICE_BUILD)/final.v)
	mkdir -p $(HANDOFF_VIEWS)
	BUDGET_LEVEL=mce_slice BUDGET_NETLIST=$(SLICE_BUILD)/final.v BUDGET_CSV=$@ SLICE_BUILD=$(SLICE_BUILD) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_budgets.tcl

$(HANDOFF_VIEWS)/mce_top_budgets.csv: handoff-inputs
	$(call HANDOFF_NEEDS,$(TOP_BUILD)/final.v $(TOP_SLICE_VIEWS)/mce_slice_slow.lib)
	mkdir -p $(HANDOFF_VIEWS)
	BUDGET_LEVEL=mce_top BUDGET_NETLIST=$(TOP_BUILD)/final.v BUDGET_CSV=$@ TOP_BUILD=$(TOP_BUILD) \
	  SLICE_VIEWS=$(TOP_SLICE_VIEWS) sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_budgets.tcl

# hand-off views of both levels
views: top-views pin-orders port-budgets
	mkdir -p $(BUILD)/views
	cp $(TOP_BUILD)/views/mce_top.lef $(TOP_BUILD)/views/mce_top_*.lib $(BUILD)/views/
	cp $(BUILD)/mce_slice/final.gds $(BUILD)/mce_slice/final.v $(BUILD)/mce_slice/final.spef $(BUILD)/views/
	cp $(BUILD)/mce_slice/views/mce_slice.lef $(BUILD)/mce_slice/views/mce_slice_*.lib $(BUILD)/views/
	cp $(BUILD)/mce_top/final.gds $(BUILD)/views/mce_top.gds
	cp $(BUILD)/mce_top/final.v $(BUILD)/views/mce_top.v
	cp $(BUILD)/mce_top/final.spef $(BUILD)/views/mce_top.spef
	for level in mce_slice mce_top; do \
	  for mode in func shift mbist; do cp constraints/$$level/$$mode.sdc $(BUILD)/views/$${level}_$$mode.sdc; done; \
	done
	cp constraints/mce_slice/interface.sdc $(BUILD)/views/mce_slice_interface.sdc
	for file in final.gds final.v final.spef; do mv $(BUILD)/views/$$file $(BUILD)/views/mce_slice.$${file#final.}; done
