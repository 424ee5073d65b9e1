# release 3.0 checks. The layout is new, so the 2.0 recipes run on the 3.0 folders through rel30_as_rel20, and the
# sweeps and synchronizer checks of 2.2 run on the 3.0 RTL, testbench and database
REL30_SIGNOFF := signoff/cymbal_rcb_3_0.toml
REL30_1000_SIGNOFF := signoff/cymbal_rcb_3_0_1ghz.toml
REL30_OWN := $(REL30)/own
REL30_CHAINS := $(REL30_OWN)/layout/scan_shift
REL30_DESIGN := rel_3_0/design.json
REL30_RTL_LIST := $(REL30_SRC)/rtl.f
REL30_TB := $(REL30_BENCH)/tb/cymbal_rcb_tb.sv
REL30_MODEL := $(REL30_BENCH)/tb/rcb_model_pkg.sv
REL30_SWEEP_PERIODS ?= 0.909 1.0
REL30_CI_CORES ?= $(CHECK_THREADS)

# checks and cases that are the 2.0 recipe unchanged on the 3.0 folders
REL30_AS_REL20_CHECKS := rel30-rate-switch rel30-rate-switch-annotated rel30-lost-clock rel30-scan-shift \
	rel30-scan-entry-exit rel30-utilization rel30-slvt rel30-clock-check rel30-views-check rel30-scan-enable \
	rel30-control-reload
REL30_AS_REL20_CASES := rel30-rate-switch-case rel30-rate-switch-step-case rel30-rate-switch-annotated-case \
	rel30-lost-clock-case rel30-control-reload-case rel30-clock-check-case rel30-utilization-case rel30-slvt-case \
	rel30-scan-shift-case rel30-chain-balance-case rel30-views-check-case rel30-scan-entry-exit-case \
	rel30-scan-enable-case

REL30_OWN_CHECKS += $(REL30_AS_REL20_CHECKS) rel30-capture-test rel30-pointer-latency rel30-xcheck rel30-bench-sweep \
	rel30-aim-sweep rel30-sync-mtbf rel30-sync-intervals
REL30_OWN_CASES += $(REL30_AS_REL20_CASES) rel30-unscanned-case rel30-capture-test-case rel30-pointer-latency-case \
	rel30-bench-sweep-case rel30-aim-sweep-case rel30-window-fault-case rel30-status-case rel30-sync-resolution-case \
	rel30-sync-mtbf-case rel30-sync-intervals-case
REL30_CI_CHECKS += rel30-aim-sweep rel30-aim-sweep-case rel30-window-fault-case rel30-status-case rel30-sync-intervals \
	rel30-sync-intervals-case

.PHONY: rel30-checks rel30-own-check-cases rel30-ci rel30-sync-resolution $(REL30_OWN_CHECKS) $(REL30_OWN_CASES)

$(REL30_AS_REL20_CHECKS) $(REL30_AS_REL20_CASES): rel30-sources
	@$(rel30_as_rel20) $(@:rel30-%=rel20-%)

# the 1.1 recipes of the four-state check and the capture test take the 3.0 copy for ECO_SRC. Their sub-make would
# remake that copy by the 1.1 rule once rtl/ is newer, so -o holds it
rel30_as_rel11 = $(MAKE) --no-print-directory ECO_SRC=$(REL30_SRC) -o $(REL30_SRC)/applied

rel30-xcheck: rel30-sources
	@$(rel30_as_rel11) ECO_OWN=$(REL30_OWN) ECO_FINAL_NETLIST=$(REL30_FINAL_NETLIST) eco-xcheck

# capture with the chains that rel30-scan-shift traced
rel30_capture = $(rel30_as_rel11) CAPTURE_OWN=$(REL30_OWN)/capture CAPTURE_CHAINS_DIR=$(REL30_CHAINS) \
	CAPTURE_UNSCANNED=$(REL20_UNSCANNED)

