# ============================================================================
# Makefile : DRU implementation flow
# ============================================================================

SHELL        := bash
.SHELLFLAGS  := -o pipefail -c

# Placement and routing repeat exactly only at a fixed thread count. The
# runs from Run 10 on were made with 8.
NUM_CORES    ?= 8

export TMPDIR       := /tmp

# Speed grade. Without GRADE make builds the 118 MHz grade under build/.
# GRADE=130 builds the 130 MHz grade under build/grade_130, with the files
# under grade_130/ in place of their originals, its own flow settings and
# sign-off configurations.
GRADE ?=

# The flow reads the sources with ECO 1's patch (flow/sources.sh), in a copy
# that rsync -c updates only where the content changed, so a stage restarts
# on new content and never on a date. The patched bench reads its cases from
# build/eco/src/tests/cases, so that copy is made for the grade too.
PATCHED      := $(shell bash flow/sources.sh build/eco/src build/eco/src > /dev/null && echo done)
ifeq ($(GRADE),)
GRADE_SUFFIX :=
BUILD        := $(CURDIR)/build
SRC          := $(BUILD)/eco/src
MIRROR       := $(PATCHED)
else ifeq ($(GRADE),130)
GRADE_SUFFIX := _130
BUILD        := $(CURDIR)/build/grade_130
SRC          := $(BUILD)/src
MIRROR       := $(if $(PATCHED),$(shell bash flow/sources.sh $(SRC) build/grade_130/src grade_130 7.692 > /dev/null && echo done))
else
$(error GRADE is empty or 130, not $(GRADE))
endif
ifneq ($(MIRROR),done)
$(error the sources could not be copied to $(SRC))
endif

export PROJECT_ROOT := $(SRC)

# ORFS runs its steps one at a time, also under make -j
ORFS      = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
PLATFORM  = ihp-sg13g2
VARIANT  ?= base

CHECKS = $(SRC)/flow/checks

# ============================================================================
# Test cases and continuous integration
# ============================================================================

KERNEL_WIDTH = $(shell sed -n 's/.*KERNEL_WIDTH = \([0-9]\);.*/\1/p' rtl/common/dru_pkg.sv)

.PHONY: cases
cases:
	python3 tests/gen_cases.py --kernel-width $(KERNEL_WIDTH)

# The committed cases must be what the generator writes today
.PHONY: cases-check
cases-check:
	rm -rf build/cases_check
	python3 tests/gen_cases.py --kernel-width $(KERNEL_WIDTH) --out build/cases_check > /dev/null
	diff -r -q tests/cases build/cases_check --exclude README.rst

SIGNOFF_CI = lock,design,bench,coverage,mutants

# The unit's bench, coverage and mutants run on the patched copy of the
# sources
.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/dru_lane.toml --only $(SIGNOFF_CI) --out build/ci/dru_lane
	signoff run signoff/dru.toml --only $(SIGNOFF_CI) --out build/ci/dru

# Both levels placed, their checks, and the early sign-off of each
.PHONY: ci-layout
ci-layout: ci-flow
	signoff run signoff/dru_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/ci/early_dru_lane
	$(MAKE) --no-print-directory abstract-lane
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory check-place-top
	$(MAKE) --no-print-directory check-floorplan-top
	signoff run signoff/dru.toml --early $(TOP_RESULTS)/3_place.odb --out build/ci/early_dru
	$(MAKE) --no-print-directory check-bist-isolation check-reset-x
	$(MAKE) --no-print-directory check-bist-isolation-selftest check-reset-x-selftest

# The 130 MHz grade: bench, coverage and mutants on its own sources, then
# its lane placed, with the same checks and the early sign-off
.PHONY: ci-130
ci-130:
	$(MAKE) --no-print-directory GRADE=130 ci-grade

.PHONY: ci-grade ci-grade-signoff ci-grade-layout
ci-grade:
	$(MAKE) --no-print-directory -k -j2 --output-sync=target ci-grade-signoff ci-grade-layout

