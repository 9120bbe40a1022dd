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

# The k-induction proof on a copy of the wrapper whose buffered write waits one cycle more than the drain rule
# allows. It passes only when SBY finds a counterexample (exit code 2), so an error, a time-out or an undecided run
# fails it.
lowpower-proof-bad:
	rm -rf $(LOWPOWER_PROOF_BUILD)/late_drain
	mkdir -p $(LOWPOWER_PROOF_BUILD)/late_drain/rtl $(LOWPOWER_PROOF_BUILD)/late_drain/proof
	patch --quiet --fuzz=0 --no-backup-if-mismatch -r - -o - lowpower/rtl/mce_sram_banked.sv \
	  lowpower/proof/late_drain.patch > $(LOWPOWER_PROOF_BUILD)/late_drain/rtl/mce_sram_banked.sv
	cp $(LOWPOWER_PROOF_FILES) $(LOWPOWER_PROOF_BUILD)/late_drain/proof/
	cd $(LOWPOWER_PROOF_BUILD)/late_drain/proof && timeout $(LOWPOWER_PROOF_TIMEOUT) \
	  sby -f -d ../prove sram_banked.sby prove; test $$? -eq 2
	grep -q '^FAIL ' $(LOWPOWER_PROOF_BUILD)/late_drain/prove/status
	grep 'failed assertion' $(LOWPOWER_PROOF_BUILD)/late_drain/prove/logfile.txt
