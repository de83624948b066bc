# ============================================================================
# checks.mk : own checks on the netlists
# ============================================================================

# Every netlist below can be given on the command line, for example the
# final ones: make check-bist-netlist CHECK_LANE_NETLIST=$(LANE_RESULTS)/6_final.v

CHECK_OUT  = $(BUILD)/checks
CHECK_PY   = python3 $(CURDIR)/checks

CHECK_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
CHECK_TOP_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys.v
PLACED_LANE_DB     ?= $(LANE_RESULTS)/3_place.odb
PLACED_LANE        ?= $(CHECK_OUT)/netlists/dru_lane_3_place.v
ISOLATION_NETLISTS ?= $(CHECK_LANE_NETLIST) $(PLACED_LANE)
SCAN_LANE_NETLIST  ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
CHECK_BENCH        ?= $(CURDIR)/tb
CHECK_PERIOD       ?= $(if $(GRADE),7.692,8.474)

.PHONY: checks checks-selftest
checks: check-bist-isolation check-reset-x check-bist-netlist check-scan-shift
checks-selftest: check-bist-isolation-selftest check-reset-x-selftest \
                 check-bist-netlist-selftest check-scan-shift-selftest

# ----------------------------------------------------------------------------
# Netlists written from databases
# ----------------------------------------------------------------------------

$(PLACED_LANE): $(PLACED_LANE_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@.part timeout 600 openroad -exit -no_init -threads 4 \
	  $(CURDIR)/checks/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# BIST isolation of the functional memory pins
# ----------------------------------------------------------------------------

.PHONY: check-bist-isolation
check-bist-isolation: $(filter $(CHECK_OUT)/%,$(ISOLATION_NETLISTS))
	mkdir -p $(CHECK_OUT)/bist_isolation
	status=0; \
	$(foreach netlist,$(ISOLATION_NETLISTS),$(CHECK_PY)/bist_isolation.py $(netlist) \
	  | tee $(CHECK_OUT)/bist_isolation/$(notdir $(basename $(netlist))).log || status=1;) \
	exit $$status

# The check must fail on a copy with a BIST mux in front of one A_ADDR bit
ISOLATION_BAD = $(CHECK_OUT)/bist_isolation/dru_lane_address_mux.v

.PHONY: check-bist-isolation-selftest
check-bist-isolation-selftest:
	mkdir -p $(CHECK_OUT)/bist_isolation
	$(CHECK_PY)/netlist_fault.py address-mux $(CHECK_LANE_NETLIST) $(ISOLATION_BAD) \
	  --top dru_lane --memory hist1 --bit 3
	if $(CHECK_PY)/bist_isolation.py $(ISOLATION_BAD) > $(CHECK_OUT)/bist_isolation/selftest.log 2>&1; then \
	  echo "SELFTEST FAIL: bist_isolation passed a mux on A_ADDR"; exit 1; \
	fi
	cat $(CHECK_OUT)/bist_isolation/selftest.log
	grep -q "^ERROR: u_hist1.u_macro A_ADDR\[3\]: driven by sg13g2_mux2_1 selftest_mux" \
	  $(CHECK_OUT)/bist_isolation/selftest.log
	grep -q "^FAIL bist_isolation: 1 " $(CHECK_OUT)/bist_isolation/selftest.log
	@echo "SELFTEST PASS: bist_isolation rejects the mux on u_hist1 A_ADDR[3], and only that"

# ----------------------------------------------------------------------------
# Outputs known after reset, four-state
# ----------------------------------------------------------------------------

.PHONY: check-reset-x
check-reset-x:
	mkdir -p $(CHECK_OUT)/reset_x
	$(CHECK_PY)/reset_x.py --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --out $(CHECK_OUT)/reset_x/run | tee $(CHECK_OUT)/reset_x/check.log

# The check must fail on a copy whose out0_valid register has no reset
RESET_BAD = $(CHECK_OUT)/reset_x/dru_reset_tied.v

.PHONY: check-reset-x-selftest
check-reset-x-selftest:
	mkdir -p $(CHECK_OUT)/reset_x
	$(CHECK_PY)/netlist_fault.py reset-tie $(CHECK_TOP_NETLIST) $(RESET_BAD) --top dru --port out0_valid
	if $(CHECK_PY)/reset_x.py --top-netlist $(RESET_BAD) --lane-netlist $(CHECK_LANE_NETLIST) \
	     --out $(CHECK_OUT)/reset_x/selftest > $(CHECK_OUT)/reset_x/selftest.log 2>&1; then \
	  echo "SELFTEST FAIL: reset_x passed an output register without reset"; exit 1; \
	fi
	cat $(CHECK_OUT)/reset_x/selftest.log
	grep -q "^ERROR: .* before any clock edge: out0 unknown (valid x" $(CHECK_OUT)/reset_x/selftest.log
	@echo "SELFTEST PASS: reset_x rejects out0_valid without its reset"

# ----------------------------------------------------------------------------
# Memory BIST on the assembled netlists
# ----------------------------------------------------------------------------

.PHONY: check-bist-netlist
check-bist-netlist:
	mkdir -p $(CHECK_OUT)/bist_netlist
	$(CHECK_PY)/bist_netlist.py --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --bench $(CHECK_BENCH) --period-ns $(CHECK_PERIOD) --out $(CHECK_OUT)/bist_netlist/run | tee $(CHECK_OUT)/bist_netlist/check.log

# The check must fail on a lane copy whose row store read-data bit 5 is stuck
# at 1, in both runs and for the row store of every lane
BIST_BAD = $(CHECK_OUT)/bist_netlist/dru_lane_read_stuck.v

.PHONY: check-bist-netlist-selftest
check-bist-netlist-selftest:
	mkdir -p $(CHECK_OUT)/bist_netlist
	$(CHECK_PY)/netlist_fault.py read-stuck $(CHECK_LANE_NETLIST) $(BIST_BAD) \
	  --top dru_lane --memory row_store --bit 5 --value 1
	if $(CHECK_PY)/bist_netlist.py --top-netlist $(CHECK_TOP_NETLIST) --lane-netlist $(BIST_BAD) \
	     --bench $(CHECK_BENCH) --period-ns $(CHECK_PERIOD) --out $(CHECK_OUT)/bist_netlist/selftest > $(CHECK_OUT)/bist_netlist/selftest.log 2>&1; then \
	  echo "SELFTEST FAIL: bist_netlist passed a stuck read-data bit"; exit 1; \
	fi
	tail -12 $(CHECK_OUT)/bist_netlist/selftest.log
	grep -q "^ERROR: bist: packet 0 fails \[4, 9, 14, 19\], expected \[\]" $(CHECK_OUT)/bist_netlist/selftest.log
	grep -q "^ERROR: bist_fault: packet 0 fails \[4, 9, 11, 14, 19\], expected \[11\]" \
	  $(CHECK_OUT)/bist_netlist/selftest.log
	@echo "SELFTEST PASS: bist_netlist rejects the stuck row store read data in every lane"

# ----------------------------------------------------------------------------
# Scan shift through the 20 chains of the final netlists
# ----------------------------------------------------------------------------

.PHONY: check-scan-shift
check-scan-shift:
	mkdir -p $(CHECK_OUT)/scan_shift
	$(CHECK_PY)/scan_shift.py --top-netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_LANE_NETLIST) \
	  --out $(CHECK_OUT)/scan_shift/run | tee $(CHECK_OUT)/scan_shift/check.log

