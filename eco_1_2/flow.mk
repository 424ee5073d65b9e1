# release 1.2: scan capture and full scan, an ECO on the routed database of 1.1. eco12-route (flow/scan_eco.tcl)
# reads build/eco/flow/route.odb, which it requires but never rebuilds, and writes build/eco_1_2/flow; eco12-gds
# and eco12-sdf run the 1.0 recipes on that folder, and eco12-views the 1.0 views script with the four modes.
# The synthesized netlist is that of 1.1, since 1.2 changes no RTL.
include tools/scan_eco.mk

ECO12 := build/eco_1_2
ECO12_FLOW := $(ECO12)/flow
ECO12_ROUTED := $(ECO12_FLOW)/route.odb
ECO12_GDS := $(ECO12_FLOW)/final.gds
ECO12_FINAL_DB := $(ECO12_FLOW)/final.odb
ECO12_FINAL_NETLIST := $(ECO12_FLOW)/final.v
ECO12_VIEWS := $(ECO12_FLOW)/views
ECO12_STITCH_LOG := $(ECO12_FLOW)/stitch.log
ECO12_MODES := func_hs func_ls scan_shift scan_capture
ECO12_NEW_SCAN_FLOPS := 14

eco12_views = $(subst $(VIEWS)/,$(ECO12_VIEWS)/,$(1))
eco12_corner_views = $(ECO12_VIEWS)/cymbal_rcb_$(1).lib $(ECO12_VIEWS)/cymbal_rcb_$(1).spef \
	$(foreach mode,$(ECO12_MODES),$(ECO12_VIEWS)/cymbal_rcb_$(mode)_$(1).lib)
ECO12_BLOCK_VIEWS := $(ECO12_VIEWS)/cymbal_rcb.lef $(ECO12_VIEWS)/cymbal_rcb.v $(ECO12_VIEWS)/cymbal_rcb_pins.txt \
	$(foreach mode,$(ECO12_MODES),$(ECO12_VIEWS)/cymbal_rcb_$(mode).sdc)
ECO12_HANDOFF_VIEWS := $(ECO12_BLOCK_VIEWS) $(foreach corner,$(CORNERS),$(call eco12_corner_views,$(corner)))
ECO12_SDF_VIEWS := $(foreach corner,$(CORNERS),$(ECO12_VIEWS)/cymbal_rcb_$(corner).sdf)

.PHONY: eco12-route eco12-gds eco12-views eco12-sdf

ifneq ($(abspath $(FLOW)),$(abspath $(ECO12_FLOW)))

$(ECO12)/route.sum: FORCE
	@$(call require,eco12-route,$(ECO_ROUTED))
	@$(call content_sum,$(ECO_ROUTED) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/scan.tcl flow/scan_eco.tcl \
		tools/tools.mk tools/scan_eco.mk $(SCAN_ECO_REPAIR_HOOK) eco_1_2/flow.mk)

$(ECO12_ROUTED): $(ECO12)/route.sum
	@mkdir -p $(ECO12_FLOW)/reports
	FLOW_DIR=$(ECO12_FLOW) FLOW_NETLIST=$(ECO_NETLIST) ECO_START_DB=$(ECO_ROUTED) ECO_REPAIR_HOOK=$(SCAN_ECO_REPAIR_HOOK) \
		ECO_NEW_SCAN_FLOPS=$(ECO12_NEW_SCAN_FLOPS) timeout $(ECO_LIMIT) \
		$(SCAN_ECO_LAYOUT_CMD) -log $(ECO12_FLOW)/route.log flow/scan_eco.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO12_FLOW)/route.log | tail -20; rm -f $(ECO12_FLOW)/route.def; exit 1; }
	@grep -E "^scan eco: (cells|nets|[0-9]+ (chain|routing))|^scan: chain" $(ECO12_FLOW)/route.log

eco12-route: $(ECO12_ROUTED)

