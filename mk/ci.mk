# Continuous integration and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff-ci
SIGNOFF_CORES ?= 8

.PHONY: ci ci-function-channel ci-function-top test-stall-reset test-x-after-reset test-split-counter test-latency test-def-wire-diff pictures signoff

# Run the checks that every landing must pass, each stage counted
ci:
	@sh scripts/ci.sh

# Judge the RTL, the bench, its coverage and the mutants at both levels
ci-function-channel: bench-sources
	signoff run signoff/acq_channel.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_channel

ci-function-top: bench-sources
	signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/acq_top

# Run the project's own tests
test-x-after-reset:
	sh tests/x_after_reset.sh

test-split-counter:
	sh tests/split_counter.sh

test-latency:
	sh tests/latency.sh

test-def-wire-diff:
	bash tests/def_wire_diff.sh

test-stall-reset:
	sh tests/stall_reset.sh

# Draw the committed layout pictures
pictures: $(BUILD)/acq_channel/place.odb $(BUILD)/acq_channel/final.def $(BUILD)/acq_top/final.def
	klayout -zz -rd def_file=$(BUILD)/acq_channel/place.def -rd image=doc/images/acq_channel_placed.png -rd size=600 -r scripts/layout_image.py
	klayout -zz -rd def_file=$(BUILD)/acq_channel/final.def -rd image=doc/images/acq_channel_routed.png -rd size=600 -r scripts/layout_image.py
	EXTRA_LEFS=$(CURDIR)/$(BUILD)/acq_channel/views/acq_channel.lef \
	  klayout -zz -rd def_file=$(BUILD)/acq_top/final.def -rd image=doc/images/acq_top_routed.png -rd size=1000 -r scripts/layout_image.py

# Build both levels to GDS and sign off each, the channel first, run the own checks and write the hand-off
signoff: acq_channel-signoff acq_top-signoff
	$(MAKE) acq_top-wire-diff
	$(MAKE) checks test-x-after-reset test-split-counter test-latency test-status-armed test-status-armed-fault test-stall-reset
	$(MAKE) handoff
	$(MAKE) handoff-check handoff-check-fault
