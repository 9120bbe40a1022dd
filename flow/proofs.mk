PROOFS_BUILD := $(BUILD)/proofs
PROOF_UNIT ?= tb/unit
PROOF_TIMEOUT ?= 900

.PHONY: proofs proof-cordic-even proof-sincos-survivors

proofs: proof-cordic-even proof-sincos-survivors

# abc pdr has no bound of its own, so the time limit turns a proof that never decides into a failure
proof-cordic-even:
	mkdir -p $(PROOFS_BUILD)
	cd $(PROOF_UNIT) && timeout $(PROOF_TIMEOUT) sby -f -d $(abspath $(PROOFS_BUILD))/cordic_even cordic_even.sby
	grep -q '^PASS ' $(PROOFS_BUILD)/cordic_even/status

proof-sincos-survivors:
	rm -rf $(PROOFS_BUILD)/sincos_survivors
	mkdir -p $(PROOFS_BUILD)
	timeout $(PROOF_TIMEOUT) python3 $(PROOF_UNIT)/sincos_survivors.py --out $(PROOFS_BUILD)/sincos_survivors \
	  --threads $(THREADS)

# metal density of both levels on filled copies of their GDS
DENSITY_BUILD := $(BUILD)/density
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_PYTHON ?= $(PYTHON_EXE)

.PHONY: density density-slice density-top density-inputs

density: density-slice density-top
density-slice: $(DENSITY_BUILD)/mce_slice.csv
density-top: $(DENSITY_BUILD)/mce_top.csv

# The layouts of record are read as they stand and never rebuilt from here, so both levels run again on each call.
density-inputs: ;

# Density is no limit for the block. A rule outside its limits is only marked FAIL in the table, and the target
# fails when a step does not finish or a rule's result is missing.

$(DENSITY_BUILD)/%.csv: density-inputs
	test -f $(BUILD)/$*/final.gds
	mkdir -p $(DENSITY_BUILD)
	rm -f $(DENSITY_BUILD)/$*_filled.gds $(DENSITY_BUILD)/$*_density.lyrdb $(DENSITY_BUILD)/$*_density.log $@
	/usr/bin/time -f '%e s %M kB' $(DENSITY_PYTHON) scripts/density_fill.py $(BUILD)/$*/final.gds --level $* \
	  --out $(DENSITY_BUILD)/$*_filled.gds 2>&1 | tee $(DENSITY_BUILD)/$*_fill.log; test $${PIPESTATUS[0]} -eq 0
	/usr/bin/time -f '%e s %M kB' klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(DENSITY_BUILD))/$*_filled.gds \
	  -rd topcell=$* -rd report=$(abspath $(DENSITY_BUILD))/$*_density.lyrdb \
	  -rd log=$(abspath $(DENSITY_BUILD))/$*_density.log -rd threads=$(THREADS) \
	  > $(DENSITY_BUILD)/$*_deck.log 2>&1 || { tail -20 $(DENSITY_BUILD)/$*_deck.log; exit 1; }
	tail -1 $(DENSITY_BUILD)/$*_deck.log
	python3 scripts/density_report.py $(DENSITY_BUILD)/$*_density.log $(DENSITY_BUILD)/$*_density.lyrdb --level $* --out $@
