# Breakdown of release 1.1's workload power at the typical corner, from sign-off's own inputs and activity
# (scripts/power_breakdown.py, runs/power_1_release_1_1.rst). It reads the last sign-off runs of both levels and
# rebuilds nothing; it fails if its total is more than 1% off sign-off's power_mw. Outside CI.
BUILD ?= build
POWER_ECO1_BUILD := $(BUILD)/power/eco1
POWER_ECO1_SLICE_SIGNOFF ?= $(BUILD)/signoff/mce_slice_eco1
POWER_ECO1_TOP_SIGNOFF ?= $(BUILD)/signoff/mce_top_eco1
POWER_THREADS ?= 2

.PHONY: power-breakdown-eco1

power-breakdown-eco1:
	python3 scripts/power_breakdown.py --level slice --signoff $(POWER_ECO1_SLICE_SIGNOFF) \
	  --work $(POWER_ECO1_BUILD)/slice --out $(POWER_ECO1_BUILD)/slice.txt --threads $(POWER_THREADS)
	python3 scripts/power_breakdown.py --level top --signoff $(POWER_ECO1_TOP_SIGNOFF) \
	  --slice-json $(POWER_ECO1_BUILD)/slice.json --work $(POWER_ECO1_BUILD)/top --out $(POWER_ECO1_BUILD)/top.txt \
	  --threads $(POWER_THREADS)

# the same breakdown on the low-power derivative's last sign-off runs
POWER_LP_BUILD := $(BUILD)/power/lowpower
POWER_LP_SLICE_SIGNOFF ?= $(BUILD)/signoff/mce_slice_low_power
POWER_LP_TOP_SIGNOFF ?= $(BUILD)/signoff/mce_top_low_power

.PHONY: power-breakdown-lowpower power-breakdown-lowpower-slice

power-breakdown-lowpower-slice:
	python3 scripts/power_breakdown.py --level slice --signoff $(POWER_LP_SLICE_SIGNOFF) \
	  --work $(POWER_LP_BUILD)/slice --out $(POWER_LP_BUILD)/slice.txt --threads $(POWER_THREADS)

power-breakdown-lowpower: power-breakdown-lowpower-slice
	python3 scripts/power_breakdown.py --level top --signoff $(POWER_LP_TOP_SIGNOFF) \
	  --slice-json $(POWER_LP_BUILD)/slice.json --work $(POWER_LP_BUILD)/top --out $(POWER_LP_BUILD)/top.txt \
	  --threads $(POWER_THREADS)
