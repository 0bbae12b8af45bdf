# Continuous integration and sign-off targets

SIGNOFF_OUT := $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-early test-scripts

# Run the checks that every landing must pass
ci: ci-function ci-flow acq_top-synth early-acq_top test-scripts
	@echo "ci: all stages passed"

# Judge the RTL, the bench and the mutants at both levels
ci-function:
	@echo "ci: function checks of acq_channel"
	signoff run signoff/acq_channel.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/acq_channel
	@echo "ci: function checks of acq_top"
	signoff run signoff/acq_top.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/acq_top

# Draw the committed layout pictures
.PHONY: pictures
pictures: $(BUILD)/acq_channel/place.odb
	klayout -zz -rd def_file=$(BUILD)/acq_channel/place.def -rd image=doc/images/acq_channel_placed.png -rd size=600 -r scripts/layout_image.py

# Run the project's own tests
test-scripts:
	sh tests/x_after_reset.sh
	sh tests/latency.sh
