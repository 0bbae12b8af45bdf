# Release 1.4: the trigger-output ECO on the routed 1.3 top

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TB_PATCH := $(wildcard eco/tb.patch)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/.patched

# Copy the RTL and the bench and apply the ECO's patches to the copies
$(ECO_SRC)/.patched: eco/rtl.patch $(ECO_TB_PATCH) $(TOP_RTL) tb/acq_model_pkg.sv tb/acq_tb.sv
	@echo "eco sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	$(if $(ECO_TB_PATCH),patch -s -p1 -d $(ECO_SRC) < $(ECO_TB_PATCH))
	touch $@

# Resynthesise the patched RTL with the 1.3 top's script
ECO_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(TOP_RTL))

$(BUILD)/acq_top_eco/synth.v: $(ECO_SRC)/.patched flow/lib/synth.tcl flow/lib/kit.tcl flow/acq_top/setup.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synth: acq_top, patched RTL"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) RTL_FILES="$(ECO_RTL)" $(TIMED)/synth.time \
	  $(YOSYS) -l $(@D)/logs/synth.log -c flow/lib/synth.tcl > /dev/null

# Edit list from the netlists, connections only
ECO_DIR := $(BUILD)/acq_top_eco/eco
ECO_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: eco-edits eco-route acq_top_eco-final acq_top_eco-gds acq_top_eco-wire-diff acq_top_eco-signoff

eco-edits: $(ECO_DIR)/edits.tcl
eco-route: $(ECO_DIR)/eco.odb
acq_top_eco-final: $(BUILD)/acq_top_eco/final.odb
acq_top_eco-gds: $(BUILD)/acq_top_eco/final.gds

# The output pin of the regs group's second mux lies under held Metal2 of u_trigger.external_wait[3], with
# the next cell's output pin beside it on Metal1, so the router finds no legal way out of it
ECO_AVOID := spare_regs_mux2_1

$(ECO_DIR)/edits.tcl: scripts/eco_derive.py scripts/def_wire_diff.py $(BUILD)/acq_top/synth.v $(BUILD)/acq_top_eco/synth.v \
		$(BUILD)/acq_top/final.v $(BUILD)/acq_top/final.def
	@mkdir -p $(@D)
	python3 scripts/eco_derive.py --liberty $(ECO_LIB) --lef $(ECO_LEF) --old-synth $(BUILD)/acq_top/synth.v \
	  --new-synth $(BUILD)/acq_top_eco/synth.v --routed $(BUILD)/acq_top/final.v --def $(BUILD)/acq_top/final.def \
	  --avoid $(ECO_AVOID) --out $@

# Apply the list to a fresh read of the routed 1.3 database
$(ECO_DIR)/edit.odb $(ECO_DIR)/edit.def $(ECO_DIR)/edited_nets.txt $(ECO_DIR)/dont_touch.txt &: $(ECO_DIR)/edits.tcl \
		flow/lib/eco_edit.tcl $(BUILD)/acq_top/final.odb
	@echo "eco: edits"
	START_DB=$(BUILD)/acq_top/final.odb EDITS=$(ECO_DIR)/edits.tcl OUT_DIR=$(ECO_DIR) \
	  $(OPENROAD) -log $(ECO_DIR)/edit.log flow/lib/eco_edit.tcl

# Route the changed nets in a scratch session with every other net held
$(ECO_DIR)/scratch.def $(ECO_DIR)/branches.txt $(ECO_DIR)/routed_nets.txt &: $(ECO_DIR)/edit.def flow/lib/eco_route.py \
		$(BUILD)/acq_channel/views/acq_channel.lef
	@echo "eco: scratch routing"
	cd $(ECO_DIR) && EDITS=edits.tcl IN_DEF=edit.def OUT_DIR=. NUM_THREADS=$(ROUTE_THREADS) \
	  CHANNEL_LEF=$(CURDIR)/$(BUILD)/acq_channel/views/acq_channel.lef \
	  openroad -python -no_splash -exit $(CURDIR)/flow/lib/eco_route.py > route.log 2>&1 \
	  || { tail -n 20 route.log; exit 1; }
	grep "^eco_route:" $(ECO_DIR)/route.log

