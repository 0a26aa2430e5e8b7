# ============================================================================
# config.mk : tracker top level olt_top, ORFS settings
# ============================================================================

OLT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OLT_SCRIPTS := $(OLT_ROOT)/flow/scripts
OLT_RTL     ?= $(OLT_ROOT)/rtl
OLT_KIT     := $(FLOW_HOME)/platforms/ihp-sg13g2
OLT_SRAM    := RM_IHPSG13_1P_256x64_c2_bm_bist
OLT_CORR    ?= $(OLT_ROOT)/build/flow/olt_corr/views
OLT_COPIES  ?= $(OLT_ROOT)/build/flow/kit

export DESIGN_NAME     = olt_top
export DESIGN_NICKNAME = olt_top
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The SRAM's views are run-time copies with A_DOUT's max_capacitance set to
# the 0.064 pF that its tables reach. The kit gives 6.4e-14 in pF, a unit slip
# that stops repair_design (RSZ-0169).
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(OLT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(OLT_COPIES)/$(OLT_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(OLT_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(OLT_COPIES)/$(OLT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(OLT_KIT)/lef/$(OLT_SRAM).lef
export ADDITIONAL_LIBS = $(OLT_COPIES)/$(OLT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS  = $(OLT_KIT)/gds/$(OLT_SRAM).gds

# Synthesis maps with the kit's cells and the SRAM, and keeps olt_corr as a
# black box of the front end, whose stray parameters top_canonicalize.tcl
# strips. The timer reads the partition's views from the floorplan on.
export LIB_FILES       := $(SLOW_LIB_FILES)
export SYNTH_BLACKBOXES = olt_corr

ifneq ($(wildcard $(OLT_CORR)/olt_corr.lef),)
  SLOW_LIB_FILES  += $(OLT_CORR)/olt_corr_slow.lib
  FAST_LIB_FILES  += $(OLT_CORR)/olt_corr_fast.lib
  ADDITIONAL_LEFS += $(OLT_CORR)/olt_corr.lef
endif

# The routed partition's GDS, after its ECO, is merged into the top's
OLT_CORR_GDS ?= $(OLT_ROOT)/build/flow/olt_corr/results/ihp-sg13g2/olt_corr/eco/6_final.gds
ifneq ($(wildcard $(OLT_CORR_GDS)),)
  ADDITIONAL_GDS += $(OLT_CORR_GDS)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Sources as the design's own list names them
OLT_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(OLT_ROOT)/designs/olt_top.json'))['files']))")
export VERILOG_FILES = $(patsubst rtl/%,$(OLT_RTL)/%,$(OLT_FILES))
export SDC_FILE      = $(OLT_ROOT)/constraints/olt_top_func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_CANONICALIZE_TCL  = $(OLT_SCRIPTS)/top_canonicalize.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7518

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline held at 2:1 around the four partitions, the spine takes the rest
export DIE_AREA  = 0 0 4140.48 2070.24
export CORE_AREA = 10.08 11.34 4130.40 2056.32

# Spacing of the partitions and SRAMs, in um
export OLT_CHANNEL       = 40.32
export OLT_SRAM_SLOT     = 60
export OLT_SRAM_GAP      = 22.68
export OLT_MACRO_HALO    = 10
export OLT_SRAM_PIN_HALO = 20

export REMOVE_ABC_BUFFERS    = 1
export MAKE_TRACKS           = $(OLT_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL         = $(OLT_SCRIPTS)/top_fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(OLT_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL    = $(OLT_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(OLT_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL           = $(OLT_SCRIPTS)/top_rows.tcl
export PDN_TCL               = $(OLT_SCRIPTS)/top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OLT_SCRIPTS)/scan_stitch.tcl
export OLT_SCAN_CHAINS               = clk:0:3 reg_clk:3:1
export OLT_SCAN_START                = south

# The port buffers land next to their pins in the channel, whose rows are
# blocked below the spine, and must be allowed to climb to the spine's rows
export DETAIL_PLACEMENT_ARGS         = -max_displacement {60 600}

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The H-tree script builds the tree and top_tree_repair.tcl repairs on it,
# so routing starts from their 4_cts.odb
export HOLD_SLACK_MARGIN  = 0.08

# Repair at global route reaches for margin. In run olt_top-c1 the routed and
# extracted top read setup 0.48 ns below its global-route figure on one path
# class (slice 2's sequencer into its multiplier), and SRAM inputs and the
# register core's request data, clean at global route, came out over the
# macro's slew limit and at 376 fF against 300.
export SETUP_SLACK_MARGIN = 0.20
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

export PRE_DETAIL_ROUTE_TCL = $(OLT_SCRIPTS)/top_route_layers.tcl
export SKIP_REPORT_METRICS = 1

# Global routing is ORFS's own step, with repair on global-route parasitics.
# Its adjustments come again from top_fastroute.tcl, since the region
# adjustment of the channel is not kept in the database from the floorplan,
# and top_sram_layers.tcl takes Metal4 over the SRAMs out of its count.
export PRE_GLOBAL_ROUTE_TCL = $(OLT_SCRIPTS)/top_grt_pre.tcl

# The H-tree's own nets are routed again after global routing, alone, on
# Metal5 and TopMetal1 with a wider rule on Metal5 (htree_route.tcl, trials
# olt_top-t3 and olt_top-t4). flow.mk's top-route routes them in detail,
# alone, and puts their wires in after the full detailed route. Before them,
# top_grt_antennas.tcl puts antenna diodes on the global route, with a ratio
# margin, so that the repair after detailed routing has little left: with
# all diodes put in after detailed routing, run olt_top-c4's router took
# hours over the cells they moved.
export POST_GLOBAL_ROUTE_TCL = $(OLT_SCRIPTS)/top_grt_post.tcl

# ORFS's own repair at global route stays off: its jumpers left four gcells
# one track over, and its incremental route stopped the stage (run
# olt_top-c1). top_grt_antennas.tcl inserts diodes only.
export SKIP_ANTENNA_REPAIR = 1

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
