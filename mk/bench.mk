# Bench sources: the testbench and its model with the release's patches applied, in order

BENCH_SRC := $(BUILD)/bench
BENCH_PATCHES := tb/patches/trig_out_any.patch tb/patches/stall_reset.patch

.PHONY: bench-sources
bench-sources: $(BENCH_SRC)/.patched

# Copy the bench and apply each patch to the copy
$(BENCH_SRC)/.patched: $(BENCH_PATCHES) tb/acq_model_pkg.sv tb/acq_tb.sv
	@echo "bench sources"
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)/tb
	cp tb/acq_model_pkg.sv tb/acq_tb.sv $(BENCH_SRC)/tb/
	for file in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$file || exit 1; done
	touch $@
