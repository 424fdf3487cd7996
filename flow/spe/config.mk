# ----------------------------------------------------------------------------
# config.mk: flow settings of the engine's top level
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

BLOCK_DIR := $(FLOW_DIR)/spe

# ============================================================================
# Design
# ============================================================================
# The slices enter as their placed abstract, whose Liberty view makes the
# module a black box in synthesis. The file that defines spe_slice is left
# out of the list, since the reader refuses a module that is both.
export DESIGN_NAME     = spe
export DESIGN_NICKNAME = spe
export SLICES         ?= 8
export VERILOG_TOP_PARAMS = SLICES $(SLICES)

TOP_JSON ?= $(ROOT_DIR)/design.json
export VERILOG_FILES   = $(shell cd $(ROOT_DIR) && python3 -c \
  'import json, os, re, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"] \
   if not re.search(r"^\s*module\s+spe_slice\b", open(f).read(), re.M)))' $(TOP_JSON))
export SDC_FILE        = $(ROOT_DIR)/flow/constraints/spe.func.sdc
export FLOW_SDC        = $(SDC_FILE)
export SHIFT_SDC       = $(ROOT_DIR)/flow/constraints/spe.shift.sdc

SLICE_VIEWS ?= $(ROOT_DIR)/build/flow/spe_slice/views
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_VIEWS)/spe_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/spe_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/spe_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/spe_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/spe_slice_typical.lib
SLICE_GDS ?= $(ROOT_DIR)/build/flow/spe_slice/results/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)

# ============================================================================
# Floorplan
# ============================================================================
# Half the slices stand in a row on each side of the spine, with plain
# channels between them. The die is the smallest 2:1 rectangle that holds
# both rows, the spine and an edge margin; a row longer than twice that
# height widens the die and its ends hold the top's logic.
export SLICE_CHANNEL = 10.800
export SPINE_HEIGHT  = 40.000
export DIE_EDGE      = 5.400
DIE_HEIGHT := $(shell awk -v n=$(SLICES) -v w=$(SLICE_WIDTH) -v h=$(SLICE_HEIGHT) \
  -v c=$(SLICE_CHANNEL) -v s=$(SPINE_HEIGHT) -v e=$(DIE_EDGE) 'BEGIN { \
    row = int((n + 1) / 2); width = row * w + (row - 1) * c + 2 * e; \
    height = 2 * h + s + 2 * e; if (width / 2 > height) height = width / 2; \
    printf "%.3f", 0.27 * int(height / 0.27 + 0.999) }')
DIE_WIDTH  := $(shell awk 'BEGIN { printf "%.3f", 2 * $(DIE_HEIGHT) }')
export CORE_MARGIN_EDGE = 1.080
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_EDGE) $(CORE_MARGIN_EDGE) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN_EDGE), $(DIE_HEIGHT) - $(CORE_MARGIN_EDGE) }')

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export IO_PLACER_H         = M6
export IO_PLACER_V         = M7

# Signals on M1 to M7, over the slices on M6 and M7 only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY    = 0.55
export SCAN_CHAINS      = $(shell echo $$((1 + 2 * $(SLICES))))
export SCAN_ENABLE_TREE = 1

# ============================================================================
# Clock tree
# ============================================================================
export PRE_CTS_TCL        = $(BLOCK_DIR)/clock_trunk.tcl
export POST_CTS_TCL       = $(BLOCK_DIR)/clock.tcl
export SKIP_CLOCK_BALANCE = 1
