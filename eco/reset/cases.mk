RESET_CASES := $(BUILD)/reset_cases/cases_on_base
RESET_CASES_MODEL := tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
# the flags of the release 1.1 runs, with the C++ build held at four jobs
RESET_CASES_VERILATOR = $(ECO1_VERILATOR) --build-jobs 4
RESET_CASES_RELEASES := release_1_0 release_1_1 release_1_0_mended release_1_1_mended
RESET_CASES_BIST_EN := BIST_EN changes from 11 to 00 with a MEN high within two cycles before or at the change
RESET_CASES_POINT := ^core reset ([0-9]+ cycles after the MBIST start|after MBIST done)

.PHONY: reset-cases-on-base

# The reset cases of eco/reset/bench.patch on the RTL of releases 1.0 (rtl/) and 1.1 (build/eco1/src) and, as the
# control, on both with eco/reset/rtl.patch applied. Each line runs the bench of its own copy, with its cases and the
# two-port macro model. On the RTL without the mend, reset_core must stop on the macro model's BIST_EN rule, and
# with the error limit raised every reset asserted from a+13 to a+5133 of the MBIST run must break that rule at all
# 12 macros; reset_axi must fail on BVALID and RVALID high with axi_aresetn low at both held-response resets. On the
# mended RTL, reset_core, reset_axi and reset_both must pass with every reset case run. One line per release and
# run; a line that does not hold reads WRONG and fails the target.
reset-cases-on-base: reset-source
	rm -rf $(RESET_CASES)
	mkdir -p $(RESET_CASES)
	@set -e; \
	build() { \
	  echo "reset-cases-on-base: building $$1"; \
	  timeout 1800 $(RESET_CASES_VERILATOR) --Mdir $(RESET_CASES)/$$1 $$2 $$3/$(RESET_CASES_MODEL) \
	    $$3/tb/mce_tb.sv > $(RESET_CASES)/build_$$1.log 2>&1 \
	    || { tail -20 $(RESET_CASES)/build_$$1.log; exit 1; }; \
	}; \
	build release_1_0 "$(ECO1_RTL)" $(RESET_BASE_SOURCE); \
	build release_1_1 "$(addprefix $(ECO1_SOURCE)/,$(ECO1_RTL))" $(RESET_ECO1_SOURCE); \
	build release_1_0_mended "$(addprefix $(RESET_BASE_SOURCE)/,$(ECO1_RTL))" $(RESET_BASE_SOURCE); \
	build release_1_1_mended "$(addprefix $(RESET_ECO1_SOURCE)/,$(ECO1_RTL))" $(RESET_ECO1_SOURCE)
	@for release in $(RESET_CASES_RELEASES); do \
	  case $$release in \
	    *_mended) runs="reset_core reset_axi reset_both" ;; \
	    *) runs="reset_core reset_axi" ;; \
	  esac; \
	  for run in $$runs; do \
	    log=$(RESET_CASES)/$$release.$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout 600 $(RESET_CASES)/$$release/bench +test=$$run +period_ns=8.68 > $$log 2>&1 || true; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    ok=0; \
	    case $$release.$$run in \
	      *_mended.reset_core) \
	        expected="BENCH PASS after 11 core resets in MBIST runs"; \
	        found=$$(grep -cE '$(RESET_CASES_POINT)' $$log || true); \
	        detail="$$found core resets in MBIST runs"; \
	        [ "$$verdict" = "BENCH PASS" ] && [ "$$found" = 11 ] && ! grep -q '%Error' $$log && ok=1 ;; \
	      *_mended.reset_axi) \
	        expected="BENCH PASS after 2 AXI resets with responses held"; \
	        found=$$(grep -c '^AXI reset with BVALID and RVALID held' $$log || true); \
	        detail="$$found AXI resets with responses held"; \
	        [ "$$verdict" = "BENCH PASS" ] && [ "$$found" = 2 ] && ! grep -q '%Error' $$log && ok=1 ;; \
	      *_mended.reset_both) \
	        expected="BENCH PASS"; \
	        detail=$$(grep -o '^random traffic for [0-9]* cycles' $$log || true); \
	        [ "$$verdict" = "BENCH PASS" ] && [ -n "$$detail" ] && ! grep -q '%Error' $$log && ok=1 ;; \
	      *.reset_core) \
	        expected="a stop on the BIST_EN rule, broken at 12 macros by each reset from a+13 to a+5133"; \
	        stopped=$$(grep -c '$(RESET_CASES_BIST_EN)' $$log || true); \
	        timeout 600 $(RESET_CASES)/$$release/bench +test=$$run +period_ns=8.68 +verilator+error+limit+100000 \
	          > $(RESET_CASES)/$$release.$$run.all.log 2>&1 || true; \
	        points=$$(awk -v rule='$(RESET_CASES_BIST_EN)' -v point='$(RESET_CASES_POINT)' ' \
	          index($$0, rule) { \
	            split($$0, at, "Assertion failed in "); split(at[2], name, ":"); macros[name[1]] = 1 } \
	          $$0 ~ point { \
	            count = 0; for (key in macros) count++; delete macros; \
	            if ($$3 ~ /^[0-9]+$$/ && $$3 >= 13 && $$3 <= 5133) { run++; if (count == 12) broken++ } \
	            if ($$3 == "after") done = 1 } \
	          END { printf "%d %d %d", run, broken, done }' $(RESET_CASES)/$$release.$$run.all.log); \
	        set -- $$points; \
	        detail="BIST_EN rule at the stop: $$stopped; error limit raised: rule at 12 macros"; \
	        detail="$$detail for $$2 of $$1 resets from a+13 to a+5133"; \
	        [ "$$verdict" != "BENCH PASS" ] && [ "$$stopped" -ge 1 ] && [ "$$1" -ge 8 ] && [ "$$2" = "$$1" ] \
	          && [ "$$3" = 1 ] && ok=1 ;; \
	      *.reset_axi) \
	        expected="BENCH FAIL with BVALID 1 RVALID 1 and axi_aresetn low at both held-response resets"; \
	        phases=$$(awk ' \
	          /BVALID 1 RVALID 1 at axi_clk_out edge [0-9]+ with axi_aresetn low/ { count++ } \
	          /^AXI reset in cycles|^AXI reset readies/ { count = 0 } \
	          /^AXI reset with BVALID and RVALID held, axi_clk_out not rising/ { low = count; count = 0 } \
	          /^AXI reset with BVALID and RVALID held, axi_clk_out rising/ { high = count; count = 0 } \
	          END { printf "%d %d", low, high }' $$log); \
	        set -- $$phases; \
	        detail="BVALID and RVALID high with the pin low at $$1 edges (not rising) and $$2 (rising)"; \
	        case "$$verdict" in "BENCH FAIL"*) [ "$$1" -ge 1 ] && [ "$$2" -ge 1 ] && ok=1 ;; esac ;; \
	    esac; \
	    [ $$ok = 1 ] && result=ok || result=WRONG; \
	    echo "$$release $$run: $${verdict:-no verdict}, $$detail, $$seconds s (wanted $$expected) $$result"; \
	  done; \
	done | tee $(RESET_CASES)/summary.log; \
	[ $$(grep -c ' ok$$' $(RESET_CASES)/summary.log) = 10 ] && ! grep -q ' WRONG$$' $(RESET_CASES)/summary.log
