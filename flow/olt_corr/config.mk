# ============================================================================
# config.mk : correlator partition olt_corr, ORFS settings
# ============================================================================

OLT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OLT_SCRIPTS := $(OLT_ROOT)/flow/scripts
OLT_RTL     ?= $(OLT_ROOT)/rtl
OLT_KIT     := $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN_NAME     = olt_corr
export DESIGN_NICKNAME = olt_corr
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(OLT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(OLT_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Sources as the design's own list names them
OLT_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(OLT_ROOT)/designs/olt_corr.json'))['files']))")
export VERILOG_FILES = $(patsubst rtl/%,$(OLT_RTL)/%,$(OLT_FILES))
export SDC_FILE      = $(OLT_ROOT)/constraints/olt_corr_func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7518

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core for 58% of the placed cells, at the width that sets the top's 2:1
# outline and holds a slice's two SRAMs and their slot in front of it
export DIE_AREA  = 0 0 2040.00 567.00
export CORE_AREA = 4.80 3.78 2035.20 563.22

export REMOVE_ABC_BUFFERS    = 1
export MAKE_TRACKS           = $(OLT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL         = $(OLT_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal4
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(OLT_SCRIPTS)/corr_pins.tcl
export POST_FLOORPLAN_TCL    = $(OLT_SCRIPTS)/scan_swap.tcl
export PDN_TCL               = $(OLT_SCRIPTS)/corr_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OLT_SCRIPTS)/scan_stitch.tcl
export OLT_SCAN_CHAINS               = clk:0:4
export OLT_SCAN_START                = north

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The port budgets count from the built tree, so the stock repair is skipped
# and the hook reads the SDC again before it repairs setup and hold
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(OLT_SCRIPTS)/corr_cts.tcl
export OLT_SDC                = $(OLT_ROOT)/constraints/olt_corr_func.sdc
# Run olt_corr-r1 left 4 ps of hold at sign-off with a margin of 0.03 ns
export HOLD_SLACK_MARGIN      = 0.08
export SETUP_SLACK_MARGIN     = 0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Run olt_corr-r1 skipped repair at global route: extraction then read setup
# as low as the global route had (-0.66 against -0.68 ns), so the route's
# parasitics, not the placement estimate, must drive the last repair
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
