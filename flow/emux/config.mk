# ----------------------------------------------------------------------------
# config.mk : top level flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = emux
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partitions enter as abstracts of their placed databases.
export SYNTH_BLACKBOXES = emux_slice emux_ingest
PARTITIONS = emux_slice emux_ingest

export ADDITIONAL_LEFS    = $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p).lef)
export SLOW_BLOCK_LIBS    = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_slow.lib))
export FAST_BLOCK_LIBS    = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_fast.lib))
export TYPICAL_BLOCK_LIBS = $(wildcard $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_typical.lib))

export DIE_AREA          = $(EMUX_DIE_AREA)
export CORE_AREA         = $(EMUX_CORE_AREA)
export MAX_ROUTING_LAYER = M7
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_top.tcl

# The mesh layers need a resistance before any drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl
