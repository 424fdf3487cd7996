# ----------------------------------------------------------------------------
# Makefile: flow targets of the slice and the top level
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     := $(CURDIR)/build/flow
OPENROAD  := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export FLOW_HOME

.PHONY: help
help:
	@echo "slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish"
	@echo "slice-abstract slice-early top-synth top-floorplan top-place top-early top-abstract"
	@echo "ci check-floorplan clean-slice clean-top bench-slices"

# ============================================================================
# Flow engine
# ============================================================================
# Each level builds in build/flow/LEVEL. A stage rule names the scripts that
# it runs, so an edit restarts the flow from that stage.
# The flow's own goals run one at a time, since its stage rules do not
# order goals named together on one command line.
define level_flow
$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects $(FLOW_ARGS)
endef

COMMON_SOURCES = flow/common.mk flow/synth.tcl

# Once the tree stands, setup repair works through the worst tenth of the
# failing endpoints. Each repair step retimes the whole level, and a full pass
# over a thousand endpoints takes hours; what is left goes to the timing ECO
# on the routed database.
REPAIR_TNS_PERCENT = 10

# Clock tree builder flags of both levels. No non-default rule on the tree:
# on the slice's tree each gated branch's root nets got one (242 nets,
# doubled spacing), and global routing overflowed by 65,928 around the
# clustered clock gates, against 3,367 for the same tree without the rules
# (run R12).
CTS_FLAGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUFFERS)} -apply_ndr none
CTS_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The top's trunk (flow/spe/clock_trunk.tcl) leaves the builder only the
# compact trees below its taps, which the default split of at most 60% on one
# side suits. The builder's own tree of the whole spine sent east-end clusters
# to western branch points with it (run R17), and with up to 90% gave its
# last branch buffers 1 to 31 leaf buffers each (run R19).
TOP_CTS_FLAGS = $(CTS_FLAGS)

# The slice's tree builder ignores obstructions. It merged the strap
# keep-outs (hard blockages of the full core height, strap_keepout.tcl) with
# the memories beside them into boxes over the register band, and pushed
# leaf buffers to the boxes' edges, 26 to 76 um from their registers: 1,277
# register clock pins over the 60 ps slew limit at TT after routing (run
# R40), 1,305 in the tree stage's estimate. Without obstruction awareness a
# rebuilt tree had none (worst 29.7 ps, estimate); the legalizer still keeps
# the cells out of the keep-outs.
SLICE_CTS_FLAGS = $(CTS_FLAGS) -no_obstruction_aware

# Both levels repair setup and hold with global-routing parasitics, 1 to
# leave it out. The repair routes the nets that it changes incrementally,
# which with overflow left once stopped the stage (GRT-0116, run R12);
# flow/route_prepare.tcl now lets every global route of the stage go on with
# overflow. On the slice, with its pins spread, the repaired nets'
# incremental routes kept to -58.0 ps and the detailed router left 286
# violations (run R27), where the routed ECO's reroute had given the repair
# back (R21). The top, routed without it, read setup -164.1 ps and 456
# slew pins at sign-off (R28); with it, -106.3 ps and 56 (R30, before its
# threshold ECO).
SLICE_SKIP_INCREMENTAL_REPAIR ?= 0
TOP_SKIP_INCREMENTAL_REPAIR ?= 0

# Global routing goes on to detailed routing with overflow left, which the
# detailed router then clears or reports as violations; the overflow of
# each run is recorded.
GRT_FLAGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The top's global routing takes ten extra iterations. In run R14 its 30
# took 1 h 30 of the stage's 1 h 47 (each slower than the last) for a total
# overflow of 86 in 13 million tracks, which the detailed router takes on.
TOP_GRT_FLAGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# Routing capacity kept back per layer at global routing. Inside a slice
# the horizontal layers are the scarce ones, since M1 to M4 stop at the
# memories and only the band below them carries horizontal wires. M4 holds
# no cell pin and no supply stripe there, so it keeps back 0.05 in place of
# the platform's 0.25, and the overflow fell from 4,641 to 1,247 (run R13).
# M2 keeps the platform's value, because it carries the cells' pin access:
# with 0.15 there as well the overflow fell to 121, but the detailed router
# was left with more violations on M2.
SLICE_GRT_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.05 M5 0.25

# Clock nets' layers at global routing, and so at detailed routing, which
# follows the guides; empty leaves the clock on the signal layers. The tree
# is built and repaired with M5's resistance (flow/spe_slice/setup.tcl), but
# the router laid 54% of the slice's clock wire on M2 and M3 (36 to 46
# ohm/um; run R21), so the routed leaves came later than estimated, and
# unevenly: hold fell from +7.8 ps estimated to -79.8 ps extracted. Held to
# M4 and M5, every vertical clock wire went to M5, and over the clusters of
# clock gates and tree buffers (the insert queue's gates at x = 30 to 40 um,
# a column of buffers at x = 120 um) M5 overflowed: 551 of the first global
# route's 560 (run R37). With M3 open to the clock as well the same route
# had no overflow, with 4.9% of the clock wire on M3 (run R40).
SLICE_CLOCK_LAYERS ?= M3-M5

# Global routing that counts wire resistance in its layer choice (the
# router's -resistance_aware), 1 or 0. Run R21's first route read -340.2 ps
# against -60.8 ps estimated after the tree, since long nets to the memories
# and the lookup ran on the resistive M2 and M3.
GRT_RESISTANCE_AWARE ?= 1

# With the repair at global routing, its setup repair stops after this many
# iterations (empty: no bound). In run R21's routed ECO the worst endpoint
# alone, a key memory's write data, took about a thousand iterations at some
# five seconds each without gain.
GRT_REPAIR_ITERATIONS ?= 300

# The slice's global routing stage balances the clock branches again on the
# global routes before its repair (flow/clock_rebalance.tcl), 1 or 0.
SLICE_CLOCK_REBALANCE ?= 1

# The repair at global routing of both levels ends with a hold buffer on
# each endpoint that the hold repair left under its margin
# (flow/hold_mop.tcl), 1 or 0.
HOLD_MOP ?= 1

