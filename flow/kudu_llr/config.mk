# ============================================================================
# config.mk   ORFS settings of the Kudu-LLR top level
# ============================================================================

KUDU_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KUDU_FLOW_DIR := $(KUDU_ROOT)/flow
KUDU_LIB_DIR  := $(KUDU_ROOT)/build/flow/lib
KUDU_QUAD_DIR := $(KUDU_ROOT)/build/flow/kudu_quad/abstract

export PLATFORM        = asap7
export DESIGN_NAME     = kudu_llr
export DESIGN_NICKNAME = kudu_llr

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The quad is a hardened block here, read as a port stub written from its
# Liberty view. The slang front end gives a black-boxed copy of the quad's
# RTL the quad's genvars as parameters, which the Liberty cell lacks.
export VERILOG_FILES = $(KUDU_ROOT)/rtl/common/kudu_pkg.sv \
                       $(filter-out $(KUDU_ROOT)/rtl/common/kudu_pkg.sv,$(wildcard $(KUDU_ROOT)/rtl/common/*.sv)) \
                       $(wildcard $(KUDU_ROOT)/rtl/models/*.sv) \
                       $(wildcard $(KUDU_ROOT)/rtl/top/*.sv) \
                       $(KUDU_QUAD_DIR)/kudu_quad_stub.v

export SDC_FILE = $(KUDU_ROOT)/constraints/kudu_llr_func.sdc

# The functional SDC leaves scan_en free when it sees this.
export KUDU_FLOW = 1

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------

# fakeram views are run-time copies without power groups (flow-libs), the
# quad views come from its placed database (quad-abstract).
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(KUDU_QUAD_DIR)/kudu_quad.lef
export ADDITIONAL_LIBS = $(KUDU_LIB_DIR)/fakeram7_64x256_slow.lib \
                         $(KUDU_LIB_DIR)/fakeram_256x64_slow.lib \
                         $(KUDU_QUAD_DIR)/kudu_quad_slow.lib

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(KUDU_LIB_DIR)/fakeram7_64x256_fast.lib \
                        $(KUDU_LIB_DIR)/fakeram_256x64_fast.lib \
                        $(KUDU_QUAD_DIR)/kudu_quad_fast.lib
# The typical corner serves only the hand-off views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(KUDU_LIB_DIR)/fakeram7_64x256_typical.lib \
                           $(KUDU_LIB_DIR)/fakeram_256x64_typical.lib \
                           $(KUDU_QUAD_DIR)/kudu_quad_typical.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = kudu_clock_gate kudu_clock_mux kudu_quad
export SYNTH_CANONICALIZE_TCL = $(KUDU_FLOW_DIR)/common/synth_cells.tcl
export SYNTH_SCRIPT           = $(KUDU_FLOW_DIR)/common/synth.tcl

export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip is as long as the quad row (four quads and three 6 um channels)
# with 3 um at each end, and as high as a quad and a band above it for the
# retry banks (46.8 um) and the read buffers (42 um). A band of 62 um left
# global routing with 36,021 of overflow across the retry banks, 70 and 74 um
# about 4,000, and 78 um 256 (runs/top_route.rst). The quad's size is read
# from its abstract.
QUAD_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(KUDU_QUAD_DIR)/kudu_quad.lef 2>/dev/null)
KUDU_BAND ?= 78
STRIP     := $(shell echo $(QUAD_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * 6 + 6, $$2 + $(KUDU_BAND)}')
STRIP_W   := $(word 1,$(STRIP))
STRIP_H   := $(word 2,$(STRIP))

export DIE_AREA  = 0 0 $(STRIP_W) $(STRIP_H)
export CORE_AREA = 1.0 1.08 $(shell echo $(STRIP) | awk '{printf "%.3f %.3f", $$1 - 1, $$2 - 1}')

export PRE_FLOORPLAN_TCL   = $(KUDU_FLOW_DIR)/common/scan_swap.tcl

# Macros and every pin are placed by script, which also makes the flow skip
# its own pin placer. The macros are fixed before the macro placer runs.
export FOOTPRINT_TCL       = $(KUDU_FLOW_DIR)/kudu_llr/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# Setup repair waits for placement, as in the quad.
export REMOVE_ABC_BUFFERS  = 1

export PDN_TCL = $(KUDU_FLOW_DIR)/kudu_llr/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
# Buffer trees that placement's repair builds hold at most this many loads a
# net (pre_global_place.tcl, runs/rebuild10.rst).
export KUDU_MAX_FANOUT       ?= 64
export PRE_GLOBAL_PLACE_TCL  = $(KUDU_FLOW_DIR)/kudu_llr/pre_global_place.tcl
# Chains 16 to 19 of the top's own flops are stitched once the flops are
# placed (the stitch also connects the supplies of the cells it adds). The
# quads' chains pass through the ports as the RTL connects them.
export POST_GLOBAL_PLACE_TCL = $(KUDU_FLOW_DIR)/common/scan_stitch.tcl
# Lockup latches hang on the leaf nearest to the flop that they feed.
export SCAN_LOCKUP_ON_LEAF   = 1
# Cells that placement and repair add get their supplies at once.
# test_mode is under case analysis, so port buffering and repair skip it,
# and its tree is built by script ahead of repair.
export PRE_RESIZE_TCL        = $(KUDU_FLOW_DIR)/kudu_llr/test_mode.tcl
export POST_RESIZE_TCL       = $(KUDU_FLOW_DIR)/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(KUDU_FLOW_DIR)/common/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk to the quads and the register taps is built by script, the tree
# builder works below the taps, and the branches are levelled afterwards
# against the quads' own tree from their slow view.
export PRE_CTS_TCL            = $(KUDU_FLOW_DIR)/kudu_llr/clock_trunk.tcl
# 1 gives the trunk, the branches and the register clock's root the kit's
# wide widths for their current (runs/top_trunk_width.rst). It stays 0,
# since the hold ECO's route of the whole top left two spacing errors on
# rule nets that sign-off's routing check fails and the V1 repair does not
# close, though the rule's tapered pieces came through every stage.
export KUDU_TRUNK_WIDE       ?= 0
export POST_CTS_TCL           = $(KUDU_FLOW_DIR)/kudu_llr/post_cts.tcl
# 1 balances the tree a second time on a trial global route; a folder in
# KUDU_BALANCE_VIEWS then gets the netlist and parasitics of the balanced
# tree on that route (runs/top_clock_balance.rst).
export KUDU_BALANCE_ROUTED   ?= 0
export KUDU_BALANCE_VIEWS    ?=
export KUDU_QUAD_SLOW_LIB     = $(KUDU_QUAD_DIR)/kudu_quad_slow.lib

# Port budgets follow the tree: the SDC is read again after it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export KUDU_SDC               = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over the retry banks only M5 to M7 are free, and the outer banks' data
# cross there, so the upper layers keep more of their tracks.
export PRE_GLOBAL_ROUTE_TCL  = $(KUDU_FLOW_DIR)/kudu_llr/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(KUDU_FLOW_DIR)/kudu_llr/post_global_route.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
# Detailed routing stops after 32 passes, as the hold ECO's route does.
# Markers that it leaves pass through the hold ECO's route of the whole top
# and then to the V1 repair stage, which routes their nets again (flow.mk).
# Later passes took about 17 minutes each on two markers beside a supply
# via stack without a change (runs/rebuild11.rst).
export DETAILED_ROUTE_END_ITERATION = 32

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The routed top read up to 51 ps less setup than its global route
# (clock gate enables, SRAM inputs, controller ready paths), where setup
# repair had left 3 endpoints short, so repair aims 40 ps above zero.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 40

# The stage report of the clock tree step ran for more than five minutes
# without ending, so the stage reports are left out.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

# M8 and M9 carry only the grid, and the platform gives them no resistance.
# The final report restores the TAPER marks of rule wires in the DEF.
export PRE_FINAL_REPORT_TCL  = $(KUDU_FLOW_DIR)/kudu_llr/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(KUDU_FLOW_DIR)/common/final_report.tcl

# The signed-off quad (routed, with its hold ECO) goes into the top's GDS.
# The fakerams have none.
export ADDITIONAL_GDS = $(KUDU_ROOT)/build/flow/kudu_quad/results/asap7/kudu_quad/eco/6_final.gds
