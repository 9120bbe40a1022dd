.PHONY: ci-lowpower-function

# the derivative's function checks, on the sources that lowpower-source writes
ci-lowpower-function: lowpower-source
	cd $(LOWPOWER_SOURCE) && python3 -m pytest -p no:cacheprovider -q model
	signoff run signoff/mce_top_low_power.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_top_low_power_function
	signoff run signoff/mce_slice_low_power.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_slice_low_power_function

LOWPOWER_CHECKS_BUILD ?= $(LOWPOWER_BUILD)/bank_checks
LOWPOWER_CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mce_top_low_power.json"))["files"]))')
LOWPOWER_CHECKS_RUNS = workload gaps mbist test_mode
LOWPOWER_CHECKS_FAULTS = read_address:workload:0:read_launch write_late:workload:0:write_launch \
  both_launched:workload:7:one_access meet_buffer:gaps:0:buffered_read bist_rise:mbist:11:bist_entry \
  unarmed:workload:4:no_request
# The bench's tests compile into one function of about 11 MB, which gcc needs minutes to optimise, so the
# C++ is built at -O0. The runs take a few seconds each all the same.
LOWPOWER_CHECKS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module bank_checks_tb \
  -o bench --output-groups 4 --output-split-cfuncs 1000 --build-jobs $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  $(ECO1_CELLS)/sg13g2_udp.v $(ECO1_CELLS)/sg13g2_stdcell.v

.PHONY: lowpower-bank-checks lowpower-bank-checks-bad lowpower-bank-checks-bench

# The write buffer checkers sit outside the sign-off bench, which must not reach inside dut. The bench is built
# again only when a source or these rules are newer than it.
LOWPOWER_CHECKS_SOURCES = $(LOWPOWER_CHECKS_RTL) $(LOWPOWER_SOURCE)/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  $(LOWPOWER_SOURCE)/tb/mce_tb.sv $(LOWPOWER_SOURCE)/tb/unit/bank_checks_tb.sv

lowpower-bank-checks-bench: lowpower-source
	@if [ -x $(LOWPOWER_CHECKS_BUILD)/obj/bench ] \
	  && [ -z "$$(find $(LOWPOWER_CHECKS_SOURCES) lowpower/rules.mk -newer $(LOWPOWER_CHECKS_BUILD)/obj/bench)" ]; then \
	  echo "lowpower-bank-checks-bench: $(LOWPOWER_CHECKS_BUILD)/obj/bench is current"; exit 0; \
	fi; \
	rm -rf $(LOWPOWER_CHECKS_BUILD); \
	mkdir -p $(LOWPOWER_CHECKS_BUILD); \
	echo "lowpower-bank-checks-bench: building $(LOWPOWER_CHECKS_BUILD)/obj/bench"; \
	timeout 1800 $(LOWPOWER_CHECKS_VERILATOR) --Mdir $(LOWPOWER_CHECKS_BUILD)/obj $(LOWPOWER_CHECKS_SOURCES) \
	  > $(LOWPOWER_CHECKS_BUILD)/build.log 2>&1 || { tail -20 $(LOWPOWER_CHECKS_BUILD)/build.log; exit 1; }

# A run passes only when its last line is BANK CHECKS PASS, which needs BENCH PASS as well, and no macro model
# error was printed. Every run must print all 13 buffer_waits figures.
lowpower-bank-checks: lowpower-bank-checks-bench
	@status=0; \
	for run in $(LOWPOWER_CHECKS_RUNS); do \
	  log=$(LOWPOWER_CHECKS_BUILD)/$$run.log; \
	  timeout 300 $(LOWPOWER_CHECKS_BUILD)/obj/bench +test=$$run +period_ns=8.68 +verilator+quiet > $$log 2>&1; \
	  code=$$?; \
	  figures=$$(grep -c '^FIGURE buffer_waits' $$log); \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BANK CHECKS PASS" ] && grep -qx 'BENCH PASS' $$log \
	    && ! grep -q '%Error' $$log && [ $$figures -eq 13 ]; then \
	    echo "lowpower-bank-checks: $$run pass, $$(grep '^FIGURE buffer_waits ' $$log)"; \
	  else \
	    echo "lowpower-bank-checks: $$run FAIL (exit $$code, $$figures figures)"; \
	    grep -E 'ERROR|%Error|FAIL' $$log | head -10; \
	    status=1; \
	  fi; \
	done; \
	grep -h '^FIGURE buffer_waits' $(LOWPOWER_CHECKS_BUILD)/gaps.log || status=1; \
	exit $$status

# Each falsified sample must end its run with BANK CHECKS FAIL and an error of the expected rule at the wrapper
# that +bank_check_at selects.
lowpower-bank-checks-bad: lowpower-bank-checks-bench
	@status=0; \
	for entry in $(LOWPOWER_CHECKS_FAULTS); do \
	  kind=$$(echo $$entry | cut -d: -f1); run=$$(echo $$entry | cut -d: -f2); \
	  at=$$(echo $$entry | cut -d: -f3); rule=$$(echo $$entry | cut -d: -f4); \
	  slice=$$((at / 3)); array=$$(echo ref acc_i acc_q | cut -d' ' -f$$((at % 3 + 1))); \
	  log=$(LOWPOWER_CHECKS_BUILD)/bad_$$kind.log; \
	  timeout 300 $(LOWPOWER_CHECKS_BUILD)/obj/bench +test=$$run +period_ns=8.68 +verilator+quiet \
	    +bank_check_fault=$$kind +bank_check_at=$$at > $$log 2>&1; \
	  if tail -n 1 $$log | grep -q '^BANK CHECKS FAIL' \
	    && grep -q "^BANK CHECK ERROR $$rule .*u_slice$$slice.u_$$array:" $$log; then \
	    echo "lowpower-bank-checks-bad: $$kind in $$run fails as expected"; \
	    grep -m 1 "^BANK CHECK ERROR $$rule" $$log; \
	  else \
	    echo "lowpower-bank-checks-bad: $$kind in $$run does not fail on $$rule at u_slice$$slice.u_$$array"; \
	    tail -n 5 $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