# The routed database's ECO: vt, 1 or 0. With vt (flow/route_vt_eco.tcl)
# cells on failing paths only change threshold voltage, within the same
# footprint and pin shapes, so the routed wires stay as they are. With 1
# (flow/route_eco.tcl, then flow/route_again.tcl) the ECO sizes and
# buffers, and every net is routed again (run R21). With 0 the detailed
# route goes to fill and the final report as it is.
SLICE_ECO ?= vt

# The top's routed database's ECO: vt (as the slice's) or 0. On run R30's
# top it took sign-off setup from -106.3 to -90.6 ps at SS.
TOP_ECO ?= vt

# A hold swap of the threshold ECO keeps this much setup slack (ps) through
# its cell.
VT_ECO_SETUP_GUARD ?= 10

# The slice's threshold ECO repairs the worst this many percent of its
# failing setup endpoints; the top's goes through every one. On run R45's
# slice the pass over the worst 10% (163 endpoints) had not ended after 430
# iterations and 65 minutes, at 2 to 5 iterations a minute, while its worst
# slack stood still from iteration 90 on.
SLICE_VT_ECO_TNS_PERCENT ?= 1

# Detailed routing stops after this iteration (counted from 0) and hands
# what is left to the run record and the pending list. At the former bound
# of 10 the slice's count still fell by 13 to 32% an iteration over the last
# two (R27: 575 to 286, R40: 650 to 394), and what was left became its LVS
# shorts; the router ends earlier when nothing is left.
DRT_ITERATIONS = 30

# The top's detailed routing stops after iteration 10. Bounded at iteration
# 1 so that its GDS and first sign-off runs came first, it left 6,214 and
# 6,451 violations (runs R16, R17; 13 and 12 minutes an iteration at 9
# threads for the first two). At 6 it was clean after iteration 5 in run
# R30, but run R31 was left with one M3 spacing violation after iterations
# 5 and 6, which sign-off's routing check fails; an iteration with a
# handful of violations takes well under a minute.
TOP_DRT_ITERATIONS = 10

# The routed database's ECO repairs setup through this share of the failing
# endpoints.
ECO_TNS_PERCENT = 10

# ============================================================================
# Stages by content
# ============================================================================
# A stage depends on a stamp that holds the hashes of its inputs and the
# settings that shape its result. The stamp is rewritten only when that text
# changes, so a touched but unchanged file redoes nothing. A stage's inputs
# are its database and the constraints that the flow wrote beside it, which
# can change while the database stays the same (run R31's top floorplan).
# The files are named relative to the checkout, so that a build folder
# reached by another path (build/ is a link) keeps its stamps.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(2)); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# ============================================================================
# Slice
# ============================================================================
SLICE         := $(BUILD)/spe_slice/results
SLICE_FLOW    = $(call level_flow,spe_slice) SLICE_JSON=$(abspath $(SLICE_JSON))
SLICE_JSON    ?= designs/spe_slice.json
SLICE_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON))
# Synthesis copies the functional constraints beside its netlist. The shift
# constraints are read first by the tree stage's hold repair, so an edit of
# them redoes that stage, not synthesis.
SLICE_SDCS    = flow/constraints/spe_slice.func.sdc
SLICE_SHIFT_SDC = flow/constraints/spe_slice.shift.sdc

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-finish
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-gp:        $(SLICE)/3_3_place_gp.odb
slice-place:     $(SLICE)/3_place.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-grt:       $(SLICE)/5_1_grt.odb
slice-route:     $(SLICE)/5_route.odb
slice-finish:    $(SLICE)/6_final.gds

$(eval $(call content_stamp,slice_synth,$(SLICE_RTL) $(SLICE_JSON) $(SLICE_SDCS) $(COMMON_SOURCES) \
  flow/spe_slice/config.mk flow/spe_slice/setup.tcl,$(CLK_PERIOD)))
$(SLICE)/1_synth.v: $(STAMPS)/slice_synth.sha256
	$(SLICE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SLICE)/1_2_yosys.v $@

# The outline and the level's settings (flow/common.mk, the level's
# config.mk) shape the floorplan as well: a new outline leaves the
# synthesized netlist as it is, so without them the floorplan would keep the
# old die.
$(eval $(call content_stamp,slice_floorplan,$(SLICE)/1_synth.v flow/scan_swap.tcl flow/common.mk \
  $(addprefix flow/spe_slice/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl)))
$(SLICE)/2_floorplan.odb: $(STAMPS)/slice_floorplan.sha256
	$(SLICE_FLOW) do-floorplan do-2_floorplan.sdc
	tclsh scripts/sdc_exceptions.tcl $(SLICE)/2_floorplan.sdc || { rm -f $@; exit 1; }

$(eval $(call content_stamp,slice_gp,$(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.sdc flow/scan_stitch.tcl \
  flow/spe_slice/pockets.tcl flow/spe_slice/strap_keepout.tcl flow/spe_slice/pin_keepout.tcl flow/spe_slice/pin_spread.tcl flow/spe_slice/place_release.tcl \
  flow/spe_slice/config.mk flow/common.mk))
$(SLICE)/3_3_place_gp.odb: $(STAMPS)/slice_gp.sha256
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(eval $(call content_stamp,slice_place,$(SLICE)/3_3_place_gp.odb $(SLICE)/2_floorplan.sdc flow/place_prepare.tcl flow/place_repair.tcl flow/scan_sizes.tcl))
$(SLICE)/3_place.odb: $(STAMPS)/slice_place.sha256
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(eval $(call content_stamp,slice_cts,$(SLICE)/3_place.odb $(SLICE)/3_place.sdc $(SLICE_SHIFT_SDC) flow/clock_repair.tcl flow/scan_sizes.tcl flow/scan_reorder.tcl flow/clock_balance.tcl \
  flow/spe_slice/clock_spacing.tcl flow/spe_slice/clock.tcl flow/spe_slice/clock_root.tcl,$(SKIP_SETUP_REPAIR) $(SKIP_HOLD_REPAIR) $(REPAIR_TNS_PERCENT) $(SLICE_CTS_FLAGS)))
$(SLICE)/4_cts.odb: $(STAMPS)/slice_cts.sha256
	$(SLICE_FLOW) TNS_END_PERCENT=$(REPAIR_TNS_PERCENT) CTS_ARGS='$(SLICE_CTS_FLAGS)' \
	  PRE_CTS_TCL=$(CURDIR)/flow/spe_slice/clock_spacing.tcl do-cts

# Global routing with its repair is a stage of its own, so that a change
# to it is judged before detailed routing, which then redoes only its own
# stage.
$(eval $(call content_stamp,slice_route,$(SLICE)/4_cts.odb $(SLICE)/4_cts.sdc flow/route_prepare.tcl flow/scan_sizes.tcl flow/clock_rebalance.tcl flow/hold_mop.tcl,$(SLICE_SKIP_INCREMENTAL_REPAIR) $(REPAIR_TNS_PERCENT) $(GRT_FLAGS) $(SLICE_GRT_ADJUSTMENTS) $(SLICE_CLOCK_LAYERS) $(GRT_RESISTANCE_AWARE) $(GRT_REPAIR_ITERATIONS) $(SLICE_CLOCK_REBALANCE) $(HOLD_MOP)))
$(SLICE)/5_1_grt.odb: $(STAMPS)/slice_route.sha256
	$(SLICE_FLOW) TNS_END_PERCENT=$(REPAIR_TNS_PERCENT) GLOBAL_ROUTE_ARGS='$(GRT_FLAGS)' \
	  GRT_ADJUSTMENTS='$(SLICE_GRT_ADJUSTMENTS)' \
	  CLOCK_ROUTING_LAYERS='$(SLICE_CLOCK_LAYERS)' ENABLE_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE) \
	  GRT_REPAIR_ITERATIONS='$(GRT_REPAIR_ITERATIONS)' SKIP_INCREMENTAL_REPAIR=$(SLICE_SKIP_INCREMENTAL_REPAIR) \
	  CLOCK_REBALANCE=$(SLICE_CLOCK_REBALANCE) HOLD_MOP=$(HOLD_MOP) \
	  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_prepare.tcl do-5_1_grt

