RISKS_BUILD := $(BUILD)/risks
RISKS_THREADS ?= 2

.PHONY: risks risk-memory-paths risk-spine-bist functional-margin

# timing records on the final layouts of both levels; minutes each, outside CI
risks: risk-memory-paths risk-spine-bist functional-margin

risk-memory-paths:
	python3 scripts/risk_memory_paths.py --slice $(CHECK_SLICE_SIGNOFF) --netlist $(CHECK_SLICE_NETLIST) \
	  --out $(RISKS_BUILD)/memory_paths --threads $(RISKS_THREADS)

risk-spine-bist:
	python3 scripts/risk_spine_bist.py --top $(CHECK_TOP_SIGNOFF) --slice $(CHECK_SLICE_SIGNOFF) \
	  --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --out $(RISKS_BUILD)/spine_bist --threads $(RISKS_THREADS)

functional-margin:
	python3 scripts/functional_margin.py --top $(CHECK_TOP_SIGNOFF) --slice $(CHECK_SLICE_SIGNOFF) \
	  --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) --slice-views $(TOP_SLICE_VIEWS) \
	  --out $(RISKS_BUILD)/functional_margin --threads $(RISKS_THREADS)
