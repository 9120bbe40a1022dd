BUILD ?= build
THREADS ?= 4

ECO1_BUILD := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_TREES := rtl model tb tests
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source eco1-cases-on-base

# Release 1.1 sources: a copy of the release 1.0 trees with every patch of eco/eco1 applied and the cases
# generated again by the patched generator. The copy is remade only when the hash of the patches and of the
# copied files changes; a patch that does not apply exactly stops the target and leaves no copy.
eco1-source:
	@set -e; \
	test -n "$(ECO1_PATCHES)" || { echo "eco1-source: no patch in eco/eco1"; exit 1; }; \
	mkdir -p $(ECO1_BUILD); \
	find $(ECO1_TREES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' -print0 | sort -z \
	  | xargs -0 sha256sum > $(ECO1_BUILD)/src.files; \
	sha256sum $(ECO1_PATCHES) >> $(ECO1_BUILD)/src.files; \
	hash=$$(sha256sum < $(ECO1_BUILD)/src.files | cut -c1-64); \
	if [ -d $(ECO1_SOURCE) ] && [ "$$(cat $(ECO1_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1-source: $(ECO1_SOURCE) is current"; exit 0; \
	fi; \
	rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new $(ECO1_BUILD)/src.sha256; \
	mkdir -p $(ECO1_SOURCE).new; \
	cp -a $(ECO1_TREES) $(ECO1_SOURCE).new/; \
	find $(ECO1_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-source: applying $$patch"; \
	  patch -d $(ECO1_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco1-source: $$patch does not apply"; exit 1; }; \
	done; \
	rm -f $(ECO1_SOURCE).new/tests/cases/*; \
	(cd $(ECO1_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py); \
	mv $(ECO1_SOURCE).new $(ECO1_SOURCE); \
	echo $$hash > $(ECO1_BUILD)/src.sha256; \
	echo "eco1-source: $(ECO1_SOURCE) built, $$hash"

# The new runs against the release 1.0 RTL (rtl/) and, as the control, against the patched RTL, both with the
# patched bench and cases. Every run must fail on 1.0 for its own reason (output beats that differ, or the
# identifier) and pass on 1.1. Both RTL sets need the kit's models of the clock gate and the clock mux.
ECO1_BASE := $(ECO1_BUILD)/cases_on_base
ECO1_NEW_RUNS := zero_bound weak_echo extreme axi
ECO1_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mce_top.json"))["files"]))')
ECO1_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module mce_tb -o bench \
  --output-groups 4 --output-split-cfuncs 1000 --build-jobs $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $(ECO1_CELLS)/sg13g2_udp.v $(ECO1_CELLS)/sg13g2_stdcell.v

eco1-cases-on-base: eco1-source
	rm -rf $(ECO1_BASE)
	mkdir -p $(ECO1_BASE)
	timeout 1800 $(ECO1_VERILATOR) --Mdir $(ECO1_BASE)/release_1_0 $(ECO1_RTL) \
	  $(ECO1_SOURCE)/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv $(ECO1_SOURCE)/tb/mce_tb.sv \
	  > $(ECO1_BASE)/build_release_1_0.log 2>&1 || { tail -20 $(ECO1_BASE)/build_release_1_0.log; exit 1; }
	timeout 1800 $(ECO1_VERILATOR) --Mdir $(ECO1_BASE)/release_1_1 $(addprefix $(ECO1_SOURCE)/,$(ECO1_RTL)) \
	  $(ECO1_SOURCE)/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv $(ECO1_SOURCE)/tb/mce_tb.sv \
	  > $(ECO1_BASE)/build_release_1_1.log 2>&1 || { tail -20 $(ECO1_BASE)/build_release_1_1.log; exit 1; }
	@for release in release_1_0 release_1_1; do \
	  for run in $(ECO1_NEW_RUNS); do \
	    log=$(ECO1_BASE)/$$release.$$run.log; \
	    timeout 600 $(ECO1_BASE)/$$release/bench +test=$$run +period_ns=8.68 > $$log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$release = release_1_1 ]; then \
	      expected="BENCH PASS"; \
	      [ "$$verdict" = "BENCH PASS" ] && ok=1 || ok=0; \
	    elif [ $$run = axi ]; then \
	      expected="BENCH FAIL on ID reads 0x4d434501, expected 0x4d434502"; \
	      case "$$verdict" in "BENCH FAIL"*) ok=1 ;; *) ok=0 ;; esac; \
	      grep -q 'ID reads 0x4d434501, expected 0x4d434502' $$log || ok=0; \
	    else \
	      expected="BENCH FAIL on an output beat"; \
	      case "$$verdict" in "BENCH FAIL"*) ok=1 ;; *) ok=0 ;; esac; \
	      grep -q '^BENCH ERROR .*: output beat ' $$log || ok=0; \
	    fi; \
	    [ $$ok = 1 ] && result=ok || result=WRONG; \
	    echo "$$release $$run: $${verdict:-no verdict} (wanted $$expected) $$result"; \
	  done; \
	done | tee $(ECO1_BASE)/summary.log; \
	! grep -q ' WRONG$$' $(ECO1_BASE)/summary.log