$(eval $(call content_stamp,slice_drt,$(SLICE)/5_1_grt.odb $(SLICE)/5_1_grt.sdc,$(DRT_ITERATIONS)))
$(SLICE)/5_2_route_drt.odb: $(STAMPS)/slice_drt.sha256
	$(SLICE_FLOW) DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS) do-5_2_route
	cp $(SLICE)/5_2_route.odb $@

# The routed database's ECO: repair with the routed wires' parasitics and
# global routes for the nets that it changed (flow/route_eco.tcl), then
# every signal net routed again in detail along the global routes that the
# database holds (flow/route_again.tcl), which writes the database that the
# flow's fill-cell step reads.
$(eval $(call content_stamp,slice_eco,$(SLICE)/5_2_route_drt.odb flow/route_eco.tcl,$(ECO_TNS_PERCENT) $(GRT_FLAGS) $(SLICE_GRT_ADJUSTMENTS)))
$(SLICE)/5_2_route_eco.odb: $(STAMPS)/slice_eco.sha256
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
	  ECO_DB=5_2_route_drt.odb ECO_TNS_PERCENT=$(ECO_TNS_PERCENT) \
	  GLOBAL_ROUTE_ARGS='$(GRT_FLAGS)' GRT_ADJUSTMENTS='$(SLICE_GRT_ADJUSTMENTS)' run

# Fill puts plain fillers under the strap keep-outs of global placement
# and removes them first (flow/spe_slice/strap_fill.tcl).
SLICE_FILL_TCL = flow/spe_slice/strap_fill.tcl

