# ============================================================================
# config.mk   ORFS settings of the lane-quad partition
# ============================================================================

KUDU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KUDU_FLOW_DIR := $(KUDU_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = kudu_quad
export DESIGN_NICKNAME = kudu_quad

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(KUDU_ROOT)/rtl/common/kudu_pkg.sv \
                       $(KUDU_ROOT)/rtl/quad/kudu_quad_pkg.sv \
                       $(KUDU_ROOT)/rtl/common/kudu_sync.sv \
                       $(KUDU_ROOT)/rtl/common/kudu_reset_sync.sv \
                       $(KUDU_ROOT)/rtl/common/kudu_clock_gate.sv \
                       $(KUDU_ROOT)/rtl/quad/rx_lane.sv \
                       $(KUDU_ROOT)/rtl/quad/rx_steer.sv \
                       $(KUDU_ROOT)/rtl/quad/tx_lane.sv \
                       $(KUDU_ROOT)/rtl/quad/tx_steer.sv \
                       $(KUDU_ROOT)/rtl/quad/quad_ctrl.sv \
                       $(KUDU_ROOT)/rtl/quad/kudu_quad.sv

export SDC_FILE = $(KUDU_ROOT)/constraints/kudu_quad_func.sdc

# The functional SDC leaves scan_en free when it sees this.
export KUDU_FLOW = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical view serves only the quad's abstract for sign-off.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = kudu_clock_gate kudu_clock_mux
export SYNTH_CANONICALIZE_TCL = $(KUDU_FLOW_DIR)/common/synth_cells.tcl
export SYNTH_SCRIPT           = $(KUDU_FLOW_DIR)/common/synth.tcl

export ELASTIC_DEPTH      ?= 10
export VERILOG_TOP_PARAMS  = ELASTIC_DEPTH $(ELASTIC_DEPTH)

# The stock adder map (FAx1, HAxp5) and the early ABC pass give slow logic
# at this clock on ASAP7.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the floorplan section: a 176.04 x 42.66 um die with a core of
# 3,222 sites by 150 rows, which holds the routed cells at about 58%.
export DIE_AREA  = 0 0 176.04 42.66
export CORE_AREA = 1.026 1.08 175.014 41.58

export PRE_FLOORPLAN_TCL = $(KUDU_FLOW_DIR)/common/scan_swap.tcl

# Setup repair waits for placement (place_repair.tcl): at the floorplan the
# unbuffered scan enable holds every scan flop 23 ns late, and the repair
# there spent minutes on paths that no sizing can mend.
export REMOVE_ABC_BUFFERS = 1

# Every pin is placed by script, which also makes the flow skip its own pin
# placer.
export FOOTPRINT_TCL = $(KUDU_FLOW_DIR)/kudu_quad/pins.tcl

export PDN_TCL      = $(KUDU_FLOW_DIR)/kudu_quad/pdn.tcl
export POST_PDN_TCL = $(KUDU_FLOW_DIR)/kudu_quad/pdn_windows.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.66

# Chains are stitched once the flops have their places. Cells that placement
# and repair add get their supplies at once.
export POST_GLOBAL_PLACE_TCL = $(KUDU_FLOW_DIR)/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(KUDU_FLOW_DIR)/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(KUDU_FLOW_DIR)/common/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every clock gets a designed tree (clock_tree.tcl): a root at its pin, taps
# by column, and clock gates and leaf buffers below them, with the clock
# wires estimated on M5. The script hands the tree builder nothing to build.
# The core_clk root and branch nets are routed 0.12 um wide on M4 and M5,
# through the windows that pdn_windows.tcl leaves in the strap columns.
export PRE_CTS_TCL = $(KUDU_FLOW_DIR)/kudu_quad/clock_tree.tcl

# Port budgets follow the tree: the SDC is read again after it is built. The
# receive data inputs get their delay cells first (rx_delay.tcl), then the
# chains are laid again by leaf and the timing is repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KUDU_FLOW_DIR)/kudu_quad/rx_delay.tcl
export KUDU_SDC               = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(KUDU_FLOW_DIR)/kudu_quad/global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# Slack at each corner on its own reading of the extracted wires, and the
# TAPER marks that the DEF of a rerouted database can lack
export POST_FINAL_REPORT_TCL = $(KUDU_FLOW_DIR)/common/final_report.tcl
