# release 2.0 bench at the grade's period. Every run of rel_2_0/design.json gets +period_ns of its first clock last,
# as the sign-off command runs it. The delay run aims each delay change at a dwell phase from the latency of the
# previous update, which holds only while pclk is a whole number of core cycles. At 0.909 ns the latency slips by a
# core cycle every hundred or so pclk cycles and 14 tries miss some phases, so that run takes a copy of the locked
# bench with 200 tries. The other runs take the locked bench as it is.
REL20_PROBE_DIR ?= $(REL20)/bench_probe
REL20_PROBE_DESIGN := rel_2_0/design.json
REL20_PROBE_EDIT := rel_2_0/bench_probe_tries.sed
REL20_PROBE_TEST := delay
REL20_PROBE_LOCKED_TB := $(ECO12_SRC)/tb/cymbal_rcb_tb.sv
REL20_PROBE_DELAY_TB ?= $(REL20_PROBE_DIR)/cymbal_rcb_tb.sv
REL20_PROBE_RTL ?= $(ECO_SRC)/rtl.f
REL20_PROBE_SELECT ?=
REL20_PROBE_RUNS ?= 12

REL20_BENCH_CHECKS := rel20-bench-probe

.PHONY: rel20-bench-probe rel20-bench-probe-case

# fails unless $(2) replaces exactly one line of $(1), and prints that line
rel20_one_line = diff $(1) $(2) > $(2).diff; \
	if [ "$$(grep -cE '^[0-9]+c[0-9]+$$' $(2).diff)" != 1 ] || [ "$$(grep -c '^[<>]' $(2).diff)" != 2 ]; then \
		echo "$(3): $(2) must replace exactly one line of $(1)"; cat $(2).diff; exit 1; \
	fi; \
	echo "$(3): line $$(head -n 1 $(2).diff | cut -d c -f 1) of $(2) reads: $$(sed -n 's/^> *//p' $(2).diff)"

rel20_bench_list = printf -- "-f %s\n-f models/files.f\n%s\n%s\n" $(REL20_PROBE_RTL) $(ECO12_SRC)/tb/rcb_model_pkg.sv $(1)

rel20-bench-probe: $(ECO12_SRC)/applied
	@mkdir -p $(REL20_PROBE_DIR)
	@sed -f $(REL20_PROBE_EDIT) $(REL20_PROBE_LOCKED_TB) > $(REL20_PROBE_DIR)/cymbal_rcb_tb.sv
	@$(call rel20_one_line,$(REL20_PROBE_LOCKED_TB),$(REL20_PROBE_DIR)/cymbal_rcb_tb.sv,$@)
	@$(call rel20_bench_list,$(REL20_PROBE_LOCKED_TB)) > $(REL20_PROBE_DIR)/bench.f
	@$(call rel20_bench_list,$(REL20_PROBE_DELAY_TB)) > $(REL20_PROBE_DIR)/delay.f
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); select = set(sys.argv[2].split()); \
		period = " +period_ns=" + str(design["clocks"][0]["period_ns"]); \
		print("\n".join(plusargs + period for plusargs in design["bench"]["plusargs"] \
			if select <= set(plusargs.split())))' $(REL20_PROBE_DESIGN) "$(REL20_PROBE_SELECT)" > $(REL20_PROBE_DIR)/runs.txt
	@status=0; run=0; passed=0; delay_runs=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(REL20_PROBE_DIR)/$$run.log; list=$(REL20_PROBE_DIR)/bench.f; bench=; \
		case " $$plusargs " in \
			*" +test=$(REL20_PROBE_TEST) "*) \
				list=$(REL20_PROBE_DIR)/delay.f; bench=" on $(REL20_PROBE_DELAY_TB)"; delay_runs=$$((delay_runs + 1)) ;; \
		esac; \
		$(SIMULATE) $$log cymbal_rcb_tb $$list $$plusargs < /dev/null; \
		code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -qE "^(BENCH FAIL|ERROR|FATAL)" $$log; then \
			passed=$$((passed + 1)); echo "PASS  $$plusargs$$bench"; \
		else \
			echo "FAIL  $$plusargs$$bench, exit $$code: $$(grep -m1 -E '^(ERROR|FATAL)|time-out' $$log || tail -n 1 $$log)"; \
			status=1; \
		fi; \
	done < $(REL20_PROBE_DIR)/runs.txt; \
	echo "$@: $$passed of $$run runs passed"; \
	[ $$run -eq $(REL20_PROBE_RUNS) ] || { echo "$@: $$run runs, $(REL20_PROBE_RUNS) expected"; status=1; }; \
	[ $$delay_runs -eq 1 ] || { echo "$@: $$delay_runs runs of test=$(REL20_PROBE_TEST), one expected"; status=1; }; \
	exit $$status