rel30-capture-test: rel30-sources
	@$(call require,$@,$(REL30_CHAINS)/chains.txt)
	@$(rel30_capture) CAPTURE_NETLIST=$(REL30_FINAL_NETLIST) capture-test

# the D inputs of the destination's armed and busy swapped in the routed netlist
rel30-capture-test-case: rel30-sources
	@$(call require,$@,$(REL30_CHAINS)/chains.txt $(REL30_FINAL_NETLIST))
	@mkdir -p $(REL30_OWN)/capture/cases
	@sed -f tests/cases/capture_swapped_handshake.sed $(REL30_FINAL_NETLIST) > $(REL30_OWN)/capture/cases/swapped_handshake.v
	@if cmp -s $(REL30_FINAL_NETLIST) $(REL30_OWN)/capture/cases/swapped_handshake.v; then \
		echo "$@: the edit found no armed and busy registers"; exit 1; fi
	@out=$(REL30_OWN)/capture/cases/swapped_handshake.out; \
	if $(rel30_capture) CAPTURE_NETLIST=$(REL30_OWN)/capture/cases/swapped_handshake.v \
			CAPTURE_DIR=$(REL30_OWN)/capture/cases/swapped_handshake capture-test > $$out 2>&1; then \
		echo "capture-test passed swapped D inputs of armed and busy"; exit 1; \
	elif grep -q "^CAPTURE FAIL [0-9]* errors" $$out \
			&& grep -Eq "^ERROR: pattern [0-9]+: u_core\.u_command_dst\.(armed|busy) captured" $$out; then \
		grep -Em3 "^ERROR: pattern [0-9]+: u_core\.u_command_dst\.(armed|busy) captured" $$out; \
		grep -E "^FIGURE capture_errors|^CAPTURE" $$out; \
	else \
		echo "capture-test failed without its mismatch message"; tail -5 $$out; exit 1; \
	fi

# a register list that names a synchronizer stage, one of the unscanned flops, must fail against the 3.0 chains
rel30-unscanned-case:
	@$(call require,$@,$(REL30_CHAINS)/chains.txt $(REL30_CHAINS)/order.txt)
	@mkdir -p $(REL30_OWN)/cases
	@if python3 scripts/chain_balance.py --chains $(REL30_CHAINS)/chains.txt --order $(REL30_CHAINS)/order.txt \
			--registers tests/cases/eco22_unscanned_register.txt --count $(scan_chain_count) \
			> $(REL30_OWN)/cases/unscanned_register.out; then \
		echo "the chain check passed tests/cases/eco22_unscanned_register.txt"; exit 1; \
	else \
		grep -E "^FAIL  .*missing" $(REL30_OWN)/cases/unscanned_register.out; \
	fi

# the datapath unit test on the 3.0 RTL. The banks' clock gates give the datapath a scan_en port, which the test's
# implicit connection must find, so the test runs from a copy with the patches of REL30_DATAPATH_PATCHES
REL30_DATAPATH_PATCHES ?= rel_3_0/datapath_tb.patch
REL30_DATAPATH ?= $(REL30_OWN)/pointer_latency

