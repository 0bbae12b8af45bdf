# Continuous integration and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff-ci
SIGNOFF_CORES ?= 8

.PHONY: pictures-eco ci ci-function-channel ci-function-top ci-function-eco test-x-after-reset test-split-counter test-latency test-def-wire-diff pictures signoff

# Run the checks that every landing must pass, each stage counted
ci:
	@sh scripts/ci.sh

# Judge the RTL, the bench, its coverage and the mutants at both levels
ci-function-channel:
	signoff run signoff/acq_channel.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_channel

ci-function-top:
	signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_top

ci-function-eco: eco-sources
	signoff run signoff/acq_top-eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_top_eco

# Run the project's own tests
test-x-after-reset:
	sh tests/x_after_reset.sh

test-split-counter:
	sh tests/split_counter.sh

test-latency:
	sh tests/latency.sh

test-def-wire-diff:
	bash tests/def_wire_diff.sh

# Draw the committed layout pictures
pictures: $(BUILD)/acq_channel/place.odb $(BUILD)/acq_channel/final.def $(BUILD)/acq_top/final.def
	klayout -zz -rd def_file=$(BUILD)/acq_channel/place.def -rd image=doc/images/acq_channel_placed.png -rd size=600 -r scripts/layout_image.py
	klayout -zz -rd def_file=$(BUILD)/acq_channel/final.def -rd image=doc/images/acq_channel_routed.png -rd size=600 -r scripts/layout_image.py
	EXTRA_LEFS=$(CURDIR)/$(BUILD)/acq_channel/views/acq_channel.lef \
	  klayout -zz -rd def_file=$(BUILD)/acq_top/final.def -rd image=doc/images/acq_top_routed.png -rd size=1000 -r scripts/layout_image.py

# Draw the north band of the 1.3 top and the ECO region at its west end
pictures-eco: $(BUILD)/acq_top/final.def $(BUILD)/acq_top_eco/final.def $(ECO_DIR)/edited_nets.txt $(ECO_DIR)/edits.tcl
	EXTRA_LEFS=$(CURDIR)/$(BUILD)/acq_channel/views/acq_channel.lef \
	  klayout -zz -rd band_def=$(BUILD)/acq_top/final.def -rd band_image=doc/images/acq_top_band.png \
	  -rd eco_def=$(BUILD)/acq_top_eco/final.def -rd edited_nets=$(ECO_DIR)/edited_nets.txt -rd edits=$(ECO_DIR)/edits.tcl \
	  -rd eco_image=doc/images/acq_top_eco_region.png -r scripts/eco_images.py

# Build both levels to GDS and sign off each, the channel first, then the ECO top on the 1.3 top, run the
# own checks and write the hand-off
signoff: acq_channel-signoff acq_top-signoff acq_top_eco-signoff
	$(MAKE) acq_top-wire-diff
	$(MAKE) checks test-x-after-reset test-split-counter test-latency test-status-armed test-status-armed-fault
	$(MAKE) eco-checks test-eco-cases
	$(MAKE) handoff
