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

# every level from its sources to GDS, the sign-off command on each, and the
# project's own checks; hours, so outside CI
signoff:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory slice-signoff
	$(MAKE) --no-print-directory top-gds
	signoff run signoff/mce_top.toml -j $(THREADS) --out $(BUILD)/signoff/mce_top
	$(MAKE) --no-print-directory slice-final-checks top-final-checks
	$(MAKE) --no-print-directory check-own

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
