PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the SRAM master: release 1.0's, or SLICE_SRAM from the low-power derivative's make
SRAM = $(or $(SLICE_SRAM),RM_IHPSG13_2P_512x32_c2_bm_bist)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mce_slice
export DESIGN_NICKNAME = mce_slice

# the design file names the RTL: release 1.0's, or the patched copy for the 120 MHz grade
SLICE_DESIGN ?= designs/mce_slice.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(SLICE_DESIGN)))
export SDC_FILE = $(PROJECT_DIR)/constraints/mce_slice/flow.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# map for the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
# the grade's core period (MCE_CORE_PERIOD, exported by the Makefile), in ps
ifndef MCE_CORE_PERIOD
$(error MCE_CORE_PERIOD is not set: the Makefile exports the grade's core period)
endif
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", $(MCE_CORE_PERIOD) * 1000 + 0.5 }')

# The stock ABC script gives slow logic on this kit. The area script maps for delay and keeps fewer cells.
export ABC_AREA = 1
