# ----------------------------------------------------------------------------
# config.mk : slice partition with the AIS patch, for its ECO
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with release 1.1's slice settings; the ECO
# stage then works on release 1.1's routed slice database.

export DESIGN_NICKNAME = emux_slice_ais
export VERILOG_FILES  := $(shell python3 $(dir $(lastword $(MAKEFILE_LIST)))../design_files.py files emux_slice_ais)
include $(dir $(lastword $(MAKEFILE_LIST)))../emux_slice/config.mk

export VIEWS_DIR = $(BUILD_DIR)/emux_slice_ais/views
