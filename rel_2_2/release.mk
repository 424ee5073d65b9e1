# release 2.2: the whole sign-off of the ECO at both grades, its own checks, the release bars and the CI checks
REL22_SIGNOFF := $(ECO22_SIGNOFF)
REL22_1000_SIGNOFF := $(ECO22_1000_SIGNOFF)
REL22_SWEEP_PERIODS ?= 0.909 1.0

# own checks of 2.2: those of 2.0 on the ECO's netlist and layout, the sweeps of the 2.2 testbench and the
# synchronizers at the rates of the protocols
REL22_OWN_CHECKS += $(REL22_ECO_CHECKS) $(ECO22_LAYOUT_CHECKS) eco22-pointer-latency eco22-xcheck eco22-control-reload \
	rel22-bench-sweep $(REL22_SYNC_CHECKS)
REL22_OWN_CASES += $(ECO22_CASES) $(REL22_SYNC_CASES)

.PHONY: signoff-2.2 release-2.2 rel22-ci rel22-bench-sweep rel22-own-check-cases eco22-pointer-latency eco22-xcheck \
	eco22-control-reload rel22-placement-picture

eco22-pointer-latency eco22-xcheck eco22-control-reload: eco22-sources
	@$(eco22_as_rel20) $(@:eco22-%=rel20-%)

# every test of the 2.2 testbench over SWEEP_SEEDS seeds at both grades, on the 2.2 RTL
rel22-bench-sweep: eco22-sources
	@status=0; \
	for period in $(REL22_SWEEP_PERIODS); do \
		echo "== clk_hs at $$period ns"; \
		$(call rel20_rows,$$period) SWEEP_DESIGN=eco_2_2/design.json SWEEP_RTL_LIST=$(REL22_RTL_LIST) \
			SWEEP_MODEL=$(REL22_MODEL) $(MAKE) --no-print-directory bench-sweep SWEEP_DIR=$(REL22)/bench_$$period \
			SWEEP_BENCH=$(REL22_BENCH) SIMULATE_ROWS=scripts/rows_plusargs.sh || status=1; \
	done; \
	exit $$status

# release 2.2 from a clean checkout. The [frozen] table of 2.2 compares with the 2.0 DEF, which compares with the
# 1.2 one, so every earlier layout is built first; then the ECO, its views at both grades, the whole sign-off of each
# grade, one after the other, and the own checks. Every check runs, and the target fails if any does
signoff-2.2:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds
	$(MAKE) rel20-gds rel20-views rel20-sdf
	$(MAKE) eco22-sources eco22-gds eco22-views eco22-sdf
	status=0; \
	signoff run $(REL22_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(REL22_1000_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REL22_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars of both grades on the layout that make signoff-2.2 built; nothing may be open
release-2.2:
	@$(call require,release,$(ECO22_GDS) $(ECO22_FLOW)/final.def $(ECO22_FINAL_NETLIST) $(REL20_FINAL_DEF))
	status=0; \
	signoff run $(REL22_SIGNOFF) --release || status=1; \
	signoff run $(REL22_1000_SIGNOFF) --release || status=1; \
	exit $$status

# each own check's case must fail its bad input
rel22-own-check-cases:
	@status=0; \
	for check in $(REL22_OWN_CASES); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# the source-only checks of 2.2 in CI: the bench, coverage and mutants under the sign-off command at each grade, the
# proof of the 2.0 RTL against the 1.1 RTL, and the start-cycle sweep with its cases
rel22-ci: eco22-sources
	signoff run $(REL22_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(REL22)/signoff_ci
	signoff run $(REL22_1000_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(REL22)/signoff_ci_1000
	$(MAKE) rel20-rtl-equiv $(REL22_CI_CHECKS)

# the placement of 2.2 without wires: macros, standard cells, the clock tree and its two roots, and the ECO's cells
REL22_PICTURE := $(ECO22_FLOW)/placement.png
REL22_PICTURE_LEFS := $(foreach name,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

rel22-placement-picture:
	@$(call require,$@,$(ECO22_FLOW)/final.def $(ECO22_PATCHED)/reports/eco_changes.txt)
	@roots=$$(sed -n 's#^set clock_roots {\(.*\)}$$#\1#p' flow/settings.tcl | sed 's#/Y\b##g'); \
	[ -n "$$roots" ] || { echo "$@: no clock roots in flow/settings.tcl"; exit 1; }; \
	$(STREAM_CMD) -rd def_file=$(ECO22_FLOW)/final.def -rd changes_file=$(ECO22_PATCHED)/reports/eco_changes.txt \
		-rd lef_list="$(REL22_PICTURE_LEFS)" -rd root_list="$$roots" -rd png_file=$(REL22_PICTURE) -rd width=1000 \
		-r flow/placement_picture.py > $(ECO22_FLOW)/placement_picture.log 2>&1 \
		|| { tail -20 $(ECO22_FLOW)/placement_picture.log; exit 1; }
	@cat $(ECO22_FLOW)/placement_picture.log
