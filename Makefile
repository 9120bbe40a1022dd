# Gauze-MCE build
SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build

# Core clock period in ns, the one input by which the speed grades differ: releases 1.0 and 1.1 at 115.2 MHz. The
# 120 MHz grade's rules (flow/grade_120mhz.mk) pass 8.333 on the command line of their own make. Every constraint
# derives its figures from it in constraints/grade.tcl.
MCE_CORE_PERIOD := 8.68
export MCE_CORE_PERIOD

# stage settings that only the 120 MHz grade gives (flow/grade_120mhz.mk); unset, the stages run as in release 1.0
export MCE_RC_SPREAD SLICE_ANTENNA_MARGIN MCE_VIEW_OCV

# Thread count of every layout stage. The placers' and routers' results follow it, so it is fixed here and
# the command line cannot change it; THREADS sets only the checks and the sign-off runs.
override LAYOUT_THREADS := 8

.PHONY: all signoff release views ci ci-function ci-eco1-function ci-120mhz-function ci-model clean

all: slice-place top-place

include flow/mce_slice/rules.mk
include flow/mce_top/rules.mk
include flow/checks.mk
include flow/views.mk
include flow/atspeed.mk flow/risks.mk flow/proofs.mk
include eco/eco1/source.mk eco/eco1/rules.mk
include lowpower/source.mk lowpower/rules.mk lowpower/proof/rules.mk
include flow/grade_120mhz.mk
include eco/reset/source.mk eco/reset/rules.mk eco/reset/cases.mk
include flow/power.mk
include flow/lowpower.mk

# Every level from its sources to GDS: release 1.0, the release 1.1 ECO levels on its final databases, the 120 MHz
# grade and the low-power derivative; the sign-off command on each, the project's own checks on every release, and the
# hand-off views. Hours, so outside CI. Independent levels run side by side, and sign-off runs beside the next level's
# layout. Each level is signed off with the release bars, so that one run gives both verdicts; make release repeats
# them on the layouts left. Every step runs even after a failure, and the target fails if any did.
SIGNOFF_BARS ?=
signoff: export SIGNOFF_BARS = --release
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j2 slice-gds slice-views eco1-source reset-source lowpower-source slice-120mhz \
	  || exit 1; \
	$(MAKE) --no-print-directory -k -j5 slice-signoff top-gds slice-eco1 slice-120mhz-signoff top-120mhz \
	  slice-lowpower slice-reset slice-120mhz_reset || status=1; \
	$(MAKE) --no-print-directory -k -j5 top-signoff check-strict-antenna slice-final-checks top-final-checks \
	  slice-eco1-signoff top-eco1 top-120mhz-signoff slice-lowpower-signoff top-lowpower slice-reset-signoff top-reset \
	  slice-eco1_reset slice-120mhz_reset-signoff top-120mhz_reset || status=1; \
	$(MAKE) --no-print-directory -k -j4 top-eco1-signoff eco1-strict-antenna check-flat-timing strict-antenna-120mhz \
	  top-lowpower-signoff strict-antenna-lowpower top-reset-signoff slice-eco1_reset-signoff top-eco1_reset \
	  top-120mhz_reset-signoff || status=1; \
	$(MAKE) --no-print-directory -k top-eco1_reset-signoff || status=1; \
	$(MAKE) --no-print-directory -k check-scan-shift check-four-state check-ir-split || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	$(MAKE) --no-print-directory -k checks-120mhz || status=1; \
	$(MAKE) --no-print-directory -k checks-lowpower || status=1; \
	$(MAKE) --no-print-directory -k reset-checks reset-cases-on-base || status=1; \
	$(MAKE) --no-print-directory -k views handoff-checks picture-120mhz || status=1; \
	$(MAKE) --no-print-directory -k views-lowpower picture-lowpower || status=1; \
	exit $$status

# the release bars of the delivered and mended levels, on the layouts that make signoff left
release:
	$(MAKE) --no-print-directory -k -j3 slice-release top-release slice-120mhz-release
	$(MAKE) --no-print-directory -k -j3 slice-eco1-release top-eco1-release top-120mhz-release
	$(MAKE) --no-print-directory -k -j3 slice-reset-release top-reset-release slice-120mhz_reset-release
	$(MAKE) --no-print-directory -k -j3 slice-eco1_reset-release top-eco1_reset-release top-120mhz_reset-release

clean:
	rm -rf $(BUILD)/mce_slice $(BUILD)/mce_top $(BUILD)/mce_slice_eco1 $(BUILD)/mce_top_eco1 $(BUILD)/eco1 \
	  $(BUILD)/mce_slice_120mhz $(BUILD)/mce_top_120mhz $(BUILD)/reset $(BUILD)/eco1_reset \
	  $(foreach level,reset eco1_reset 120mhz_reset,$(BUILD)/mce_slice_$(level) $(BUILD)/mce_top_$(level))

# CI: the function checks of every level, the model, the proofs, the slice through placement with its checks, the top
# through placement from those views, and the derivative's slice through placement. Four lanes run side by side
# after the shared sources are written, each sign-off run with four threads, so that CI stays near 20 minutes.
CI_THREADS ?= 4
ci:
	$(MAKE) --no-print-directory eco1-source reset-source lowpower-source
	$(MAKE) --no-print-directory -k -j4 THREADS=$(CI_THREADS) ci-lane-releases ci-lane-lowpower ci-lane-flow \
	  ci-lane-reset

.PHONY: ci-lane-releases ci-lane-lowpower ci-lane-flow ci-lane-reset
ci-lane-releases:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-eco1-function
	$(MAKE) --no-print-directory ci-120mhz-function

ci-lane-lowpower:
	$(MAKE) --no-print-directory ci-lowpower-function
	$(MAKE) --no-print-directory lowpower-proof lowpower-proof-bad

# the mended releases' lock, design and testbench checks on the top of each RTL line, with the new reset cases
ci-lane-reset:
	signoff run signoff/mce_top_reset.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top_reset_function
	signoff run signoff/mce_top_eco1_reset.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_top_eco1_reset_function

ci-lane-flow:
	$(MAKE) --no-print-directory ci-model proofs atspeed-checks-test atspeed-paths-test
	$(MAKE) --no-print-directory slice-ci
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=place
	$(MAKE) --no-print-directory top-ci
	$(MAKE) --no-print-directory slice-lowpower-ci
	$(MAKE) --no-print-directory lowpower-bank-checks lowpower-bank-checks-bad

# every IOPATH of the at-speed runs' cell-model copy against its SDF delay, under a second, so CI runs it
.PHONY: atspeed-paths-test
atspeed-paths-test:
	python3 scripts/atspeed_paths_test.py --out $(BUILD)/atspeed/paths_test

ci-model:
	python3 -m pytest -p no:cacheprovider -q model

ci-eco1-function: eco1-source
	cd $(BUILD)/eco1/src && python3 -m pytest -p no:cacheprovider -q model
	signoff run signoff/mce_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_eco1_function
	signoff run signoff/mce_slice_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_slice_eco1_function

# the grade's lock, design and testbench checks, with the release 1.1 sources at 8.333 ns
ci-120mhz-function: eco1-source
	signoff run signoff/mce_top_120mhz.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top_120mhz_function
	signoff run signoff/mce_slice_120mhz.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_slice_120mhz_function

ci-function:
	signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_function
	signoff run signoff/mce_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_slice_function