# The check must fail on a lane copy with one scan data input of chain 1 tied
# low, on the four lane chains that it breaks
SCAN_BAD = $(CHECK_OUT)/scan_shift/dru_lane_chain_broken.v

.PHONY: check-scan-shift-selftest
check-scan-shift-selftest:
	mkdir -p $(CHECK_OUT)/scan_shift
	$(CHECK_PY)/netlist_fault.py scan-break $(SCAN_LANE_NETLIST) $(SCAN_BAD) --top dru_lane --bit 1
	if $(CHECK_PY)/scan_shift.py --top-netlist $(SCAN_TOP_NETLIST) --lane-netlist $(SCAN_BAD) \
	     --out $(CHECK_OUT)/scan_shift/selftest > $(CHECK_OUT)/scan_shift/selftest.log 2>&1; then \
	  echo "SELFTEST FAIL: scan_shift passed a broken chain"; exit 1; \
	fi
	tail -12 $(CHECK_OUT)/scan_shift/selftest.log
	for chain in 5 9 13 17; do \
	  grep -q "^ERROR: chain $$chain (u_lane.* chain 1): scan_out never repeats" \
	    $(CHECK_OUT)/scan_shift/selftest.log || exit 1; \
	done
	test $$(grep -c "^ERROR: chain" $(CHECK_OUT)/scan_shift/selftest.log) -eq 4
	@echo "SELFTEST PASS: scan_shift rejects the broken chain 1 of every lane"

