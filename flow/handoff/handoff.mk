# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================

# Every folder and input can be given on the command line, for example a
# finished run kept elsewhere: make handoff LANE_RESULTS=... UNIT_RESULTS=...
# SIGNOFF_LANE=... SIGNOFF_UNIT=... HANDOFF_DIR=...
#
# The unit's GDS, netlist, SPEF and constraints come from its final
# database and its own sign-off run. The lane's LEF carries the antenna
# areas of its pins (make lef-lane-antenna).
UNIT_RESULTS ?= $(SHIP_RESULTS)
SIGNOFF_UNIT ?= $(SIGNOFF_SHIP)
HANDOFF_LANE_LEF ?= $(LANE_RESULTS)/dru_lane_antenna.lef

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_VIEWS     ?= $(BUILD)/handoff_views
HANDOFF_LOGS      ?= $(BUILD)/handoff_logs
HANDOFF_CHECKS    ?= $(BUILD)/handoff_checks
HANDOFF_COMMITTED ?= $(CURDIR)/handoff$(if $(GRADE),/grade_$(GRADE))
HANDOFF_SPEC      ?= $(CURDIR)/doc/interface.rst

HANDOFF_SCRIPTS = $(CURDIR)/flow/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_MODES   = func bist shift
HANDOFF_CORNERS = slow typ fast

# The text views, which are also committed for sign-off to compare with each
# rebuild
HANDOFF_TEXT = pin_order.txt dru_lane/dru_lane.lef \
               $(HANDOFF_CORNERS:%=dru_lane/dru_lane_%.lib) \
               $(HANDOFF_MODES:%=dru_lane/dru_lane_%.sdc) \
               $(HANDOFF_MODES:%=dru/dru_%.sdc)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM)
HANDOFF_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACRO    = RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_STDCELL  = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_KIT_LEF  = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(HANDOFF_SRAM)/lef/$(HANDOFF_MACRO).lef
HANDOFF_MAP      = $(HANDOFF_PLATFORM)/sg13g2.map

# Liberty of each level at the slow corner, the top's with the lane's view
LANE_HANDOFF_LIBERTY = $(HANDOFF_STDCELL) $(HANDOFF_SRAM)/lib/$(HANDOFF_MACRO)_slow_1p08V_125C.lib
TOP_HANDOFF_LIBERTY  = $(HANDOFF_STDCELL) $(HANDOFF_VIEWS)/dru_lane/dru_lane_slow.lib

# ----------------------------------------------------------------------------
# Text views from the final databases
# ----------------------------------------------------------------------------

# level, results folder, Liberty, mode
handoff_sdc = HANDOFF_LIBERTY="$(3)" HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
  HANDOFF_MODE_SDC=$(SRC)/constraints/$(1)_$(4).sdc HANDOFF_SDC=$(HANDOFF_VIEWS)/$(1)/$(1)_$(4).sdc \
  timeout 1200 openroad -exit -no_init -threads 4 $(HANDOFF_SCRIPTS)/write_sdc.tcl \
  > $(HANDOFF_LOGS)/write_sdc_$(1)_$(4).log 2>&1 && test -s $(HANDOFF_VIEWS)/$(1)/$(1)_$(4).sdc \
  || { tail -20 $(HANDOFF_LOGS)/write_sdc_$(1)_$(4).log; false; }

# Sign-off compares the committed text views with these, so they are
# written before sign-off runs, from the final databases alone. The lane's
# views can be written as soon as the lane is finished, so that its sign-off
# runs beside the unit's stages.
.PHONY: handoff-views handoff-views-lane handoff-views-unit
handoff-views:
	rm -rf $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-views-lane handoff-views-unit

handoff-views-lane:
	rm -rf $(HANDOFF_VIEWS)/dru_lane
	mkdir -p $(HANDOFF_VIEWS)/dru_lane $(HANDOFF_LOGS)
	cp $(HANDOFF_LANE_LEF) $(HANDOFF_VIEWS)/dru_lane/dru_lane.lef
	cp $(HANDOFF_CORNERS:%=$(LANE_RESULTS)/dru_lane_%.lib) $(HANDOFF_VIEWS)/dru_lane/
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,dru_lane,$(LANE_RESULTS),$(LANE_HANDOFF_LIBERTY),$(mode)) &&) true

