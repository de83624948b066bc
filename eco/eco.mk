# ============================================================================
# eco.mk : ECO 1, the FRAME packet's bin-centre count
# ============================================================================

# The patched sources are a copy under build/eco/src. It is refreshed with
# rsync -c, so that only changed content restarts the ECO's synthesis.
ECO_PATCH = eco/frame_center_count.patch
ECO_SRC   = build/eco/src
ECO_STAGE = build/eco/stage

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SRC)
	rsync -a design.json rtl tb tests model $(ECO_STAGE)/
	patch -p1 -s -d $(ECO_STAGE) < $(ECO_PATCH)
	python3 eco/relocate.py $(ECO_STAGE)/design.json $(ECO_SRC)
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SRC)/

# ----------------------------------------------------------------------------
# Synthesis of the patched unit
# ----------------------------------------------------------------------------

ECO_WORK    = $(CURDIR)/build/eco/flow
ECO_SYNTH   = $(ECO_WORK)/results/$(PLATFORM)/dru/base/1_2_yosys.v
ECO_FILES   = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(ECO_SRC)/design.json 2>/dev/null))
ECO_SYNTH_ORFS = $(ORFS) DESIGN_CONFIG=$(SRC)/flow/dru/config.mk WORK_HOME=$(ECO_WORK) \
                 FLOW_VARIANT=base LANE_VIEWS=$(LANE_RESULTS)

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory eco-synth-run

.PHONY: eco-synth-run
eco-synth-run:
	$(ECO_SYNTH_ORFS) VERILOG_FILES="$(ECO_FILES)" synth
	python3 $(CHECKS)/cell_count.py $(ECO_WORK)/reports/$(PLATFORM)/dru/base/synth_stat.txt

# ----------------------------------------------------------------------------
# ECO on the routed unit of release 1.0
# ----------------------------------------------------------------------------

ECO_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/dru/eco
ECO_REPORTS = $(TOP_WORK)/reports/$(PLATFORM)/dru/eco
ECO_CONES   = $(CURDIR)/build/eco/cones.tcl
ECO_ORFS    = $(ORFS) DESIGN_CONFIG=$(SRC)/flow/dru/config.mk \
              WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco LANE_VIEWS=$(LANE_RESULTS)

.PHONY: eco-cones
eco-cones: eco-synth
	python3 $(SRC)/flow/eco/cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH) \
	  --block-lef $(LANE_RESULTS)/dru_lane.lef \
	  --liberty $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --database-netlist $(TOP_RESULTS)/6_final.v --out $(ECO_CONES)

.PHONY: eco-top
eco-top: eco-cones lef-lane-antenna
	$(MAKE) --no-print-directory eco-route eco-finish

.PHONY: eco-route
eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(SRC)/flow/dru/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_CONES=$(ECO_CONES) ECO_START=$(TOP_RESULTS)/6_final.odb ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO_LANE_LEF=$(LANE_RESULTS)/dru_lane_antenna.lef
	$(foreach round,1 2 3 4,$(ECO_ORFS) run RUN_SCRIPT=$(SRC)/flow/dru/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_extract_$(round) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(SRC)/flow/dru/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair_$(round) \
	  ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc ECO_LAST_ROUND=$(if $(filter 4,$(round)),1,0) &&) true
	$(foreach stage,5_route 6_1_fill 6_final,cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/$(stage).sdc &&) true

.PHONY: eco-finish
eco-finish:
	$(ECO_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory LEVEL_RUN='$(ECO_ORFS) run RUN_SCRIPT' STAGE=6_final stage-timing

# ----------------------------------------------------------------------------
# Picture of the changed part of the top's strip
# ----------------------------------------------------------------------------

# The start's DEF gives the places of the removed cells
ECO_PICTURE_DBS = start:$(TOP_RESULTS)/6_final.odb eco:$(ECO_RESULTS)/6_final.odb

.PHONY: eco-picture
eco-picture:
	mkdir -p $(PICTURE_WORK) runs/img
	$(foreach database,$(ECO_PICTURE_DBS),PICTURE_DB=$(lastword $(subst :, ,$(database))) \
	  PICTURE_DEF=$(PICTURE_WORK)/dru_$(firstword $(subst :, ,$(database))).def \
	  openroad -exit -no_init -threads $(NUM_CORES) $(CHECKS)/layout_picture.tcl &&) true
	klayout -zz -r $(SRC)/flow/eco/strip_picture.py -rd def_file=$(PICTURE_WORK)/dru_eco.def \
	  -rd start_def=$(PICTURE_WORK)/dru_start.def -rd lef_files="$(PICTURE_LEFS) $(LANE_RESULTS)/dru_lane.lef" \
	  -rd added=$(ECO_REPORTS)/eco_added.txt -rd removed=$(ECO_REPORTS)/eco_removed.txt \
	  -rd out_file=runs/img/dru_eco_strip.png