# ----------------------------------------------------------------------------
# The unit built at K = 7 through the package's one setting
# ----------------------------------------------------------------------------

# The RTL with DRU_KERNEL_WIDTH=7 runs the case that the generator writes for
# a 7-column kernel. The selftest runs the same case on a copy whose top
# takes 7 while its lanes keep the package's 3, the fault of a top-level
# width that does not reach the lanes, and must see it fail.
KERNEL_OUT   = $(CHECK_OUT)/kernel_sim
KERNEL_CASES = --case workload_k7
KERNEL_FAULT = $(KERNEL_OUT)/fault_source

.PHONY: check-kernel-sim
check-kernel-sim:
	mkdir -p $(KERNEL_OUT)
	$(CHECK_PY)/kernel_sim.py --source $(SRC) --kernel-width 7 --define $(KERNEL_CASES) \
	  --out $(KERNEL_OUT)/k7 | tee $(KERNEL_OUT)/k7.log

.PHONY: check-kernel-sim-selftest
check-kernel-sim-selftest:
	rm -rf $(KERNEL_FAULT)
	mkdir -p $(KERNEL_FAULT)
	cp -r $(SRC)/design.json $(SRC)/rtl $(SRC)/tb $(SRC)/tests $(KERNEL_FAULT)/
	sed -i 's/^\(  localparam int  *KERNEL_WIDTH = \)dru_pkg::KERNEL_WIDTH;$$/\17;/' $(KERNEL_FAULT)/rtl/top/dru.sv
	grep -q "^  localparam int  *KERNEL_WIDTH = 7;$$" $(KERNEL_FAULT)/rtl/top/dru.sv
	$(CHECK_PY)/kernel_sim.py --source $(KERNEL_FAULT) --kernel-width 7 $(KERNEL_CASES) \
	  --out $(KERNEL_OUT)/fault --expect-fail "expected 0x7298 got 0x7600" | tee $(KERNEL_OUT)/fault.log
	@echo "SELFTEST PASS: kernel_sim fails the K = 7 case when the lanes keep a 3-column kernel"

# ----------------------------------------------------------------------------
# Flat timing of the top and the four lanes
# ----------------------------------------------------------------------------

# The top's final netlist and SPEF are taken once they exist, else the placed
# top without parasitics. Sign-off's own extraction is given per corner, for
# example LANE_SPEF_SLOW=build/so_lane/parasitics/slow.spef, and the flow's
# SPEF stands in for both corners where it is not.

FLAT_OUT          = $(CHECK_OUT)/flat_timing
PLACED_TOP_DB     ?= $(TOP_RESULTS)/3_place.odb
PLACED_TOP        ?= $(FLAT_OUT)/dru_3_place.v
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_TOP_NETLIST  ?= $(or $(wildcard $(TOP_RESULTS)/6_final.v),$(PLACED_TOP))
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_TOP_SPEF     ?= $(wildcard $(TOP_RESULTS)/6_final.spef)
LANE_SPEF_SLOW    ?=
LANE_SPEF_FAST    ?=
TOP_SPEF_SLOW     ?=
TOP_SPEF_FAST     ?=

