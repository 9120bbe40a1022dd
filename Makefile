# Gauze-MCE build
SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build

.PHONY: all signoff views ci ci-function ci-model clean

all: slice-place top-place

include flow/mce_slice/rules.mk
include flow/mce_top/rules.mk
include flow/checks.mk
include flow/views.mk
-include flow/atspeed.mk flow/risks.mk flow/proofs.mk

# every level from its sources to GDS, the sign-off command on each, and the
# project's own checks; hours, so outside CI
signoff:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory slice-signoff
	$(MAKE) --no-print-directory top-gds
	signoff run signoff/mce_top.toml -j $(THREADS) --out $(BUILD)/signoff/mce_top
	$(MAKE) --no-print-directory slice-final-checks top-final-checks
	$(MAKE) --no-print-directory check-own

clean:
	rm -rf $(BUILD)/mce_slice $(BUILD)/mce_top

# CI: the function checks of both levels, the model, the slice through
# placement with its checks, and the top through placement from those views
ci: ci-model ci-function slice-ci
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=place
	$(MAKE) --no-print-directory top-ci

ci-model:
	python3 -m pytest -p no:cacheprovider -q model

ci-function:
	signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_function
	signoff run signoff/mce_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_slice_function
