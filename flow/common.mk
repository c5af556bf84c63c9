# ----------------------------------------------------------------------------
# common.mk : flow settings common to every level
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

include $(PROJECT_DIR)/tools/tools.mk

# Outlines, origins and pin segments, written by floorplan.py. Synthesis runs
# before the first plan exists.
FLOORPLAN_MK ?= $(FLOW_DIR)/floorplan.mk
-include $(FLOORPLAN_MK)

BUILD_DIR ?= $(PROJECT_DIR)/build
export VIEWS_DIR = $(BUILD_DIR)/$(DESIGN_NAME)/views

export PLATFORM = asap7
export PYTHON   ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Read once: the flow expands these many times.
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell $(PYTHON) $(FLOW_DIR)/design_files.py files $(DESIGN_NAME))
endif
ifeq ($(origin SDC_FILE),undefined)
export SDC_FILE := $(shell $(PYTHON) $(FLOW_DIR)/design_files.py sdc $(DESIGN_NAME))
endif

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT is named first, so flip-flops and clock buffers are LVT. The macros have
# a typical view only, which serves both corners.

export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TYPICAL_BLOCK_LIBS)

# DFFHQx4 has no scan twin and is kept out, so every flip-flop can be swapped.
# The platform assigns this list after the design's settings, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_report.tcl
