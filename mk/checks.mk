# Flat timing, clock trees, top floorplan, scan shift, clock stop and reset release checks

STA := sta -no_init -exit
CHECKS := $(BUILD)/checks
TOP_ODB ?= $(firstword $(wildcard $(BUILD)/acq_top/final.odb) $(BUILD)/acq_top/place.odb)
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: checks check-flat-timing check-clocks check-top-floorplan check-apb-loop test-scan-shift test-clock-stop test-reset-release \
	$(addprefix flat-timing-,$(FLAT_RUNS))

# Run every check of the assembled block
# Each reads the final results under build/ unless CHANNEL_NETLIST, TOP_NETLIST, CHANNEL_SPEF, TOP_SPEF or
# TOP_ODB name others
checks: check-flat-timing check-clocks check-top-floorplan check-apb-loop test-scan-shift test-clock-stop test-reset-release

# Time the flat block in each mode and corner, one session each
check-flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(CHECKS)/logs
	@echo "flat timing: $*"
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS)/logs/flat_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|flat_timing|  )" $(CHECKS)/logs/flat_timing_$*.log; exit $$status

# Measure insertion delay and skew, at the slow corner unless CORNER names another
check-clocks:
	@mkdir -p $(CHECKS)/logs
	@echo "clock report: $${CORNER:-slow}"
	@$(STA) scripts/clock_report.tcl > $(CHECKS)/logs/clock_report_$${CORNER:-slow}.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|clock_report|flat_timing: (session|linked)|ch_clk|disp_clk|apb_clk|clock|Clock)" \
	  $(CHECKS)/logs/clock_report_$${CORNER:-slow}.log; exit $$status

# Check the top's floorplan
check-top-floorplan:
	@mkdir -p $(CHECKS)/logs
	ODB=$(TOP_ODB) SETUP=flow/acq_top/setup.tcl $(OPENROAD) -log $(CHECKS)/logs/check_top_floorplan.log scripts/check_top_floorplan.tcl

# Every APB endpoint group of the top at 1.0 ns or more on the extraction, and the slack of every prdata bit listed
check-apb-loop:
	@mkdir -p $(CHECKS)/logs
	OUT_DIR=$(CURDIR)/$(BUILD)/acq_top STAGE=final SPEF=$(CURDIR)/$(BUILD)/acq_top/final_slow.spef LOOP_TARGET=1.0 \
	  SLACK_LIST=$(CURDIR)/$(CHECKS)/apb_loop_slack.txt \
	  $(OPENROAD) -log $(CHECKS)/logs/apb_loop.log scripts/apb_loop.tcl

# Shift through every scan chain of both levels' netlists
test-scan-shift:
	sh tests/scan_shift.sh

# Stop and restart each channel and watch its root gate, in RTL and in both levels' netlists
test-clock-stop:
	sh tests/clock_stop.sh rtl
	sh tests/clock_stop.sh netlist

# Count each reset synchronizer's release edge and follow its bypass in test mode, in RTL and in the netlists
test-reset-release:
	sh tests/reset_release.sh rtl
	sh tests/reset_release.sh netlist

# The same checks on planted faults and on a missing netlist, each of which must fail
RESET_FAULTS := control_reset_late reset_bypass_removed
.PHONY: test-clock-stop-fault test-reset-release-fault $(addprefix reset-release-fault-,$(RESET_FAULTS))

test-clock-stop-fault:
	@rm -rf $(CHECKS)/clock_stop_fault
	@mkdir -p $(CHECKS)/clock_stop_fault
	cp -r rtl $(CHECKS)/clock_stop_fault/rtl
	patch -s -p1 -d $(CHECKS)/clock_stop_fault < tests/faults/clk_en_held.patch
	RTL_DIR=$(CHECKS)/clock_stop_fault/rtl WORK_DIR=$(CHECKS)/clock_stop_fault/rtl_run sh tests/clock_stop.sh rtl \
	  > $(CHECKS)/clock_stop_fault/result.txt 2>&1; grep -E "^(FAIL|CLOCK_STOP)" $(CHECKS)/clock_stop_fault/result.txt; \
	  grep -q "^CLOCK_STOP FAIL rtl$$" $(CHECKS)/clock_stop_fault/result.txt && \
	  grep -Eq "gated clock made [1-9][0-9]* edges while stopped" $(CHECKS)/clock_stop_fault/result.txt
	CHANNEL_NETLIST=$(CHECKS)/clock_stop_fault/missing.v WORK_DIR=$(CHECKS)/clock_stop_fault/netlist_run \
	  sh tests/clock_stop.sh netlist > $(CHECKS)/clock_stop_fault/missing.txt 2>&1; cat $(CHECKS)/clock_stop_fault/missing.txt; \
	  grep -q "^CLOCK_STOP FAIL netlist$$" $(CHECKS)/clock_stop_fault/missing.txt

