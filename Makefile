include tools/tools.mk

FLOW := build/flow
MODES := func_hs func_ls scan_shift

# package first, then the rest of the RTL; stubs stand in only for modules not yet written
RTL_PACKAGE := rtl/rcb_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
STUB_FILES := $(foreach stub,$(sort $(wildcard $(FLOW)/stubs/*.sv)),$(if $(wildcard rtl/$(notdir $(stub))),,$(stub)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl flow/checks.tcl

NETLIST := $(FLOW)/synth/cymbal_rcb.v
FLOORPLAN := $(FLOW)/floorplan.odb
PLACED := $(FLOW)/place.odb
CTS := $(FLOW)/cts.odb
ROUTED := $(FLOW)/route.odb
FINAL_GDS := $(FLOW)/final.gds
VIEWS := $(FLOW)/views
CORNERS := slow fast
TIMING_LIBRARY := flow/timing.tcl

# hard limits in seconds on the long stages
CTS_LIMIT := 3600
ROUTE_LIMIT := 7200

# the project's own sign-off scripts, run after the sign-off command
OWN_CHECKS ?=

export FLOW_DIR := $(FLOW)
export FLOW_NETLIST := $(NETLIST)

# a stage is redone when the content of its inputs changes; the sum file changes only then
content_sum = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: all synth floorplan place reports picture ci-flow equiv early check-floorplan check-floorplan-case ci clean FORCE \
	cts route eco gds views signoff cts-reports route-reports

all: ci-flow

$(FLOW)/synth.sum: FORCE
	@$(call content_sum,$(RTL_FILES) $(STUB_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(SYNTH_CMD) $(FLOW)/synth constraints/func_hs.sdc $(RTL_FILES) $(STUB_FILES) > $(FLOW)/synth/synth.log 2>&1 \
		|| { tail -30 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040" $(FLOW)/synth/synth.log || true

synth: $(NETLIST)

$(FLOW)/floorplan.sum: FORCE
	@$(call content_sum,$(NETLIST) $(CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk)

$(FLOORPLAN): $(FLOW)/floorplan.sum $(NETLIST)
	$(LAYOUT_CMD) -log $(FLOW)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/floorplan.log | tail -20; exit 1; }

floorplan: $(FLOORPLAN)

$(FLOW)/place.sum: FORCE
	@$(call content_sum,$(FLOORPLAN) $(CONSTRAINTS) $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl tools/tools.mk)

$(PLACED): $(FLOW)/place.sum $(FLOORPLAN)
	$(LAYOUT_CMD) -log $(FLOW)/place.log flow/place.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/place.log | tail -20; exit 1; }

place: $(PLACED)

$(FLOW)/reports/place_%.rpt: $(PLACED) flow/report.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	FLOW_MODE=$* FLOW_STAGE=place $(LAYOUT_CMD) -log $(FLOW)/reports/place_$*.log flow/report.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/reports/place_$*.log | tail -20; exit 1; }

reports: $(foreach mode,$(MODES),$(FLOW)/reports/place_$(mode).rpt)

$(FLOW)/place.png: $(PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=place $(VIEW_CMD) flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
		|| { tail -20 $(FLOW)/picture.log; exit 1; }

picture: $(FLOW)/place.png

$(FLOW)/cts.sum: FORCE
	@$(call content_sum,$(PLACED) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/cts.tcl tools/tools.mk)

$(CTS): $(FLOW)/cts.sum $(PLACED)
	timeout $(CTS_LIMIT) $(LAYOUT_CMD) -log $(FLOW)/cts.log flow/cts.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/cts.log | tail -20; exit 1; }

cts: $(CTS)

$(FLOW)/route.sum: FORCE
	@$(call content_sum,$(CTS) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/route.tcl tools/tools.mk)

$(ROUTED): $(FLOW)/route.sum $(CTS)
	timeout $(ROUTE_LIMIT) $(LAYOUT_CMD) -log $(FLOW)/route.log flow/route.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/route.log | tail -20; exit 1; }

route: $(ROUTED)

# a repair round on the routed block, with margins from ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps)
$(FLOW)/eco.odb: $(ROUTED) flow/eco.tcl $(TIMING_LIBRARY)
	timeout $(ROUTE_LIMIT) $(LAYOUT_CMD) -log $(FLOW)/eco.log flow/eco.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/eco.log | tail -20; exit 1; }

eco: $(FLOW)/eco.odb

$(FLOW)/reports/cts_%.rpt: $(CTS) flow/report.tcl $(TIMING_LIBRARY) $(CONSTRAINTS)
	@mkdir -p $(@D)
	FLOW_MODE=$* FLOW_STAGE=cts $(LAYOUT_CMD) -log $(FLOW)/reports/cts_$*.log flow/report.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/reports/cts_$*.log | tail -20; exit 1; }

$(FLOW)/reports/route_%.rpt: $(ROUTED) flow/report.tcl $(TIMING_LIBRARY) $(CONSTRAINTS)
	@mkdir -p $(@D)
	FLOW_MODE=$* FLOW_STAGE=route $(LAYOUT_CMD) -log $(FLOW)/reports/route_$*.log flow/report.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/reports/route_$*.log | tail -20; exit 1; }

cts-reports: $(foreach mode,$(MODES),$(FLOW)/reports/cts_$(mode).rpt)

route-reports: $(foreach mode,$(MODES),$(FLOW)/reports/route_$(mode).rpt)

# final database, DEF, netlists and GDS; the memories have no layout and stay black boxes
$(FINAL_GDS): $(ROUTED) flow/finish.tcl flow/stream.py
	$(LAYOUT_CMD) -log $(FLOW)/finish.log flow/finish.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/finish.log | tail -20; exit 1; }
	$(STREAM_CMD) -rd def_file=$(FLOW)/final.def -rd gds_file=$(FINAL_GDS) -r flow/stream.py > $(FLOW)/stream.log 2>&1 \
		|| { tail -20 $(FLOW)/stream.log; exit 1; }

$(FLOW)/final.png: $(FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final $(VIEW_CMD) flow/picture.tcl > $(FLOW)/final_picture.log 2>&1 \
		|| { tail -20 $(FLOW)/final_picture.log; exit 1; }

gds: $(FINAL_GDS) $(FLOW)/final.png

# hand-off views: one session a corner, so each Liberty file holds its own corner's delays
$(VIEWS)/cymbal_rcb_%.lib: $(ROUTED) flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	FLOW_CORNERS=$* $(LAYOUT_CMD) -log $(VIEWS)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(VIEWS)/views_$*.log | tail -20; exit 1; }

# abstract, netlist, constraints of every mode and the pin order
$(VIEWS)/cymbal_rcb.lef: $(ROUTED) flow/views.tcl flow/pin_order.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(LAYOUT_CMD) -log $(VIEWS)/views.log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(VIEWS)/views.log | tail -20; exit 1; }

views: $(foreach corner,$(CORNERS),$(VIEWS)/cymbal_rcb_$(corner).lib) $(VIEWS)/cymbal_rcb.lef $(FINAL_GDS)

# from a clean checkout to GDS, then the sign-off command and the project's own checks; every check runs,
# and the target fails if any of them does
signoff:
	$(MAKE) gds views
	status=0; \
	signoff run signoff/cymbal_rcb.toml || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

ci-flow: place reports picture check-floorplan

equiv: $(PLACED)
	$(EQUIV_CMD) $(FLOW)/equiv $(FLOW)/place.v $(FLOW)/synth/stages $(RTL_FILES) $(STUB_FILES)

early: $(PLACED)
	signoff run signoff/cymbal_rcb.toml --early $(FLOW)/place.def

check-floorplan: $(PLACED)
	FLOW_STAGE=place $(LAYOUT_CMD) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1 \
		|| { grep -E "FAIL|Error" $(FLOW)/check_floorplan.log | tail -20; exit 1; }
	@grep -E "^(PASS|FAIL)" $(FLOW)/check_floorplan.log

# the check must fail on a macro turned against the plan
check-floorplan-case: $(PLACED)
	@if FLOW_STAGE=place FLOORPLAN_CASE=tests/cases/turned_macro.tcl $(LAYOUT_CMD) \
		-log $(FLOW)/check_floorplan_case.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; \
	else \
		grep -E "^FAIL" $(FLOW)/check_floorplan_case.log; \
	fi

ci:
	signoff run signoff/cymbal_rcb.toml --only lock,design,bench --out $(FLOW)/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan-case

clean:
	rm -rf $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.sum $(FLOW)/reports $(FLOW)/equiv \
		$(FLOW)/*.gds $(FLOW)/final* $(VIEWS)