# the delay run of rel20-bench-probe in cases/$(1) with overrides $(2), which must fail
REL20_PROBE_CASE_RUN := +test=delay +seed=9

rel20_probe_case = dir=$(REL20_PROBE_DIR)/cases/$(1); log=$$dir/1.log; \
	if $(MAKE) --no-print-directory rel20-bench-probe REL20_PROBE_DIR=$$dir REL20_PROBE_SELECT="$(REL20_PROBE_CASE_RUN)" \
			REL20_PROBE_RUNS=1 $(2) > $$dir.out 2>&1; then \
		echo "$(1): rel20-bench-probe passed"; status=1; \
	fi; \
	grep -h "^FAIL " $$dir.out || { echo "$(1): no failed run in $$dir.out"; status=1; }

# the locked bench must fail the delay run on its try limit alone. With 200 tries, a low band delay of 41 that acts
# as 42 must give data mismatches and no setup message. Only the delay change loop programs that delay
REL20_PROBE_FAULT := tests/cases/bench_probe_delay_fault.sed

rel20-bench-probe-case: $(ECO12_SRC)/applied
	@rm -rf $(REL20_PROBE_DIR)/cases && mkdir -p $(REL20_PROBE_DIR)/cases/delay_fault
	@cp -r $(ECO_SRC)/rtl $(REL20_PROBE_DIR)/cases/delay_fault/rtl
	@sed -f $(REL20_PROBE_FAULT) $(ECO_SRC)/rtl/rcb_core.sv > $(REL20_PROBE_DIR)/cases/delay_fault/rtl/rcb_core.sv
	@$(call rel20_one_line,$(ECO_SRC)/rtl/rcb_core.sv,$(REL20_PROBE_DIR)/cases/delay_fault/rtl/rcb_core.sv,delay_fault)
	@sed 's|^$(ECO_SRC)/rtl/|$(REL20_PROBE_DIR)/cases/delay_fault/rtl/|' $(ECO_SRC)/rtl.f \
		> $(REL20_PROBE_DIR)/cases/delay_fault/rtl.f
	@! grep -v "^$(REL20_PROBE_DIR)/cases/delay_fault/rtl/" $(REL20_PROBE_DIR)/cases/delay_fault/rtl.f \
		|| { echo "delay_fault: the file list above still names files outside the copy"; exit 1; }
	@status=0; \
	$(call rel20_probe_case,locked_tries,REL20_PROBE_DELAY_TB=$(REL20_PROBE_LOCKED_TB)); \
	errors=$$(grep -c "^ERROR" $$log); setup=$$(grep -c "^ERROR: .*: bench setup: delay change" $$log); \
	echo "locked_tries: $$setup of $$errors errors are delay changes that missed a dwell phase"; \
	[ "$$setup" -gt 0 ] && [ "$$setup" -eq "$$errors" ] || status=1; \
	$(call rel20_probe_case,delay_fault,REL20_PROBE_RTL=$$dir/rtl.f); \
	mismatches=$$(grep -c "^ERROR: .*: beat [0-9]* tdata" $$log); setup=$$(grep -c "bench setup" $$log); \
	echo "delay_fault: $$mismatches data mismatches, $$setup setup messages"; \
	[ "$$mismatches" -gt 0 ] && [ "$$setup" -eq 0 ] || status=1; \
	exit $$status
