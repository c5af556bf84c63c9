# ----------------------------------------------------------------------------
# config.mk : slice partition flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = emux_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/route.mk

export ADDITIONAL_LEFS = $(ASAP7_LEF_DIR)/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib

export DIE_AREA          = $(EMUX_SLICE_DIE_AREA)
export CORE_AREA         = $(EMUX_SLICE_CORE_AREA)
export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl
