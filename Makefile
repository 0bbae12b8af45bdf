# Celestar-ACQ

NUM_THREADS ?= 4
BUILD := build
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
TIMED = /usr/bin/time -f "%e s, %M kB" -o $(@D)/logs

# The channel's views, which the top's floorplan and the sign-off of both levels read
CHANNEL_VIEWS := $(addprefix $(BUILD)/acq_channel/views/acq_channel,.lef _slow.lib _typ.lib _fast.lib _slow_arrivals.txt)

COMMON_RTL := rtl/common/acq_pkg.sv $(filter-out rtl/common/acq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHANNEL_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL ?= $(CHANNEL_RTL) $(sort $(wildcard rtl/top/*.sv))

export FLOW_DIR := $(CURDIR)/flow
export SCRIPTS_DIR := $(CURDIR)/scripts
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export NUM_THREADS

# A stage that fails must leave no output behind, so that the next run repeats it
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical flow: make BLOCK-STAGE, for BLOCK in acq_channel acq_top

.PHONY: ci-flow flow-acq_channel flow-acq_top early-acq_channel early-acq_top check-floorplan \
	$(foreach block,acq_channel acq_top,$(foreach stage,synth floorplan place,$(block)-$(stage)))

ci-flow: acq_channel-place check-floorplan early-acq_channel

flow-acq_channel: acq_channel-place
flow-acq_top: acq_top-place

acq_channel-synth: $(BUILD)/acq_channel/synth.v
acq_channel-floorplan: $(BUILD)/acq_channel/floorplan.odb
acq_channel-place: $(BUILD)/acq_channel/place.odb
acq_top-synth: $(BUILD)/acq_top/synth.v
acq_top-floorplan: $(BUILD)/acq_top/floorplan.odb
acq_top-place: $(BUILD)/acq_top/place.odb

$(BUILD)/acq_channel/synth.v: RTL_FILES = $(CHANNEL_RTL)
$(BUILD)/acq_channel/synth.v: $(CHANNEL_RTL)
$(BUILD)/acq_top/synth.v: RTL_FILES = $(TOP_RTL)
$(BUILD)/acq_top/synth.v: $(TOP_RTL)
$(BUILD)/acq_top/floorplan.odb: $(CHANNEL_VIEWS)
$(BUILD)/acq_top/place.odb: $(wildcard flow/acq_top/spares.tcl flow/acq_top/groups.tcl)
$(BUILD)/acq_top/place.odb: IMAGE_LEFS = $(CURDIR)/$(BUILD)/acq_channel/views/acq_channel.lef

$(BUILD)/%/synth.v: flow/lib/synth.tcl flow/lib/kit.tcl flow/%/setup.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synth: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) RTL_FILES="$(RTL_FILES)" $(TIMED)/synth.time \
	  $(YOSYS) -l $(@D)/logs/synth.log -c flow/lib/synth.tcl > /dev/null

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/util.tcl \
		flow/lib/kit.tcl flow/%/setup.tcl flow/%/floorplan.tcl flow/%/clock.tcl
	@echo "floorplan: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) $(TIMED)/floorplan.time \
	  $(OPENROAD) -log $(@D)/logs/floorplan.log flow/lib/floorplan.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb flow/lib/place.tcl flow/lib/report.tcl flow/lib/util.tcl scripts/scan_stitch.tcl scripts/layout_image.py \
		flow/%/setup.tcl flow/%/eco.tcl constraints/%.func.sdc constraints/%.shift.sdc
	@echo "place: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) $(TIMED)/place.time \
	  $(OPENROAD) -log $(@D)/logs/place.log flow/lib/place.tcl
	EXTRA_LEFS="$(IMAGE_LEFS)" klayout -zz -rd def_file=$(@D)/place.def -rd image=$(@D)/reports/place.png -r scripts/layout_image.py
	for mode in func shift; do \
	  BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) STAGE=place MODE=$$mode \
	    $(OPENROAD) -log $(@D)/logs/place_$$mode.log flow/lib/report.tcl || exit 1; \
	done

check-floorplan: $(BUILD)/acq_channel/place.odb
	ODB=$(CURDIR)/$< SETUP=$(CURDIR)/flow/acq_channel/setup.tcl $(OPENROAD) -log $(BUILD)/acq_channel/logs/check_floorplan.log scripts/check_floorplan.tcl

early-acq_channel: $(BUILD)/acq_channel/place.odb
	signoff run signoff/acq_channel.toml -j $(NUM_THREADS) --early $< --out $(BUILD)/flow/early_acq_channel

early-acq_top: $(BUILD)/acq_top/synth.v
	signoff run signoff/acq_top.toml -j $(NUM_THREADS) --early $< --out $(BUILD)/flow/early_acq_top

include mk/bench.mk
include flow/backend.mk
include mk/checks.mk
include mk/ci.mk
