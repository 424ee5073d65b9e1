# release 2.1: the testbench's update aim at clock ratios where the pclk-to-core latency slips. The delay and
# detector runs aim updates at dwell phases; 0.910 ns slips a core cycle every 91 pclk cycles, 0.952 ns (pclk about
# 10.5 core cycles) every other pclk edge, and 0.909 and 1.0 ns are the two grades
REL21 := build/rel_2_1
REL21_AIM_DIR ?= $(REL21)/aim_sweep
REL21_AIM_BENCH ?= $(ECO12_SRC)/tb/cymbal_rcb_tb.sv
REL21_AIM_RTL ?= $(ECO_SRC)/rtl.f
REL21_AIM_TESTS ?= delay detector
REL21_AIM_PERIODS ?= 0.909 0.910 0.952 1.0
REL21_AIM_SEEDS ?= 25

REL20_OWN_CHECKS += rel21-aim-sweep
REL20_OWN_CASES += rel21-aim-sweep-case rel21-delay-fault-case
REL20_CI_CHECKS += rel21-aim-sweep rel21-aim-sweep-case rel21-delay-fault-case rel21-window-sweep-case

.PHONY: rel21-aim-sweep rel21-aim-sweep-case rel21-delay-fault-case

rel21-aim-sweep: $(ECO12_SRC)/applied
	@AIM_TESTS="$(REL21_AIM_TESTS)" AIM_PERIODS="$(REL21_AIM_PERIODS)" SIMULATE_ROWS=$(SIMULATE_ROWS) \
		SWEEP_RTL_LIST=$(REL21_AIM_RTL) SWEEP_MODEL=$(ECO12_SRC)/tb/rcb_model_pkg.sv \
		sh scripts/aim_sweep.sh $(REL21_AIM_DIR) $(REL21_AIM_BENCH) $(REL21_AIM_SEEDS) $(SWEEP_JOBS)