test-reset-release-fault: $(addprefix reset-release-fault-,$(RESET_FAULTS))
	CHANNEL_NETLIST=$(CHECKS)/reset_release_fault/missing.v WORK_DIR=$(CHECKS)/reset_release_fault/netlist_run \
	  sh tests/reset_release.sh netlist > $(CHECKS)/reset_release_fault/missing.txt 2>&1; cat $(CHECKS)/reset_release_fault/missing.txt; \
	  grep -q "^RESET_RELEASE FAIL netlist$$" $(CHECKS)/reset_release_fault/missing.txt

# The line that each reset fault must produce
reset-release-fault-control_reset_late: EXPECTED = controller rose 1 times, on edge 3 of ch_clk
reset-release-fault-reset_bypass_removed: EXPECTED = test mode, .* is 0 with its pin at 1

$(addprefix reset-release-fault-,$(RESET_FAULTS)): reset-release-fault-%:
	@rm -rf $(CHECKS)/reset_release_fault/$*
	@mkdir -p $(CHECKS)/reset_release_fault/$*
	cp -r rtl $(CHECKS)/reset_release_fault/$*/rtl
	patch -s -p1 -d $(CHECKS)/reset_release_fault/$* < tests/faults/$*.patch
	RTL_DIR=$(CHECKS)/reset_release_fault/$*/rtl WORK_DIR=$(CHECKS)/reset_release_fault/$*/rtl_run sh tests/reset_release.sh rtl \
	  > $(CHECKS)/reset_release_fault/$*/result.txt 2>&1; { grep "^FAIL" $(CHECKS)/reset_release_fault/$*/result.txt | head -n 8; tail -n 1 $(CHECKS)/reset_release_fault/$*/result.txt; }; \
	  grep -q "^RESET_RELEASE FAIL rtl$$" $(CHECKS)/reset_release_fault/$*/result.txt && \
	  grep -Eq "$(EXPECTED)" $(CHECKS)/reset_release_fault/$*/result.txt

# Stricter antenna check of the top's GDS, where wires cross the partitions' edges
.PHONY: check-antenna-top check-antenna-top-fault
check-antenna-top: $(BUILD)/acq_top/final.gds
	sh scripts/antenna_strict.sh $< acq_top $(CHECKS)/antenna_top

# The same check on the top's GDS without its antenna diodes, which must fail
check-antenna-top-fault: $(BUILD)/acq_top/final.gds
	@mkdir -p $(CHECKS)/antenna_top_fault
	klayout -b -rd input=$< -rd output=$(CHECKS)/antenna_top_fault/no_diodes.gds -rd top_cell=acq_top -r tests/faults/strip_diodes.py
	sh scripts/antenna_strict.sh $(CHECKS)/antenna_top_fault/no_diodes.gds acq_top $(CHECKS)/antenna_top_fault \
	  > $(CHECKS)/antenna_top_fault/result.txt; cat $(CHECKS)/antenna_top_fault/result.txt; \
	  grep -Eq '^ANTENNA_STRICT FAIL: [1-9][0-9]* markers$$' $(CHECKS)/antenna_top_fault/result.txt

# STATUS bit 5 at the register file alone, with armed and stopped driven independently
.PHONY: test-status-armed test-status-armed-fault
test-status-armed:
	sh tests/status_armed.sh

