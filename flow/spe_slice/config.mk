# ----------------------------------------------------------------------------
# config.mk: flow settings of the flow-table slice
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

BLOCK_DIR := $(FLOW_DIR)/spe_slice

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME     = spe_slice
export DESIGN_NICKNAME = spe_slice

SLICE_JSON ?= $(ROOT_DIR)/designs/spe_slice.json
export VERILOG_FILES   = $(addprefix $(ROOT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON)))
export SDC_FILE        = $(ROOT_DIR)/flow/constraints/spe_slice.func.sdc
export FLOW_SDC        = $(SDC_FILE)
export SHIFT_SDC       = $(ROOT_DIR)/flow/constraints/spe_slice.shift.sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
export CORE_MARGIN_EDGE = 1.080
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_EDGE) $(CORE_MARGIN_EDGE) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_WIDTH) - $(CORE_MARGIN_EDGE), $(SLICE_HEIGHT) - $(CORE_MARGIN_EDGE) }')

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# Slices route on M1 to M5 and leave M6 and above to the top.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY = 0.66
export SCAN_CHAINS   = 2
# The scan enable port gets a buffer tree's root (flow/place_prepare.tcl):
# left to the design repair it met logic without a buffer, which sign-off's
# electrical check lists (runs R40, R42 and R45).
export SCAN_ENABLE_TREE = 1
export PRE_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/pockets.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pin_keepout.tcl
# The timing-driven placer keeps its buffers (the platform's default): run
# R11 took them out, for an overflow that run R12 traced to the clock tree's
# routing rules instead, and lost placement slack (-16.9 against +0.1 ps).
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_release.tcl

# ============================================================================
# Clock tree
# ============================================================================
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