ifeq ($(SLICE_ECO),1)
$(eval $(call content_stamp,slice_again,$(SLICE)/5_2_route_eco.odb flow/route_again.tcl $(SLICE_FILL_TCL),$(DRT_ITERATIONS)))
$(SLICE)/5_route.odb: $(STAMPS)/slice_again.sha256
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/route_again.tcl RUN_LOG_NAME_STEM=5_2_route_again \
	  ECO_DB=5_2_route_eco.odb DETAILED_ROUTE_END_ITERATION=$(DRT_ITERATIONS) run
	$(SLICE_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/$(SLICE_FILL_TCL) do-5_3_fillcell do-5_route do-5_route.sdc
else ifeq ($(SLICE_ECO),vt)
$(eval $(call content_stamp,slice_vt,$(SLICE)/5_2_route_drt.odb $(SLICE)/5_1_grt.sdc flow/route_vt_eco.tcl flow/vt_hold.tcl flow/route_vt_apply.tcl,$(VT_ECO_SETUP_GUARD) $(SLICE_VT_ECO_TNS_PERCENT)))
$(SLICE)/5_2_route_vt.odb: $(STAMPS)/slice_vt.sha256
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/route_vt_eco.tcl RUN_LOG_NAME_STEM=5_2_route_vt \
	  ECO_DB=5_2_route_drt.odb VT_ECO_SETUP_GUARD=$(VT_ECO_SETUP_GUARD) VT_ECO_TNS_PERCENT=$(SLICE_VT_ECO_TNS_PERCENT) run
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl RUN_LOG_NAME_STEM=5_2_route_vt_apply \
	  ECO_DB=5_2_route_drt.odb run

$(eval $(call content_stamp,slice_fill,$(SLICE)/5_2_route_vt.odb $(SLICE_FILL_TCL),$(SLICE_ECO)))
$(SLICE)/5_route.odb: $(STAMPS)/slice_fill.sha256
	cp $(SLICE)/5_2_route_vt.odb $(SLICE)/5_2_route.odb
	$(SLICE_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/$(SLICE_FILL_TCL) do-5_3_fillcell do-5_route do-5_route.sdc
else
# Without the ECO, fill goes on the detailed route itself.
$(eval $(call content_stamp,slice_fill,$(SLICE)/5_2_route_drt.odb $(SLICE_FILL_TCL),$(SLICE_ECO)))
$(SLICE)/5_route.odb: $(STAMPS)/slice_fill.sha256
	cp $(SLICE)/5_2_route_drt.odb $(SLICE)/5_2_route.odb
	$(SLICE_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/$(SLICE_FILL_TCL) do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(eval $(call content_stamp,slice_finish,$(SLICE)/5_route.odb flow/final_report.tcl))
$(SLICE)/6_final.gds: $(STAMPS)/slice_finish.sha256
	$(SLICE_FLOW) do-finish
	$(SLICE_FLOW) do-gds

$(SLICE)/6_final.odb $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.gds
	test -f $@

# The constraints that each stage writes beside its database.
$(SLICE)/2_floorplan.sdc: $(SLICE)/2_floorplan.odb
	test -f $@
$(SLICE)/3_place.sdc: $(SLICE)/3_place.odb
	test -f $@
$(SLICE)/4_cts.sdc: $(SLICE)/4_cts.odb
	test -f $@
$(SLICE)/5_1_grt.sdc: $(SLICE)/5_1_grt.odb
	test -f $@

# Views for the top: the LEF and one Liberty file per corner, each corner in
# a session of its own, from constraints without a driver on the clock.
# VIEW_STAGE picks the database.
VIEW_STAGE ?= 6_final
SLICE_VIEWS = $(BUILD)/spe_slice/views
VIEW_TREE   = $(if $(filter 4_% 5_% 6_%,$(VIEW_STAGE)),1,0)

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)/spe_slice.lef

$(eval $(call content_stamp,slice_views,$(SLICE)/$(VIEW_STAGE).odb flow/spe_slice/abstract.tcl,$(VIEW_STAGE)))
$(SLICE_VIEWS)/spe_slice.lef: $(STAMPS)/slice_views.sha256
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/spe_slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(SLICE)/$(VIEW_STAGE).odb VIEW_DIR=$(SLICE_VIEWS) \
	    VIEW_TREE=$(VIEW_TREE) VIEW_SPEF=$(SLICE)/$(VIEW_STAGE).spef run || exit 1; \
	done

REPORT_STAGE ?= 3_place

.PHONY: slice-report
slice-report:
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	  REPORT_DB=$(SLICE)/$(REPORT_STAGE).odb REPORT_TREE=$(if $(filter 4_% 5_% 6_%,$(REPORT_STAGE)),1,0) run

.PHONY: clean-slice
clean-slice:
	rm -rf $(BUILD)/spe_slice $(STAMPS)/slice_*

# ============================================================================
# Top level
# ============================================================================
# The top places against the slice's abstract, so its flow starts once the
# slice views exist.
TOP          := $(BUILD)/spe/results
TOP_JSON     ?= design.json
SLICES       ?= 8
TOP_FLOW     = $(call level_flow,spe) TOP_JSON=$(abspath $(TOP_JSON)) SLICES=$(SLICES) \
               SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(SLICE)/6_final.gds

# The top's stages after detailed routing (threshold ECO, fill, finish and
# the top's views) time each slice by ECO_SLICE_VIEWS, the views of the
# slice's final database. A top placed and routed on the views of an earlier
# slice stage (SLICE_VIEWS and VIEW_STAGE set) is so repaired and reported
# against the slice that goes into its GDS.
ECO_SLICE_VIEWS ?= $(BUILD)/spe_slice/views
ECO_SLICE_VIEW_FILES = $(addprefix $(ECO_SLICE_VIEWS)/spe_slice,.lef _slow.lib _typical.lib _fast.lib)
TOP_ECO_FLOW = $(call level_flow,spe) TOP_JSON=$(abspath $(TOP_JSON)) SLICES=$(SLICES) \
               SLICE_VIEWS=$(ECO_SLICE_VIEWS) SLICE_GDS=$(SLICE)/6_final.gds
TOP_RTL      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_SDCS     = flow/constraints/spe.func.sdc
TOP_SHIFT_SDC = flow/constraints/spe.shift.sdc

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-route top-finish top-report
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gp:        $(TOP)/3_3_place_gp.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-route:     $(TOP)/5_route.odb
top-finish:    $(TOP)/6_final.gds

$(eval $(call content_stamp,top_synth,$(TOP_RTL) $(TOP_JSON) $(TOP_SDCS) $(COMMON_SOURCES) \
  flow/spe/config.mk flow/spe/setup.tcl $(SLICE_VIEWS)/spe_slice.lef,$(SLICES) $(CLK_PERIOD)))
$(TOP)/1_synth.v: $(STAMPS)/top_synth.sha256
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP)/1_2_yosys.v $@

# The floorplan takes the slice's LEF into its database, and every later
# stage times against the slice's Liberty views: a change of any view
# restarts the top from its floorplan.
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/spe_slice,.lef _slow.lib _typical.lib _fast.lib)

$(filter %.lib,$(SLICE_VIEW_FILES)): $(SLICE_VIEWS)/spe_slice.lef
	test -f $@

$(eval $(call content_stamp,top_floorplan,$(TOP)/1_synth.v $(SLICE_VIEW_FILES) flow/scan_swap.tcl flow/common.mk \
  $(addprefix flow/spe/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl)))
$(TOP)/2_floorplan.odb: $(STAMPS)/top_floorplan.sha256
	$(TOP_FLOW) do-floorplan do-2_floorplan.sdc
	tclsh scripts/sdc_exceptions.tcl $(TOP)/2_floorplan.sdc || { rm -f $@; exit 1; }

$(eval $(call content_stamp,top_gp,$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.sdc flow/scan_stitch.tcl))
$(TOP)/3_3_place_gp.odb: $(STAMPS)/top_gp.sha256
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(eval $(call content_stamp,top_place,$(TOP)/3_3_place_gp.odb $(TOP)/2_floorplan.sdc flow/place_prepare.tcl flow/place_repair.tcl flow/scan_sizes.tcl))
$(TOP)/3_place.odb: $(STAMPS)/top_place.sha256
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(eval $(call content_stamp,top_cts,$(TOP)/3_place.odb $(TOP)/3_place.sdc $(TOP_SHIFT_SDC) flow/clock_repair.tcl flow/scan_sizes.tcl flow/scan_reorder.tcl flow/clock_balance.tcl \
  $(addprefix flow/spe/,clock.tcl clock_trunk.tcl clock_taps.tcl),$(SKIP_SETUP_REPAIR) $(SKIP_HOLD_REPAIR) $(REPAIR_TNS_PERCENT) $(TOP_CTS_FLAGS)))
$(TOP)/4_cts.odb: $(STAMPS)/top_cts.sha256
	$(TOP_FLOW) TNS_END_PERCENT=$(REPAIR_TNS_PERCENT) CTS_ARGS='$(TOP_CTS_FLAGS)' do-cts
	tclsh scripts/sdc_exceptions.tcl $(TOP)/4_cts.sdc || { rm -f $@; exit 1; }

