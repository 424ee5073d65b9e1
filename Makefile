include tools/tools.mk

FLOW := build/flow
MODES := func_hs func_ls scan_shift

# package first, then the rest of the RTL
RTL_PACKAGE := rtl/rcb_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl flow/checks.tcl $(LAYOUT_STEPS_HOOK)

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
OWN_CHECKS ?= clock-check utilization slvt scan-shift pointer-latency rate-switch rate-switch-annotated xcheck views-check

export FLOW_DIR := $(FLOW)
export FLOW_NETLIST := $(NETLIST)

# a stage is redone when the content of its inputs changes; the sum file changes only then, and is taken
# after the stage below has been brought up to date
content_sum = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place reports picture ci-flow equiv early check-floorplan check-floorplan-case ci clean FORCE \
	cts route eco gds views signoff-1.0 cts-reports route-reports \
	clock-check utilization slvt scan-shift pointer-latency rate-switch xcheck \
	clock-check-case utilization-case slvt-case scan-shift-case pointer-latency-case rate-switch-case xcheck-case \
	own-check-cases worst-paths release-1.0

all: ci-flow

$(FLOW)/synth.sum: FORCE
	@$(call content_sum,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(SYNTH_CMD) $(FLOW)/synth constraints/func_hs.sdc $(RTL_FILES) > $(FLOW)/synth/synth.log 2>&1 \
		|| { tail -30 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E "$(SYNTH_RELAXED)" $(FLOW)/synth/synth.log || true

synth: $(NETLIST)

$(FLOW)/floorplan.sum: $(NETLIST) FORCE
	@$(call content_sum,$(NETLIST) $(CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk)

$(FLOORPLAN): $(FLOW)/floorplan.sum
	$(LAYOUT_CMD) -log $(FLOW)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/floorplan.log | tail -20; exit 1; }

floorplan: $(FLOORPLAN)

$(FLOW)/place.sum: $(FLOORPLAN) FORCE
	@$(call content_sum,$(FLOORPLAN) $(CONSTRAINTS) $(FLOW_LIBRARY) flow/place.tcl flow/scan.tcl tools/tools.mk)

$(PLACED): $(FLOW)/place.sum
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

$(FLOW)/cts.sum: $(PLACED) FORCE
	@$(call content_sum,$(PLACED) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/cts.tcl tools/tools.mk)

$(CTS): $(FLOW)/cts.sum
	timeout $(CTS_LIMIT) $(LAYOUT_CMD) -log $(FLOW)/cts.log flow/cts.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(FLOW)/cts.log | tail -20; exit 1; }

cts: $(CTS)

$(FLOW)/route.sum: $(CTS) FORCE
	@$(call content_sum,$(CTS) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/route.tcl tools/tools.mk)

$(ROUTED): $(FLOW)/route.sum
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
corner_views = $(VIEWS)/cymbal_rcb_$(1).lib $(VIEWS)/cymbal_rcb_$(1).spef \
	$(foreach mode,$(MODES),$(VIEWS)/cymbal_rcb_$(mode)_$(1).lib)

define corner_rule
$(call corner_views,$(1)) &: $(ROUTED) flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	FLOW_CORNERS=$(1) $(LAYOUT_CMD) -log $(VIEWS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(VIEWS)/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(CORNERS),$(eval $(call corner_rule,$(corner))))

# abstract, netlist, constraints of every mode and the pin order
BLOCK_VIEWS := $(VIEWS)/cymbal_rcb.lef $(VIEWS)/cymbal_rcb.v $(VIEWS)/cymbal_rcb_pins.txt \
	$(foreach mode,$(MODES),$(VIEWS)/cymbal_rcb_$(mode).sdc)

$(BLOCK_VIEWS) &: $(ROUTED) flow/views.tcl flow/pin_order.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	$(LAYOUT_CMD) -log $(VIEWS)/views.log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(VIEWS)/views.log | tail -20; exit 1; }

HANDOFF_VIEWS := $(BLOCK_VIEWS) $(foreach corner,$(CORNERS),$(call corner_views,$(corner)))

views: $(HANDOFF_VIEWS) $(FINAL_GDS)

# release 1.0 from a clean checkout to GDS, then the sign-off command and the project's own checks; every check
# runs, and the target fails if any of them does. make signoff builds the newest release (rel_3_2/release.mk)
SIGNOFF_FLAGS ?=

signoff-1.0:
	$(MAKE) gds views
	status=0; \
	signoff run signoff/cymbal_rcb.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars on the layout that make signoff-1.0 built; nothing may be open
release-1.0:
	@$(call require,release,$(FINAL_GDS) $(FINAL_DEF) $(NETLIST))
	signoff run signoff/cymbal_rcb.toml --release

ci-flow: place reports picture check-floorplan

equiv: $(PLACED)
	$(EQUIV_CMD) $(FLOW)/equiv $(FLOW)/place.v $(FLOW)/synth/stages $(RTL_FILES)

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