$(ECO12_ROUTED) $(ECO12_GDS) $(ECO12_FLOW)/final.png $(ECO12_HANDOFF_VIEWS) $(ECO12_SDF_VIEWS): export FLOW_DIR := $(ECO12_FLOW)
$(ECO12_ROUTED) $(ECO12_GDS) $(ECO12_FLOW)/final.png $(ECO12_HANDOFF_VIEWS) $(ECO12_SDF_VIEWS): export FLOW_NETLIST := $(ECO_NETLIST)

$(ECO12)/gds.sum: $(ECO12_ROUTED) FORCE
	@$(call content_sum,$(ECO12_ROUTED) $(FLOW_LIBRARY) flow/finish.tcl flow/stream.py tools/tools.mk)

$(ECO12_GDS): $(ECO12)/gds.sum
	$(LAYOUT_CMD) -log $(ECO12_FLOW)/finish.log flow/finish.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO12_FLOW)/finish.log | tail -20; exit 1; }
	$(STREAM_CMD) -rd def_file=$(ECO12_FLOW)/final.def -rd gds_file=$(ECO12_GDS) -r flow/stream.py > $(ECO12_FLOW)/stream.log 2>&1 \
		|| { tail -20 $(ECO12_FLOW)/stream.log; exit 1; }

$(ECO12_FLOW)/final.png: $(ECO12_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final $(VIEW_CMD) flow/picture.tcl > $(ECO12_FLOW)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO12_FLOW)/final_picture.log; exit 1; }

eco12-gds: $(ECO12_GDS) $(ECO12_FLOW)/final.png

# the views come after the final database, as in make gds views
$(ECO12)/views.sum: $(ECO12_ROUTED) FORCE | $(ECO12_GDS)
	@$(call content_sum,$(ECO12_ROUTED) $(FLOW_LIBRARY) $(CONSTRAINTS) flow/views.tcl flow/pin_order.tcl flow/with_modes.tcl \
		tools/tools.mk eco_1_2/flow.mk)

define eco12_corner_rule
$(call eco12_corner_views,$(1)) &: $(ECO12)/views.sum
	@mkdir -p $(ECO12_VIEWS)
	FLOW_CORNERS=$(1) RELEASE_MODES="$(ECO12_MODES)" RELEASE_SCRIPT=flow/views.tcl \
		$(LAYOUT_CMD) -log $(ECO12_VIEWS)/views_$(1).log flow/with_modes.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO12_VIEWS)/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(CORNERS),$(eval $(call eco12_corner_rule,$(corner))))

$(ECO12_BLOCK_VIEWS) &: $(ECO12)/views.sum
	@mkdir -p $(ECO12_VIEWS)
	RELEASE_MODES="$(ECO12_MODES)" RELEASE_SCRIPT=flow/views.tcl \
		$(LAYOUT_CMD) -log $(ECO12_VIEWS)/views.log flow/with_modes.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO12_VIEWS)/views.log | tail -20; exit 1; }

eco12-views: $(ECO12_GDS) $(ECO12_HANDOFF_VIEWS)

$(ECO12)/sdf.sum: $(ECO12_GDS) $(ECO12_HANDOFF_VIEWS) FORCE
	@$(call content_sum,$(ECO12_FINAL_DB) $(foreach corner,$(CORNERS),$(ECO12_VIEWS)/cymbal_rcb_$(corner).spef) \
		$(FLOW_LIBRARY) $(CONSTRAINTS) flow/sdf.tcl tools/tools.mk)

$(ECO12_VIEWS)/cymbal_rcb_%.sdf: $(ECO12)/sdf.sum
	FLOW_CORNERS=$* $(LAYOUT_CMD) -log $(ECO12_VIEWS)/sdf_$*.log flow/sdf.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO12_VIEWS)/sdf_$*.log | tail -20; exit 1; }

eco12-sdf: $(ECO12_SDF_VIEWS)

endif