# Splice the routes into the edited DEF and read it back
$(ECO_DIR)/eco.def: $(ECO_DIR)/scratch.def $(ECO_DIR)/edit.def $(ECO_DIR)/branches.txt scripts/eco_splice.py
	python3 scripts/eco_splice.py --edits $(ECO_DIR)/edits.tcl --edit-def $(ECO_DIR)/edit.def \
	  --scratch-def $(ECO_DIR)/scratch.def --branches $(ECO_DIR)/branches.txt --out $@ --report $(ECO_DIR)/added_wires.txt

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.def $(ECO_DIR)/dont_touch.txt flow/lib/eco_import.tcl
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(BUILD)/acq_top ECO_DIR=$(ECO_DIR) \
	  $(OPENROAD) -log $(ECO_DIR)/import.log flow/lib/eco_import.tcl

# Final database, netlist, parasitics and GDS of the ECO top
$(BUILD)/acq_top_eco/final.odb $(BUILD)/acq_top_eco/final.def $(BUILD)/acq_top_eco/final.v &: $(ECO_DIR)/eco.odb \
		flow/lib/final.tcl flow/lib/corners.tcl
	@echo "final: acq_top, ECO"
	@mkdir -p $(BUILD)/acq_top_eco/reports
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(BUILD)/acq_top_eco ROUTED_DB=$(CURDIR)/$(ECO_DIR)/eco.odb \
	  $(OPENROAD) -log $(BUILD)/acq_top_eco/logs/final.log flow/lib/final.tcl

$(BUILD)/acq_top_eco/final.gds: $(BUILD)/acq_top_eco/final.def $(BUILD)/acq_channel/final.gds \
		$(BUILD)/acq_channel/views/acq_channel.lef flow/lib/gds.py
	@echo "gds: acq_top, ECO"
	$(KLAYOUT) -rd def_file=$< -rd top_cell=acq_top -rd out_file=$@ \
	  -rd block_gds=$(BUILD)/acq_channel/final.gds -rd block_lef=$(BUILD)/acq_channel/views/acq_channel.lef \
	  -r flow/lib/gds.py > $(BUILD)/acq_top_eco/logs/gds.log 2>&1 || { tail -n 5 $(BUILD)/acq_top_eco/logs/gds.log; exit 1; }

# List every net whose wires differ from the 1.3 top and fail on any that the edit list does not name
acq_top_eco-wire-diff: $(BUILD)/acq_top/final.def $(BUILD)/acq_top_eco/final.def
	python3 scripts/def_wire_diff.py $^ --out $(BUILD)/acq_top_eco/reports/wire_diff.txt
	python3 scripts/check_patch_nets.py $(BUILD)/acq_top_eco/reports/wire_diff.txt $(ECO_DIR)/edited_nets.txt

# Sign-off of the ECO top, after the 1.3 top that is its start
acq_top_eco-signoff: $(BUILD)/acq_top_eco/final.gds acq_top-signoff
	signoff run signoff/acq_top-eco.toml $(SIGNOFF_FLAGS)

# Own checks of the ECO top, each on its final netlist, parasitics or database
ECO_CHECKS := $(BUILD)/checks_eco
ECO_TOP := TOP_NETLIST=$(BUILD)/acq_top_eco/final.v

.PHONY: eco-checks eco-nets eco-flat-timing eco-clocks eco-floorplan eco-apb-loop eco-scan-shift eco-clock-stop eco-reset-release

eco-checks: eco-flat-timing eco-clocks eco-floorplan eco-apb-loop eco-nets eco-scan-shift eco-clock-stop eco-reset-release \
	acq_top_eco-wire-diff