# the sign-off checks that need only the sources, then the flow through placement
# the benches of releases 1.0 to 2.1 fail the detector run on the faults that 2.2 fixes, so CI keeps only their
# lock and design checks; rel22-unfixed-case shows the 2.1 detector failing the new runs
ci:
	signoff run signoff/cymbal_rcb.toml --only lock,design --out $(FLOW)/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan-case
	$(MAKE) eco-sources lost-clock
	signoff run $(ECO_SIGNOFF) --only lock,design --out $(ECO)/signoff_ci
	$(MAKE) eco12-sources
	signoff run $(ECO12_SIGNOFF) --only lock,design --out $(ECO12)/signoff_ci
	signoff run $(REL20_SIGNOFF) --only lock,design --out $(REL20)/signoff_ci
	signoff run $(REL20_1000_SIGNOFF) --only lock,design --out $(REL20)/signoff_ci_1000
	$(MAKE) rel22-ci
	$(MAKE) rel30-ci
	$(MAKE) rel31-ci
	$(MAKE) rel32-ci

# own checks on the routed block as it stands; none of them runs a flow stage
OWN := build/own
FINAL_DB := $(FLOW)/final.odb
FINAL_DEF := $(FLOW)/final.def
FINAL_NETLIST := $(FLOW)/final.v
STITCH_LOG := $(FLOW)/place.log
CELL_MODELS := $(OWN)/cells/cells.f
MACRO_MODELS := models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v
SEED ?= 1

CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
# the outline is sized for 56%, and one point either side covers the spread of tree and repair buffers
# between runs; further off, the outline is due to be resized
UTILIZATION_RANGE ?= 55.0 57.0
SLVT_LIMIT ?= 28
POINTER_LATENCY_LIMIT ?= 4

# $(1) names the input, $(2) the files it must have
require = for file in $(2); do [ -f $$file ] || { echo "$(1): no $$file"; exit 1; }; done

# a layout script: $(1) log stem, $(2) script, $(3) settings; the report is printed, and the run fails
# on its exit, on a FAIL line or when a FIGURE line is missing
define layout_run
rm -f $(1).rpt; \
$(3) CHECK_REPORT=$(1).rpt timeout $(CHECK_LIMIT) $(CHECK_LAYOUT_CMD) -log $(1).log $(2) > /dev/null 2>&1 || status=1; \
if [ -f $(1).rpt ]; then cat $(1).rpt; else echo "$(2) wrote no report"; status=1; fi; \
grep -q "^FIGURE" $(1).rpt 2>/dev/null || { grep -sE "Error|ERROR" $(1).log | tail -5; status=1; }; \
! grep -q "^FAIL" $(1).rpt 2>/dev/null || status=1
endef

# a simulation passes only on exit 0 with its verdict line: $(1) exit, $(2) log, $(3) verdict
define verdict
{ grep -E "^$(3)" $(2) || { tail -5 $(2); echo "$(2): no verdict"; }; }; [ $(1) -eq 0 ] && grep -q "^$(3) PASS" $(2)
endef

$(CELL_MODELS): scripts/cell_models.sh
	sh scripts/cell_models.sh $(@D)

# gate-level file list: $(1) netlist, $(2) testbench
netlist_list = { printf -- "+define+NETLIST\n-f $(CELL_MODELS)\n"; printf -- "%s\n" $(MACRO_MODELS) $(1) $(2); }
rtl_list = printf -- "-f rtl/files.f\n-f models/files.f\n$(1)\n"

clock-check:
	@$(call require,clock-check,$(FINAL_DB) $(foreach corner,$(CORNERS),$(VIEWS)/cymbal_rcb_$(corner).spef))
	@mkdir -p $(OWN)/clock_check
	@status=0; \
	for mode in func_hs func_ls; do \
		$(call layout_run,$(OWN)/clock_check/$$mode,scripts/clock_check.tcl,CHECK_MODE=$$mode CHECK_DB=$(FINAL_DB) \
			CHECK_VIEWS=$(VIEWS) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)); \
	done; \
	exit $$status

# the skew limit of 10 ps is below the built tree's spread
clock-check-case:
	@if $(MAKE) --no-print-directory clock-check CLOCK_SKEW_LIMIT=10 OWN=$(OWN)/cases > $(OWN)/clock_check_case.out 2>&1; then \
		echo "clock-check passed a skew limit of 10 ps"; exit 1; \
	else \
		grep -E "^FAIL" $(OWN)/clock_check_case.out; \
	fi

utilization slvt:
	@$(call require,$@,$(FINAL_DB))
	@mkdir -p $(OWN)/layout
	@status=0; \
	$(call layout_run,$(OWN)/layout/$@,scripts/layout_figures.tcl,CHECK_LAYOUT=$(FINAL_DB) LAYOUT_CHECKS=$@ \
		UTILIZATION_RANGE="$(UTILIZATION_RANGE)" SLVT_LIMIT=$(SLVT_LIMIT)); \
	exit $$status

