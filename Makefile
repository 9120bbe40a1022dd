# Gauze-MCE build
SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build

# Thread count of every layout stage. The placers' and routers' results follow it, so it is fixed here and
# the command line cannot change it; THREADS sets only the checks and the sign-off runs.
override LAYOUT_THREADS := 8

.PHONY: all signoff release views ci ci-function ci-model clean

all: slice-place top-place

include flow/mce_slice/rules.mk
include flow/mce_top/rules.mk
include flow/checks.mk
include flow/views.mk
include flow/atspeed.mk flow/risks.mk flow/proofs.mk

# every level from its sources to GDS, the sign-off command on each, the project's own checks and the hand-off
# views; hours, so outside CI. The slice's sign-off runs beside the top's layout, and the top's beside the strict antenna deck.
# Every step runs even after a failure, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-gds slice-views || exit 1; \
	$(MAKE) --no-print-directory -k -j2 slice-signoff top-gds || status=1; \
	$(MAKE) --no-print-directory -k -j4 top-signoff check-strict-antenna slice-final-checks top-final-checks || status=1; \
	$(MAKE) --no-print-directory -k check-flat-timing check-scan-shift check-four-state check-ir-split || status=1; \
	$(MAKE) --no-print-directory -k views handoff-checks || status=1; \
	exit $$status

# the release bars of both levels, on the layouts that make signoff left
release:
	$(MAKE) --no-print-directory -k -j2 slice-release top-release

clean:
	rm -rf $(BUILD)/mce_slice $(BUILD)/mce_top

# CI: the function checks of both levels, the model, the slice through
# placement with its checks, and the top through placement from those views
ci: ci-model ci-function proofs atspeed-checks-test slice-ci
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=place
	$(MAKE) --no-print-directory top-ci

ci-model:
	python3 -m pytest -p no:cacheprovider -q model

ci-function:
	signoff run signoff/mce_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_function
	signoff run signoff/mce_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_slice_function
