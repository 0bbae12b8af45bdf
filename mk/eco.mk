# Release 1.1: STATUS armed bits, by ECO on the routed 1.0 top

ECO := $(BUILD)/acq_top_eco
ECO_RTL_DIR := $(BUILD)/eco/rtl
ECO_TB_DIR := $(BUILD)/eco/tb
ECO_PATCHES := eco/status_armed.patch
ECO_TB_PATCHES := $(wildcard eco/tb_*.patch)
ECO_RTL = $(ECO_RTL_DIR)/common/acq_pkg.sv $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(ECO_RTL_DIR)/common/*.sv))) \
	$(sort $(wildcard $(ECO_RTL_DIR)/channel/*.sv)) $(sort $(wildcard $(ECO_RTL_DIR)/top/*.sv))

.PHONY: eco-rtl eco-synth eco-route eco-final eco-gds eco-views eco-signoff eco-checks eco-check-antenna
.PHONY: test-status-armed test-status-armed-fault ci-function-eco

eco-rtl: $(BUILD)/eco/rtl.stamp
eco-synth: $(ECO)/synth.v
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-views: $(ECO)/views/acq_top.lef

# Apply the patches to copies of the released RTL and testbench
$(BUILD)/eco/rtl.stamp: $(ECO_PATCHES) $(ECO_TB_PATCHES) $(COMMON_RTL) $(sort $(wildcard rtl/channel/*.sv rtl/top/*.sv)) tb/acq_tb.sv tb/acq_model_pkg.sv
	rm -rf $(BUILD)/eco/rtl $(BUILD)/eco/tb
	mkdir -p $(BUILD)/eco
	cp -r rtl $(BUILD)/eco/rtl
	cp -r tb $(BUILD)/eco/tb
	for patch in $(ECO_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p0 -d $(BUILD)/eco < $$patch || exit 1; \
	done
	touch $@

# STATUS bit 5 at the register file alone, with armed and stopped driven independently
test-status-armed: $(BUILD)/eco/rtl.stamp
	RTL_DIR=$(ECO_RTL_DIR) WORK_DIR=$(BUILD)/tests/status_armed sh tests/status_armed.sh

# The same test on a copy of the patched RTL whose bit 5 drops the running term, which must fail
test-status-armed-fault: $(BUILD)/eco/rtl.stamp
	rm -rf $(CHECKS)/status_armed_fault
	mkdir -p $(CHECKS)/status_armed_fault
	cp -r $(ECO_RTL_DIR) $(CHECKS)/status_armed_fault/rtl
	patch -s -p1 -d $(CHECKS)/status_armed_fault < tests/faults/status_armed_no_running.patch
	RTL_DIR=$(CHECKS)/status_armed_fault/rtl WORK_DIR=$(CHECKS)/status_armed_fault/run sh tests/status_armed.sh \
	  > $(CHECKS)/status_armed_fault/result.txt 2>&1; { grep "^ERROR" $(CHECKS)/status_armed_fault/result.txt | head -n 4; tail -n 1 $(CHECKS)/status_armed_fault/result.txt; }; \
	  grep -q "^STATUS_ARMED FAIL$$" $(CHECKS)/status_armed_fault/result.txt && \
	  grep -q "(armed 1, stopped 1)" $(CHECKS)/status_armed_fault/result.txt

# Judge the patched RTL, its bench, coverage and mutants, as CI does for the 1.0 levels
ci-function-eco: $(BUILD)/eco/rtl.stamp
	signoff run signoff/acq_top-eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_top-eco

# Synthesize the patched RTL, which equivalence compares with the patched database
$(ECO)/synth.v: $(BUILD)/eco/rtl.stamp flow/lib/synth.tcl flow/lib/kit.tcl flow/acq_top/setup.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synth: acq_top with the ECO"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) RTL_FILES="$(ECO_RTL)" $(TIMED)/synth.time \
	  $(YOSYS) -l $(@D)/logs/synth.log -c flow/lib/synth.tcl > /dev/null

# Patch the routed 1.0 top
$(ECO)/route.odb: $(BUILD)/acq_top/final.odb flow/eco/status_armed.tcl flow/lib/kit.tcl flow/acq_top/setup.tcl flow/acq_top/eco.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "eco: acq_top"
	OUT_DIR=$(CURDIR)/$(@D) START_DB=$(CURDIR)/$< NUM_THREADS=$(ROUTE_THREADS) $(TIMED)/eco.time \
	  $(OPENROAD) -log $(@D)/logs/eco.log flow/eco/status_armed.tcl

# Final database, DEF, netlist and parasitics of the patched top
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/route.odb flow/lib/final.tcl flow/lib/corners.tcl
	@echo "final: acq_top with the ECO"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) ROUTED_DB=$(CURDIR)/$< $(OPENROAD) -log $(@D)/logs/final.log flow/lib/final.tcl

$(ECO)/final.gds: $(ECO)/final.def $(BUILD)/acq_channel/final.gds $(BUILD)/acq_channel/views/acq_channel.lef flow/lib/gds.py
	@echo "gds: acq_top with the ECO"
	$(KLAYOUT) -rd def_file=$< -rd top_cell=acq_top -rd out_file=$@ \
	  -rd block_gds=$(BUILD)/acq_channel/final.gds -rd block_lef=$(BUILD)/acq_channel/views/acq_channel.lef \
	  -r flow/lib/gds.py > $(@D)/logs/gds.log 2>&1 || { tail -n 5 $(@D)/logs/gds.log; exit 1; }

# Views of the patched top, one corner a session
ECO_VIEWS := $(addprefix $(ECO)/views/acq_top,.lef _slow.lib _typ.lib _fast.lib)
$(ECO_VIEWS) &: $(ECO)/final.odb flow/lib/views.tcl constraints/acq_top.func.sdc $(CHANNEL_VIEWS)
	@mkdir -p $(ECO)/views
	for corner in slow typ fast; do \
	  echo "views: acq_top with the ECO, $$corner"; \
	  BLOCK=acq_top OUT_DIR=$(CURDIR)/$(ECO) CORNER=$$corner \
	    $(OPENROAD) -log $(ECO)/logs/views_$$corner.log flow/lib/views.tcl || exit 1; \
	done

# Sign off the patched top
eco-signoff: $(ECO)/final.gds $(ECO)/synth.v
	signoff run signoff/acq_top-eco.toml $(SIGNOFF_FLAGS)

# Run the project's own checks on the patched top
# Each check reads the patched top's netlist, parasitics, database or RTL in place of the 1.0 top's
ECO_CHECKS := $(CHECKS)/eco
eco-checks: $(ECO)/final.odb $(BUILD)/eco/rtl.stamp
	@mkdir -p $(ECO_CHECKS)/logs
	for run in func-slow func-fast shift-slow shift-fast; do \
	  mode=$${run%-*}; corner=$${run#*-}; echo "flat timing with the ECO: $$run"; \
	  MODE=$$mode CORNER=$$corner TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final_$$corner.spef \
	    REPORT_DIR=$(ECO_CHECKS)/flat_timing $(STA) scripts/flat_timing.tcl > $(ECO_CHECKS)/logs/flat_timing_$$run.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|flat_timing|  )" $(ECO_CHECKS)/logs/flat_timing_$$run.log; [ $$status -eq 0 ] || exit 1; \
	done
	for corner in slow fast; do \
	  echo "clock report with the ECO: $$corner"; \
	  CORNER=$$corner TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final_$$corner.spef REPORT_DIR=$(ECO_CHECKS)/clock_report \
	    $(STA) scripts/clock_report.tcl > $(ECO_CHECKS)/logs/clock_report_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|clock_report)" $(ECO_CHECKS)/logs/clock_report_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done
	ODB=$(ECO)/final.odb SETUP=flow/acq_top/setup.tcl $(OPENROAD) -log $(ECO_CHECKS)/logs/check_top_floorplan.log scripts/check_top_floorplan.tcl
	LEVELS=acq_top TOP_NETLIST=$(ECO)/final.v WORK_DIR=$(ECO_CHECKS)/scan_shift sh tests/scan_shift.sh
	RTL_DIR=$(ECO_RTL_DIR) WORK_DIR=$(ECO_CHECKS)/x_after_reset sh tests/x_after_reset.sh
	RTL_DIR=$(ECO_RTL_DIR) WORK_DIR=$(ECO_CHECKS)/clock_stop_rtl sh tests/clock_stop.sh rtl
	TOP_NETLIST=$(ECO)/final.v WORK_DIR=$(ECO_CHECKS)/clock_stop_netlist sh tests/clock_stop.sh netlist
	RTL_DIR=$(ECO_RTL_DIR) WORK_DIR=$(ECO_CHECKS)/reset_release_rtl sh tests/reset_release.sh rtl
	TOP_NETLIST=$(ECO)/final.v WORK_DIR=$(ECO_CHECKS)/reset_release_netlist sh tests/reset_release.sh netlist
	RTL_DIR=$(ECO_RTL_DIR) WORK_DIR=$(ECO_CHECKS)/status_armed sh tests/status_armed.sh
	$(MAKE) --no-print-directory test-status-armed-fault

# Stricter antenna check of the patched top's GDS (scripts/antenna_strict.sh; about 20 minutes, not part of
# make signoff, like check-antenna-top)
eco-check-antenna: $(ECO)/final.gds
	sh scripts/antenna_strict.sh $< acq_top $(ECO_CHECKS)/antenna_top

# Hand-off of release 1.1: the patched top with the 1.0 partition
# Routed database, DEF, GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the channels' insertion
# delays at the slow and fast corners, measured on the patched top
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(BUILD)/acq_channel/final.gds $(CHANNEL_VIEWS) $(ECO)/final.gds $(ECO_VIEWS)
	rm -rf $(HANDOFF)
	for block in acq_channel acq_top; do \
	  source=$(BUILD)/$$block; [ $$block = acq_top ] && source=$(ECO); \
	  mkdir -p $(HANDOFF)/$$block; \
	  cp $$source/final.odb $$source/final.def $$source/final.gds $$source/final.v $$source/final_slow.spef \
	    $$source/final_typ.spef $$source/final_fast.spef $(HANDOFF)/$$block/ || exit 1; \
	  cp $$source/views/$$block.lef $$source/views/$${block}_slow.lib \
	    $$source/views/$${block}_typ.lib $$source/views/$${block}_fast.lib $(HANDOFF)/$$block/ || exit 1; \
	  cp constraints/$$block.func.sdc constraints/$$block.shift.sdc $(HANDOFF)/$$block/ || exit 1; \
	done
	for corner in slow fast; do \
	  CORNER=$$corner TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final_$$corner.spef \
	    $(MAKE) --no-print-directory check-clocks >> $(HANDOFF)/acq_top/insertion_delays.txt || \
	    { cat $(HANDOFF)/acq_top/insertion_delays.txt; exit 1; }; \
	done
	@echo "handoff: wrote $(HANDOFF)"
