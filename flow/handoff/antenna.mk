# ============================================================================
# antenna.mk : lane LEF with antenna areas on its pins
# ============================================================================

# The inputs can come from a finished run kept elsewhere, for example
# make lef-lane-antenna ANTENNA_LANE_DB=.../6_final.odb ANTENNA_LANE_LEF=.../dru_lane.lef

ANTENNA_LANE_DB  ?= $(LANE_RESULTS)/6_final.odb
ANTENNA_LANE_LEF ?= $(LANE_RESULTS)/dru_lane.lef
ANTENNA_LANE_OUT ?= $(LANE_RESULTS)/dru_lane_antenna.lef
ANTENNA_LOGS     ?= $(LANE_LOGS)

ANTENNA_SCRIPT = $(CURDIR)/flow/handoff/antenna_lef.py
ANTENNA_RUN    = timeout 600 openroad -exit -no_init -no_splash -threads 1 -python $(ANTENNA_SCRIPT) \
                 --db $(ANTENNA_LANE_DB) --tech-lef $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
                 --cell-lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_SRAM)/lef/$(HANDOFF_MACRO).lef

# ----------------------------------------------------------------------------
# Antenna areas from the routed lane
# ----------------------------------------------------------------------------

# The routed database, not the final netlist, because the netlist leaves out
# the antenna diodes that the router placed on the port nets
# The LEF is replaced only when its content changes, because the unit's
# stages and the lane's sign-off may read it while make signoff calls this again
.PHONY: lef-lane-antenna
lef-lane-antenna:
	mkdir -p $(dir $(ANTENNA_LANE_OUT)) $(ANTENNA_LOGS)
	rm -f $(ANTENNA_LANE_OUT).new
	$(ANTENNA_RUN) --lef $(ANTENNA_LANE_LEF) --out $(ANTENNA_LANE_OUT).new > $(ANTENNA_LOGS)/antenna_lef.log 2>&1 \
	  || { tail -20 $(ANTENNA_LOGS)/antenna_lef.log; false; }
	tail -1 $(ANTENNA_LOGS)/antenna_lef.log
	cmp -s $(ANTENNA_LANE_OUT).new $(ANTENNA_LANE_OUT) || mv $(ANTENNA_LANE_OUT).new $(ANTENNA_LANE_OUT)
	rm -f $(ANTENNA_LANE_OUT).new

# ----------------------------------------------------------------------------
# Selftest: a LEF pin that the lane lacks
# ----------------------------------------------------------------------------

ANTENNA_SELFTEST = $(ANTENNA_LOGS)/antenna_selftest

.PHONY: lef-lane-antenna-selftest
lef-lane-antenna-selftest:
	mkdir -p $(ANTENNA_SELFTEST)
	sed -e 's/^\( *\)PIN pix_valid$$/\1PIN pix_valid_renamed/' -e 's/^\( *\)END pix_valid$$/\1END pix_valid_renamed/' \
	  $(ANTENNA_LANE_LEF) > $(ANTENNA_SELFTEST)/dru_lane_renamed.lef
	test $$(grep -c " pix_valid_renamed$$" $(ANTENNA_SELFTEST)/dru_lane_renamed.lef) -eq 2
	if $(ANTENNA_RUN) --lef $(ANTENNA_SELFTEST)/dru_lane_renamed.lef --out $(ANTENNA_SELFTEST)/dru_lane_antenna.lef \
	     > $(ANTENNA_SELFTEST)/antenna_lef.log 2>&1; then \
	  echo "SELFTEST FAIL: antenna_lef passed a LEF pin that the lane lacks"; exit 1; \
	fi
	tail -2 $(ANTENNA_SELFTEST)/antenna_lef.log
	grep -q "^ERROR: LEF pin pix_valid_renamed is no port of dru_lane$$" $(ANTENNA_SELFTEST)/antenna_lef.log
	grep -q "^FAIL antenna_lef$$" $(ANTENNA_SELFTEST)/antenna_lef.log
	test ! -e $(ANTENNA_SELFTEST)/dru_lane_antenna.lef
	@echo "SELFTEST PASS: antenna_lef rejects a LEF pin that the lane lacks"