# the sweep in cases/$(1) with overrides $(2) must fail. The log of every failed run must hold $(3), and no log
# may hold $(4); the results are left in $$results
rel21_aim_case = dir=$(REL21)/cases/$(1); results=$$dir/sweep/results.txt; \
	if $(MAKE) --no-print-directory rel21-aim-sweep REL21_AIM_DIR=$$dir/sweep $(2) > $$dir.out 2>&1; then \
		echo "$(1): rel21-aim-sweep passed"; status=1; \
	fi; \
	[ -s $$results ] || { echo "$(1): no results in $$results"; status=1; }; \
	failed=$$(grep -c " FAIL " $$results); named=0; \
	for run in $$(awk '$$4 == "FAIL" { print $$5 }' $$results); do \
		grep -q "$(3)" $$dir/sweep/runs/$$run.log && named=$$((named + 1)); \
	done; \
	forbidden=$$(grep -l "$(4)" $$dir/sweep/runs/*.log | wc -l); \
	echo "$(1): $$failed of $$(wc -l < $$results) runs failed, $$named with '$(3)', $$forbidden with '$(4)'"; \
	grep -m 2 " FAIL " $$results; \
	[ "$$failed" -gt 0 ] && [ "$$named" -eq "$$failed" ] && [ "$$forbidden" -eq 0 ] || status=1

# the testbench of release 2.0, whose aim reused the latency of the previous update, must miss dwell phases where
# the latency slips fast, and only there
REL21_AIM_OLD := tests/cases/aim_2_0.patch

rel21-aim-sweep-case: $(ECO12_SRC)/applied
	@rm -rf $(REL21)/cases/aim_2_0 && mkdir -p $(REL21)/cases/aim_2_0
	@cp $(REL21_AIM_BENCH) $(REL21)/cases/aim_2_0/cymbal_rcb_tb.sv
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL21)/cases/aim_2_0 cymbal_rcb_tb.sv < $(REL21_AIM_OLD) \
		> $(REL21)/cases/aim_2_0/patch.log 2>&1 \
		|| { cat $(REL21)/cases/aim_2_0/patch.log; echo "aim_2_0: $(REL21_AIM_OLD) does not apply"; exit 1; }
	@status=0; \
	$(call rel21_aim_case,aim_2_0,REL21_AIM_BENCH=$(REL21)/cases/aim_2_0/cymbal_rcb_tb.sv REL21_AIM_PERIODS="0.910 0.952" \
		REL21_AIM_SEEDS=3,bench setup: .* reached the dwell phases, tdata ); \
	for period in 0.910 0.952; do \
		grep -q "^$$period .* FAIL " $$results || { echo "aim_2_0: no run failed at $$period ns"; status=1; }; \
	done; \
	exit $$status

# fails unless $(2) replaces exactly one line of $(1), and prints that line
rel21_one_line = diff $(1) $(2) > $(2).diff; \
	if [ "$$(grep -cE '^[0-9]+c[0-9]+$$' $(2).diff)" != 1 ] || [ "$$(grep -c '^[<>]' $(2).diff)" != 2 ]; then \
		echo "$(3): $(2) must replace exactly one line of $(1)"; cat $(2).diff; exit 1; \
	fi; \
	echo "$(3): line $$(head -n 1 $(2).diff | cut -d c -f 1) of $(2) reads: $$(sed -n 's/^> *//p' $(2).diff)"

# a low band delay of 41 that acts as 42; only the delay run's raise of 1 on band 0 programs it. The corrected bench
# must fail the delay run at both grades on data, with no setup message
REL21_FAULT := tests/cases/delay_fault.sed
REL21_FAULT_DIR := $(REL21)/cases/delay_fault

rel21-delay-fault-case: $(ECO12_SRC)/applied
	@rm -rf $(REL21_FAULT_DIR) && mkdir -p $(REL21_FAULT_DIR)
	@cp -r $(ECO_SRC)/rtl $(REL21_FAULT_DIR)/rtl
	@sed -f $(REL21_FAULT) $(ECO_SRC)/rtl/rcb_core.sv > $(REL21_FAULT_DIR)/rtl/rcb_core.sv
	@$(call rel21_one_line,$(ECO_SRC)/rtl/rcb_core.sv,$(REL21_FAULT_DIR)/rtl/rcb_core.sv,delay_fault)
	@sed 's|^$(ECO_SRC)/rtl/|$(REL21_FAULT_DIR)/rtl/|' $(ECO_SRC)/rtl.f > $(REL21_FAULT_DIR)/rtl.f
	@! grep -v "^$(REL21_FAULT_DIR)/rtl/" $(REL21_FAULT_DIR)/rtl.f \
		|| { echo "delay_fault: the file list above still names files outside the copy"; exit 1; }
	@status=0; \
	$(call rel21_aim_case,delay_fault,REL21_AIM_RTL=$(REL21_FAULT_DIR)/rtl.f REL21_AIM_TESTS=delay \
		REL21_AIM_PERIODS="0.909 1.0" REL21_AIM_SEEDS=2,beat [0-9]* tdata,bench setup); \
	for period in 0.909 1.0; do \
		grep -q "^$$period .* FAIL " $$results || { echo "delay_fault: no run failed at $$period ns"; status=1; }; \
	done; \
	exit $$status

# the WINDOW 3 sweep with the plant error turned before each update. With the correction settled, a boundary whose
# late window runs into a flushed window scores the same as a valid one, so a boundary used there changes nothing;
# while the correction moves, it adds a decision. The sweep then runs at both grades, and a detector that uses a
# boundary when only its oldest beat is valid must fail it on data
REL21_WINDOW_DIR := $(REL21)/window_sweep
REL21_WINDOW_PATCH := rel_2_1/window_tb.patch
REL21_WINDOW_BENCH := $(REL21_WINDOW_DIR)/cymbal_rcb_tb.sv
REL21_WINDOW_FAULT := tests/cases/window_oldest_beat.sed
rel21_window_sweep = $(MAKE) --no-print-directory rel21-aim-sweep REL21_AIM_BENCH=$(REL21_WINDOW_BENCH) \
	REL21_AIM_TESTS=detector REL21_AIM_PERIODS="0.909 1.0" REL21_AIM_SEEDS=25

REL20_OWN_CHECKS += rel21-window-sweep
REL20_OWN_CASES += rel21-window-sweep-case

.PHONY: rel21-window-bench rel21-window-sweep rel21-window-sweep-case

rel21-window-bench: $(ECO12_SRC)/applied
	@rm -rf $(REL21_WINDOW_DIR) && mkdir -p $(REL21_WINDOW_DIR)
	@cp $(ECO12_SRC)/tb/cymbal_rcb_tb.sv $(REL21_WINDOW_BENCH)
	@$(ECO_PATCH_CMD) --fuzz=0 -d $(REL21_WINDOW_DIR) cymbal_rcb_tb.sv < $(REL21_WINDOW_PATCH) \
		> $(REL21_WINDOW_DIR)/patch.log 2>&1 \
		|| { cat $(REL21_WINDOW_DIR)/patch.log; echo "window: $(REL21_WINDOW_PATCH) does not apply"; exit 1; }

rel21-window-sweep: rel21-window-bench
	@$(rel21_window_sweep) REL21_AIM_DIR=$(REL21_WINDOW_DIR)/sweep

rel21-window-sweep-case: rel21-window-bench
	@rm -rf $(REL21)/cases/window && mkdir -p $(REL21)/cases/window
	@cp -r $(ECO_SRC)/rtl $(REL21)/cases/window/rtl
	@sed -f $(REL21_WINDOW_FAULT) $(ECO_SRC)/rtl/rcb_detector.sv > $(REL21)/cases/window/rtl/rcb_detector.sv
	@$(call rel21_one_line,$(ECO_SRC)/rtl/rcb_detector.sv,$(REL21)/cases/window/rtl/rcb_detector.sv,window)
	@sed 's|^$(ECO_SRC)/rtl/|$(REL21)/cases/window/rtl/|' $(ECO_SRC)/rtl.f > $(REL21)/cases/window/rtl.f
	@status=0; \
	$(call rel21_aim_case,window,REL21_AIM_RTL=$(REL21)/cases/window/rtl.f REL21_AIM_BENCH=$(REL21_WINDOW_BENCH) \
		REL21_AIM_TESTS=detector REL21_AIM_PERIODS="0.909 1.0" REL21_AIM_SEEDS=3,beat [0-9]* t,bench setup); \
	for period in 0.909 1.0; do \
		grep -q "^$$period .* FAIL " $$results || { echo "window: no run failed at $$period ns"; status=1; }; \
	done; \
	exit $$status