handoff-views-unit:
	rm -rf $(HANDOFF_VIEWS)/dru $(HANDOFF_VIEWS)/pin_order.txt
	mkdir -p $(HANDOFF_VIEWS)/dru $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,dru,$(UNIT_RESULTS),$(TOP_HANDOFF_LIBERTY),$(mode)) &&) true
	PIN_ORDER_ROOT=$(CURDIR) PIN_ORDER_TOP_DB=$(UNIT_RESULTS)/6_final.odb \
	  PIN_ORDER_LANE_DB=$(LANE_RESULTS)/6_final.odb PIN_ORDER_OUT=$(HANDOFF_VIEWS)/pin_order.txt \
	  timeout 600 openroad -exit -no_init -threads 4 $(HANDOFF_SCRIPTS)/pin_order.tcl \
	  > $(HANDOFF_LOGS)/pin_order.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pin_order.log; false; }
	grep " pins from " $(HANDOFF_LOGS)/pin_order.log
	cd $(HANDOFF_VIEWS) && ls $(HANDOFF_TEXT) > /dev/null

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------

# The SPEFs are sign-off's extraction, one a corner, which each level's own
# sign-off run writes. The unit's netlist must hold the lanes as cells.
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views HANDOFF_VIEWS=$(HANDOFF_DIR)
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF_DIR)/dru_lane/dru_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/dru_lane/dru_lane.v
	cp $(UNIT_RESULTS)/6_final.gds $(HANDOFF_DIR)/dru/dru.gds
	cp $(UNIT_RESULTS)/6_final.v $(HANDOFF_DIR)/dru/dru.v
	grep -q "^ *dru_lane " $(HANDOFF_DIR)/dru/dru.v
	for level in dru_lane:$(SIGNOFF_LANE) dru:$(SIGNOFF_UNIT); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    found=($${level#*:}/parasitics/$${corner}_*.spef); \
	    if [ $${#found[@]} -ne 1 ] || [ ! -s "$${found[0]}" ]; then \
	      echo "ERROR: no single $$corner SPEF in $${level#*:}/parasitics"; exit 1; \
	    fi; \
	    cp "$${found[0]}" $(HANDOFF_DIR)/$${level%%:*}/$${level%%:*}_$$corner.spef; \
	  done; \
	done
	python3 $(HANDOFF_SCRIPTS)/manifest.py write $(HANDOFF_DIR) --root $(CURDIR)

# The text views of a finished package into the committed folder, each
# checked against the manifest first
.PHONY: handoff-commit
handoff-commit:
	python3 $(HANDOFF_SCRIPTS)/manifest.py copy $(HANDOFF_DIR) $(HANDOFF_COMMITTED) $(HANDOFF_TEXT)

# ----------------------------------------------------------------------------
# Checks of the package
# ----------------------------------------------------------------------------

# test_mode has no arc in the lane's timing views. The flow's constraints,
# from which the views are written, hold it low by case analysis, and it is
# static for a whole test in every mode.
LANE_UNTIMED = test_mode

HANDOFF_LANE = $(HANDOFF_DIR)/dru_lane
HANDOFF_TOP  = $(HANDOFF_DIR)/dru

PIN_ORDER_CHECK = python3 $(HANDOFF_SCRIPTS)/pin_order_check.py --spec $(HANDOFF_SPEC)
LEF_CHECK       = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/view_check.py lef --top dru_lane \
                  --netlist $(HANDOFF_LANE)/dru_lane.v --gds $(HANDOFF_LANE)/dru_lane.gds --map $(HANDOFF_MAP)
LIBERTY_CHECK   = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/view_check.py liberty --top dru_lane \
                  --netlist $(HANDOFF_LANE)/dru_lane.v --clock clk --untimed $(LANE_UNTIMED) --supply VDD VSS
LANE_SDC_CHECK  = python3 $(HANDOFF_SCRIPTS)/sdc_check.py --top dru_lane --netlist $(HANDOFF_LANE)/dru_lane.v \
                  --lef $(HANDOFF_KIT_LEF) --liberty $(LANE_HANDOFF_LIBERTY)
TOP_SDC_CHECK   = python3 $(HANDOFF_SCRIPTS)/sdc_check.py --top dru --netlist $(HANDOFF_TOP)/dru.v \
                  --lef $(HANDOFF_KIT_LEF) $(HANDOFF_LANE)/dru_lane.lef \
                  --liberty $(HANDOFF_STDCELL) $(HANDOFF_LANE)/dru_lane_slow.lib

# The lane's hand-off LEF is the abstract that the unit flow reads, with
# antenna areas added on its pins and nothing else changed
HANDOFF_LEF_BASE ?= $(LANE_RESULTS)/dru_lane.lef
LEF_BASE_CHECK = lef_base_check() { \
  if ! grep -q "ANTENNAGATEAREA" $$1; then echo "FAIL lef_base: $$1 has no ANTENNAGATEAREA"; return 1; fi; \
  if grep -v -E "^ *ANTENNA(MODEL|GATEAREA|DIFFAREA) " $$1 | cmp -s - $(HANDOFF_LEF_BASE); then \
    echo "PASS lef_base: $$1 is $(HANDOFF_LEF_BASE) with $$(grep -c "ANTENNAGATEAREA" $$1) antenna gate areas added"; \
  else \
    grep -v -E "^ *ANTENNA(MODEL|GATEAREA|DIFFAREA) " $$1 | diff - $(HANDOFF_LEF_BASE) | head -6; \
    echo "FAIL lef_base: $$1 differs from $(HANDOFF_LEF_BASE) in more than its antenna areas"; return 1; \
  fi; }; lef_base_check

# Every check runs before the target fails
.PHONY: handoff-check
handoff-check:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(LEF_BASE_CHECK) $(HANDOFF_LANE)/dru_lane.lef | tee $(HANDOFF_CHECKS)/lef_base.log || status=1; \
	$(PIN_ORDER_CHECK) $(HANDOFF_DIR)/pin_order.txt | tee $(HANDOFF_CHECKS)/pin_order.log || status=1; \
	$(LEF_CHECK) --lef $(HANDOFF_LANE)/dru_lane.lef | tee $(HANDOFF_CHECKS)/lef.log || status=1; \
	$(LIBERTY_CHECK) --liberty $(HANDOFF_CORNERS:%=$(HANDOFF_LANE)/dru_lane_%.lib) \
	  | tee $(HANDOFF_CHECKS)/liberty.log || status=1; \
	$(LANE_SDC_CHECK) --sdc $(HANDOFF_MODES:%=$(HANDOFF_LANE)/dru_lane_%.sdc) --out $(HANDOFF_CHECKS)/sdc \
	  | tee $(HANDOFF_CHECKS)/sdc_dru_lane.log || status=1; \
	$(TOP_SDC_CHECK) --sdc $(HANDOFF_MODES:%=$(HANDOFF_TOP)/dru_%.sdc) --out $(HANDOFF_CHECKS)/sdc \
	  | tee $(HANDOFF_CHECKS)/sdc_dru.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Selftests: each check must fail on a bad copy, for that reason alone
# ----------------------------------------------------------------------------

HANDOFF_SELFTEST = $(HANDOFF_CHECKS)/selftest

.PHONY: handoff-selftest
handoff-selftest: handoff-pin-order-selftest handoff-lef-selftest handoff-liberty-selftest handoff-sdc-selftest \
                  handoff-lef-base-selftest

# A pin of the hand-off LEF moved by one grid step
.PHONY: handoff-lef-base-selftest
handoff-lef-base-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	awk '/^ *PIN pix_valid$$/ {pin = 1} pin && /^ *RECT / && !done {$$2 = $$2 + 0.005; done = 1} {print}' \
	  $(HANDOFF_LANE)/dru_lane.lef > $(HANDOFF_SELFTEST)/dru_lane_moved.lef
	! cmp -s $(HANDOFF_LANE)/dru_lane.lef $(HANDOFF_SELFTEST)/dru_lane_moved.lef
	if $(LEF_BASE_CHECK) $(HANDOFF_SELFTEST)/dru_lane_moved.lef > $(HANDOFF_SELFTEST)/lef_base.log 2>&1; then \
	  echo "SELFTEST FAIL: the LEF base check passed a moved pin"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/lef_base.log
	grep -q "^FAIL lef_base: .* differs from .* in more than its antenna areas$$" $(HANDOFF_SELFTEST)/lef_base.log
	@echo "SELFTEST PASS: the LEF base check rejects a pin moved by 5 nm"

# Two pins of stripe 1 swapped
.PHONY: handoff-pin-order-selftest
handoff-pin-order-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	sed -e 's/ in1_guide\[2\] / SWAPPED /' -e 's/ in1_guide\[3\] / in1_guide[2] /' -e 's/ SWAPPED / in1_guide[3] /' \
	  $(HANDOFF_DIR)/pin_order.txt > $(HANDOFF_SELFTEST)/pin_order_swapped.txt
	! cmp -s $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_SELFTEST)/pin_order_swapped.txt
	if $(PIN_ORDER_CHECK) $(HANDOFF_SELFTEST)/pin_order_swapped.txt > $(HANDOFF_SELFTEST)/pin_order.log 2>&1; then \
	  echo "SELFTEST FAIL: the pin order check passed two swapped pins"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/pin_order.log
	grep -q "^FAIL dru south: index [0-9]* is in1_guide\[3\], expected in1_guide\[2\]$$" $(HANDOFF_SELFTEST)/pin_order.log
	grep -q "^FAIL dru south: index [0-9]* is in1_guide\[2\], expected in1_guide\[3\]$$" $(HANDOFF_SELFTEST)/pin_order.log
	grep -q "^PIN ORDER CHECK: 2 failed$$" $(HANDOFF_SELFTEST)/pin_order.log
	@echo "SELFTEST PASS: the pin order check rejects in1_guide[2] and [3] swapped"

# pix_valid renamed in the LEF, which then matches neither the netlist nor
# the GDS
.PHONY: handoff-lef-selftest
handoff-lef-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	sed -e 's/^\( *\)PIN pix_valid$$/\1PIN pix_valid_renamed/' -e 's/^\( *\)END pix_valid$$/\1END pix_valid_renamed/' \
	  $(HANDOFF_LANE)/dru_lane.lef \
	  > $(HANDOFF_SELFTEST)/dru_lane_renamed.lef
	test $$(grep -c " pix_valid_renamed$$" $(HANDOFF_SELFTEST)/dru_lane_renamed.lef) -eq 2
	if $(LEF_CHECK) --lef $(HANDOFF_SELFTEST)/dru_lane_renamed.lef > $(HANDOFF_SELFTEST)/lef.log 2>&1; then \
	  echo "SELFTEST FAIL: the LEF check passed a renamed pin"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/lef.log
	grep -q "^ERROR: netlist ports missing from the LEF: pix_valid$$" $(HANDOFF_SELFTEST)/lef.log
	grep -q "^ERROR: GDS labels that are no LEF pin: pix_valid$$" $(HANDOFF_SELFTEST)/lef.log
	grep -q "^FAIL lef: 4 errors$$" $(HANDOFF_SELFTEST)/lef.log
	@echo "SELFTEST PASS: the LEF check rejects pix_valid renamed, against the netlist and the GDS"

# The first setup arc of the slow view made combinational
.PHONY: handoff-liberty-selftest
handoff-liberty-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	sed '0,/timing_type : setup_rising;/s//timing_type : combinational;/' $(HANDOFF_LANE)/dru_lane_slow.lib \
	  > $(HANDOFF_SELFTEST)/dru_lane_slow.lib
	! cmp -s $(HANDOFF_LANE)/dru_lane_slow.lib $(HANDOFF_SELFTEST)/dru_lane_slow.lib
	if $(LIBERTY_CHECK) --liberty $(HANDOFF_SELFTEST)/dru_lane_slow.lib > $(HANDOFF_SELFTEST)/liberty.log 2>&1; then \
	  echo "SELFTEST FAIL: the Liberty check passed an input without setup arc"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/liberty.log
	grep -q "^ERROR: dru_lane_slow.lib: .*: no setup arc to clk$$" $(HANDOFF_SELFTEST)/liberty.log
	test $$(grep -c "^ERROR:" $(HANDOFF_SELFTEST)/liberty.log) -eq 1
	grep -q "^FAIL liberty: 1 error$$" $(HANDOFF_SELFTEST)/liberty.log
	@echo "SELFTEST PASS: the Liberty check rejects an input without its setup arc"

# res_valid renamed in the lane's written functional constraints
.PHONY: handoff-sdc-selftest
handoff-sdc-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	sed 's/get_ports {res_valid}/get_ports {res_valid_renamed}/' $(HANDOFF_LANE)/dru_lane_func.sdc \
	  > $(HANDOFF_SELFTEST)/dru_lane_func.sdc
	! cmp -s $(HANDOFF_LANE)/dru_lane_func.sdc $(HANDOFF_SELFTEST)/dru_lane_func.sdc
	if $(LANE_SDC_CHECK) --sdc $(HANDOFF_SELFTEST)/dru_lane_func.sdc --out $(HANDOFF_SELFTEST)/sdc \
	     > $(HANDOFF_SELFTEST)/sdc.log 2>&1; then \
	  echo "SELFTEST FAIL: the SDC check passed an unknown port"; exit 1; \
	fi
	cat $(HANDOFF_SELFTEST)/sdc.log
	grep -q "^ERROR: dru_lane_func.sdc: .*res_valid_renamed.* not found" $(HANDOFF_SELFTEST)/sdc.log
	grep -q "^FAIL sdc_check: 1 of 1 files$$" $(HANDOFF_SELFTEST)/sdc.log
	@echo "SELFTEST PASS: the SDC check rejects a port that the netlist lacks"
