# release 2.2: the detector around a start cycle. The sweep of 2.1 runs on the 2.2 testbench and RTL, and its cases
# show the 2.0 aim, the 2.1 detector and mutant 1/12 failing it
REL22 := build/rel_2_2
REL22_BENCH ?= $(ECO22)/bench/tb/cymbal_rcb_tb.sv
REL22_MODEL ?= $(ECO22)/bench/tb/rcb_model_pkg.sv
REL22_RTL_LIST ?= $(ECO22_SRC)/rtl.f
REL22_AIM_TESTS ?= delay detector
REL22_AIM_PERIODS ?= 0.909 0.910 0.952 1.0
REL22_AIM_SEEDS ?= 25

REL22_OWN_CHECKS += rel22-aim-sweep
REL22_OWN_CASES += rel22-aim-sweep-case rel22-unfixed-case rel22-window-fault-case
REL22_CI_CHECKS += rel22-aim-sweep rel22-aim-sweep-case rel22-unfixed-case rel22-window-fault-case

.PHONY: rel22-aim-sweep rel22-aim-sweep-case rel22-unfixed-case rel22-window-fault-case

# $(1) folder, $(2) bench, $(3) RTL list, $(4) tests, $(5) periods, $(6) seeds, $(7) more plusargs
rel22_sweep = AIM_TESTS="$(4)" AIM_PERIODS="$(5)" AIM_PLUSARGS="$(7)" SIMULATE_ROWS=$(SIMULATE_ROWS) \
	SWEEP_RTL_LIST=$(3) SWEEP_MODEL=$(REL22_MODEL) sh scripts/aim_sweep.sh $(1) $(2) $(6) $(SWEEP_JOBS)

rel22-aim-sweep: eco22-sources
	@$(call rel22_sweep,$(REL22)/aim_sweep,$(REL22_BENCH),$(REL22_RTL_LIST),$(REL22_AIM_TESTS),$(REL22_AIM_PERIODS),$(REL22_AIM_SEEDS))

# the sweep in $(1) must have failed runs, each log of which holds $(2) and none $(3); at least one at each period of $(4)
define rel22_failed_runs
results=$(1)/results.txt; \
[ -s $$results ] || { echo "$(1): no results"; exit 1; }; \
failed=$$(grep -c " FAIL " $$results); named=0; \
for run in $$(awk '$$4 == "FAIL" { print $$5 }' $$results); do \
	grep -Eq "$(2)" $(1)/runs/$$run.log && named=$$((named + 1)); \