ci-grade-signoff:
	signoff run signoff/dru_lane$(GRADE_SUFFIX).toml --only $(SIGNOFF_CI) --out build/ci/dru_lane$(GRADE_SUFFIX)
	signoff run signoff/dru$(GRADE_SUFFIX).toml --only $(SIGNOFF_CI) --out build/ci/dru$(GRADE_SUFFIX)

ci-grade-layout:
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/dru_lane$(GRADE_SUFFIX).toml --early $(LANE_RESULTS)/3_place.odb \
	  --out build/ci/early_dru_lane$(GRADE_SUFFIX)

.PHONY: ci
ci:
	python3 -m pytest -q tests/test_model.py
	cd $(SRC) && python3 -m pytest -q tests/test_model.py
	$(MAKE) --no-print-directory cases-check
	$(MAKE) --no-print-directory -k -j4 --output-sync=target ci-signoff ci-layout ci-130 ci-kernel

# The unit built at K = 7 on its case, then the check's selftest
.PHONY: ci-kernel
ci-kernel:
	$(MAKE) --no-print-directory check-kernel-sim
	$(MAKE) --no-print-directory check-kernel-sim-selftest

# Lane through placement, then its checks, in this order
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory place-lane
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest

# ============================================================================
# Lane partition (dru_lane)
# ============================================================================

