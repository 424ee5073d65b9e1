# release 1.2 bench: the 1.1 testbench and tests of ECO_SRC, patched again in ECO12_SRC, on the 1.1 RTL

ECO12_SRC := build/eco_1_2/src
ECO12_BENCH_PATCHES := eco_1_2/tb.patch
ECO12_DESIGN := eco_1_2/design.json
ECO12_BENCH_RUNS := 12
ECO12_BENCH_DIR ?= build/eco_1_2/bench
ECO12_BENCH_TB ?= $(ECO12_SRC)/tb/cymbal_rcb_tb.sv

.PHONY: eco12-sources eco12-bench eco12-bench-case eco12-bench-sweep

$(ECO12_SRC)/applied: $(ECO_SRC)/applied $(ECO12_BENCH_PATCHES)
	@rm -rf $(ECO12_SRC) && mkdir -p $(ECO12_SRC)
	@cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO12_SRC)/
	@for file in $(ECO12_BENCH_PATCHES); do \
		$(ECO_PATCH_CMD) -p1 -d $(ECO12_SRC) < $$file >> $(ECO12_SRC)/patch.log 2>&1 \
			|| { cat $(ECO12_SRC)/patch.log; echo "eco12-sources: $$file does not apply"; rm -rf $(ECO12_SRC); exit 1; }; \
	done
	@cat $(ECO12_SRC)/patch.log
	@touch $@

eco12-sources: $(ECO12_SRC)/applied

# every run of the 1.2 design description, each as the sign-off command runs it
eco12-bench: $(ECO12_SRC)/applied
	@mkdir -p $(ECO12_BENCH_DIR)
	@printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\n$(ECO12_SRC)/tb/rcb_model_pkg.sv\n$(ECO12_BENCH_TB)\n" \
		> $(ECO12_BENCH_DIR)/bench.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ECO12_DESIGN) > $(ECO12_BENCH_DIR)/runs.txt
	@status=0; run=0; passed=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(ECO12_BENCH_DIR)/$$run.log; \
		$(SIMULATE) $$log cymbal_rcb_tb $(ECO12_BENCH_DIR)/bench.f $$plusargs +period_ns=1.0; \
		code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
			passed=$$((passed + 1)); echo "PASS  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs, exit $$code: $$(grep -m1 -E '^(ERROR|FATAL)|no run named|time-out' $$log || tail -n 1 $$log)"; \
			status=1; \
		fi; \
	done < $(ECO12_BENCH_DIR)/runs.txt; \
	echo "eco12-bench: $$passed of $$run runs passed"; \
	[ $$run -eq $(ECO12_BENCH_RUNS) ] || { echo "eco12-bench: $$run runs, $(ECO12_BENCH_RUNS) expected"; status=1; }; \
	exit $$status

# the bench with its tuser check inverted, and one that never gives its verdict; every run of each must fail
eco12-bench-case: $(ECO12_SRC)/applied
	@status=0; \
	for name in inverted_check no_verdict; do \
		dir=$(ECO12_BENCH_DIR)/cases/$$name; mkdir -p $$dir; \
		sed -f tests/cases/bench_sweep_$$name.sed $(ECO12_SRC)/tb/cymbal_rcb_tb.sv > $$dir/cymbal_rcb_tb.sv; \
		if cmp -s $(ECO12_SRC)/tb/cymbal_rcb_tb.sv $$dir/cymbal_rcb_tb.sv; then \
			echo "$$name: the edit changed nothing"; status=1; continue; \
		fi; \
		if $(MAKE) --no-print-directory eco12-bench ECO12_BENCH_DIR=$$dir ECO12_BENCH_TB=$$dir/cymbal_rcb_tb.sv \
				> $$dir.out 2>&1; then \
			echo "eco12-bench passed $$dir/cymbal_rcb_tb.sv"; status=1; continue; \
		fi; \
		failed=$$(grep -c "^FAIL " $$dir.out); \
		echo "$$name: $$failed of $(ECO12_BENCH_RUNS) runs failed"; grep -m1 "^FAIL " $$dir.out; \
		[ $$failed -eq $(ECO12_BENCH_RUNS) ] || status=1; \
	done; \
	exit $$status

# every run of the 1.2 bench over SWEEP_SEEDS seeds, as make bench-sweep does for 1.0
eco12-bench-sweep: $(ECO12_SRC)/applied
	@SWEEP_DESIGN=$(ECO12_DESIGN) SWEEP_RTL_LIST=$(ECO_SRC)/rtl.f SWEEP_MODEL=$(ECO12_SRC)/tb/rcb_model_pkg.sv \
		$(MAKE) --no-print-directory bench-sweep SWEEP_DIR=$(ECO12_BENCH_DIR)/sweep \
		SWEEP_BENCH=$(ECO12_SRC)/tb/cymbal_rcb_tb.sv
