BUILD ?= build
THREADS ?= 4
CHECKS_BUILD := $(BUILD)/checks

# final layouts of both levels, as the sign-off runs exported and extracted them
CHECK_SLICE_SIGNOFF ?= $(BUILD)/signoff/mce_slice
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/mce_top
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v

CHECK_FLAT_TIMING = python3 scripts/flat_timing.py --top $(CHECK_TOP_SIGNOFF) --slice $(CHECK_SLICE_SIGNOFF) \
  --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
  --out $(CHECKS_BUILD)/flat --threads $(THREADS)
CHECK_SCAN_SHIFT = python3 scripts/scan_shift_sim.py --top-netlist $(CHECK_TOP_NETLIST) \
  --slice-netlist $(CHECK_SLICE_NETLIST) --out $(CHECKS_BUILD)/scan --threads $(THREADS)
CHECK_FOUR_STATE = python3 scripts/four_state_reset.py --rtl --top-netlist $(CHECK_TOP_NETLIST) \
  --slice-netlist $(CHECK_SLICE_NETLIST) --out $(CHECKS_BUILD)/fourstate
CHECK_IR_SPLIT = python3 scripts/ir_split.py --slice $(CHECK_SLICE_SIGNOFF)/report.json \
  --top $(CHECK_TOP_SIGNOFF)/report.json
CHECK_TOP_GDS ?= $(BUILD)/mce_top/final.gds
CHECK_STRICT_ANTENNA = python3 scripts/strict_antenna.py $(CHECK_TOP_GDS) --top mce_top --out $(CHECKS_BUILD)/antenna

.PHONY: check-own check-flat-timing check-scan-shift check-four-state check-ir-split check-strict-antenna

check-flat-timing:
	$(CHECK_FLAT_TIMING)

check-scan-shift:
	$(CHECK_SCAN_SHIFT)

check-four-state:
	$(CHECK_FOUR_STATE)

check-ir-split:
	$(CHECK_IR_SPLIT)

check-strict-antenna:
	$(CHECK_STRICT_ANTENNA)

# every check runs, and the target fails if any of them did
check-own:
	@status=0; \
	for check in "$(CHECK_FLAT_TIMING)" "$(CHECK_SCAN_SHIFT)" "$(CHECK_FOUR_STATE)" "$(CHECK_IR_SPLIT)" \
	  "$(CHECK_STRICT_ANTENNA)"; do \
	  echo "$$check"; $$check || status=1; \
	done; \
	exit $$status
