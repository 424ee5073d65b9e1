# release 1.1: the whole sign-off of the ECO'd layout and the project's own checks on it. The 1.0 targets run
# unchanged on the ECO's folders wherever they read only the layout; the simulations of the rate switch and of the
# four-state check take the patched RTL and testbench

ECO_SIGNOFF := signoff/cymbal_rcb_1_1.toml
ECO_OWN_CHECKS ?= eco-clock-check eco-utilization eco-slvt eco-scan-shift eco-pointer-latency eco-rate-switch \
	eco-rate-switch-annotated eco-xcheck eco-views-check eco-lost-clock
ECO_ANNOTATED := $(ECO_OWN)/rate_switch_annotated

# the 1.0 recipes on the ECO's layout, in a folder of their own; its routed database is never rebuilt by them
eco_make = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) OWN=$(ECO_OWN)/layout NETLIST=$(ECO_NETLIST) -o $(ECO_ROUTED)

.PHONY: eco-signoff eco-release eco-picture eco-ci eco-worst-paths eco-clock-check eco-utilization eco-slvt eco-scan-shift eco-pointer-latency \
	eco-rate-switch eco-rate-switch-annotated eco-xcheck eco-views-check eco-lost-clock

eco-clock-check eco-utilization eco-slvt eco-pointer-latency eco-views-check eco-worst-paths:
	@$(eco_make) $(@:eco-%=%)

# the chains are those of 1.0, so the stitching log of the 1.0 placement is the reference
eco-scan-shift:
	@$(eco_make) scan-shift STITCH_LOG=$(STITCH_LOG)

eco-lost-clock: lost-clock lost-clock-netlist

# rtl and routed netlist of 1.1; $(1) test folder, $(2) top, $(3) verdict, $(4) testbench
define eco_simulate_both
@$(call require,$(1),$(ECO_FINAL_NETLIST))
@mkdir -p $(ECO_OWN)/$(1)
@printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\n$(4)\n" > $(ECO_OWN)/$(1)/rtl.f
@{ printf -- "+define+NETLIST\n-f $(ECO_CELL_MODELS)\n"; printf -- "%s\n" $(MACRO_MODELS) $(ECO_FINAL_NETLIST) $(4); } \
	> $(ECO_OWN)/$(1)/netlist.f
@status=0; \
$(SIMULATE) --seed $(SEED) $(ECO_OWN)/$(1)/rtl.log $(2) $(ECO_OWN)/$(1)/rtl.f +seed=$(SEED); \
run=$$?; echo "1.1 rtl, exit $$run:"; $(call verdict,$$run,$(ECO_OWN)/$(1)/rtl.log,$(3)) || status=1; \
$(SIMULATE) --gate --seed $(SEED) $(ECO_OWN)/$(1)/netlist.log $(2) $(ECO_OWN)/$(1)/netlist.f +seed=$(SEED); \
run=$$?; echo "$(ECO_FINAL_NETLIST), exit $$run:"; \
$(call verdict,$$run,$(ECO_OWN)/$(1)/netlist.log,$(3)) || { grep -m5 "^ERROR" $(ECO_OWN)/$(1)/netlist.log; status=1; }; \
exit $$status
endef

eco-rate-switch: $(ECO_SRC)/applied $(ECO_CELL_MODELS)
	$(call eco_simulate_both,rate_switch,rate_switch_tb,RATE SWITCH,$(ECO_SRC)/tests/rate_switch/rate_switch_tb.sv)

eco-xcheck: $(ECO_SRC)/applied $(ECO_CELL_MODELS)
	$(call eco_simulate_both,xcheck,xcheck_tb,XCHECK,$(ECO_SRC)/tests/xcheck/xcheck_tb.sv)

# the routed netlist of 1.1 with the SDF of each corner, as for 1.0
$(ECO_ANNOTATED)/netlist.f: $(ECO_FINAL_NETLIST) scripts/cell_models.sh $(MACRO_MODELS) $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@sh scripts/cell_models.sh $(@D)/cells annotated
	@grep -vE "^ (FILLER|DECAP|TAPCELL)[a-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$" $(ECO_FINAL_NETLIST) \
		| sed -e ':a' -e 's/\(\\[^ .]*\)\./\1_/' -e 'ta' > $(@D)/netlist.v
	@{ cat $(@D)/cells/cells.f; printf "%s\n" $(MACRO_MODELS) $(@D)/netlist.v $(ECO_SRC)/tests/rate_switch/rate_switch_tb.sv; } > $@

eco-rate-switch-annotated: ANNOTATED := $(ECO_ANNOTATED)
eco-rate-switch-annotated: $(ECO_ANNOTATED)/netlist.f $(ECO_SDF_VIEWS)
	@$(call annotated_runs,$(ECO_ANNOTATED),$(CORNERS),$(ECO_VIEWS)/cymbal_rcb_CORNER.sdf); \
	exit $$status

# from a clean checkout: the 1.0 layout, the ECO on it, the hand-off views of 1.1, the whole sign-off of 1.1 and
# the own checks; every check runs, and the target fails if any of them does
eco-signoff:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds eco-views eco-picture
	status=0; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars on the layout that eco-signoff built
eco-release:
	@$(call require,eco-release,$(ECO_GDS) $(ECO_FLOW)/final.def $(ECO_NETLIST))
	signoff run $(ECO_SIGNOFF) --release

# the 1.1 layout with every cell that the ECO added marked, for the run record
$(ECO_FLOW)/eco_marked.png: $(ECO_GDS) flow/eco_picture.py
	$(STREAM_CMD) -rd gds_file=$(ECO_GDS) -rd changes_file=$(ECO_FLOW)/reports/eco_changes.txt -rd units=1000 \
		-rd png_file=$@ -rd width=1200 -r flow/eco_picture.py > $(ECO_FLOW)/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/eco_picture.log; exit 1; }

eco-picture: $(ECO_FLOW)/eco_marked.png

# the source-only checks of 1.1 in CI: its bench, coverage and mutants under the sign-off command, and the
# lost-clock cases on the patched RTL
eco-ci: $(ECO_SRC)/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO)/signoff_ci
	$(MAKE) lost-clock
