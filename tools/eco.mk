# ----------------------------------------------------------------------------
# eco.mk : tool command lines of the ECO stage
# ----------------------------------------------------------------------------
# Included by the top Makefile alone, so that the released levels' settings
# stay as they were.

ECO_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Registers whose next state a patch changes, from the equivalence checker
ECO_POINTS_CMD = $(PYTHON) $(abspath $(ECO_TOOLS_DIR)/eco_points.py)
