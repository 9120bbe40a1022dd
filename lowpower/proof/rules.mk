LOWPOWER_PROOF_BUILD := $(BUILD)/lowpower_proof
LOWPOWER_PROOF_TIMEOUT ?= 300
LOWPOWER_PROOF_FILES = lowpower/proof/sram_banked.sby lowpower/proof/sram_banked.sv lowpower/proof/sram_1p_model.sv

.PHONY: lowpower-proof lowpower-proof-bad

# Port schedule of mce_sram_banked by k-induction and again by abc pdr, then the covers. SBY exits non-zero on FAIL,
# UNKNOWN and ERROR, a cover that is never reached is a FAIL, and pdr has no bound of its own, so the time limit turns
# a proof that never decides into a failure.
lowpower-proof:
	rm -rf $(LOWPOWER_PROOF_BUILD)/prove $(LOWPOWER_PROOF_BUILD)/pdr $(LOWPOWER_PROOF_BUILD)/cover
	mkdir -p $(LOWPOWER_PROOF_BUILD)
	cd lowpower/proof && timeout $(LOWPOWER_PROOF_TIMEOUT) \
	  sby -f -d $(abspath $(LOWPOWER_PROOF_BUILD))/prove sram_banked.sby prove
	grep -q '^PASS ' $(LOWPOWER_PROOF_BUILD)/prove/status
	cd lowpower/proof && timeout $(LOWPOWER_PROOF_TIMEOUT) \
	  sby -f -d $(abspath $(LOWPOWER_PROOF_BUILD))/pdr sram_banked.sby pdr
	grep -q '^PASS ' $(LOWPOWER_PROOF_BUILD)/pdr/status
	cd lowpower/proof && timeout $(LOWPOWER_PROOF_TIMEOUT) \
	  sby -f -d $(abspath $(LOWPOWER_PROOF_BUILD))/cover sram_banked.sby cover
	grep -q '^PASS ' $(LOWPOWER_PROOF_BUILD)/cover/status

# The k-induction proof on copies of the wrapper with a wrong drain rule: a buffered write that waits one cycle
# longer (late_drain), and a buffer that stays full after it drains (drain_kept, a mutant that the testbench's runs
# leave alive). Each copy passes only when SBY finds a counterexample (exit code 2), so an error, a time-out or an
# undecided run fails it.
LOWPOWER_PROOF_BAD = late_drain drain_kept

lowpower-proof-bad:
	@set -e; for wrong in $(LOWPOWER_PROOF_BAD); do \
	  work=$(LOWPOWER_PROOF_BUILD)/$$wrong; \
	  rm -rf $$work; \
	  mkdir -p $$work/rtl $$work/proof; \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -r - -o - lowpower/rtl/mce_sram_banked.sv \
	    lowpower/proof/$$wrong.patch > $$work/rtl/mce_sram_banked.sv; \
	  cp $(LOWPOWER_PROOF_FILES) $$work/proof/; \
	  status=0; \
	  (cd $$work/proof && timeout $(LOWPOWER_PROOF_TIMEOUT) sby -f -d ../prove sram_banked.sby prove > ../sby.log 2>&1) \
	    || status=$$?; \
	  test $$status -eq 2 || { echo "lowpower-proof-bad: $$wrong ended with $$status, not a counterexample"; exit 1; }; \
	  grep -q '^FAIL ' $$work/prove/status; \
	  echo "lowpower-proof-bad: $$wrong: $$(grep -m1 'failed assertion' $$work/prove/logfile.txt | sed 's/.*summary: *//')"; \
	done
