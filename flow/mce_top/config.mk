export DESIGN_NAME = mce_top
export DESIGN_NICKNAME = mce_top
export PLATFORM = ihp-sg13g2

# project paths, set by flow/mce_top/rules.mk
PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS ?= $(PROJECT)/build/mce_slice/views

# the slice is hardened: its instances resolve to the Liberty view, so none of its RTL is read
export SYNTH_HDL_FRONTEND = slang
# the RTL folder: release 1.0's, or the patched copy for the 120 MHz grade
TOP_RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = \
  $(TOP_RTL_DIR)/mce_pkg.sv \
  $(TOP_RTL_DIR)/mce_clock_gate.sv \
  $(TOP_RTL_DIR)/mce_sync.sv \
  $(TOP_RTL_DIR)/mce_reset_sync.sv \
  $(TOP_RTL_DIR)/mce_clock_mux.sv \
  $(TOP_RTL_DIR)/mce_clock_divider.sv \
  $(TOP_RTL_DIR)/mce_distributor.sv \
  $(TOP_RTL_DIR)/mce_sequencer.sv \
  $(TOP_RTL_DIR)/mce_collector.sv \
  $(TOP_RTL_DIR)/mce_regfile.sv \
  $(TOP_RTL_DIR)/mce_mbist.sv \
  $(TOP_RTL_DIR)/mce_top.sv
export SDC_FILE = $(PROJECT)/constraints/mce_top/func.sdc
# the grade's core period (MCE_CORE_PERIOD, exported by the Makefile), in ps
ifndef MCE_CORE_PERIOD
$(error MCE_CORE_PERIOD is not set: the Makefile exports the grade's core period)
endif
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", $(MCE_CORE_PERIOD) * 1000 + 0.5 }')

# macro views of the hardened slice
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mce_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mce_slice_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/mce_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/mce_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SLICE_VIEWS)/mce_slice_typ.lib

# map for the slow corner, at which setup is closed
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