eco-flat-timing:
	@mkdir -p $(ECO_CHECKS)/logs
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; echo "flat timing, ECO top: $$run"; \
	  MODE=$$mode CORNER=$$corner $(ECO_TOP) TOP_SPEF=$(BUILD)/acq_top_eco/final_$$corner.spef \
	    REPORT_DIR=$(ECO_CHECKS)/flat_timing $(STA) scripts/flat_timing.tcl > $(ECO_CHECKS)/logs/flat_timing_$$run.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|flat_timing|  )" $(ECO_CHECKS)/logs/flat_timing_$$run.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

eco-clocks:
	@mkdir -p $(ECO_CHECKS)/logs
	@for corner in slow fast; do \
	  echo "clock report, ECO top: $$corner"; \
	  CORNER=$$corner $(ECO_TOP) TOP_SPEF=$(BUILD)/acq_top_eco/final_$$corner.spef REPORT_DIR=$(ECO_CHECKS)/clocks \
	    $(STA) scripts/clock_report.tcl > $(ECO_CHECKS)/logs/clock_report_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|clock_report|ch_clk|disp_clk|apb_clk|clock|Clock)" $(ECO_CHECKS)/logs/clock_report_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

eco-floorplan:
	@mkdir -p $(ECO_CHECKS)/logs
	ODB=$(BUILD)/acq_top_eco/final.odb SETUP=flow/acq_top/setup.tcl \
	  $(OPENROAD) -log $(ECO_CHECKS)/logs/check_top_floorplan.log scripts/check_top_floorplan.tcl

# Every APB endpoint group at 1.0 ns or more on the extraction, and the slack of every prdata bit listed
eco-apb-loop:
	@mkdir -p $(ECO_CHECKS)/logs
	OUT_DIR=$(CURDIR)/$(BUILD)/acq_top_eco STAGE=final SPEF=$(CURDIR)/$(BUILD)/acq_top_eco/final_slow.spef LOOP_TARGET=1.0 \
	  SLACK_LIST=$(CURDIR)/$(ECO_CHECKS)/apb_loop_slack.txt \
	  $(OPENROAD) -log $(ECO_CHECKS)/logs/apb_loop.log scripts/apb_loop.tcl

# Slew, load and fanout of every tapped, rerouted and new net, and the new flop's checks, at both corners
eco-nets:
	@mkdir -p $(ECO_CHECKS)/logs
	@for corner in slow fast; do \
	  echo "eco nets: $$corner"; \
	  CORNER=$$corner $(ECO_TOP) TOP_SPEF=$(BUILD)/acq_top_eco/final_$$corner.spef EDITS=$(ECO_DIR)/edits.tcl \
	    $(STA) scripts/eco_nets.tcl > $(ECO_CHECKS)/logs/eco_nets_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^net  /,$$p' $(ECO_CHECKS)/logs/eco_nets_$$corner.log; grep "^FAIL" $(ECO_CHECKS)/logs/eco_nets_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

eco-scan-shift:
	$(ECO_TOP) sh tests/scan_shift.sh

eco-clock-stop:
	$(ECO_TOP) sh tests/clock_stop.sh netlist

eco-reset-release:
	$(ECO_TOP) sh tests/reset_release.sh netlist

# Views of the ECO top for the hand-off, one corner a session
ECO_VIEWS := $(addprefix $(BUILD)/acq_top_eco/views/acq_top,.lef _slow.lib _typ.lib _fast.lib)
$(ECO_VIEWS) &: $(BUILD)/acq_top_eco/final.odb flow/lib/views.tcl constraints/acq_top.func.sdc $(CHANNEL_VIEWS)
	@mkdir -p $(BUILD)/acq_top_eco/views
	for corner in slow typ fast; do \
	  echo "views: acq_top, ECO, $$corner"; \
	  BLOCK=acq_top OUT_DIR=$(CURDIR)/$(BUILD)/acq_top_eco CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD)/acq_top_eco/logs/views_$$corner.log flow/lib/views.tcl || exit 1; \
	done

# The ECO's bench cases, each seen failing on a planted fault of the patched RTL
.PHONY: test-eco-cases
test-eco-cases: eco-sources
	sh tests/eco_cases.sh