# The hold repair at global routing lowers the clk inputs' minimum delays by
# this margin (ps) and restores them after it (flow/spe/route_prepare.tcl):
# run R33's descriptor inputs lost about 30 ps of hold between this stage's
# estimate and the extracted route.
TOP_INPUT_HOLD_MARGIN ?= 30
$(eval $(call content_stamp,top_route,$(TOP)/4_cts.odb $(TOP)/4_cts.sdc flow/route_prepare.tcl flow/scan_sizes.tcl flow/hold_mop.tcl flow/spe/route_prepare.tcl,$(TOP_SKIP_INCREMENTAL_REPAIR) $(REPAIR_TNS_PERCENT) $(TOP_GRT_FLAGS) $(GRT_RESISTANCE_AWARE) $(GRT_REPAIR_ITERATIONS) $(TOP_INPUT_HOLD_MARGIN) $(HOLD_MOP)))
$(TOP)/5_1_grt.odb: $(STAMPS)/top_route.sha256
	$(TOP_FLOW) TNS_END_PERCENT=$(REPAIR_TNS_PERCENT) GLOBAL_ROUTE_ARGS='$(TOP_GRT_FLAGS)' \
	  SKIP_INCREMENTAL_REPAIR=$(TOP_SKIP_INCREMENTAL_REPAIR) ENABLE_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE) \
	  GRT_REPAIR_ITERATIONS='$(GRT_REPAIR_ITERATIONS)' INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN) HOLD_MOP=$(HOLD_MOP) \
	  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/spe/route_prepare.tcl do-5_1_grt

# Detailed routing of the top is a stage of its own, so that its bound
# redoes only this stage.
$(eval $(call content_stamp,top_drt,$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.sdc,$(TOP_DRT_ITERATIONS)))
$(TOP)/5_2_route_drt.odb: $(STAMPS)/top_drt.sha256
	$(TOP_FLOW) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) do-5_2_route
	cp $(TOP)/5_2_route.odb $@

# The top's routed database gets the same threshold ECO as the slice
# (TOP_ECO = vt, or 0 for none).
ifeq ($(TOP_ECO),vt)
# The top's session keeps its hold buffers (flow/spe/route_vt_eco.tcl).
$(eval $(call content_stamp,top_vt,$(TOP)/5_2_route_drt.odb $(TOP)/5_1_grt.sdc $(ECO_SLICE_VIEW_FILES) flow/spe/route_vt_eco.tcl flow/route_vt_eco.tcl flow/vt_hold.tcl flow/route_vt_apply.tcl,$(VT_ECO_SETUP_GUARD)))
$(TOP)/5_2_route_vt.odb: $(STAMPS)/top_vt.sha256
	$(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/spe/route_vt_eco.tcl RUN_LOG_NAME_STEM=5_2_route_vt \
	  ECO_DB=5_2_route_drt.odb VT_ECO_SETUP_GUARD=$(VT_ECO_SETUP_GUARD) run
	$(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/route_vt_apply.tcl RUN_LOG_NAME_STEM=5_2_route_vt_apply \
	  ECO_DB=5_2_route_drt.odb run

$(eval $(call content_stamp,top_fill,$(TOP)/5_2_route_vt.odb,$(TOP_ECO)))
$(TOP)/5_route.odb: $(STAMPS)/top_fill.sha256
	cp $(TOP)/5_2_route_vt.odb $(TOP)/5_2_route.odb
	$(TOP_ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
else
$(eval $(call content_stamp,top_fill,$(TOP)/5_2_route_drt.odb,$(TOP_ECO)))
$(TOP)/5_route.odb: $(STAMPS)/top_fill.sha256
	cp $(TOP)/5_2_route_drt.odb $(TOP)/5_2_route.odb
	$(TOP_ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(eval $(call content_stamp,top_finish,$(TOP)/5_route.odb flow/final_report.tcl $(SLICE)/6_final.gds $(ECO_SLICE_VIEW_FILES)))
$(TOP)/6_final.gds: $(STAMPS)/top_finish.sha256
	$(TOP_ECO_FLOW) do-finish
	$(TOP_ECO_FLOW) do-gds

$(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.gds
	test -f $@

# Hand-off views of the top: its LEF and one Liberty file per corner from the
# final database and its routed parasitics, each corner in a session of its
# own, from constraints without drivers, as the slice's. The Liberty views
# time each slice by the slice's view of the same corner.
TOP_VIEWS = $(BUILD)/spe/views

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)/spe.lef

$(eval $(call content_stamp,top_views,$(TOP)/6_final.odb $(TOP)/6_final.spef $(ECO_SLICE_VIEW_FILES) flow/spe/abstract.tcl))
$(TOP_VIEWS)/spe.lef: $(STAMPS)/top_views.sha256
	for corner in slow typical fast; do \
	  $(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/spe/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DB=$(TOP)/6_final.odb VIEW_DIR=$(TOP_VIEWS) \
	    VIEW_SPEF=$(TOP)/6_final.spef run || exit 1; \
	done

$(addprefix $(TOP_VIEWS)/spe_,slow.lib typical.lib fast.lib): $(TOP_VIEWS)/spe.lef
	test -f $@

$(TOP)/2_floorplan.sdc: $(TOP)/2_floorplan.odb
	test -f $@
$(TOP)/3_place.sdc: $(TOP)/3_place.odb
	test -f $@
$(TOP)/4_cts.sdc: $(TOP)/4_cts.odb
	test -f $@
$(TOP)/5_1_grt.sdc: $(TOP)/5_1_grt.odb
	test -f $@

top-report:
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	  REPORT_DB=$(TOP)/$(REPORT_STAGE).odb REPORT_TREE=$(if $(filter 4_% 5_% 6_%,$(REPORT_STAGE)),1,0) run

.PHONY: clean-top
clean-top:
	rm -rf $(BUILD)/spe $(STAMPS)/top_*

# ============================================================================
# Early sign-off inputs
# ============================================================================
# signoff run signoff/spe_slice.toml --early build/flow/spe_slice/results/3_place.odb
# signoff run signoff/spe.toml --early build/flow/spe/results/1_synth.v
.PHONY: slice-early top-early
slice-early: $(SLICE)/3_place.odb
top-early:   $(TOP)/1_synth.v

# ============================================================================
# Sign-off
# ============================================================================
# Every level from RTL to GDS, each level's views from its final database,
# then the sign-off command on each level (both modes, every corner that the
# specification lists) and the project's own checks. Every step runs even
# when an earlier one fails; the target fails if any of them failed, and
# build/signoff/summary.txt lists each step's exit status and
# build/signoff/logs each step's output.
#
# The steps run side by side where their inputs allow: the slice's sign-off
# run and its scan simulation beside the top's build, the top's views and
# its scan and reset simulations beside the top's sign-off run. The top's
# sign-off run reads the slice's run on the same GDS, so it waits for it; the
# skew, flat timing and idle power checks load both levels flat (about 16 GB
# a session) and run one after another once the top's sign-off run has ended,
# since such a session and that run together do not fit in memory.
SIGNOFF_CORES ?= 8
SIGNOFF_SLICE_CORES ?= 4
SIGNOFF_SUMMARY = $(abspath $(BUILD)/..)/signoff/summary.txt
SIGNOFF_STEP = $(MAKE) -j1 --no-print-directory

SIGNOFF_LOGS = $(dir $(SIGNOFF_SUMMARY))logs

# A step: its command with its output in a log of its own, its exit status
# in the summary, never a stop.
define signoff_step
@mkdir -p $(SIGNOFF_LOGS); echo "== $@: $(1) (log $(SIGNOFF_LOGS)/$@.log)"; \
  $(1) > $(SIGNOFF_LOGS)/$@.log 2>&1; status=$$?; \
  echo "$$status $(1)" >> $(SIGNOFF_SUMMARY); echo "== $@: exit $$status"
endef

.PHONY: signoff signoff-steps so-slice-finish so-slice-views so-top-finish so-top-views \
  so-slice-signoff so-slice-scan so-top-signoff so-top-scan so-reset \
  so-slvt so-channels so-skew so-flat-timing so-idle-power so-spacing
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@: > $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -j4 signoff-steps
	@cat $(SIGNOFF_SUMMARY)
	@test -s $(SIGNOFF_SUMMARY) && ! grep -qv '^0 ' $(SIGNOFF_SUMMARY)

signoff-steps: so-slice-signoff so-slice-scan so-top-views so-top-signoff so-top-scan so-reset \
  so-slvt so-channels so-skew so-flat-timing so-idle-power so-spacing

so-slice-finish:
	$(call signoff_step,$(SIGNOFF_STEP) slice-finish)
so-slice-views: so-slice-finish
	$(call signoff_step,$(SIGNOFF_STEP) slice-abstract VIEW_STAGE=6_final)
so-top-finish: so-slice-views
	$(call signoff_step,$(SIGNOFF_STEP) top-finish VIEW_STAGE=6_final)
so-top-views: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) top-abstract VIEW_STAGE=6_final)
so-slice-signoff: so-slice-views
	$(call signoff_step,signoff run signoff/spe_slice.toml -j $(SIGNOFF_SLICE_CORES))
so-slice-scan: so-slice-finish
	$(call signoff_step,$(SIGNOFF_STEP) scan-sim LEVEL=spe_slice)
so-top-signoff: so-top-finish so-slice-signoff
	$(call signoff_step,signoff run signoff/spe.toml -j $(SIGNOFF_CORES))
so-top-scan: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) scan-sim LEVEL=spe)
so-reset: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) reset-sim)
# Each physical check is a step of its own, so that one that fails does not
# keep the others from running (in run R32 check-physical stopped at the
# skew check); the flat sessions run one after another.
so-slvt: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) check-slvt)
so-channels: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) check-channels)
so-skew: so-top-signoff
	$(call signoff_step,$(SIGNOFF_STEP) check-skew)
