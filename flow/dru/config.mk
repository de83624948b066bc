# ============================================================================
# config.mk : ORFS settings of the unit top level
# ============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dru
export DESIGN_NICKNAME = dru

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

UNIT_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PROJECT_ROOT)/design.json)

export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(UNIT_SOURCES))
export SDC_FILE            = $(PROJECT_ROOT)/constraints/dru.sdc
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = dru_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/dru/blackbox.tcl

# The lanes are blocks, with the abstract and timing views of the placed lane
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/dru_lane/results/ihp-sg13g2/dru_lane/base

export ADDITIONAL_LEFS      = $(LANE_VIEWS)/dru_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/dru_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/dru_lane_fast.lib

# The lane's clock arrival at its boundary registers, written with its views
export LANE_CLOCK = $(LANE_VIEWS)/dru_lane_clock_slow.txt

# The unit's source list carries the lane's units too. The SRAM's view only
# lets them parse, because the lane itself stays a black box. Synthesis must
# not read the lane's view: the black box keeps the lane's parameters, which
# the view lacks.
SRAM_VIEW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

export ADDITIONAL_LIBS = $(SRAM_VIEW)

# Setup is closed at the slow corner and hold at both. Synthesis maps
# against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEW)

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

# The core spans the unit so that the grid covers the lanes. Rows remain in
# the strip alone (see floorplan.tcl). The die is the outline at RTL freeze
# (DRU Specification, section 7.3): the margins, four lanes and three
# channels across, the strip, a lane and the north margin up.
export DIE_AREA  = 0 0 5093.28 2037.32
export CORE_AREA = 40.32 3.78 5072.64 2014.74

export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dru/floorplan.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/dru/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20

# The strip's nets run up to 2.5 mm, where the estimates leave out most of
# the coupling, so the limits are repaired with margins
export CAP_MARGIN  = 45
export SLEW_MARGIN = 45
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/dru/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/lib/place_repair.tcl
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too. The tree takes
# the lanes' clock latency from their views.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/dru/clock.tcl
export CONSTRAINTS_SDC        = $(PROJECT_ROOT)/constraints/dru.sdc
export HOLD_SLACK_MARGIN      = 0.08

# Hold repair after the tree keeps 0.2 ns of setup on the paths that it
# delays. In Run 20 three delay cells on the FRAME packet's bin-center count
# took it to -0.195 ns once routed.
export SETUP_SLACK_MARGIN     = 0.2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/dru/global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/antennas.tcl

# Last repair on the routed unit's own extraction. Its hold repair reads
# the lanes by their timing views, which put a lane output's data at the
# lane pin up to 0.078 ns later at the fast corner than the lane's netlist
# with its sign-off extraction does, and its own extraction reads hold about
# 0.04 ns above sign-off's. So it repairs hold to 0.2 ns, not the lane's
# 0.05 (Run 25: the stripe output registers behind lanes 2 and 3 at
# +0.011 ns in the unit's sign-off and -0.060 ns in flat timing).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/route_eco.tcl
export ECO_HOLD_MARGIN       = 0.2

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells break Metal1 spacing rules beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The routed lane's layout, with its SRAMs
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
