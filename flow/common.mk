# ----------------------------------------------------------------------------
# common.mk: kit, corner and synthesis settings of both levels
# ----------------------------------------------------------------------------
export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ============================================================================
# Kit
# ============================================================================
# LVT comes first, so flops, ties and clock buffers are LVT. The SLVT share
# is measured at each stage against the specification's cap.
export PLATFORM      = asap7
export ASAP7_USE_VT  = LVT RVT SLVT

KIT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
SRAM_NAMES   = fakeram_256x128 fakeram7_256x32
SRAM_LEFS    = $(foreach name,$(SRAM_NAMES),$(KIT_LEF_DIR)/$(name).lef)
SRAM_LIBS    = $(foreach name,$(SRAM_NAMES),$(KIT_LIB_DIR)/$(name).lib)

# ============================================================================
# Corners
# ============================================================================
# Synthesis maps at SS. Placement and repair see SS and FF together; the
# SRAMs have a typical view only, which serves both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ============================================================================
# Cells
# ============================================================================
# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN, which
# the scan swap turns into SDFH. The platform sets this list after the
# design, hence the override.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# ============================================================================
# Synthesis
# ============================================================================
# The stock adder map and abc's fast pre-pass give slow 64-bit adders at SS.
export SYNTH_SCRIPT         = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export DFF_LIB_FILE         = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export SCAN_ENABLE_PORT     = scan_en
export CLK_PERIOD          ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD)

# ============================================================================
# Timing in the flow
# ============================================================================
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Floorplan
# ============================================================================
# The slice outline is shared by both levels. It is wider than tall by about
# half the spine, so that the die comes out at 2:1. Widths are whole
# placement sites, heights whole rows. Sized first for 53% at placement
# (172.476 x 158.220 um), the slice came to 57% routed and its global
# routing overflowed by 1,247 in the band below the memories, where only M2
# and M4 run across (run R13); each ECO there made it worse (run R18). Both
# sides grew by 3.4%, for 53% routed as the specification asks: 50.4% after
# global placement, overflow 118 (M2 6, M4 101, M5 11) and setup -2.3 ps
# after the tree's repair, against -30.2 ps (trial run R20).
export SLICE_WIDTH   = 178.308
export SLICE_HEIGHT  = 163.620

# ============================================================================
# Placement
# ============================================================================
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/place_prepare.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================
# Large LVT buffers on M5 keep insertion delay short. The tree builder's
# flags, its buffer list among them, are CTS_FLAGS in the Makefile. The
# SRAMs' clock pins come off the builder's tree of their own about 50 ps
# ahead of the registers; clock_balance.tcl delays them, and each early
# gated branch, to the registers' latency once the tree stands.

# ============================================================================
# Routing and finish
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