so-flat-timing: so-skew
	$(call signoff_step,$(SIGNOFF_STEP) check-flat-timing)
so-idle-power: so-flat-timing
	$(call signoff_step,$(SIGNOFF_STEP) check-idle-power)
so-spacing: so-top-finish
	$(call signoff_step,$(SIGNOFF_STEP) check-spacing)

# ============================================================================
# Continuous integration
# ============================================================================
# The slice from RTL through global placement, then the constraint, macro and
# supply checks in both modes and the floorplan check on that database.
CI_DB = $(SLICE)/3_3_place_gp.odb

.PHONY: ci ci-func ci-shift ci-floorplan
ci: ci-func ci-shift ci-floorplan

ci-func: $(CI_DB)
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_func \
	  CHECK_MODE=func CHECK_DB=$(CI_DB) run

ci-shift: $(CI_DB)
	$(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CHECK_MODE=shift CHECK_DB=$(CI_DB) run

ci-floorplan: $(CI_DB)
	$(MAKE) --no-print-directory check-floorplan LEVEL=spe_slice CHECK_DB=$(CI_DB)

# ============================================================================
# Floorplan check
# ============================================================================
# CHECK_EDIT alters the database in memory before the checks, for the
# failing cases in tests/cases.
LEVEL      ?= spe_slice
CHECK_DB   ?= $(BUILD)/$(LEVEL)/results/3_place.odb
CHECK_EDIT ?=
CHECK_LOG  ?= check_floorplan

.PHONY: check-floorplan
check-floorplan:
	$($(if $(filter spe,$(LEVEL)),TOP_FLOW,SLICE_FLOW)) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=$(CHECK_LOG) CHECK_DB=$(abspath $(CHECK_DB)) \
	  CHECK_EDIT=$(if $(CHECK_EDIT),$(abspath $(CHECK_EDIT))) run

# ============================================================================
# Own checks
# ============================================================================
# Each check also runs its failing case from tests/cases and requires it to
# fail. The four-state simulation reads the synthesized netlists, because
# Icarus stops on the RTL.
.PHONY: reset-sim reset-sim-rtl scan-sim
reset-sim: $(SLICE)/1_synth.v $(TOP)/1_synth.v
	NETLIST_DIR=$(BUILD) scripts/four_state/run.sh

reset-sim-rtl:
	scripts/four_state/run.sh

SCAN_STAGE    ?= 6_final
SCAN_DB       ?= $(BUILD)/$(LEVEL)/results/$(SCAN_STAGE).odb
SCAN_SLICE_DB ?= $(SLICE)/$(VIEW_STAGE).odb

scan-sim:
	scripts/scan_shift/run.sh $(LEVEL) $(SCAN_DB) $(if $(filter spe,$(LEVEL)),$(SCAN_SLICE_DB))

# ============================================================================
# Testbench at another slice count
# ============================================================================
# The sign-off builds the bench at the design's own eight slices. This target
# builds it for BENCH_SLICES, which SPE_TB_SLICES passes to the bench and the
# design, and runs every test of design.json (or BENCH_TESTS) with
# BENCH_ARGS, BENCH_JOBS at a time. The kit's
# SRAM models OR a write into the old word, so the write is made plain here.
# The bench's test sequences become one large function, which takes the
# compiler minutes at -O1 and under one at -O0, so the build is unoptimized.
BENCH_SLICES ?= 6
BENCH_JOBS   ?= 4
BENCH_ARGS   ?=
BENCH_DIR     = $(CURDIR)/build/bench/slices$(BENCH_SLICES)
BENCH_KIT     = $(FLOW_HOME)/platforms/asap7/verilog
BENCH_FILES   = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TESTS   = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-slices
bench-slices:
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	for memory in fakeram_256x128 fakeram7_256x32; do \
	  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $(BENCH_KIT)/$$memory.v > $(BENCH_DIR)/$$memory.v; \
	  grep -q '<= wd_in;' $(BENCH_DIR)/$$memory.v || { echo "$$memory.v: write not recognised"; exit 1; }; \
	done
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  -DSPE_TB_SLICES=$(BENCH_SLICES) --top-module spe_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
	  $(BENCH_DIR)/fakeram_256x128.v $(BENCH_DIR)/fakeram7_256x32.v tb/spe_tb_cells.sv $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vspe_tb.mk -j $(BENCH_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
	  >> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	printf '%s\n' $(BENCH_TESTS) | xargs -P $(BENCH_JOBS) -I TEST sh -c \
	  '$(BENCH_DIR)/obj/bench +verilator+seed+1 +test=TEST $(BENCH_ARGS) +period_ns=1 > $(BENCH_DIR)/TEST.log 2>&1; \
	   echo "TEST: $$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/TEST.log || echo "no verdict")"'
	failed=0; for test in $(BENCH_TESTS); do \
	  grep -qx "BENCH PASS" $(BENCH_DIR)/$$test.log || failed=1; \
	  grep -q "^BENCH FAIL\|^%Error" $(BENCH_DIR)/$$test.log && failed=1; \
	done; exit $$failed

# ============================================================================
# Own physical checks
# ============================================================================
# Each check first runs on its bad input from tests/cases, which it must
# fail, and then on the design, at every corner even when one fails.
# CHECK_STAGE picks the databases of the SLVT and channel checks; the flat
# checks read the final netlists and SPEF.
CHECK_STAGE ?= 6_final
CHECKS      := $(BUILD)/checks
STA         := sta -no_init -no_splash -threads 4 -exit
FLAT_ENV     = FLOW_HOME=$(FLOW_HOME) FLAT_SDC=flow/constraints/spe.func.sdc \
               FLAT_TOP_NETLIST=$(TOP)/6_final.v FLAT_SLICE_NETLIST=$(SLICE)/6_final.v \
               FLAT_TOP_SPEF=$(TOP)/6_final.spef FLAT_SLICE_SPEF=$(SLICE)/6_final.spef
FLAT_INPUTS  = $(TOP)/6_final.v $(SLICE)/6_final.v $(TOP)/6_final.spef $(SLICE)/6_final.spef \
               scripts/flat_session.tcl flow/constraints/spe.func.sdc

.PHONY: check-slvt check-channels check-skew check-flat-timing check-idle-power check-physical
# All five run even when one fails, and the target fails if any did.
check-physical:
	$(MAKE) --no-print-directory -j1 -k check-slvt check-channels check-skew check-flat-timing check-idle-power

check-slvt: $(SLICE)/$(CHECK_STAGE).odb $(TOP)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS)
	if CHECK_DB=$(SLICE)/$(CHECK_STAGE).odb CHECK_EDIT=tests/cases/slvt_swapped.tcl \
	  $(OPENROAD) scripts/check_slvt.tcl > $(CHECKS)/bad_slvt.log 2>&1; then \
	  echo "the SLVT check passed a slice over the cap"; exit 1; fi
	grep -E "^SLVT share +FAIL" $(CHECKS)/bad_slvt.log
	CHECK_DB=$(SLICE)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_slvt.tcl
	CHECK_DB=$(TOP)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_slvt.tcl

check-channels: $(TOP)/$(CHECK_STAGE).odb
	@mkdir -p $(CHECKS)
	if CHECK_DB=$(TOP)/$(CHECK_STAGE).odb CHECK_EDIT=tests/cases/channels_widened.tcl \
	  $(OPENROAD) scripts/check_channels.tcl > $(CHECKS)/bad_channels.log 2>&1; then \
	  echo "the channel check passed a 13 um channel"; exit 1; fi
	grep -E "^CHANNELS gap_north +FAIL" $(CHECKS)/bad_channels.log
	CHECK_DB=$(TOP)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_channels.tcl

check-skew: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	if $(FLAT_ENV) FLAT_CORNER=slow FLAT_EDIT=tests/cases/skew_late_slice.tcl \
	  $(STA) scripts/clock_skew.tcl > $(CHECKS)/bad_skew.log 2>&1; then \
	  echo "the skew check passed a late slice"; exit 1; fi
	grep -E "^SKEW skew +FAIL" $(CHECKS)/bad_skew.log
	status=0; \
	$(FLAT_ENV) FLAT_CORNER=slow $(STA) scripts/clock_skew.tcl || status=1; \
	$(FLAT_ENV) FLAT_CORNER=fast $(STA) scripts/clock_skew.tcl || status=1; \
	exit $$status

check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	if $(FLAT_ENV) FLAT_CORNER=fast FLAT_EDIT=tests/cases/flat_timing_late_clock.tcl \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/bad_flat_timing.log 2>&1; then \
	  echo "flat timing passed a late clock"; exit 1; fi
	grep -E "^TIMING top_to_slice +FAIL" $(CHECKS)/bad_flat_timing.log
	status=0; \
	$(FLAT_ENV) FLAT_CORNER=slow $(STA) scripts/flat_timing.tcl || status=1; \
	$(FLAT_ENV) FLAT_CORNER=fast $(STA) scripts/flat_timing.tcl || status=1; \
	exit $$status

check-idle-power: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	if $(FLAT_ENV) POWER_WORK=$(BUILD)/idle_power POWER_CASE=tests/cases/idle_power_busy.tcl \
	  tclsh scripts/idle_power/run.tcl > $(CHECKS)/bad_idle_power.log 2>&1; then \
	  echo "the idle power check passed a busy window"; exit 1; fi
	grep -E "^POWER idle_share +FAIL" $(CHECKS)/bad_idle_power.log
	$(FLAT_ENV) POWER_WORK=$(BUILD)/idle_power tclsh scripts/idle_power/run.tcl

# Metal gaps on M1 to M3 over each level's whole layout, which the flow's
# deck passes at line ends and sign-off samples in windows. The bad case is
# drawn on an empty layout, so it needs no build and runs in the test
# command too.
SPACING_LEVELS ?= spe_slice spe
SPACING_GDS     = $(foreach level,$(SPACING_LEVELS),$(BUILD)/$(level)/results/6_final.gds)

.PHONY: check-spacing check-spacing-bad
check-spacing-bad:
	@mkdir -p $(CHECKS)
	if klayout -b -r scripts/check_spacing.py -rd case=tests/cases/spacing_line_end.py \
	  > $(CHECKS)/bad_spacing.log 2>&1; then \
	  echo "the spacing check passed an M3 line end 15 nm from a wire"; exit 1; fi
	grep -E "^SPACING M3 +FAIL +1 places" $(CHECKS)/bad_spacing.log

check-spacing: check-spacing-bad $(SPACING_GDS)
	failed=0; for gds in $(SPACING_GDS); do \
	  klayout -b -r scripts/check_spacing.py -rd gds=$$gds || failed=1; \
	done; exit $$failed

# ============================================================================
# Bump feed points
# ============================================================================
# The [power] sources of signoff/spe.toml are generated from the top's final
# database by scripts/bump_sources.tcl, between markers in that file.
.PHONY: bump-sources
bump-sources: $(TOP)/6_final.odb
	SOURCES_DB=$(TOP)/6_final.odb SOURCES_TOML=signoff/spe.toml $(OPENROAD) scripts/bump_sources.tcl

# ============================================================================
# Layout picture
# ============================================================================
# runs/spe_slice.png is generated by this rule from the slice's database
# named by PICTURE_DB (the placed slice by default; the record of each run
# names the database that it drew). Filler cells are left out of the drawing.
PICTURE_DB ?= $(SLICE)/3_place.odb

.PHONY: picture
picture: $(PICTURE_DB)
	DB=$(PICTURE_DB) DEF=$(BUILD)/spe_slice/picture.def $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -rd def=$(BUILD)/spe_slice/picture.def -rd png=$(CURDIR)/runs/spe_slice.png -r scripts/layout_picture.py

# runs/spe.png: the top from its final database, the slices as their
# abstract.
.PHONY: picture-top
picture-top: $(TOP)/6_final.odb
	DB=$(TOP)/6_final.odb DEF=$(BUILD)/spe/picture.def $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -rd def=$(BUILD)/spe/picture.def -rd lef=$(SLICE_VIEWS)/spe_slice.lef -rd size=800x400 \
	  -rd png=$(CURDIR)/runs/spe.png -r scripts/layout_picture.py

# ============================================================================
# Test command
# ============================================================================
# The function checks, the slice's flow with its checks and the top's
# synthesis run side by side. The top is synthesized against the views of
# the slice's floorplan, so that it need not wait for the slice's placement.
# Each check on a bad input from tests/cases must fail.
.PHONY: test test-function test-flow ci-floorplan-bad ci-pad-grid-bad ci-shift-bad ci-sdc ci-slice-early ci-top-early
test:
	$(MAKE) --no-print-directory -j8 test-function test-flow

test-function:
	python3 -m pytest -q model
	signoff run signoff/spe.toml --only lock,design,bench,coverage,mutants -j 6

test-flow:
	$(MAKE) --no-print-directory ci ci-floorplan-bad ci-pad-grid-bad ci-shift-bad ci-sdc ci-slice-early ci-top-early \
	  check-spacing-bad VIEW_STAGE=2_floorplan

ci-floorplan-bad: $(CI_DB)
	if $(MAKE) --no-print-directory check-floorplan LEVEL=spe_slice CHECK_DB=$(CI_DB) CHECK_LOG=check_floorplan_bad \
	  CHECK_EDIT=tests/cases/floorplan_rotated_sram.tcl > $(BUILD)/bad_floorplan.log 2>&1; then \
	  echo "the floorplan check passed a rotated SRAM"; exit 1; fi
	grep "FLOORPLAN orientation   FAIL" $(BUILD)/bad_floorplan.log

ci-pad-grid-bad: $(CI_DB)
	if $(MAKE) --no-print-directory check-floorplan LEVEL=spe_slice CHECK_DB=$(CI_DB) CHECK_LOG=check_floorplan_pad_grid_bad \
	  CHECK_EDIT=tests/cases/supply_via_off_grid.tcl > $(BUILD)/bad_pad_grid.log 2>&1; then \
	  echo "the floorplan check passed a supply via off the M3 tracks"; exit 1; fi
	grep "FLOORPLAN pad_grid      FAIL" $(BUILD)/bad_pad_grid.log

ci-shift-bad: $(CI_DB)
	if $(SLICE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_shift_bad CHECK_MODE=shift \
	  CHECK_DB=$(CI_DB) CHECK_SDC=$(CURDIR)/tests/cases/shift_case_at_port.sdc run > $(BUILD)/bad_ci_shift.log 2>&1; then \
	  echo "the shift check passed scan enable held at the port"; exit 1; fi
	grep "CI scan_enable  FAIL" $(BUILD)/bad_ci_shift.log

ci-sdc: $(SLICE)/2_floorplan.odb
	if tclsh scripts/sdc_exceptions.tcl tests/cases/sdc_exception_broadened.sdc > $(BUILD)/bad_sdc_exceptions.log; then \
	  echo "the exception check passed an exception without endpoints"; exit 1; fi
	grep "SDC exceptions  FAIL  2 of 3" $(BUILD)/bad_sdc_exceptions.log
	tclsh scripts/sdc_exceptions.tcl $(SLICE)/2_floorplan.sdc

ci-slice-early: $(CI_DB)
	signoff run signoff/spe_slice.toml --early $(CI_DB) -j 4

ci-top-early: $(TOP)/1_synth.v
	signoff run signoff/spe.toml --early $(TOP)/1_synth.v -j 4
