# release 2.0: the 1.1 GHz grade. A new layout of the 1.1 RTL through the stages of the 1.0 flow, run by
# flow/grade.tcl with the grade's constraints and the four modes of 1.2, in build/rel_2_0/flow. The same layout is
# also described at the 1.0 GHz grade: its views are written in build/rel_2_0/grade_1000, whose databases are links
# to the 2.0 ones. Nothing here writes into the folders of 1.0, 1.1 or 1.2.
REL20 := build/rel_2_0
REL20_FLOW := $(REL20)/flow
REL20_GRADE := 1100mhz
REL20_MODES := func_hs func_ls scan_shift scan_capture
REL20_NETLIST := $(REL20_FLOW)/synth/cymbal_rcb.v
REL20_ROUTED := $(REL20_FLOW)/route.odb
REL20_FINAL_DB := $(REL20_FLOW)/final.odb
REL20_FINAL_DEF := $(REL20_FLOW)/final.def
REL20_FINAL_NETLIST := $(REL20_FLOW)/final.v
REL20_GDS := $(REL20_FLOW)/final.gds
REL20_VIEWS := $(REL20_FLOW)/views
REL20_STITCH_LOG := $(REL20_FLOW)/place.log
REL20_1000 := $(REL20)/grade_1000
REL20_1000_VIEWS := $(REL20_1000)/views
REL20_LAYOUT_LIMIT := 7200

# the stages read the grade's mode files, constraints/MODE_1100mhz.sdc, which read the rest of constraints/
REL20_CONSTRAINTS := $(CONSTRAINTS) flow/grade.tcl

# views of a folder: $(1) views folder
rel20_corner_views = $(1)/cymbal_rcb_$(2).lib $(1)/cymbal_rcb_$(2).spef \
	$(foreach mode,$(REL20_MODES),$(1)/cymbal_rcb_$(mode)_$(2).lib)
rel20_block_views = $(1)/cymbal_rcb.lef $(1)/cymbal_rcb.v $(1)/cymbal_rcb_pins.txt \
	$(foreach mode,$(REL20_MODES),$(1)/cymbal_rcb_$(mode).sdc)
rel20_handoff_views = $(call rel20_block_views,$(1)) $(foreach corner,$(CORNERS),$(call rel20_corner_views,$(1),$(corner)))
REL20_HANDOFF_VIEWS := $(call rel20_handoff_views,$(REL20_VIEWS))
REL20_1000_HANDOFF_VIEWS := $(call rel20_handoff_views,$(REL20_1000_VIEWS))
REL20_SDF_VIEWS := $(foreach corner,$(CORNERS),$(REL20_VIEWS)/cymbal_rcb_$(corner).sdf)

# a layout script of the released flow at the grade: $(1) script, $(2) log, $(3) more settings
define rel20_layout
FLOW_DIR=$(REL20_FLOW) FLOW_NETLIST=$(REL20_NETLIST) GRADE_MODES="$(REL20_MODES)" GRADE_NAME=$(REL20_GRADE) \
	GRADE_SCRIPT=$(1) $(3) timeout $(REL20_LAYOUT_LIMIT) $(LAYOUT_CMD) -log $(2) flow/grade.tcl > /dev/null 2>&1 \
	|| { grep -E "Error|ERROR" $(2) | tail -20; exit 1; }
endef

.PHONY: rel20-synth rel20-floorplan rel20-place rel20-cts rel20-route rel20-gds rel20-views rel20-sdf rel20-reports

ifneq ($(abspath $(FLOW)),$(abspath $(REL20_FLOW)))