done; \
forbidden=$$(grep -lE "$(3)" $(1)/runs/*.log | wc -l); \
echo "$(1): $$failed of $$(wc -l < $$results) runs failed, $$named with '$(2)', $$forbidden with '$(3)'"; \
grep -m 2 " FAIL " $$results | cut -c1-200; \
[ "$$failed" -gt 0 ] && [ "$$named" -eq "$$failed" ] && [ "$$forbidden" -eq 0 ] || status=1; \
for period in $(4); do \
	grep -q "^$$period .* FAIL " $$results || { echo "$(1): no run failed at $$period ns"; status=1; }; \
done
endef

# the aim of release 2.0, the latency of the update before carried over, must miss dwell phases where the latency
# slips fast and fail there on the bench's reach alone
REL22_AIM_OLD := tests/cases/aim_2_0_latency.patch

rel22-aim-sweep-case: eco22-sources
	@rm -rf $(REL22)/cases/aim_2_0 && mkdir -p $(REL22)/cases/aim_2_0
	@cp $(REL22_BENCH) $(REL22)/cases/aim_2_0/cymbal_rcb_tb.sv
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL22)/cases/aim_2_0 cymbal_rcb_tb.sv < $(REL22_AIM_OLD) \
		> $(REL22)/cases/aim_2_0/patch.log 2>&1 \
		|| { cat $(REL22)/cases/aim_2_0/patch.log; echo "aim_2_0: $(REL22_AIM_OLD) does not apply"; exit 1; }
	@$(call rel22_sweep,$(REL22)/cases/aim_2_0/sweep,$(REL22)/cases/aim_2_0/cymbal_rcb_tb.sv,$(REL22_RTL_LIST),\
		delay detector,0.910 0.952,3) > $(REL22)/cases/aim_2_0/sweep.out 2>&1 \
		&& { echo "aim_2_0: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL22)/cases/aim_2_0/sweep,bench setup: ,tdata |update window|tuser,0.910 0.952); \
	exit $$status

# the 2.1 detector, the cause that 2.2 fixes, under the 1.2 testbench that differs from the 2.2 one only in the ID.
# Each run of the start cycle alone must fail on the block's start cycle, tuser or tdata, never on the bench's
# reach, at the periods where run R24 saw its probe fail
REL22_UNFIXED_BENCH := $(ECO12_SRC)/tb/cymbal_rcb_tb.sv
REL22_UNFIXED_RTL := $(ECO_SRC)/rtl.f
REL22_UNFIXED_RUNS := 0001:0.909_0.910 0010:0.909_0.910_0.952_1.0 0100:0.909_0.910_0.952_1.0 1000:0.910_0.952

rel22-unfixed-case: eco12-sources
	@status=0; \
	for entry in $(REL22_UNFIXED_RUNS); do \
		runs=$${entry%%:*}; periods=$$(echo $${entry#*:} | tr _ ' '); dir=$(REL22)/cases/unfixed_$$runs; \
		rm -rf $$dir; \
		$(call rel22_sweep,$$dir,$(REL22_UNFIXED_BENCH),$(REL22_UNFIXED_RTL),detector,$(REL22_AIM_PERIODS),5,\
			+start_runs=$$runs) > $$dir.out 2>&1 && { echo "unfixed $$runs: the sweep passed"; status=1; }; \
		$(call rel22_failed_runs,$$dir,update window: last valid beat|beat [0-9]* t(user|data),bench setup,$$periods); \
	done; \
	exit $$status

# mutant 1/12 of run R17 in the 2.2 RTL: a WINDOW 3 boundary used when only its oldest beat is valid. The detector
# run must fail on it at both grades, on tuser or tdata
REL22_WINDOW_FAULT := tests/cases/window_oldest_beat.sed

rel22-window-fault-case: eco22-sources
	@rm -rf $(REL22)/cases/window && mkdir -p $(REL22)/cases/window
	@cp -r $(ECO22_RTL) $(REL22)/cases/window/rtl
	@sed -f $(REL22_WINDOW_FAULT) $(ECO22_RTL)/rcb_detector.sv > $(REL22)/cases/window/rtl/rcb_detector.sv
	@$(call rel21_one_line,$(ECO22_RTL)/rcb_detector.sv,$(REL22)/cases/window/rtl/rcb_detector.sv,window)
	@sed 's|^$(ECO22_RTL)/|$(REL22)/cases/window/rtl/|' $(REL22_RTL_LIST) > $(REL22)/cases/window/rtl.f
	@! grep -v "^$(REL22)/cases/window/rtl/" $(REL22)/cases/window/rtl.f \
		|| { echo "window: the file list above still names files outside the copy"; exit 1; }
	@$(call rel22_sweep,$(REL22)/cases/window/sweep,$(REL22_BENCH),$(REL22)/cases/window/rtl.f,detector,0.909 1.0,5) \
		> $(REL22)/cases/window/sweep.out 2>&1 && { echo "window: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL22)/cases/window/sweep,beat [0-9]* t(user|data),bench setup,0.909 1.0); \
	exit $$status

# the CORE_STATUS checks of 2.1, the cause of the random-data failures of run R24 that was the testbench's: on the 2.2
# RTL, the random-data run must fail on CORE_STATUS alone
REL22_STATUS_OLD := tests/cases/status_2_1.patch

REL22_OWN_CASES += rel22-status-case
REL22_CI_CHECKS += rel22-status-case

.PHONY: rel22-status-case

rel22-status-case: eco22-sources
	@rm -rf $(REL22)/cases/status_2_1 && mkdir -p $(REL22)/cases/status_2_1
	@cp $(REL22_BENCH) $(REL22)/cases/status_2_1/cymbal_rcb_tb.sv
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL22)/cases/status_2_1 cymbal_rcb_tb.sv < $(REL22_STATUS_OLD) \
		> $(REL22)/cases/status_2_1/patch.log 2>&1 \
		|| { cat $(REL22)/cases/status_2_1/patch.log; echo "status_2_1: $(REL22_STATUS_OLD) does not apply"; exit 1; }
	@$(call rel22_sweep,$(REL22)/cases/status_2_1/sweep,$(REL22)/cases/status_2_1/cymbal_rcb_tb.sv,$(REL22_RTL_LIST),\
		detector,$(REL22_AIM_PERIODS),5,+start_runs=0010) > $(REL22)/cases/status_2_1/sweep.out 2>&1 \
		&& { echo "status_2_1: the sweep passed"; exit 1; }; \
	status=0; \
	$(call rel22_failed_runs,$(REL22)/cases/status_2_1/sweep,CORE_STATUS,update window|tuser|tdata|bench setup,$(REL22_AIM_PERIODS)); \
	exit $$status
