# ----------------------------------------------------------------------------
# config.mk : top level with the AIS patch, for its ECO
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with release 1.1's top settings, on the
# ECO'd slice's views; the ECO stage then works on release 1.1's routed top.

export DESIGN_NICKNAME = emux_ais
export VERILOG_FILES  := $(shell python3 $(dir $(lastword $(MAKEFILE_LIST)))../design_files.py files emux_ais)
include $(dir $(lastword $(MAKEFILE_LIST)))../emux/config.mk

PARTITION_VIEW_DIRS = $(BUILD_DIR)/emux_slice_ais/views/emux_slice $(BUILD_DIR)/emux_ingest/views/emux_ingest

export ADDITIONAL_LEFS    = $(addsuffix .lef,$(PARTITION_VIEW_DIRS))
export SLOW_BLOCK_LIBS    = $(wildcard $(addsuffix _slow.lib,$(PARTITION_VIEW_DIRS)))
export FAST_BLOCK_LIBS    = $(wildcard $(addsuffix _fast.lib,$(PARTITION_VIEW_DIRS)))
export TYPICAL_BLOCK_LIBS = $(wildcard $(addsuffix _typical.lib,$(PARTITION_VIEW_DIRS)))
export ADDITIONAL_GDS     = $(addsuffix .gds,$(PARTITION_VIEW_DIRS))

export VIEWS_DIR = $(BUILD_DIR)/emux_ais/views
