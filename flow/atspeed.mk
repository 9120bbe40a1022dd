ATSPEED_BUILD := $(BUILD)/atspeed
ATSPEED_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# simulations at a time; each Icarus run holds one core and about 2.5 GB
ATSPEED_JOBS ?= 3
# seconds a simulation. The mbist run streams three tiles besides its three MBIST runs and took longer than 45 minutes,
# so its limit is an estimate; the other runs take 12 to 35 minutes.
ATSPEED_TIMEOUT ?= 14400

ATSPEED_SDF_TARGETS := $(addprefix atspeed-sdf-,$(ATSPEED_CORNERS))
ATSPEED_MBIST_TARGETS := $(addprefix atspeed-mbist-,$(ATSPEED_CORNERS))
ATSPEED_SHIFT_TARGETS := $(addprefix atspeed-shift-,$(ATSPEED_CORNERS))

.PHONY: atspeed atspeed-sdf atspeed-mbist atspeed-shift $(ATSPEED_SDF_TARGETS) $(ATSPEED_MBIST_TARGETS) \
  $(ATSPEED_SHIFT_TARGETS)

# MBIST and scan shift on the final netlist of both levels with back-annotated delays, hours, so outside CI
atspeed: atspeed-mbist atspeed-shift

atspeed-sdf: $(ATSPEED_SDF_TARGETS)
atspeed-mbist: $(ATSPEED_MBIST_TARGETS)
atspeed-shift: $(ATSPEED_SHIFT_TARGETS)

# SDF of one corner, one sta session each so that no other corner's delays mix in
$(ATSPEED_BUILD)/sdf/mce_top_%.sdf: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_SIGNOFF)/parasitics/%.spef \
  $(CHECK_SLICE_SIGNOFF)/parasitics/%.spef scripts/sdf_write.tcl
	mkdir -p $(ATSPEED_BUILD)/sdf
	rm -f $@ $(ATSPEED_BUILD)/sdf/arrival_$*.txt
	SDF_CORNER=$* SDF_OUT=$(ATSPEED_BUILD)/sdf SDF_TOP_NETLIST=$(CHECK_TOP_NETLIST) SDF_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  SDF_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$*.spef SDF_SLICE_SPEF=$(CHECK_SLICE_SIGNOFF)/parasitics/$*.spef \
	  /usr/bin/time -f "sdf_write: %e s, %M kB" sta -no_init -no_splash -threads 2 -exit scripts/sdf_write.tcl \
	  2>&1 | tee $(ATSPEED_BUILD)/sdf/sdf_$*.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@ && test -s $(ATSPEED_BUILD)/sdf/arrival_$*.txt

$(ATSPEED_SDF_TARGETS): atspeed-sdf-%: $(ATSPEED_BUILD)/sdf/mce_top_%.sdf

ATSPEED_SIM = python3 scripts/atspeed_sim.py --sdf $(ATSPEED_BUILD)/sdf/mce_top_$(1).sdf \
  --arrival $(ATSPEED_BUILD)/sdf/arrival_$(1).txt --top-netlist $(CHECK_TOP_NETLIST) \
  --slice-netlist $(CHECK_SLICE_NETLIST) --corner $(1) --jobs $(ATSPEED_JOBS) --timeout $(ATSPEED_TIMEOUT)

# the bench's mbist run and both mbist_fault runs at 8.68 ns
$(ATSPEED_MBIST_TARGETS): atspeed-mbist-%: $(ATSPEED_BUILD)/sdf/mce_top_%.sdf
	$(call ATSPEED_SIM,$*) mbist --out $(ATSPEED_BUILD)/mbist_$* 2>&1 | tee $(ATSPEED_BUILD)/mbist_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# all 18 chains at a 50 ns scan_clk, alternating pattern and a random one
$(ATSPEED_SHIFT_TARGETS): atspeed-shift-%: $(ATSPEED_BUILD)/sdf/mce_top_%.sdf
	$(call ATSPEED_SIM,$*) shift --out $(ATSPEED_BUILD)/shift_$* 2>&1 | tee $(ATSPEED_BUILD)/shift_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the flop checker on changes inside and after a window with a negative hold; a second, so CI runs it
.PHONY: atspeed-checks-test
atspeed-checks-test:
	mkdir -p $(ATSPEED_BUILD)/checks_test
	printf '`timescale 1ns / 1ps\n' > $(ATSPEED_BUILD)/checks_test/timescale.v
	iverilog -g2012 -o $(ATSPEED_BUILD)/checks_test/test.vvp $(ATSPEED_BUILD)/checks_test/timescale.v \
	  tb/gate/atspeed_checks.sv tb/gate/atspeed_checks_test.sv
	vvp -n $(ATSPEED_BUILD)/checks_test/test.vvp | tee $(ATSPEED_BUILD)/checks_test/test.log
	grep -q '^atspeed_checks_test: PASS' $(ATSPEED_BUILD)/checks_test/test.log