LANE_WORK    = $(BUILD)/flow/dru_lane
LANE_RESULTS = $(LANE_WORK)/results/$(PLATFORM)/dru_lane/$(VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/$(PLATFORM)/dru_lane/$(VARIANT)
LANE_LOGS    = $(LANE_WORK)/logs/$(PLATFORM)/dru_lane/$(VARIANT)
LANE_CONFIG  = $(SRC)/flow/dru_lane/config$(GRADE_SUFFIX).mk
LANE_FLOW    = $(wildcard $(SRC)/flow/lib/*.tcl $(SRC)/flow/dru_lane/*.tcl $(SRC)/flow/dru_lane/*.mk) \
               $(SRC)/constraints/dru_lane.sdc
LANE_ORFS    = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) \
               WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(VARIANT)
LANE_RUN     = $(LANE_ORFS) run RUN_SCRIPT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A changed setting restarts synthesis, because ORFS tracks only the sources
$(LANE_WORK)/$(VARIANT).synth.stamp: $(wildcard $(SRC)/flow/dru_lane/*.mk)
	$(LANE_ORFS) clean_synth
	mkdir -p $(@D)
	touch $@

.PHONY: synth-lane
synth-lane: $(LANE_WORK)/$(VARIANT).synth.stamp
	$(LANE_ORFS) synth
	python3 $(CHECKS)/cell_count.py $(LANE_REPORTS)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flops, power grid and placement
# ----------------------------------------------------------------------------

# ORFS does not track its hook scripts, so a changed flow script or setting
# restarts the lane from the floorplan
$(LANE_WORK)/$(VARIANT).stamp: $(LANE_FLOW)
	$(LANE_ORFS) clean_floorplan clean_place
	mkdir -p $(@D)
	touch $@

.PHONY: floorplan-lane
floorplan-lane: synth-lane $(LANE_WORK)/$(VARIANT).stamp
	$(LANE_ORFS) floorplan

.PHONY: place-lane
place-lane: floorplan-lane
	$(LANE_ORFS) place
	$(MAKE) --no-print-directory timing-lane

# Setup at the slow corner against the placement target. A miss is reported,
# not failed, and the paths are kept with the reports.
LANE_SETUP_TARGET = -0.42

.PHONY: timing-lane
timing-lane:
	$(LANE_RUN)=$(CHECKS)/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_STAGE=3_place TIMING_TARGET=$(LANE_SETUP_TARGET)

# ----------------------------------------------------------------------------
# Checks on the placed lane
# ----------------------------------------------------------------------------

# Every mode is checked before the target fails, the flow's own SDC first
LANE_SDC = flow:dru_lane func:dru_lane_func bist:dru_lane_bist shift:dru_lane_shift

.PHONY: check-place
check-place:
	status=0; \
	$(foreach check,$(LANE_SDC),$(LANE_RUN)=$(CHECKS)/place_check.tcl \
	  RUN_LOG_NAME_STEM=check_$(firstword $(subst :, ,$(check))) \
	  CHECK_MODE=$(firstword $(subst :, ,$(check))) CHECK_DB=$(LANE_RESULTS)/3_place.odb \
	  CHECK_SDC=$(SRC)/constraints/$(lastword $(subst :, ,$(check))).sdc || status=1;) \
	exit $$status

# The placed lane by default, the routed one from make signoff
FLOORPLAN_LANE_DB ?= $(LANE_RESULTS)/3_place.odb

.PHONY: check-floorplan
check-floorplan:
	$(LANE_RUN)=$(CHECKS)/floorplan_check.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=dru_lane CHECK_DB=$(FLOORPLAN_LANE_DB)

# The check must fail on a copy with u_hist1 mirrored, for that reason alone
LANE_FLIPPED = $(LANE_RESULTS)/3_place_flipped.odb

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	$(LANE_RUN)=$(CHECKS)/flip_macro.tcl RUN_LOG_NAME_STEM=selftest_flip CHECK_LEVEL=dru_lane \
	  CHECK_DB=$(LANE_RESULTS)/3_place.odb FLIPPED_DB=$(LANE_FLIPPED) FLIP_WRAPPER=u_hist1
	if $(LANE_RUN)=$(CHECKS)/floorplan_check.tcl RUN_LOG_NAME_STEM=selftest_check \
	     CHECK_LEVEL=dru_lane CHECK_DB=$(LANE_FLIPPED) > /dev/null 2>&1; then \
	  echo "SELFTEST FAIL: the floorplan check passed a mirrored macro"; exit 1; \
	fi
	grep -q "^FAIL block u_hist1 orientation MX, expected R0" $(LANE_LOGS)/selftest_check.log
	@echo "SELFTEST PASS: the floorplan check rejects u_hist1 in MX"

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS (not part of ci-flow)
# ----------------------------------------------------------------------------

# Each stage starts from the results of the one before, so a changed setting
# goes through place-lane first. The tree is always rebuilt, and the stages
# after it follow by date.

.PHONY: cts-lane
cts-lane:
	$(LANE_ORFS) clean_cts cts
	$(MAKE) --no-print-directory LEVEL_RUN='$(LANE_RUN)' STAGE=4_cts stage-timing

.PHONY: grt-lane
grt-lane:
	$(LANE_ORFS) grt
	$(MAKE) --no-print-directory LEVEL_RUN='$(LANE_RUN)' STAGE=5_1_grt stage-timing

.PHONY: route-lane
route-lane:
	$(LANE_ORFS) route

.PHONY: finish-lane
finish-lane:
	$(LANE_ORFS) finish
	$(MAKE) --no-print-directory LEVEL_RUN='$(LANE_RUN)' STAGE=6_final stage-timing

# Setup at the slow corner and hold at both, one corner a session
.PHONY: stage-timing
stage-timing:
	$(foreach corner,slow fast,$(LEVEL_RUN)=$(CHECKS)/timing_report.tcl \
	  RUN_LOG_NAME_STEM=$(STAGE)_timing_$(corner) TIMING_STAGE=$(STAGE) \
	  TIMING_CORNER=$(corner) TIMING_TARGET=0.0 &&) true

# ----------------------------------------------------------------------------
# Views of the lane for the top
# ----------------------------------------------------------------------------

# Early views come from the placed lane, final views from the routed one

LANE_CORNERS  = slow typ fast
LANE_ABSTRACT = $(LANE_RESULTS)/dru_lane.lef $(LANE_CORNERS:%=$(LANE_RESULTS)/dru_lane_%.lib)

$(LANE_ABSTRACT) &: $(LANE_RESULTS)/3_place.odb $(SRC)/flow/lib/abstract.tcl
	$(foreach corner,$(LANE_CORNERS),$(LANE_RUN)=$(SRC)/flow/lib/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_STAGE=3_place &&) true

.PHONY: abstract-lane
abstract-lane: $(LANE_ABSTRACT)

.PHONY: views-lane
views-lane:
	$(foreach corner,$(LANE_CORNERS),$(LANE_RUN)=$(SRC)/flow/lib/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_final_$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_STAGE=6_final &&) true

# ============================================================================
# Unit top level (dru), with the lanes as blocks
# ============================================================================

TOP_WORK    = $(BUILD)/flow/dru
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/dru/$(VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/$(PLATFORM)/dru/$(VARIANT)
TOP_CONFIG  = $(SRC)/flow/dru/config$(GRADE_SUFFIX).mk
TOP_FLOW    = $(wildcard $(SRC)/flow/lib/*.tcl $(SRC)/flow/dru/*.tcl $(SRC)/flow/dru/*.mk) \
              $(SRC)/constraints/dru.sdc
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) \
              WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(VARIANT) LANE_VIEWS=$(LANE_RESULTS)
TOP_RUN     = $(TOP_ORFS) run RUN_SCRIPT

# ----------------------------------------------------------------------------
# Synthesis, with the lane as a black box
# ----------------------------------------------------------------------------

$(TOP_WORK)/$(VARIANT).synth.stamp: $(wildcard $(SRC)/flow/dru/*.mk) $(SRC)/flow/dru/blackbox.tcl
	$(TOP_ORFS) clean_synth
	mkdir -p $(@D)
	touch $@

.PHONY: synth-top
synth-top: $(TOP_WORK)/$(VARIANT).synth.stamp
	$(TOP_ORFS) synth
	python3 $(CHECKS)/cell_count.py $(TOP_REPORTS)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flops, power grid and placement of the strip
# ----------------------------------------------------------------------------

# The lane's early views restart the top from the floorplan too
$(TOP_WORK)/$(VARIANT).stamp: $(TOP_FLOW) $(LANE_ABSTRACT)
	$(TOP_ORFS) clean_floorplan clean_place
	mkdir -p $(@D)
	touch $@

.PHONY: floorplan-top
floorplan-top: synth-top $(TOP_WORK)/$(VARIANT).stamp
	$(TOP_ORFS) floorplan

# The top has no placement target yet, so its setup is reported against zero
.PHONY: place-top
place-top: floorplan-top
	$(TOP_ORFS) place
	$(TOP_RUN)=$(CHECKS)/timing_report.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_STAGE=3_place TIMING_TARGET=0.0

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS of the unit, on the lane's final views
# ----------------------------------------------------------------------------

# As for the lane, each stage starts from the results of the one before

.PHONY: cts-top
cts-top:
	$(TOP_ORFS) clean_cts cts
	$(MAKE) --no-print-directory LEVEL_RUN='$(TOP_RUN)' STAGE=4_cts stage-timing

.PHONY: grt-top
grt-top:
	$(TOP_ORFS) grt
	$(MAKE) --no-print-directory LEVEL_RUN='$(TOP_RUN)' STAGE=5_1_grt stage-timing

.PHONY: route-top
route-top:
	$(TOP_ORFS) route

.PHONY: finish-top
finish-top:
	$(TOP_ORFS) finish
	$(MAKE) --no-print-directory LEVEL_RUN='$(TOP_RUN)' STAGE=6_final stage-timing

# ----------------------------------------------------------------------------
# Checks on the placed top
# ----------------------------------------------------------------------------


TOP_SDC = flow:dru func:dru_func bist:dru_bist shift:dru_shift

.PHONY: check-place-top
check-place-top:
	status=0; \
	$(foreach check,$(TOP_SDC),$(TOP_RUN)=$(CHECKS)/place_check.tcl \
	  RUN_LOG_NAME_STEM=check_$(firstword $(subst :, ,$(check))) \
	  CHECK_MODE=$(firstword $(subst :, ,$(check))) CHECK_DB=$(TOP_RESULTS)/3_place.odb \
	  CHECK_SDC=$(SRC)/constraints/$(lastword $(subst :, ,$(check))).sdc || status=1;) \
	exit $$status

FLOORPLAN_TOP_DB ?= $(TOP_RESULTS)/3_place.odb

.PHONY: check-floorplan-top
check-floorplan-top:
	$(TOP_RUN)=$(CHECKS)/floorplan_check.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=dru CHECK_DB=$(FLOORPLAN_TOP_DB)

# The unit's IR feed points are the ends of its routed TopMetal2 straps. The
# generator writes them into the sign-off configuration, and the check fails
# where the committed list differs from what it would write.
POWER_DB   ?= $(TOP_RESULTS)/6_final.odb
POWER_TOML ?= $(CURDIR)/signoff/dru.toml
POWER_SOURCES = $(TOP_RUN)=$(CHECKS)/power_sources.tcl CHECK_DB=$(POWER_DB) POWER_TOML=$(POWER_TOML)

.PHONY: power-sources
power-sources:
	$(POWER_SOURCES) RUN_LOG_NAME_STEM=power_sources POWER_MODE=write

.PHONY: check-power-sources
check-power-sources:
	$(POWER_SOURCES) RUN_LOG_NAME_STEM=check_power_sources POWER_MODE=check

# ============================================================================
# Full rebuild and sign-off of every level
# ============================================================================

# Each stage is its own make call, because ORFS must not run stages side by
# side. The lane is built first, and its sign-off then runs beside the
# unit's stages. The unit is signed off once the lane's run is done, since
# its check levels reads the lane's report. The strict antenna check of
# each level's GDS (check-antenna-gds) runs beside the sign-off runs. Every
# check runs even after another has failed, and the target fails if any did.
LEVEL_STAGES = place cts grt route finish

# Flat timing and the hand-off read the extraction of each level's own
# sign-off run
SIGNOFF_LANE = build/signoff/dru_lane$(GRADE_SUFFIX)

# The unit that ships is the flow's, built from the patched sources
SHIP_RESULTS = $(TOP_RESULTS)
SHIP_TOML    = signoff/dru$(GRADE_SUFFIX).toml
SIGNOFF_SHIP = build/signoff/dru$(GRADE_SUFFIX)
SHIP_BENCH   = $(SRC)/tb

# The lane's sign-off takes 6 cores beside the unit's 8-thread stages
SIGNOFF_LANE_CORES ?= 6

# make signoff-130 does the same for the 130 MHz grade
.PHONY: signoff-130
signoff-130:
	$(MAKE) --no-print-directory signoff GRADE=130

.PHONY: signoff
signoff:
	$(foreach stage,$(LEVEL_STAGES),$(MAKE) --no-print-directory $(stage)-lane &&) true
	$(MAKE) --no-print-directory views-lane
	$(MAKE) --no-print-directory lef-lane-antenna
	rm -rf $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-views-lane
	mkdir -p build/signoff $(ANTENNA_GDS_OUT)
	status=0; \
	signoff run -j $(SIGNOFF_LANE_CORES) signoff/dru_lane$(GRADE_SUFFIX).toml > $(SIGNOFF_LANE).log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory check-antenna-gds-lane > $(ANTENNA_GDS_OUT)/make_lane.log 2>&1 & lane_antenna=$$!; \
	{ $(foreach stage,$(LEVEL_STAGES),$(MAKE) --no-print-directory $(stage)-top &&) \
	  $(MAKE) --no-print-directory handoff-views-unit; } || { wait $$lane $$lane_antenna; exit 1; }; \
	$(MAKE) --no-print-directory check-antenna-gds-unit > $(ANTENNA_GDS_OUT)/make_unit.log 2>&1 & unit_antenna=$$!; \
	wait $$lane || status=1; \
	cat $(SIGNOFF_LANE).log; \
	signoff run $(SHIP_TOML) || status=1; \
	$(MAKE) --no-print-directory unit-checks || status=1; \
	wait $$lane_antenna || status=1; \
	cat $(ANTENNA_GDS_OUT)/make_lane.log; \
	wait $$unit_antenna || status=1; \
	cat $(ANTENNA_GDS_OUT)/make_unit.log; \
	exit $$status

# Own checks and hand-off of the unit that ships, after its sign-off
.PHONY: unit-checks
unit-checks:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LANE_DB=$(LANE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_DB=$(SHIP_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-power-sources POWER_DB=$(SHIP_RESULTS)/6_final.odb \
	  POWER_TOML=$(CURDIR)/$(SHIP_TOML) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory -k checks \
	  CHECK_LANE_NETLIST=$(LANE_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(SHIP_RESULTS)/6_final.v \
	  SCAN_TOP_NETLIST=$(SHIP_RESULTS)/6_final.v CHECK_BENCH=$(SHIP_BENCH) || status=1; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_NETLIST=$(SHIP_RESULTS)/6_final.v \
	  FLAT_TOP_SPEF=$(SHIP_RESULTS)/6_final.spef \
	  LANE_SPEF_SLOW=$(SIGNOFF_LANE)/parasitics/slow_1p08V_125C.spef \
	  LANE_SPEF_FAST=$(SIGNOFF_LANE)/parasitics/fast_1p32V_m40C.spef \
	  TOP_SPEF_SLOW=$(SIGNOFF_SHIP)/parasitics/slow_1p08V_125C.spef \
	  TOP_SPEF_FAST=$(SIGNOFF_SHIP)/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status

# ============================================================================
# Own checks on the netlists
# ============================================================================

-include checks/checks.mk

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff/handoff.mk
include flow/handoff/antenna.mk

# ============================================================================
# Layout pictures of the placed lane and top
# ============================================================================

# The pictures read the placed databases as they are and never start the flow
PICTURE_WORK = $(BUILD)/pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

define picture
PICTURE_DB=$(2) PICTURE_DEF=$(PICTURE_WORK)/$(1).def \
  openroad -exit -no_init -threads $(NUM_CORES) $(CHECKS)/layout_picture.tcl
klayout -zz -r $(CHECKS)/layout_picture.py -rd def_file=$(PICTURE_WORK)/$(1).def \
  -rd lef_files="$(3)" -rd out_file=runs/img/$(1)_$(4).png
endef

.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_WORK) runs/img
	$(call picture,dru_lane,$(LANE_RESULTS)/3_place.odb,$(PICTURE_LEFS),place)
	$(call picture,dru,$(TOP_RESULTS)/3_place.odb,$(PICTURE_LEFS) $(LANE_RESULTS)/dru_lane.lef,place)

.PHONY: pictures-final
pictures-final:
	mkdir -p $(PICTURE_WORK) runs/img
	$(call picture,dru_lane,$(LANE_RESULTS)/6_final.odb,$(PICTURE_LEFS),final)
	$(call picture,dru,$(TOP_RESULTS)/6_final.odb,$(PICTURE_LEFS) $(LANE_RESULTS)/dru_lane.lef,final)

# ============================================================================
# Worst setup slack of the named path groups, in the functional mode
# ============================================================================

PATHS_STAGE ?= 3_place

.PHONY: paths-lane
paths-lane:
	$(LANE_RUN)=$(CHECKS)/path_groups.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE) \
	  PATHS_STAGE=$(PATHS_STAGE) PATHS_LEVEL=dru_lane PATHS_SDC=$(SRC)/constraints/dru_lane_func.sdc \
	  PATHS_REPORT=$(LANE_REPORTS)/paths_$(PATHS_STAGE).rpt

.PHONY: paths-top
paths-top:
	$(TOP_RUN)=$(CHECKS)/path_groups.tcl RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE) \
	  PATHS_STAGE=$(PATHS_STAGE) PATHS_LEVEL=dru PATHS_SDC=$(SRC)/constraints/dru_func.sdc \
	  PATHS_REPORT=$(TOP_REPORTS)/paths_$(PATHS_STAGE).rpt