# each case edits the routed DEF: decap turned into buffers of the same width, or every logic cell made SLVT
utilization-case slvt-case:
	@$(call require,$@,$(FINAL_DEF))
	@mkdir -p $(OWN)/cases
	@check=$(@:-case=); \
	case $$check in utilization) edit=tests/cases/utilization_decap_as_buffers.sed;; *) edit=tests/cases/slvt_flavour_swap.sed;; esac; \
	def=$(OWN)/cases/$$check.def; \
	sed -f $$edit $(FINAL_DEF) > $$def; \
	if cmp -s $(FINAL_DEF) $$def; then echo "$@: $$edit changed nothing"; exit 1; fi; \
	status=0; \
	{ $(call layout_run,$(OWN)/cases/$$check,scripts/layout_figures.tcl,CHECK_LAYOUT=$$def LAYOUT_CHECKS=$$check \
		UTILIZATION_RANGE="$(UTILIZATION_RANGE)" SLVT_LIMIT=$(SLVT_LIMIT)); } > $(OWN)/cases/$$check.out; \
	if [ $$status -eq 0 ]; then echo "$$check passed $$def"; exit 1; fi; \
	grep -E "^FAIL" $(OWN)/cases/$$check.out || { echo "$$check failed without a FAIL line"; exit 1; }

# chain lengths and polarity from the layout, held against the stitching log, then shifted through the netlist
$(OWN)/scan_shift/chains.txt: $(FINAL_DB) $(STITCH_LOG) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@status=0; \
	$(call layout_run,$(@D)/trace,scripts/scan_chains.tcl,CHECK_DB=$(FINAL_DB) CHAIN_DIR=$(@D) STITCH_LOG=$(STITCH_LOG)); \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

SCAN_NETLIST ?= $(FINAL_NETLIST)

scan-shift: $(OWN)/scan_shift/chains.txt $(CELL_MODELS)
	@$(call require,scan-shift,$(SCAN_NETLIST))
	@$(call netlist_list,$(SCAN_NETLIST),tests/scan_shift/scan_shift_tb.sv) > $(OWN)/scan_shift/netlist.f
	@$(SIMULATE) --gate $(OWN)/scan_shift/netlist.log scan_shift_tb $(OWN)/scan_shift/netlist.f \
		+chains=$(OWN)/scan_shift/chains.txt; \
	status=$$?; \
	sed -n '/^ *chain /,$$p' $(OWN)/scan_shift/netlist.log | grep -v "^SCAN SHIFT"; \
	$(call verdict,$$status,$(OWN)/scan_shift/netlist.log,SCAN SHIFT)

# the chain through the lockup latch reads a constant behind it
scan-shift-case: $(OWN)/scan_shift/chains.txt $(CELL_MODELS)
	@mkdir -p $(OWN)/cases
	@sed -f tests/cases/scan_chain_broken.sed $(FINAL_NETLIST) > $(OWN)/cases/scan_chain_broken.v
	@if cmp -s $(FINAL_NETLIST) $(OWN)/cases/scan_chain_broken.v; then echo "$@: the edit found no lockup latch"; exit 1; fi
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(OWN)/cases/scan_chain_broken.v > $(OWN)/cases/scan_shift.out 2>&1; then \
		echo "scan-shift passed a broken chain"; exit 1; \
	else \
		grep -E "^ERROR: chain .* bits wrong|^SCAN SHIFT FAIL" $(OWN)/cases/scan_shift.out || { cat $(OWN)/cases/scan_shift.out; exit 1; }; \
	fi

