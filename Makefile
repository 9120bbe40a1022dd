# Gauze-MCE build
SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build

.PHONY: all signoff ci clean

all: slice-place top-place

include flow/mce_slice/rules.mk
include flow/mce_top/rules.mk

clean:
	rm -rf $(BUILD)/mce_slice $(BUILD)/mce_top
