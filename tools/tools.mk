# ----------------------------------------------------------------------------
# tools.mk : tool names and command lines of the flow
# ----------------------------------------------------------------------------
# Included by the top Makefile and by every level's flow configuration. Other
# files speak of synthesis, the router and the equivalence check.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

export OPENROAD_EXE ?= $(shell command -v laypnr)

# Pictures only: the router's databases reach the open viewer as DEF.
VIEWER_EXE ?= $(shell command -v openroad)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EXE    ?= $(shell command -v gatesyn)
SYNTH_SCRIPT_FILE := $(abspath $(TOOLS_DIR)/synth.tcl)
export SYNTH_SDC_DIR ?= /opt/signoff
export SYNTH_EFFORT  ?= medium

# Run inside the flow's make, so that the libraries, cells and folders of the
# platform reach the script as exported variables.
ifneq ($(DESIGN_CONFIG),)
.DEFAULT_GOAL := all
.PHONY: emux-synth
emux-synth:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(SYNTH_EXE) --run-record $(REPORTS_DIR)/synth_run.json \
	  $(SYNTH_SCRIPT_FILE) 2>&1 | tee $(LOG_DIR)/1_2_yosys.log
endif

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

GATE_SIM = $(PYTHON) $(abspath $(TOOLS_DIR)/gate_sim.py)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_CMD = $(PYTHON) $(abspath $(TOOLS_DIR)/equiv.py)

# ----------------------------------------------------------------------------
# Hooks with the router's own commands
# ----------------------------------------------------------------------------

export PLACE_TRIAGE_TCL ?= $(abspath $(TOOLS_DIR)/hooks/place_triage.tcl)
