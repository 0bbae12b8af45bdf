# Back end: clock tree, routing, final database, GDS and views

ROUTE_THREADS := 8
KLAYOUT := klayout -b

.PHONY: $(foreach block,acq_channel acq_top,$(foreach stage,cts grt route patch final gds views signoff,$(block)-$(stage)))

acq_channel-cts: $(BUILD)/acq_channel/cts.odb
acq_channel-grt: $(BUILD)/acq_channel/grt.odb
acq_channel-route: $(BUILD)/acq_channel/route.odb
acq_channel-final: $(BUILD)/acq_channel/final.odb
acq_channel-gds: $(BUILD)/acq_channel/final.gds
acq_channel-views: $(BUILD)/acq_channel/views/acq_channel.lef
acq_top-cts: $(BUILD)/acq_top/cts.odb
acq_top-patch: $(BUILD)/acq_top/patch_2.odb
acq_top-grt: $(BUILD)/acq_top/grt.odb
acq_top-route: $(BUILD)/acq_top/route.odb
acq_top-final: $(BUILD)/acq_top/final.odb
acq_top-gds: $(BUILD)/acq_top/final.gds

# Clock tree and post-tree repair
$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/lib/cts.tcl flow/lib/corners.tcl flow/%/clock.tcl flow/%/eco.tcl constraints/%.func.sdc
	@echo "cts: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) $(OPENROAD) -log $(@D)/logs/cts.log flow/lib/cts.tcl

# Global route, repair on its parasitics, antennas and fill
$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/lib/route.tcl flow/lib/corners.tcl flow/%/clock.tcl flow/%/eco.tcl
	@echo "global route: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) STEP=global $(OPENROAD) -log $(@D)/logs/grt.log flow/lib/route.tcl

$(BUILD)/acq_top/grt.odb: flow/acq_top/trunk_rule.tcl

# Detailed route on a fixed thread count
$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb flow/lib/route.tcl
	@echo "detailed route: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) STEP=detailed NUM_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -log $(@D)/logs/route.log flow/lib/route.tcl

# Patch of the routed top: the repair is found on the extraction in one session and written as an edit list,
# which a second session applies to a fresh read of the routed database, routing only the edited nets
# Extraction rewrites the router's wires in its own session (run r32), and a full reroute moved paths by up to
# 0.58 ns (run r34).
$(BUILD)/acq_top/patch.odb: $(BUILD)/acq_top/route.odb flow/lib/patch_find.tcl flow/lib/patch_apply.tcl flow/lib/corners.tcl \
		flow/acq_top/eco.tcl flow/acq_top/clock.tcl
	@echo "patch: acq_top"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) NUM_THREADS=$(ROUTE_THREADS) PATCH_PASS=1 PATCH_IN=route.odb PATCH_OUT=patch.odb \
	  $(OPENROAD) -log $(@D)/logs/patch_find.log flow/lib/patch_find.tcl
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) NUM_THREADS=$(ROUTE_THREADS) PATCH_PASS=1 PATCH_IN=route.odb PATCH_OUT=patch.odb \
	  $(OPENROAD) -log $(@D)/logs/patch_apply.log flow/lib/patch_apply.tcl

# Second pass: what the first pass's routing left, on the patched block's extraction
$(BUILD)/acq_top/patch_2.odb: $(BUILD)/acq_top/patch.odb
	@echo "patch, second pass: acq_top"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) NUM_THREADS=$(ROUTE_THREADS) PATCH_PASS=2 PATCH_IN=patch.odb PATCH_OUT=patch_2.odb \
	  $(OPENROAD) -log $(@D)/logs/patch_2_find.log flow/lib/patch_find.tcl
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) NUM_THREADS=$(ROUTE_THREADS) PATCH_PASS=2 PATCH_IN=patch.odb PATCH_OUT=patch_2.odb \
	  $(OPENROAD) -log $(@D)/logs/patch_2_apply.log flow/lib/patch_apply.tcl

# List the nets whose wires differ between the detailed route and the final DEF, and check that the patch
# passes routed each of them
$(BUILD)/acq_top/route.def: $(BUILD)/acq_top/route.odb flow/lib/write_def.tcl
	IN=$(CURDIR)/$< OUT=$(CURDIR)/$@ $(OPENROAD) -log $(@D)/logs/route_def.log flow/lib/write_def.tcl

