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

export FLOW_DIR := $(FLOW)
export FLOW_NETLIST := $(NETLIST)

# a stage is redone when the content of its inputs changes; the sum file changes only then
content_sum = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: all synth floorplan place reports picture ci-flow equiv early check-floorplan check-floorplan-case ci clean FORCE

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
	rm -rf $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.sum $(FLOW)/reports $(FLOW)/equiv
