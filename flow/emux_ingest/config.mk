# ----------------------------------------------------------------------------
# config.mk : ingest partition flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = emux_ingest
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(FLOW_DIR)/route.mk

export ADDITIONAL_LEFS = $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The register file has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

export DIE_AREA          = $(EMUX_INGEST_DIE_AREA)
export CORE_AREA         = $(EMUX_INGEST_CORE_AREA)
export MAX_ROUTING_LAYER = M6
export PDN_TCL           = $(FLOW_DIR)/scripts/pdn_partition.tcl
