# ============================================================================
# config.mk : ORFS settings of the lane partition
# ============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dru_lane
export DESIGN_NICKNAME = dru_lane

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

LANE_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PROJECT_ROOT)/designs/dru_lane.json)

export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(LANE_SOURCES))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/dru_lane.sdc
export SYNTH_HDL_FRONTEND  = slang

SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Setup is closed at the slow corner and hold at both, with the SRAM's view
# in each. Synthesis maps against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The area script gives faster logic on this kit than the speed script
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline at RTL freeze (DRU Specification, section 7.3), with the core
# on whole sites (0.48 um) and rows (3.78 um) and the die one site and one
# row outside it, so that both edges sit on the grid
export DIE_AREA  = 0 0 1228.32 1867.32
export CORE_AREA = 2.88 3.78 1225.44 1863.54

export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dru_lane/floorplan.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/dru_lane/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20

# The estimates leave out coupling, which is half the extracted load of the
# long nets, so the limits are repaired with margins
export CAP_MARGIN  = 45
export SLEW_MARGIN = 45
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/dru_lane/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/lib/place_repair.tcl
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too. The macro
# branch is built without insertion delay, since the memories must lead the
# registers (clock.tcl), so the tree's settings are given as arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 100

# Port budgets follow the built tree, so repair waits for the constraints to
# be read again in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/dru_lane/clock.tcl
export CONSTRAINTS_SDC        = $(PROJECT_ROOT)/constraints/dru_lane.sdc
export HOLD_SLACK_MARGIN      = 0.08

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/dru_lane/global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/antennas.tcl

# Last repair on the routed lane's own extraction
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/route_eco.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells break Metal1 spacing rules beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
