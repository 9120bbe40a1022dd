TOP_BUILD := $(BUILD)/mce_top
TOP_FLOW := flow/mce_top
TOP_SLICE_VIEWS ?= $(BUILD)/mce_slice/views
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/mce_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  PROJECT=$(CURDIR) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  NUM_CORES=$(THREADS)
TOP_SESSION = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  /usr/bin/time -f '%e s %M kB' openroad -no_init -no_splash -exit -threads $(THREADS)

TOP_SDC := $(wildcard constraints/mce_top/*.sdc)

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-stitch top-timing top-early top-checks top-picture top-ci

top-synth: $(TOP_BUILD)/synth/1_synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-stitch: $(TOP_BUILD)/stitch.odb
top-timing: $(foreach mode,func shift mbist,$(TOP_BUILD)/reports/placed_summary_$(mode).txt)

# The slice's views come from its own rules, which these never trigger: the root Makefile builds the slice first.
TOP_SLICE_VIEW_FILES = $(addprefix $(TOP_SLICE_VIEWS)/mce_slice,.lef _slow.lib _fast.lib _typ.lib)
TOP_NEEDS_VIEWS = for view in $(TOP_SLICE_VIEW_FILES); do test -f $$view || { echo "missing slice view $$view"; exit 1; }; done

$(TOP_BUILD)/synth/1_synth.v: $(TOP_FLOW)/config.mk $(wildcard rtl/*.sv) constraints/mce_top/func.sdc
	$(TOP_NEEDS_VIEWS)
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	$(TOP_ORFS) $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/ihp-sg13g2/mce_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/common.tcl $(TOP_SDC)
	$(TOP_NEEDS_VIEWS)
	$(TOP_SESSION) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/scan.tcl
	$(TOP_SESSION) $(TOP_FLOW)/scan.tcl 2>&1 | tee $(TOP_BUILD)/logs/scan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_SESSION) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl
	$(TOP_SESSION) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/place.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/place.odb $(TOP_FLOW)/stitch.tcl
	$(TOP_SESSION) $(TOP_FLOW)/stitch.tcl 2>&1 | tee $(TOP_BUILD)/logs/stitch.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_BUILD)/reports/placed_summary_%.txt: $(TOP_BUILD)/stitch.odb $(TOP_FLOW)/timing.tcl $(TOP_SDC)
	TOP_MODE=$* $(TOP_SESSION) $(TOP_FLOW)/timing.tcl 2>&1 | tee $(TOP_BUILD)/logs/timing_$*.log; test $${PIPESTATUS[0]} -eq 0

top-early: $(TOP_BUILD)/stitch.odb
	signoff run signoff/mce_top.toml --early $(TOP_BUILD)/stitch.odb

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(TOP_SLICE_VIEWS)/mce_slice.lef

top-checks: $(TOP_BUILD)/stitch.odb
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_BUILD)/stitch.def $(addprefix --lef ,$(TOP_LEFS))
	$(PYTHON_EXE) scripts/check_channel.py $(TOP_BUILD)/stitch.def $(addprefix --lef ,$(TOP_LEFS))

top-picture: $(TOP_BUILD)/stitch.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(CURDIR)/$(TOP_BUILD)/stitch.def \
	  -rd slice_lef=$(TOP_SLICE_VIEWS)/mce_slice.lef -rd out=$(TOP_BUILD)/stitch.png -rd width=1600

top-ci:
	$(MAKE) --no-print-directory top-stitch
	$(MAKE) --no-print-directory top-checks
	$(MAKE) --no-print-directory top-timing
	$(MAKE) --no-print-directory top-early