.PHONY: acq_top-wire-diff
acq_top-wire-diff: $(BUILD)/acq_top/route.def $(BUILD)/acq_top/final.def
	python3 scripts/def_wire_diff.py $^ --out $(BUILD)/acq_top/reports/wire_diff.txt
	python3 scripts/check_patch_nets.py $(BUILD)/acq_top/reports/wire_diff.txt \
	  $(BUILD)/acq_top/reports/patch_routed_nets.txt $(BUILD)/acq_top/reports/patch_2_routed_nets.txt

# Final database, DEF, netlist and parasitics
$(BUILD)/acq_top/final.odb $(BUILD)/acq_top/final.def $(BUILD)/acq_top/final.v &: $(BUILD)/acq_top/patch_2.odb flow/lib/final.tcl flow/lib/corners.tcl
	@echo "final: acq_top"
	BLOCK=acq_top OUT_DIR=$(CURDIR)/$(@D) ROUTED_DB=$(CURDIR)/$< $(OPENROAD) -log $(@D)/logs/final.log flow/lib/final.tcl

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/route.odb flow/lib/final.tcl flow/lib/corners.tcl
	@echo "final: $*"
	BLOCK=$* OUT_DIR=$(CURDIR)/$(@D) $(OPENROAD) -log $(@D)/logs/final.log flow/lib/final.tcl

# Stream the GDS from the kit's cell and SRAM layouts
$(BUILD)/acq_channel/final.gds: $(BUILD)/acq_channel/final.def flow/lib/gds.py
	@echo "gds: acq_channel"
	$(KLAYOUT) -rd def_file=$< -rd top_cell=acq_channel -rd out_file=$@ -r flow/lib/gds.py > $(@D)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(@D)/logs/gds.log; exit 1; }

$(BUILD)/acq_top/final.gds: $(BUILD)/acq_top/final.def $(BUILD)/acq_channel/final.gds $(BUILD)/acq_channel/views/acq_channel.lef flow/lib/gds.py
	@echo "gds: acq_top"
	$(KLAYOUT) -rd def_file=$< -rd top_cell=acq_top -rd out_file=$@ \
	  -rd block_gds=$(BUILD)/acq_channel/final.gds -rd block_lef=$(BUILD)/acq_channel/views/acq_channel.lef \
	  -r flow/lib/gds.py > $(@D)/logs/gds.log 2>&1 || { tail -n 5 $(@D)/logs/gds.log; exit 1; }

# Views of the channel, one corner a session
$(CHANNEL_VIEWS) &: $(BUILD)/acq_channel/final.odb flow/lib/views.tcl constraints/acq_channel.func.sdc
	@mkdir -p $(BUILD)/acq_channel/views
	for corner in slow typ fast; do \
	  echo "views: acq_channel $$corner"; \
	  BLOCK=acq_channel OUT_DIR=$(CURDIR)/$(BUILD)/acq_channel CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD)/acq_channel/logs/views_$$corner.log flow/lib/views.tcl || exit 1; \
	done

# Sign-off of each level, the channel first
# SIGNOFF_FLAGS passes further options, such as --record for a run whose figures are to be kept
acq_channel-signoff: $(BUILD)/acq_channel/final.gds $(CHANNEL_VIEWS) bench-sources
	signoff run signoff/acq_channel.toml $(SIGNOFF_FLAGS)

# The top's levels and lvs checks read the partition's report, so the top waits for the partition's run
acq_top-signoff: $(BUILD)/acq_top/final.gds bench-sources acq_channel-signoff
	signoff run signoff/acq_top.toml $(SIGNOFF_FLAGS)

# Views of the top, one corner a session
TOP_VIEWS := $(addprefix $(BUILD)/acq_top/views/acq_top,.lef _slow.lib _typ.lib _fast.lib)
$(TOP_VIEWS) &: $(BUILD)/acq_top/final.odb flow/lib/views.tcl constraints/acq_top.func.sdc $(CHANNEL_VIEWS)
	@mkdir -p $(BUILD)/acq_top/views
	for corner in slow typ fast; do \
	  echo "views: acq_top $$corner"; \
	  BLOCK=acq_top OUT_DIR=$(CURDIR)/$(BUILD)/acq_top CORNER=$$corner \
	    $(OPENROAD) -log $(BUILD)/acq_top/logs/views_$$corner.log flow/lib/views.tcl || exit 1; \
	done

.PHONY: acq_top-views
acq_top-views: $(TOP_VIEWS)
