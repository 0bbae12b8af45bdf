# Flat timing, clock trees, top floorplan and scan shift checks

STA := sta -no_init -exit
CHECKS := $(BUILD)/checks
TOP_ODB ?= $(firstword $(wildcard $(BUILD)/acq_top/final.odb) $(BUILD)/acq_top/place.odb)
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: checks check-flat-timing check-clocks check-top-floorplan test-scan-shift $(addprefix flat-timing-,$(FLAT_RUNS))

# Run every check of the assembled block
# Each reads the final results under build/ unless CHANNEL_NETLIST, TOP_NETLIST, CHANNEL_SPEF, TOP_SPEF or
# TOP_ODB name others
checks: check-flat-timing check-clocks check-top-floorplan test-scan-shift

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

# Shift through every scan chain of both levels' netlists
test-scan-shift:
	sh tests/scan_shift.sh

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
