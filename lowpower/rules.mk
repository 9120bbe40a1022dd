.PHONY: ci-lowpower-function

# the derivative's function checks, on the sources that lowpower-source writes
ci-lowpower-function: lowpower-source
	cd $(LOWPOWER_SOURCE) && python3 -m pytest -p no:cacheprovider -q model
	signoff run signoff/mce_top_low_power.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_top_low_power_function
	signoff run signoff/mce_slice_low_power.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_slice_low_power_function