# The same test on a copy of the RTL whose bit 5 drops the running term, which must fail
test-status-armed-fault:
	rm -rf $(CHECKS)/status_armed_fault
	mkdir -p $(CHECKS)/status_armed_fault
	cp -r rtl $(CHECKS)/status_armed_fault/rtl
	patch -s -p1 -d $(CHECKS)/status_armed_fault < tests/faults/status_armed_no_running.patch
	RTL_DIR=$(CHECKS)/status_armed_fault/rtl WORK_DIR=$(CHECKS)/status_armed_fault/run sh tests/status_armed.sh \
	  > $(CHECKS)/status_armed_fault/result.txt 2>&1; { grep "^ERROR" $(CHECKS)/status_armed_fault/result.txt | head -n 4; tail -n 1 $(CHECKS)/status_armed_fault/result.txt; }; \
	  grep -q "^STATUS_ARMED FAIL$$" $(CHECKS)/status_armed_fault/result.txt && \
	  grep -q "(armed 1, stopped 1)" $(CHECKS)/status_armed_fault/result.txt

# Hand-off: routed database, DEF, GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the channels'
# insertion delays at the slow and fast corners, measured on the top
# The SDC files are written from each level's routed database, with every port budget's reference pin resolved,
# so that they read without the sign-off installation
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-check handoff-check-fault
handoff: $(BUILD)/acq_channel/final.gds $(CHANNEL_VIEWS) $(BUILD)/acq_top/final.gds $(TOP_VIEWS) flow/lib/handoff_sdc.tcl
	rm -rf $(HANDOFF)
	for block in acq_channel acq_top; do \
	  source=$(BUILD)/$$block; \
	  mkdir -p $(HANDOFF)/$$block; \
	  cp $$source/final.odb $$source/final.def $$source/final.gds $$source/final.v $$source/final_slow.spef \
	    $$source/final_typ.spef $$source/final_fast.spef $(HANDOFF)/$$block/ || exit 1; \
	  cp $$source/views/$$block.lef $$source/views/$${block}_slow.lib \
	    $$source/views/$${block}_typ.lib $$source/views/$${block}_fast.lib $(HANDOFF)/$$block/ || exit 1; \
	  for mode in func shift; do \
	    BLOCK=$$block OUT_DIR=$(CURDIR)/$$source MODE=$$mode SDC_OUT=$(CURDIR)/$(HANDOFF)/$$block/$$block.$$mode.sdc \
	      $(OPENROAD) -log $$source/logs/handoff_sdc_$$mode.log flow/lib/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	{ CORNER=slow $(MAKE) --no-print-directory check-clocks && CORNER=fast $(MAKE) --no-print-directory check-clocks; } \
	  > $(HANDOFF)/acq_top/insertion_delays.txt || { cat $(HANDOFF)/acq_top/insertion_delays.txt; exit 1; }
	@echo "handoff: wrote $(HANDOFF)"

# Read each hand-off SDC in a plain timing session and compare every port's slack with the sign-off constraints'
handoff-check:
	sh scripts/handoff_sdc_check.sh acq_channel
	sh scripts/handoff_sdc_check.sh acq_top

# The same check on the top's files with the APB budgets read from the clock pin, as a plain reading of the
# sign-off constraints gives them, which must fail
handoff-check-fault:
	rm -rf $(CHECKS)/handoff_fault
	mkdir -p $(CHECKS)/handoff_fault/acq_top
	for mode in func shift; do \
	  sed -E '/apb_p/s/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF)/acq_top/acq_top.$$mode.sdc \
	    > $(CHECKS)/handoff_fault/acq_top/acq_top.$$mode.sdc || exit 1; \
	done
	HANDOFF_DIR=$(CHECKS)/handoff_fault WORK_DIR=$(CHECKS)/handoff_fault/run sh scripts/handoff_sdc_check.sh acq_top \
	  > $(CHECKS)/handoff_fault/result.txt 2>&1; cat $(CHECKS)/handoff_fault/result.txt; \
	  grep -q "^HANDOFF_SDC FAIL acq_top$$" $(CHECKS)/handoff_fault/result.txt && \
	  grep -Eq "^FAIL  acq_top.func.slow: [0-9]+ of [0-9]+ ports differ" $(CHECKS)/handoff_fault/result.txt