rel30-pointer-latency: rel30-sources
	@$(call require,$@,$(REL30_DATAPATH_PATCHES))
	@rm -rf $(REL30_DATAPATH) && mkdir -p $(REL30_DATAPATH)/src/tests/unit
	@cp -r tests/unit/datapath $(REL30_DATAPATH)/src/tests/unit/
	@for file in $(REL30_DATAPATH_PATCHES); do \
		$(ECO_PATCH_CMD) -p1 -d $(REL30_DATAPATH)/src < $$file >> $(REL30_DATAPATH)/patch.log 2>&1 \
			|| { cat $(REL30_DATAPATH)/patch.log; echo "$@: $$file does not apply"; exit 1; }; \
	done
	@sed -e "s#^rtl/#$(REL30_RTL)/#" -e "s#^tests/#$(REL30_DATAPATH)/src/tests/#" tests/unit/datapath/rcb_datapath_tb.f \
		> $(REL30_DATAPATH)/datapath.f
	@! grep -E "^(rtl|tests)/" $(REL30_DATAPATH)/datapath.f \
		|| { echo "$@: the file list above still names files outside the 3.0 copies"; exit 1; }
	@log=$(REL30_DATAPATH)/datapath.log; \
	$(SIMULATE) --seed $(SEED) $$log rcb_datapath_tb $(REL30_DATAPATH)/datapath.f +seed=$(SEED); \
	status=$$?; \
	cycles=$$(sed -n 's/^FIGURE pointer_latency_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	grep -E "^FIGURE pointer_latency_cycles|^BENCH" $$log; \
	[ $$status -eq 0 ] || { tail -5 $$log; echo "$@: the testbench ended with $$status"; exit 1; }; \
	[ -n "$$cycles" ] || { echo "$@: no pointer latency figure"; exit 1; }; \
	grep -q "^BENCH PASS" $$log || { echo "$@: the testbench failed"; exit 1; }; \
	[ $$cycles -le $(POINTER_LATENCY_LIMIT) ] || { echo "FAIL  pointer latency $$cycles cycles over $(POINTER_LATENCY_LIMIT)"; exit 1; }; \
	echo "PASS  pointer latency $$cycles cycles within $(POINTER_LATENCY_LIMIT)"

# three cycles is one below the detector pipeline
rel30-pointer-latency-case:
	@mkdir -p $(REL30_OWN)/cases
	@if $(MAKE) --no-print-directory rel30-pointer-latency POINTER_LATENCY_LIMIT=3 \
			REL30_DATAPATH=$(REL30_OWN)/cases/pointer_latency > $(REL30_OWN)/cases/pointer_latency.out 2>&1; then \
		echo "rel30-pointer-latency passed a limit of 3 cycles"; exit 1; \
	elif grep -q "^FAIL  pointer latency" $(REL30_OWN)/cases/pointer_latency.out; then \
		grep -E "^FAIL" $(REL30_OWN)/cases/pointer_latency.out; \
	else \
		echo "rel30-pointer-latency failed without its FAIL line"; tail -5 $(REL30_OWN)/cases/pointer_latency.out; exit 1; \
	fi

# bench sweeps
rel30_bench = $(call rel20_rows,$(1)) SWEEP_DESIGN=$(REL30_DESIGN) SWEEP_RTL_LIST=$(REL30_RTL_LIST) \
	SWEEP_MODEL=$(REL30_MODEL) $(MAKE) --no-print-directory SIMULATE_ROWS=scripts/rows_plusargs.sh SWEEP_BENCH=$(REL30_TB)

rel30-bench-sweep: rel30-sources
	@status=0; \
	for period in $(REL30_SWEEP_PERIODS); do \
		echo "== clk_hs at $$period ns"; \
		$(call rel30_bench,$$period) bench-sweep SWEEP_DIR=$(REL30)/bench_$$period || status=1; \
	done; \
	exit $$status

# the bench with its tuser check inverted, and one that never gives its verdict, over two seeds at 0.909 ns
rel30-bench-sweep-case: rel30-sources
	@$(call rel30_bench,0.909) bench-sweep-case SWEEP_DIR=$(REL30)/cases/bench_sweep

# aim sweep: $(1) folder, $(2) bench, $(3) RTL list, $(4) tests, $(5) periods, $(6) seeds, $(7) more plusargs
rel30_sweep = AIM_TESTS="$(4)" AIM_PERIODS="$(5)" AIM_PLUSARGS="$(7)" SIMULATE_ROWS=$(SIMULATE_ROWS) \
	SWEEP_RTL_LIST=$(3) SWEEP_MODEL=$(REL30_MODEL) sh scripts/aim_sweep.sh $(1) $(2) $(6) $(SWEEP_JOBS)

rel30-aim-sweep: rel30-sources
	@$(call rel30_sweep,$(REL30)/aim_sweep,$(REL30_TB),$(REL30_RTL_LIST),$(REL22_AIM_TESTS),$(REL22_AIM_PERIODS),$(REL22_AIM_SEEDS))

# the 2.0 aim must miss dwell phases where the latency slips fast, and fail there on the bench's reach alone
rel30-aim-sweep-case: rel30-sources
	@rm -rf $(REL30)/cases/aim_2_0 && mkdir -p $(REL30)/cases/aim_2_0
	@cp $(REL30_TB) $(REL30)/cases/aim_2_0/cymbal_rcb_tb.sv
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL30)/cases/aim_2_0 cymbal_rcb_tb.sv < $(REL22_AIM_OLD) \
		> $(REL30)/cases/aim_2_0/patch.log 2>&1 \
		|| { cat $(REL30)/cases/aim_2_0/patch.log; echo "aim_2_0: $(REL22_AIM_OLD) does not apply"; exit 1; }
	@$(call rel30_sweep,$(REL30)/cases/aim_2_0/sweep,$(REL30)/cases/aim_2_0/cymbal_rcb_tb.sv,$(REL30_RTL_LIST),\
		delay detector,0.910 0.952,3) > $(REL30)/cases/aim_2_0/sweep.out 2>&1 \
		&& { echo "aim_2_0: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL30)/cases/aim_2_0/sweep,bench setup: ,tdata |update window|tuser,0.910 0.952); \
	exit $$status

# a WINDOW 3 boundary used when only its oldest beat is valid, in a copy of the 3.0 RTL; the detector run must fail
# on it at both grades, on tuser or tdata
rel30-window-fault-case: rel30-sources
	@rm -rf $(REL30)/cases/window && mkdir -p $(REL30)/cases/window
	@cp -r $(REL30_RTL) $(REL30)/cases/window/rtl
	@sed -f $(REL22_WINDOW_FAULT) $(REL30_RTL)/rcb_detector.sv > $(REL30)/cases/window/rtl/rcb_detector.sv
	@$(call rel21_one_line,$(REL30_RTL)/rcb_detector.sv,$(REL30)/cases/window/rtl/rcb_detector.sv,window)
	@sed 's|^$(REL30_RTL)/|$(REL30)/cases/window/rtl/|' $(REL30_RTL_LIST) > $(REL30)/cases/window/rtl.f
	@! grep -v "^$(REL30)/cases/window/rtl/" $(REL30)/cases/window/rtl.f \
		|| { echo "window: the file list above still names files outside the copy"; exit 1; }
	@$(call rel30_sweep,$(REL30)/cases/window/sweep,$(REL30_TB),$(REL30)/cases/window/rtl.f,detector,0.909 1.0,5) \
		> $(REL30)/cases/window/sweep.out 2>&1 && { echo "window: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL30)/cases/window/sweep,beat [0-9]* t(user|data),bench setup,0.909 1.0); \
	exit $$status

# the CORE_STATUS checks of 2.1 in the 3.0 bench: the random-data run must fail on CORE_STATUS alone
rel30-status-case: rel30-sources
	@rm -rf $(REL30)/cases/status_2_1 && mkdir -p $(REL30)/cases/status_2_1
	@cp $(REL30_TB) $(REL30)/cases/status_2_1/cymbal_rcb_tb.sv
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL30)/cases/status_2_1 cymbal_rcb_tb.sv < $(REL22_STATUS_OLD) \
		> $(REL30)/cases/status_2_1/patch.log 2>&1 \
		|| { cat $(REL30)/cases/status_2_1/patch.log; echo "status_2_1: $(REL22_STATUS_OLD) does not apply"; exit 1; }
	@$(call rel30_sweep,$(REL30)/cases/status_2_1/sweep,$(REL30)/cases/status_2_1/cymbal_rcb_tb.sv,$(REL30_RTL_LIST),\
		detector,$(REL22_AIM_PERIODS),5,+start_runs=0010) > $(REL30)/cases/status_2_1/sweep.out 2>&1 \
		&& { echo "status_2_1: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL30)/cases/status_2_1/sweep,CORE_STATUS,update window|tuser|tdata|bench setup,$(REL22_AIM_PERIODS)); \
	exit $$status

# synchronizers: the 2.1 reads and resolution on the 3.0 database and views, the MTBF at the rates of the protocols
# with the first-stage characterisation of 2.1, and the intervals on the 3.0 RTL
REL30_SYNC := $(REL30)/sync
REL30_SYNC_LAYOUT := $(REL30_SYNC)/layout
REL30_SYNC_METASTABILITY := $(REL21_SYNC_CHARACTERISATION)/metastability.json

rel30-sync-resolution: rel30-sources
	@$(rel30_as_rel20) rel21-sync-resolution REL21_SYNC=$(REL30_SYNC_LAYOUT)

rel30-sync-resolution-case: rel30-sources
	@$(rel30_as_rel20) rel21-sync-resolution-case REL21_SYNC=$(REL30_SYNC_LAYOUT)

# the characterisation depends on the cells alone. It is built when missing and otherwise taken as it stands,
# because a checkout leaves its script newer than the hour-long run that it wrote
rel30-sync-mtbf: rel30-sync-resolution
	@[ -f $(REL30_SYNC_METASTABILITY) ] || $(MAKE) --no-print-directory $(REL30_SYNC_METASTABILITY)
	@$(call require,$@,$(REL22_SYNC_INTERVALS) $(REL30_SYNC_LAYOUT)/resolution.tsv)
	@python3 scripts/sync_mtbf.py --resolution $(REL30_SYNC_LAYOUT)/resolution.tsv \
		--metastability $(REL30_SYNC_METASTABILITY) --intervals $(REL22_SYNC_INTERVALS) \
		--years $(REL21_SYNC_MTBF_YEARS) --out $(REL30_SYNC)

# the cases of 2.2 against the resolution of the 3.0 layout. Its core reset synchronizer has less margin than the
# clk_hs mux enable (121 against 147 years at 1.1 GHz), so the 5-cycle RESTART of 2.1 fails the reset row first
rel30-sync-mtbf-case:
	@$(MAKE) --no-print-directory REL22_SYNC=$(REL30_SYNC) \
		REL22_SYNC_RESTART_FAIL="FAIL  reset on clk_hs at 1100mhz: MTBF" rel22-sync-mtbf-case

rel30-sync-intervals: rel30-sources
	@$(call require,$@,$(REL30_RTL_LIST) $(REL22_SYNC_INTERVALS))
	@$(call rel22_sync_runs,$(REL30_RTL_LIST),$(REL30_SYNC)/intervals/rtl); \
	$(call rel22_sync_compare,$(REL30_SYNC)/intervals/rtl) || status=1; \
	exit $$status

# the 2.1 RTL, without the floor on DRAIN, must fail the enable and reset rows at both grades
rel30-sync-intervals-case:
	@$(MAKE) --no-print-directory REL22_SYNC=$(REL30_SYNC) rel22-sync-intervals-case

# every check runs, and the target fails if any of them does
rel30-checks:
	@status=0; \
	for check in $(REL30_OWN_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

rel30-own-check-cases:
	@status=0; \
	for check in $(REL30_OWN_CASES); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the source-only checks of 3.0 in CI: the bench, coverage and mutants under the sign-off command at each grade,
# then the sweeps, the synchronizer intervals and their cases on the 3.0 RTL and bench
rel30-ci: rel30-sources
	signoff run $(REL30_SIGNOFF) -j $(REL30_CI_CORES) --only lock,design,bench,coverage,mutants --out $(REL30)/signoff_ci
	signoff run $(REL30_1000_SIGNOFF) -j $(REL30_CI_CORES) --only lock,design,bench,coverage,mutants \
		--out $(REL30)/signoff_ci_1000
	$(MAKE) $(REL30_CI_CHECKS)