FLAT_RUN = $(CHECK_PY)/flat_timing.py run \
  --lane-netlist $(FLAT_LANE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
  --lane-spef $(FLAT_LANE_SPEF) $(if $(FLAT_TOP_SPEF),--top-spef $(FLAT_TOP_SPEF)) \
  $(if $(LANE_SPEF_SLOW),--lane-spef-slow $(LANE_SPEF_SLOW)) \
  $(if $(LANE_SPEF_FAST),--lane-spef-fast $(LANE_SPEF_FAST)) \
  $(if $(TOP_SPEF_SLOW),--top-spef-slow $(TOP_SPEF_SLOW)) \
  $(if $(TOP_SPEF_FAST),--top-spef-fast $(TOP_SPEF_FAST)) \
  $(if $(filter $(PLACED_TOP),$(FLAT_TOP_NETLIST)),--estimate "top: placed netlist without a clock tree") \
  --constraints $(SRC)/constraints --jobs 4

$(PLACED_TOP): $(PLACED_TOP_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@.part timeout 600 openroad -exit -no_init -threads 4 \
	  $(CURDIR)/checks/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

.PHONY: check-flat-timing
check-flat-timing: $(filter $(CHECK_OUT)/%,$(FLAT_TOP_NETLIST))
	mkdir -p $(FLAT_OUT)
	$(FLAT_RUN) --out $(FLAT_OUT) | tee $(FLAT_OUT)/check.log

# The check must stop on a missing SPEF before any session, and on a copy of
# the functional SDC with the period cut by 4 ns it must fail with setup
# exactly 4 ns worse and hold unchanged. With a capacitance limit of 0.1 pF
# on every driver it must fail on the drivers of the nets across the lane
# pins, since the result nets carry about 0.3 pF.
FLAT_SELFTEST = $(FLAT_OUT)/selftest
FLAT_CUT_SDC  = $(FLAT_SELFTEST)/dru_func_cut.sdc
FLAT_CAP_SDC  = $(FLAT_SELFTEST)/dru_func_capacitance.sdc
FLAT_CONST_SDC = $(FLAT_SELFTEST)/dru_func_enable_constant.sdc

.PHONY: check-flat-timing-selftest
check-flat-timing-selftest: $(filter $(CHECK_OUT)/%,$(FLAT_TOP_NETLIST))
	mkdir -p $(FLAT_SELFTEST)
	if $(FLAT_RUN) --lane-spef-slow $(FLAT_SELFTEST)/absent.spef --out $(FLAT_SELFTEST)/missing \
	     > $(FLAT_SELFTEST)/missing.log 2>&1; then \
	  echo "SELFTEST FAIL: flat_timing passed without the lane SPEF"; exit 1; \
	fi
	cat $(FLAT_SELFTEST)/missing.log
	grep -q "^ERROR: missing file $(FLAT_SELFTEST)/absent.spef" $(FLAT_SELFTEST)/missing.log
	test ! -e $(FLAT_SELFTEST)/missing/func_slow
	sed 's/^set period  *8\.474$$/set period        4.474/' constraints/dru_func.sdc > $(FLAT_CUT_SDC)
	grep -q "^set period        4.474$$" $(FLAT_CUT_SDC)
	$(FLAT_RUN) --modes func --corners slow --out $(FLAT_SELFTEST)/reference \
	  > $(FLAT_SELFTEST)/reference.log 2>&1; test $$? -le 1
	$(FLAT_RUN) --modes func --corners slow --sdc func=$(FLAT_CUT_SDC) --out $(FLAT_SELFTEST)/cut \
	  > $(FLAT_SELFTEST)/cut.log 2>&1; test $$? -eq 1
	tail -4 $(FLAT_SELFTEST)/cut.log
	grep -q "^ERROR: func slow setup WNS " $(FLAT_SELFTEST)/cut.log
	grep -q "^FAIL flat_timing$$" $(FLAT_SELFTEST)/cut.log
	$(CHECK_PY)/flat_timing.py compare $(FLAT_SELFTEST)/reference $(FLAT_SELFTEST)/cut --setup-shift 4.0
	{ cat $(SRC)/constraints/dru_func.sdc; echo "set_max_capacitance 0.100 [current_design]"; } > $(FLAT_CAP_SDC)
	$(FLAT_RUN) --modes func --corners slow --sdc func=$(FLAT_CAP_SDC) --out $(FLAT_SELFTEST)/capacitance \
	  > $(FLAT_SELFTEST)/capacitance.log 2>&1; test $$? -eq 1
	grep "capacitance and fanout violators" $(FLAT_SELFTEST)/capacitance.log
	grep -q "^ERROR: func slow [0-9]* slew, capacitance and fanout violators, [1-9][0-9]* of them on nets across the lane pins$$" \
	  $(FLAT_SELFTEST)/capacitance.log
	{ cat $(SRC)/constraints/dru_func.sdc; echo "set_case_analysis 0 [get_pins u_lane*/bist_enable_q*/Q]"; } \
	  > $(FLAT_CONST_SDC)
	$(FLAT_RUN) --modes func --corners slow --sdc func=$(FLAT_CONST_SDC) --out $(FLAT_SELFTEST)/constant \
	  > $(FLAT_SELFTEST)/constant.log 2>&1; test $$? -eq 2
	grep -q "^Error: .*the lanes' enable registers reach 0 D pins" $(FLAT_SELFTEST)/constant/func_slow/session.log
	grep -q "^FAIL flat_timing: 1 of 1 sessions failed$$" $(FLAT_SELFTEST)/constant.log
	@echo "SELFTEST PASS: flat_timing stops on a missing SPEF, fails the cut period by exactly 4 ns, fails boundary drivers over a capacitance limit and stops when a constant on the lanes' enable registers leaves the BIST hop into the pin register untimed"

# ----------------------------------------------------------------------------
# Worst slack of each port group from sign-off's own constraints and SPEF
# ----------------------------------------------------------------------------

BUDGET_OUT  = $(CHECK_OUT)/port_budgets.txt
BUDGET_STD  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
BUDGET_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
BUDGET_LANE_GROUPS = pix pix_* cfg cfg_* bist bist_* result res_*
BUDGET_TOP_GROUPS  = in0 in0_* in1 in1_* in2 in2_* in3 in3_* out0 out0_* out1 out1_* out2 out2_* out3 out3_*

# Setup at the slow corner and hold at the fast one, in func and bist
.PHONY: report-port-budgets
report-port-budgets:
	mkdir -p $(CHECK_OUT)
	echo "level mode corner group direction check slack_ns" > $(BUDGET_OUT)
	for mode in func bist; do \
	  for entry in slow:slow_1p08V_125C:slow_1p08V_125C:setup fast:fast_1p32V_m40C:fast_1p32V_m55C:hold; do \
	    IFS=: read corner name sram check <<< "$$entry"; \
	    for level in dru_lane dru; do \
	      if [ $$level = dru_lane ]; then \
	        liberty="$(BUDGET_STD)_$$name.lib $(BUDGET_SRAM)_$$sram.lib"; netlist=$(LANE_RESULTS)/6_final.v; \
	        folder=$(SIGNOFF_LANE); groups="$(BUDGET_LANE_GROUPS)"; \
	      else \
	        liberty="$(BUDGET_STD)_$$name.lib $(LANE_RESULTS)/dru_lane_$$corner.lib"; netlist=$(TOP_RESULTS)/6_final.v; \
	        folder=$(SIGNOFF_SHIP); groups="$(BUDGET_TOP_GROUPS)"; \
	      fi; \
	      BUDGET_LIBERTY="$$liberty" BUDGET_NETLIST=$$netlist BUDGET_TOP=$$level \
	      BUDGET_SDC=$(CURDIR)/constraints/$${level}_$$mode.sdc BUDGET_SPEF=$$folder/parasitics/$$name.spef \
	      BUDGET_CHECK=$$check BUDGET_GROUPS="$$groups" \
	      timeout 900 sta -no_splash -exit $(CURDIR)/checks/port_budgets.tcl > $(CHECK_OUT)/port_budgets.log 2>&1 \
	        || { tail $(CHECK_OUT)/port_budgets.log; exit 1; }; \
	      sed -n "s/^BUDGET /$$level $$mode $$corner /p" $(CHECK_OUT)/port_budgets.log >> $(BUDGET_OUT); \
	    done; \
	  done; \
	done
	test $$(grep -c "" $(BUDGET_OUT)) -gt 1
	! grep -q "unconstrained\|none" $(BUDGET_OUT)
	column -t $(BUDGET_OUT)

# ----------------------------------------------------------------------------
# Antenna ratios of the GDS, with the metal and gates inside the macros
# ----------------------------------------------------------------------------

# signoff's antenna check sees of a macro only what its LEF states, and the
# kit's deck counts a driver that only a higher metal joins, so each level's
# GDS is checked again by a strict copy of the kit's deck (antenna_gds.py).
# The lane's run takes about half an hour; the two can run side by side.
ANTENNA_GDS_THREADS ?= 4
ANTENNA_GDS_LANE    ?= $(LANE_RESULTS)/6_final.gds
ANTENNA_GDS_UNIT    ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_GDS_OUT     ?= $(CHECK_OUT)/antenna_gds

.PHONY: check-antenna-gds check-antenna-gds-lane check-antenna-gds-unit
check-antenna-gds: check-antenna-gds-lane check-antenna-gds-unit

check-antenna-gds-lane:
	mkdir -p $(ANTENNA_GDS_OUT)
	$(CHECK_PY)/antenna_gds.py --gds $(ANTENNA_GDS_LANE) --top dru_lane \
	  --threads $(ANTENNA_GDS_THREADS) --out $(ANTENNA_GDS_OUT)/dru_lane | tee $(ANTENNA_GDS_OUT)/dru_lane.log

check-antenna-gds-unit:
	mkdir -p $(ANTENNA_GDS_OUT)
	$(CHECK_PY)/antenna_gds.py --gds $(ANTENNA_GDS_UNIT) --top dru \
	  --threads $(ANTENNA_GDS_THREADS) --out $(ANTENNA_GDS_OUT)/dru | tee $(ANTENNA_GDS_OUT)/dru.log