pointer-latency:
	@mkdir -p $(OWN)/pointer_latency
	@log=$(OWN)/pointer_latency/datapath.log; \
	$(SIMULATE) --seed $(SEED) $$log rcb_datapath_tb tests/unit/datapath/rcb_datapath_tb.f +seed=$(SEED); \
	status=$$?; \
	cycles=$$(sed -n 's/^FIGURE pointer_latency_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	grep -E "^FIGURE pointer_latency_cycles|^BENCH" $$log; \
	[ $$status -eq 0 ] || { tail -5 $$log; echo "pointer-latency: the testbench ended with $$status"; exit 1; }; \
	[ -n "$$cycles" ] || { echo "pointer-latency: no pointer latency figure"; exit 1; }; \
	grep -q "^BENCH PASS" $$log || { echo "pointer-latency: the testbench failed"; exit 1; }; \
	[ $$cycles -le $(POINTER_LATENCY_LIMIT) ] || { echo "FAIL  pointer latency $$cycles cycles over $(POINTER_LATENCY_LIMIT)"; exit 1; }; \
	echo "PASS  pointer latency $$cycles cycles within $(POINTER_LATENCY_LIMIT)"

# three cycles is one below the detector pipeline
pointer-latency-case:
	@if $(MAKE) --no-print-directory pointer-latency POINTER_LATENCY_LIMIT=3 OWN=$(OWN)/cases > $(OWN)/pointer_latency_case.out 2>&1; then \
		echo "pointer-latency passed a limit of 3 cycles"; exit 1; \
	else \
		grep -E "^FAIL" $(OWN)/pointer_latency_case.out; \
	fi

# rtl and routed netlist; $(1) test, $(2) top, $(3) verdict
define simulate_both
@$(call require,$(1),$(FINAL_NETLIST))
@mkdir -p $(OWN)/$(1)
@$(call rtl_list,tests/$(1)/$(2).sv) > $(OWN)/$(1)/rtl.f
@$(call netlist_list,$(FINAL_NETLIST),tests/$(1)/$(2).sv) > $(OWN)/$(1)/netlist.f
@status=0; \
$(SIMULATE) --seed $(SEED) $(OWN)/$(1)/rtl.log $(2) $(OWN)/$(1)/rtl.f +seed=$(SEED); \
run=$$?; echo "rtl, exit $$run:"; $(call verdict,$$run,$(OWN)/$(1)/rtl.log,$(3)) || status=1; \
$(SIMULATE) --gate --seed $(SEED) $(OWN)/$(1)/netlist.log $(2) $(OWN)/$(1)/netlist.f +seed=$(SEED); \
run=$$?; echo "$(FINAL_NETLIST), exit $$run:"; \
$(call verdict,$$run,$(OWN)/$(1)/netlist.log,$(3)) || { grep -m5 "^ERROR" $(OWN)/$(1)/netlist.log; status=1; }; \
exit $$status
endef

rate-switch: $(CELL_MODELS)
	$(call simulate_both,rate_switch,rate_switch_tb,RATE SWITCH)

xcheck: $(CELL_MODELS)
	$(call simulate_both,xcheck,xcheck_tb,XCHECK)

# two broken rate switches on copies of the RTL, each to fail with its own message
rate-switch-case:
	@mkdir -p $(OWN)/cases
	@status=0; \
	for case in rising_sync:"root (high|low) phase|root glitch" \
			short_window:"high band lost, repeated or of wrong sign|odd .* expected"; do \
		name=$${case%%:*}; pattern=$${case#*:}; dir=$(OWN)/cases/rate_switch_$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
		patch -s -p0 -d $$dir < tests/cases/rate_switch_$$name.patch || { echo "$$name: the patch does not apply"; status=1; continue; }; \
		sed "s#^rtl/#$$dir/rtl/#" rtl/files.f > $$dir/files.f; \
		printf -- "-f $$dir/files.f\n-f models/files.f\ntests/rate_switch/rate_switch_tb.sv\n" > $$dir/sim.f; \
		if $(SIMULATE) --seed $(SEED) $$dir/sim.log rate_switch_tb $$dir/sim.f +seed=$(SEED) +no_power_cycle \
				&& grep -q "^RATE SWITCH PASS" $$dir/sim.log; then \
			echo "$$name passed the rate-switch test"; status=1; \
		elif grep -Eq "$$pattern" $$dir/sim.log; then \
			echo "$$name: $$(grep -Em1 "$$pattern" $$dir/sim.log)"; grep "^RATE SWITCH" $$dir/sim.log; \
		else \
			echo "$$name failed without its message"; tail -5 $$dir/sim.log; status=1; \
		fi; \
	done; \
	exit $$status

# the rate switch on the routed netlist with the delays of each corner, from SDF that the layout tool writes
# from the routed database and parasitics. Both corners run side by side
.PHONY: sdf rate-switch-annotated rate-switch-annotated-case

SDF_VIEWS := $(foreach corner,$(CORNERS),$(VIEWS)/cymbal_rcb_$(corner).sdf)
ANNOTATED := $(OWN)/rate_switch_annotated

# the parasitics come with the Liberty views, whose rule would take the flow through routing again, so they
# are only required here
$(VIEWS)/cymbal_rcb_%.sdf: $(FINAL_DB) flow/sdf.tcl $(FLOW_LIBRARY) $(CONSTRAINTS)
	@$(call require,$@,$(VIEWS)/cymbal_rcb_$*.spef)
	FLOW_CORNERS=$* $(LAYOUT_CMD) -log $(VIEWS)/sdf_$*.log flow/sdf.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(VIEWS)/sdf_$*.log | tail -20; exit 1; }

sdf: $(SDF_VIEWS)

# fill, decap and taps have no pins and are left out, because the simulator finds each annotated instance
# by a search through all instances of the block. It also splits names at dots, so the dots of escaped names
# become underscores, as in its copy of the SDF
$(ANNOTATED)/netlist.f: $(FINAL_NETLIST) scripts/cell_models.sh $(MACRO_MODELS) tests/rate_switch/rate_switch_tb.sv
	@mkdir -p $(@D)
	@sh scripts/cell_models.sh $(@D)/cells annotated
	@grep -vE "^ (FILLER|DECAP|TAPCELL)[a-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$" $(FINAL_NETLIST) \
		| sed -e ':a' -e 's/\(\\[^ .]*\)\./\1_/' -e 'ta' > $(@D)/netlist.v
	@{ cat $(@D)/cells/cells.f; printf "%s\n" $(MACRO_MODELS) $(@D)/netlist.v tests/rate_switch/rate_switch_tb.sv; } > $@

# $(1) folder, $(2) corners, $(3) SDF file with CORNER in place of the corner's name
define annotated_runs
status=0; pids=; \
for corner in $(2); do \
	$(ANNOTATED_SIMULATE) --corner $$corner $(1)/$$corner.log rate_switch_tb $(ANNOTATED)/netlist.f \
		$(subst CORNER,$$corner,$(3)) +seed=$(SEED) & \
	pids="$$pids $$!"; \
done; \
set -- $(2); \
for pid in $$pids; do \
	wait $$pid; run=$$?; log=$(1)/$$1.log; \
	echo "$$1, exit $$run:"; grep -E "^FIGURE|^ANNOTATE|^run time" $$log; \
	$(call verdict,$$run,$$log,RATE SWITCH) || { grep -m5 "^ERROR" $$log; status=1; }; \
	shift; \
done
endef

rate-switch-annotated: $(SDF_VIEWS) $(ANNOTATED)/netlist.f
	@$(call annotated_runs,$(ANNOTATED),$(CORNERS),$(VIEWS)/cymbal_rcb_CORNER.sdf); \
	exit $$status

# the enable of clk_hs reaches the root 600 ps after it leaves its synchronizer, inside the high phase of clk_hs
rate-switch-annotated-case: $(VIEWS)/cymbal_rcb_slow.sdf $(ANNOTATED)/netlist.f
	@mkdir -p $(ANNOTATED)/cases
	@sed -f tests/cases/rate_switch_annotated_late_enable.sed $(VIEWS)/cymbal_rcb_slow.sdf > $(ANNOTATED)/cases/late_enable.sdf
	@if cmp -s $(VIEWS)/cymbal_rcb_slow.sdf $(ANNOTATED)/cases/late_enable.sdf; then \
		echo "$@: the edit found no enable wire at the root"; exit 1; fi
	@$(call annotated_runs,$(ANNOTATED)/cases,slow,$(ANNOTATED)/cases/late_enable.sdf); \
	log=$(ANNOTATED)/cases/slow.log; \
	if [ $$status -eq 0 ]; then \
		echo "rate-switch-annotated passed a late clk_hs enable"; exit 1; \
	elif grep -q "^ANNOTATE FAIL" $$log || ! grep -Eq "root (high|low) phase of" $$log; then \
		echo "the late enable failed without a root phase message"; exit 1; \
	else \
		grep -Em1 "root (high|low) phase of" $$log; \
	fi

# the lo_hop register of the routed netlist loses its asynchronous clear
xcheck-case: $(CELL_MODELS)
	@mkdir -p $(OWN)/cases
	@sed -f tests/cases/xcheck_unreset_lo_hop.sed $(FINAL_NETLIST) > $(OWN)/cases/unreset_lo_hop.v
	@if cmp -s $(FINAL_NETLIST) $(OWN)/cases/unreset_lo_hop.v; then echo "$@: the edit found no lo_hop register"; exit 1; fi
	@$(call netlist_list,$(OWN)/cases/unreset_lo_hop.v,tests/xcheck/xcheck_tb.sv) > $(OWN)/cases/unreset_lo_hop.f
	@log=$(OWN)/cases/unreset_lo_hop.log; \
	if $(SIMULATE) --gate --seed $(SEED) $$log xcheck_tb $(OWN)/cases/unreset_lo_hop.f +seed=$(SEED) \
			&& grep -q "^XCHECK PASS" $$log; then \
		echo "xcheck passed a lo_hop without reset"; exit 1; \
	elif grep -q "lo_hop unknown" $$log; then \
		grep -m1 "lo_hop unknown" $$log; grep "^XCHECK" $$log; \
	else \
		echo "xcheck failed without the lo_hop message"; tail -5 $$log; exit 1; \
	fi

# the written views read back in a session of their own at each corner: the constraints of every mode against the
# project's, the Liberty corners and the pin order
.PHONY: views-check views-check-case

# names that the written constraints must not hold: the sign-off command and the command of each step
VIEWS_TOOL_WORDS := $(sort signoff \
	$(foreach command,SYNTH_CMD LAYOUT_CMD VIEW_CMD STREAM_CMD SIM_CMD,$(firstword $($(command)))))

views-check:
	@$(call require,views-check,$(HANDOFF_VIEWS))
	@mkdir -p $(OWN)/views_check
	@status=0; \
	for corner in $(CORNERS); do \
		$(call layout_run,$(OWN)/views_check/$$corner,scripts/sdc_readback.tcl,FLOW_CORNERS=$$corner CHECK_VIEWS=$(VIEWS) \
			VIEWS_TOOL_WORDS="$(VIEWS_TOOL_WORDS)"); \
	done; \
	exit $$status

# copies of the views with one written SDC edited: a port renamed in func_hs, the pclk clock dropped in func_ls,
# an outside script sourced in scan_shift; each must fail its own line
views-check-case:
	@$(call require,views-check-case,$(HANDOFF_VIEWS))
	@result=0; \
	for case in port_renamed:func_hs:"ports constrained" clock_dropped:func_ls:"clocks" \
			sourced_script:scan_shift:"source a file"; do \
		name=$${case%%:*}; rest=$${case#*:}; mode=$${rest%%:*}; pattern=$${rest#*:}; \
		dir=$(OWN)/cases/views_$$name; sdc=$$dir/cymbal_rcb_$$mode.sdc; \
		rm -rf $$dir && mkdir -p $$dir; \
		for file in $(abspath $(HANDOFF_VIEWS)); do ln -s $$file $$dir/; done; \
		rm $$sdc; sed -f tests/cases/views_$$name.sed $(VIEWS)/cymbal_rcb_$$mode.sdc > $$sdc; \
		if cmp -s $(VIEWS)/cymbal_rcb_$$mode.sdc $$sdc; then \
			echo "$$name: the edit changed nothing"; result=1; continue; \
		fi; \
		status=0; \
		{ $(call layout_run,$$dir/check,scripts/sdc_readback.tcl,FLOW_CORNERS=$(firstword $(CORNERS)) CHECK_VIEWS=$$dir \
			VIEWS_TOOL_WORDS="$(VIEWS_TOOL_WORDS)"); } > $$dir/check.out; \
		if [ $$status -eq 0 ]; then \
			echo "views-check passed $$sdc"; result=1; \
		elif grep -Eq "^FAIL  $$mode .*$$pattern" $$dir/check.out; then \
			echo "$$name:"; grep -E "^FAIL" $$dir/check.out; \
		else \
			echo "$$name failed without its FAIL line"; tail -5 $$dir/check.out; result=1; \
		fi; \
	done; \
	exit $$result

# the five worst setup endpoints of func_hs at the slow corner and hold endpoints at the fast corner, for the
# run record; the paths in full go beside each table
worst-paths:
	@$(call require,worst-paths,$(FINAL_DB) $(foreach corner,$(CORNERS),$(VIEWS)/cymbal_rcb_$(corner).spef))
	@mkdir -p $(OWN)/worst_paths
	@status=0; \
	for run in slow:max fast:min; do \
		corner=$${run%%:*}; delay=$${run#*:}; \
		$(call layout_run,$(OWN)/worst_paths/$$corner,scripts/worst_paths.tcl,FLOW_CORNERS=$$corner PATHS_MODE=func_hs \
			PATHS_DELAY=$$delay PATHS_COUNT=5 CHECK_DB=$(FINAL_DB) CHECK_VIEWS=$(VIEWS)); \
	done; \
	exit $$status

own-check-cases:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check-case"; $(MAKE) --no-print-directory $$check-case || status=1; \
	done; \
	exit $$status

# seed sweep of every bench test, outside ci
SWEEP_SEEDS ?= 50
SWEEP_JOBS ?= 4
SWEEP_LIMIT ?= 300
SWEEP_BENCH ?= tb/cymbal_rcb_tb.sv
SWEEP_DIR ?= build/sweep

.PHONY: bench-sweep bench-sweep-case

bench-sweep:
	@SIMULATE=$(SIMULATE) SIMULATE_ROWS=$(SIMULATE_ROWS) SIM_LIMIT=$(SWEEP_LIMIT) \
		sh scripts/bench_sweep.sh $(SWEEP_DIR) $(SWEEP_BENCH) $(SWEEP_SEEDS) $(SWEEP_JOBS)

# a bench with the tuser check inverted and one that never gives its verdict; every run of each must fail
bench-sweep-case:
	@mkdir -p $(SWEEP_DIR)/cases
	@status=0; \
	for case in inverted_check:"tuser" no_verdict:"no verdict"; do \
		name=$${case%%:*}; pattern=$${case#*:}; dir=$(SWEEP_DIR)/cases/$$name; bench=$$dir.sv; \
		sed -f tests/cases/bench_sweep_$$name.sed $(SWEEP_BENCH) > $$bench; \
		if cmp -s $(SWEEP_BENCH) $$bench; then echo "$$name: the edit changed nothing"; status=1; continue; fi; \
		if $(MAKE) --no-print-directory bench-sweep SWEEP_DIR=$$dir SWEEP_BENCH=$$bench SWEEP_SEEDS=2 > $$dir.out 2>&1; then \
			echo "bench-sweep passed $$bench"; status=1; continue; \
		fi; \
		runs=$$(wc -l < $$dir/results.txt); failed=$$(grep -c " FAIL .*$$pattern" $$dir/results.txt); \
		echo "$$name: $$failed of $$runs runs failed with '$$pattern'"; grep -m1 " FAIL " $$dir/results.txt; \
		[ $$runs -gt 0 ] && [ $$failed -eq $$runs ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(FLOW)/synth $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.sum $(FLOW)/reports $(FLOW)/equiv \
		$(FLOW)/*.gds $(FLOW)/final* $(VIEWS)

# functional ECO: release 1.1 made on the routed database of 1.0
include tools/eco.mk

# eco-rtl copies rtl/ to build/eco/rtl and applies ECO_PATCH; eco-synth synthesizes the copy as synth does;
# eco-route (flow/eco_patch.tcl) brings the new netlist into build/flow/route.odb, which it requires but never
# rebuilds, and writes build/eco/flow/route.odb; eco-gds and eco-views run the 1.0 recipes on that folder.
# Nothing here writes into build/flow.
ECO_PATCH ?= eco/rtl.patch
ECO := build/eco
ECO_FLOW := $(ECO)/flow
ECO_RTL := $(ECO)/rtl
ECO_NETLIST := $(ECO_FLOW)/synth/cymbal_rcb.v
ECO_ROUTED := $(ECO_FLOW)/route.odb
ECO_GDS := $(ECO_FLOW)/final.gds
ECO_VIEWS := $(ECO_FLOW)/views
ECO_LIMIT := 7200
ECO_FINAL_DB := $(ECO_FLOW)/final.odb
ECO_FINAL_NETLIST := $(ECO_FLOW)/final.v
eco_views = $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(1))
ECO_BLOCK_VIEWS := $(call eco_views,$(BLOCK_VIEWS))
ECO_HANDOFF_VIEWS := $(call eco_views,$(HANDOFF_VIEWS))
ECO_SDF_VIEWS := $(call eco_views,$(SDF_VIEWS))

# the patched copy's files in the order of RTL_FILES, package first; a file that the patch adds takes its place
# in that order too
eco_rtl_files = $(ECO_RTL)/$(notdir $(RTL_PACKAGE)) \
	$$(LC_ALL=C ls $(ECO_RTL)/*.sv | LC_ALL=C sort | grep -vxF $(ECO_RTL)/$(notdir $(RTL_PACKAGE)))

.PHONY: eco-rtl eco-synth eco-route eco-gds eco-views eco-sdf eco-equiv

# a make that runs the 1.0 targets on the ECO's folder (FLOW=build/eco/flow) takes the 1.0 rules alone
ifneq ($(abspath $(FLOW)),$(abspath $(ECO_FLOW)))

$(ECO)/rtl.sum: FORCE
	@$(call require,eco-rtl,$(ECO_PATCH))
	@$(call content_sum,$(ECO_PATCH) rtl/*)

$(ECO_RTL)/applied: $(ECO)/rtl.sum
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO) && cp -r rtl $(ECO_RTL)
	@level=$$(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $(ECO_PATCH) | head -1); \
	case $$level in rtl/*) level=0;; */rtl/*) level=1;; *) echo "eco-rtl: $(ECO_PATCH) names no rtl/ file"; exit 1;; esac; \
	$(ECO_PATCH_CMD) -p$$level -d $(ECO) < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
		|| { cat $(ECO)/patch.log; echo "eco-rtl: $(ECO_PATCH) does not apply"; rm -rf $(ECO_RTL); exit 1; }
	@cat $(ECO)/patch.log
	@sha256sum $(ECO_PATCH) > $@

eco-rtl: $(ECO_RTL)/applied

$(ECO)/synth.sum: $(ECO_RTL)/applied FORCE
	@$(call content_sum,$(ECO_RTL)/*.sv $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO)/synth.sum
	@mkdir -p $(ECO_FLOW)/synth
	$(SYNTH_CMD) $(ECO_FLOW)/synth constraints/func_hs.sdc $(eco_rtl_files) > $(ECO_FLOW)/synth/synth.log 2>&1 \
		|| { tail -30 $(ECO_FLOW)/synth/synth.log; exit 1; }
	@grep -E "$(SYNTH_RELAXED)" $(ECO_FLOW)/synth/synth.log || true

eco-synth: $(ECO_NETLIST)

# the layout stage reads the routed 1.0 database in place; that database is only required, because a rule
# dependency would let the 1.0 stages run again
$(ECO)/route.sum: $(ECO_NETLIST) FORCE
	@$(call require,eco-route,$(ROUTED))
	@$(call content_sum,$(ROUTED) $(ECO_NETLIST) $(CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) \
		flow/scan.tcl flow/eco_scan.tcl flow/eco_patch.tcl tools/tools.mk tools/eco.mk tools/eco_netlist.tcl)

$(ECO_ROUTED): $(ECO)/route.sum
	@mkdir -p $(ECO_FLOW)/reports
	FLOW_DIR=$(ECO_FLOW) FLOW_NETLIST=$(ECO_NETLIST) ECO_START_DB=$(ROUTED) timeout $(ECO_LIMIT) \
		$(ECO_LAYOUT_CMD) -log $(ECO_FLOW)/route.log flow/eco_patch.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO_FLOW)/route.log | tail -20; rm -f $(ECO_FLOW)/route.def; exit 1; }
	@grep -E "^eco: (cells|nets|clock|new reg|scan links|[0-9]+ routing)" $(ECO_FLOW)/route.log

eco-route: $(ECO_ROUTED)

# the 1.0 recipes of gds, views and sdf, on the ECO's folder: flow/finish.tcl, flow/stream.py, flow/views.tcl and
# flow/sdf.tcl read FLOW_DIR and FLOW_NETLIST, which these targets and their inputs export
$(ECO_ROUTED) $(ECO_GDS) $(ECO_FLOW)/final.png $(ECO_HANDOFF_VIEWS) $(ECO_SDF_VIEWS): export FLOW_DIR := $(ECO_FLOW)
$(ECO_ROUTED) $(ECO_GDS) $(ECO_FLOW)/final.png $(ECO_HANDOFF_VIEWS) $(ECO_SDF_VIEWS): export FLOW_NETLIST := $(ECO_NETLIST)

$(ECO)/gds.sum: $(ECO_ROUTED) FORCE
	@$(call content_sum,$(ECO_ROUTED) $(FLOW_LIBRARY) flow/finish.tcl flow/stream.py tools/tools.mk)

$(ECO_GDS): $(ECO)/gds.sum
	$(LAYOUT_CMD) -log $(ECO_FLOW)/finish.log flow/finish.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO_FLOW)/finish.log | tail -20; exit 1; }
	$(STREAM_CMD) -rd def_file=$(ECO_FLOW)/final.def -rd gds_file=$(ECO_GDS) -r flow/stream.py > $(ECO_FLOW)/stream.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/stream.log; exit 1; }

$(ECO_FLOW)/final.png: $(ECO_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final $(VIEW_CMD) flow/picture.tcl > $(ECO_FLOW)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/final_picture.log; exit 1; }

eco-gds: $(ECO_GDS) $(ECO_FLOW)/final.png

# the views come after the final database, as in make gds views, since the project's checks want the parasitics
# newer than final.odb
$(ECO)/views.sum: $(ECO_ROUTED) FORCE | $(ECO_GDS)
	@$(call content_sum,$(ECO_ROUTED) $(FLOW_LIBRARY) $(CONSTRAINTS) flow/views.tcl flow/pin_order.tcl tools/tools.mk)

define eco_corner_rule
$(call eco_views,$(call corner_views,$(1))) &: $(ECO)/views.sum
	@mkdir -p $(ECO_VIEWS)
	FLOW_CORNERS=$(1) $(LAYOUT_CMD) -log $(ECO_VIEWS)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO_VIEWS)/views_$(1).log | tail -20; exit 1; }
endef

$(foreach corner,$(CORNERS),$(eval $(call eco_corner_rule,$(corner))))

$(ECO_BLOCK_VIEWS) &: $(ECO)/views.sum
	@mkdir -p $(ECO_VIEWS)
	$(LAYOUT_CMD) -log $(ECO_VIEWS)/views.log flow/views.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO_VIEWS)/views.log | tail -20; exit 1; }

eco-views: $(ECO_GDS) $(ECO_HANDOFF_VIEWS)

$(ECO)/sdf.sum: $(ECO_GDS) $(ECO_HANDOFF_VIEWS) FORCE
	@$(call content_sum,$(ECO_FINAL_DB) $(call eco_views,$(foreach corner,$(CORNERS),$(VIEWS)/cymbal_rcb_$(corner).spef)) \
		$(FLOW_LIBRARY) $(CONSTRAINTS) flow/sdf.tcl tools/tools.mk)

$(ECO_VIEWS)/cymbal_rcb_%.sdf: $(ECO)/sdf.sum
	FLOW_CORNERS=$* $(LAYOUT_CMD) -log $(ECO_VIEWS)/sdf_$*.log flow/sdf.tcl > /dev/null 2>&1 \
		|| { grep -E "Error|ERROR" $(ECO_VIEWS)/sdf_$*.log | tail -20; exit 1; }

eco-sdf: $(ECO_SDF_VIEWS)

# the netlist written from the ECO's database, fill and taps left out, proved equal to the patched RTL with scan
# held off, as make equiv does for 1.0
eco-equiv: $(ECO_GDS)
	@mkdir -p $(ECO)/equiv_in
	@grep -vE "^ *(FILLER|DECAP|TAPCELL)[a-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$" $(ECO_FINAL_NETLIST) > $(ECO)/equiv_in/final.v
	$(EQUIV_CMD) $(ECO)/equiv $(ECO)/equiv_in/final.v $(ECO_FLOW)/synth/stages $(eco_rtl_files)

endif

# tests, sign-off and own checks of release 1.1
include eco/tests.mk
include eco/signoff.mk

# scan ECO: release 1.2 made on the routed database of 1.1
include eco_1_2/flow.mk
include eco_1_2/bench.mk
include eco_1_2/signoff.mk
include eco_1_2/capture.mk
include eco_1_2/entry.mk

# release 2.0: the 1.1 GHz grade, a new layout of the 1.1 RTL
include rel_2_0/flow.mk
include rel_2_0/release.mk
include rel_2_0/signoff.mk
include rel_2_0/tests.mk
include rel_2_0/equiv.mk

# release 2.1: the 2.0 layout signed off again with the testbench's update aim corrected
include rel_2_1/bench.mk
include rel_2_1/sync.mk

# release 2.2: the detector around a start cycle fixed by a functional ECO on the routed database of 2.0, signed
# off at both grades of 2.0
include eco_2_2/flow.mk
include eco_2_2/signoff.mk
include rel_2_2/bench.mk
include rel_2_2/sync.mk
include rel_2_2/release.mk

# release 3.0: power recovery, the register banks of 2.2 clock gated and laid out anew on the 2.2 floorplan
include rel_3_0/flow.mk
include rel_3_0/power.mk
include rel_3_0/gates.mk
include rel_3_0/equiv.mk
include rel_3_0/signoff.mk
include rel_3_0/release.mk

# release 3.1
include rel_3_1/flow.mk
include rel_3_1/equiv.mk
include rel_3_1/signoff.mk
include rel_3_1/release.mk

# release 3.2
include rel_3_2/flow.mk
include rel_3_2/signoff.mk
include rel_3_2/release.mk