# the 1.1 RTL, patched from rtl/ by the 1.1 recipe, synthesized against the grade's clock
$(REL20)/synth.sum: $(ECO_RTL)/applied FORCE
	@$(call content_sum,$(ECO_RTL)/*.sv $(REL20_CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(REL20_NETLIST): $(REL20)/synth.sum
	@mkdir -p $(REL20_FLOW)/synth
	$(SYNTH_CMD) $(REL20_FLOW)/synth constraints/func_hs_$(REL20_GRADE).sdc $(eco_rtl_files) \
		> $(REL20_FLOW)/synth/synth.log 2>&1 || { tail -30 $(REL20_FLOW)/synth/synth.log; exit 1; }
	@grep -E "$(SYNTH_RELAXED)" $(REL20_FLOW)/synth/synth.log || true

rel20-synth: $(REL20_NETLIST)

# a later layout on these rules may name another script for a stage as REL20_SCRIPT_<stage>, and the files that its
# placement script reads as REL20_PLACE_INPUTS

# each stage is redone when the content of its inputs changes: $(1) stage, $(2) database it reads, $(3) scripts,
# $(4) files that are only required, $(5) more settings
define rel20_stage_rule
$(REL20)/$(1).sum: $(2) FORCE
	@$$(call require,rel20-$(1),$(4))
	@$$(call content_sum,$(2) $(4) $(REL20_CONSTRAINTS) $(FLOW_LIBRARY) $(3) tools/tools.mk)

$(REL20_FLOW)/$(1).odb: $(REL20)/$(1).sum
	$$(call rel20_layout,$$(or $$(REL20_SCRIPT_$(1)),flow/$(1).tcl),$(REL20_FLOW)/$(1).log,$(5))

rel20-$(1): $(REL20_FLOW)/$(1).odb
endef

# the pins of the 1.2 block, from its DEF, which is required here and never rebuilt, and the clock roots fixed beside
# the clock pins
REL20_PIN_DEF := $(ECO12_FLOW)/final.def

$(eval $(call rel20_stage_rule,floorplan,$(REL20_NETLIST),flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/frozen_pins.tcl flow/clock_roots.tcl flow/pdn.tcl flow/scan.tcl,$(REL20_PIN_DEF),\
	GRADE_PIN_HOOK="source flow/frozen_pins.tcl; place_pins_from_def $(REL20_PIN_DEF)" \
	GRADE_SAVE_HOOK="source flow/clock_roots.tcl; fix_clock_roots"))
$(eval $(call rel20_stage_rule,place,$(REL20_FLOW)/floorplan.odb,flow/place.tcl flow/scan.tcl flow/clock_roots.tcl \
	$(REL20_SCRIPT_place) $(REL20_PLACE_INPUTS),,\
	GRADE_SAVE_HOOK="source flow/clock_roots.tcl; free_clock_roots"))
$(eval $(call rel20_stage_rule,cts,$(REL20_FLOW)/place.odb,$(TIMING_LIBRARY) flow/cts.tcl $(REL20_SCRIPT_cts)))
$(eval $(call rel20_stage_rule,route,$(REL20_FLOW)/cts.odb,$(TIMING_LIBRARY) flow/route.tcl))

# timing of a stage in each mode at the grade, for the run records
$(REL20_FLOW)/reports/%.rpt: FORCE
	@mkdir -p $(@D)
	@stage=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2-); \
	$(call rel20_layout,flow/report.tcl,$(REL20_FLOW)/reports/$*.log,FLOW_STAGE=$$stage FLOW_MODE=$$mode)

rel20-reports: $(foreach stage,place cts route,$(foreach mode,$(REL20_MODES),$(REL20_FLOW)/reports/$(stage)_$(mode).rpt))

$(REL20)/gds.sum: $(REL20_ROUTED) FORCE
	@$(call content_sum,$(REL20_ROUTED) $(FLOW_LIBRARY) flow/finish.tcl flow/stream.py tools/tools.mk)

$(REL20_GDS): $(REL20)/gds.sum
	$(call rel20_layout,flow/finish.tcl,$(REL20_FLOW)/finish.log)
	$(STREAM_CMD) -rd def_file=$(REL20_FINAL_DEF) -rd gds_file=$(REL20_GDS) -r flow/stream.py > $(REL20_FLOW)/stream.log 2>&1 \
		|| { tail -20 $(REL20_FLOW)/stream.log; exit 1; }

$(REL20_FLOW)/final.png: $(REL20_GDS) flow/picture.tcl
	FLOW_DIR=$(REL20_FLOW) QT_QPA_PLATFORM=offscreen FLOW_STAGE=final $(VIEW_CMD) flow/picture.tcl \
		> $(REL20_FLOW)/final_picture.log 2>&1 || { tail -20 $(REL20_FLOW)/final_picture.log; exit 1; }

rel20-gds: $(REL20_GDS) $(REL20_FLOW)/final.png

# hand-off views at the grade, one session a corner, after the final database as in make gds views
$(REL20)/views.sum: $(REL20_ROUTED) FORCE | $(REL20_GDS)
	@$(call content_sum,$(REL20_ROUTED) $(REL20_CONSTRAINTS) $(FLOW_LIBRARY) flow/views.tcl flow/pin_order.tcl \
		tools/tools.mk)

define rel20_corner_rule
$(call rel20_corner_views,$(REL20_VIEWS),$(1)) &: $(REL20)/views.sum
	@mkdir -p $(REL20_VIEWS)
	$$(call rel20_layout,flow/views.tcl,$(REL20_VIEWS)/views_$(1).log,FLOW_CORNERS=$(1))
endef

$(foreach corner,$(CORNERS),$(eval $(call rel20_corner_rule,$(corner))))

$(call rel20_block_views,$(REL20_VIEWS)) &: $(REL20)/views.sum
	@mkdir -p $(REL20_VIEWS)
	$(call rel20_layout,flow/views.tcl,$(REL20_VIEWS)/views.log)

# the same layout at the 1.0 GHz grade: the project's constraints with the 1.2 mode list, by flow/with_modes.tcl.
# The folder holds links to the 2.0 databases, since the views script reads and writes beside them
$(REL20)/views_1000.sum: $(REL20_ROUTED) FORCE | $(REL20_GDS)
	@$(call content_sum,$(REL20_ROUTED) $(CONSTRAINTS) $(FLOW_LIBRARY) flow/views.tcl flow/pin_order.tcl \
		flow/with_modes.tcl tools/tools.mk)

$(REL20_1000)/route.odb $(REL20_1000)/final.odb: | $(REL20_GDS)
	@mkdir -p $(REL20_1000)
	@ln -sfn $(abspath $(REL20_FLOW))/$(@F) $@

define rel20_1000_views
FLOW_DIR=$(REL20_1000) FLOW_NETLIST=$(REL20_NETLIST) RELEASE_MODES="$(REL20_MODES)" RELEASE_SCRIPT=flow/views.tcl \
	$(1) $(LAYOUT_CMD) -log $(2) flow/with_modes.tcl > /dev/null 2>&1 || { grep -E "Error|ERROR" $(2) | tail -20; exit 1; }
endef

define rel20_1000_corner_rule
$(call rel20_corner_views,$(REL20_1000_VIEWS),$(1)) &: $(REL20)/views_1000.sum $(REL20_1000)/route.odb
	@mkdir -p $(REL20_1000_VIEWS)
	$$(call rel20_1000_views,FLOW_CORNERS=$(1),$(REL20_1000_VIEWS)/views_$(1).log)
endef

$(foreach corner,$(CORNERS),$(eval $(call rel20_1000_corner_rule,$(corner))))

$(call rel20_block_views,$(REL20_1000_VIEWS)) &: $(REL20)/views_1000.sum $(REL20_1000)/route.odb
	@mkdir -p $(REL20_1000_VIEWS)
	$(call rel20_1000_views,,$(REL20_1000_VIEWS)/views.log)

rel20-views: $(REL20_GDS) $(REL20_HANDOFF_VIEWS) $(REL20_1000_HANDOFF_VIEWS)

# routed delays do not depend on the grade, so both grades' annotated tests read these
$(REL20)/sdf.sum: $(REL20_GDS) $(REL20_HANDOFF_VIEWS) FORCE
	@$(call content_sum,$(REL20_FINAL_DB) $(foreach corner,$(CORNERS),$(REL20_VIEWS)/cymbal_rcb_$(corner).spef) \
		$(FLOW_LIBRARY) $(REL20_CONSTRAINTS) flow/sdf.tcl tools/tools.mk)

$(REL20_VIEWS)/cymbal_rcb_%.sdf: $(REL20)/sdf.sum
	$(call rel20_layout,flow/sdf.tcl,$(REL20_VIEWS)/sdf_$*.log,FLOW_CORNERS=$*)

rel20-sdf: $(REL20_SDF_VIEWS)

endif
