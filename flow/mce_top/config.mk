export DESIGN_NAME = mce_top
export DESIGN_NICKNAME = mce_top
export PLATFORM = ihp-sg13g2

# project paths, set by flow/mce_top/rules.mk
PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS ?= $(PROJECT)/build/mce_slice/views

# the slice is hardened: its instances resolve to the Liberty view, so none of its RTL is read
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = \
  $(PROJECT)/rtl/mce_pkg.sv \
  $(PROJECT)/rtl/mce_clock_gate.sv \
  $(PROJECT)/rtl/mce_sync.sv \
  $(PROJECT)/rtl/mce_reset_sync.sv \
  $(PROJECT)/rtl/mce_clock_mux.sv \
  $(PROJECT)/rtl/mce_clock_divider.sv \
  $(PROJECT)/rtl/mce_distributor.sv \
  $(PROJECT)/rtl/mce_sequencer.sv \
  $(PROJECT)/rtl/mce_collector.sv \
  $(PROJECT)/rtl/mce_regfile.sv \
  $(PROJECT)/rtl/mce_mbist.sv \
  $(PROJECT)/rtl/mce_top.sv
export SDC_FILE = $(PROJECT)/constraints/mce_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# macro views of the hardened slice
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mce_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mce_slice_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/mce_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/mce_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SLICE_VIEWS)/mce_slice_typ.lib

# map for the slow corner, at which setup is closed
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
