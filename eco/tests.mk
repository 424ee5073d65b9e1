# release 1.1 tests: the frozen rtl/, tb/, tests/rate_switch/ and tests/xcheck/ are copied to ECO_SRC and patched
# there, and every run writes under ECO_OWN

ECO_SRC := build/eco/src
ECO_OWN := build/eco/own
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/rate_switch_tb.patch eco/xcheck_tb.patch
ECO_PATCH_CMD ?= patch --batch --forward --no-backup-if-mismatch
ECO_CELL_MODELS := $(ECO_OWN)/cells/cells.f
LOST_CLOCK_NETLIST ?= build/eco/flow/final.v

LOST_CLOCK_CASES := drain_stop old_restart slow_old presetn_drain presetn_stop presetn_rst_drain presetn_rst_stop \
	rst_drain rst_stop new_restart stopped_access busy_switch outputs_clear fallback both_lost

.PHONY: eco-sources lost-clock lost-clock-netlist fallback-1.0 eco-bench lost-clock-case eco-bench-sweep

# a copy holds the files of its list in the order of rtl/files.f, and a file that a patch adds after them
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/* tb/* tests/rate_switch/* tests/xcheck/*)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/ && cp -r tests/rate_switch tests/xcheck $(ECO_SRC)/tests/
	@for file in $(ECO_PATCHES); do \
		$(ECO_PATCH_CMD) -p1 -d $(ECO_SRC) < $$file >> $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco-sources: $$file does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@{ sed "s#^rtl/#$(ECO_SRC)/rtl/#" rtl/files.f; \
		for file in $(ECO_SRC)/rtl/*.sv; do grep -qx "rtl/$${file##*/}" rtl/files.f || echo $$file; done; \
	} > $(ECO_SRC)/rtl.f
	@cat $(ECO_SRC)/patch.log
	@touch $@

eco-sources: $(ECO_SRC)/applied

$(ECO_CELL_MODELS): scripts/cell_models.sh
	sh scripts/cell_models.sh $(@D)

# lost-clock cases: $(1) folder, $(2) file list, $(3) simulator options, $(4) cases, $(5) plusargs
define lost_clock_runs
status=0; \
for name in $(4); do \
	log=$(1)/$$name.log; \
	$(SIMULATE) $(3) --seed $(SEED) $$log lost_clock_tb $(2) +case=$$name +seed=$(SEED) $(5); \
	run=$$?; \
	grep -E "^FIGURE" $$log | sed "s/^/$$name: /"; \
	$(call verdict,$$run,$$log,LOST CLOCK) || { grep -m3 "^ERROR" $$log; status=1; }; \
done
endef

lost-clock: $(ECO_SRC)/applied
	@mkdir -p $(ECO_OWN)/lost_clock/rtl
	@printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\ntests/lost_clock/lost_clock_tb.sv\n" > $(ECO_OWN)/lost_clock/rtl.f
	@$(call lost_clock_runs,$(ECO_OWN)/lost_clock/rtl,$(ECO_OWN)/lost_clock/rtl.f,,$(LOST_CLOCK_CASES)); \
	exit $$status

lost-clock-netlist: $(ECO_CELL_MODELS)
	@$(call require,lost-clock-netlist,$(LOST_CLOCK_NETLIST))
	@mkdir -p $(ECO_OWN)/lost_clock/netlist
	@{ printf -- "+define+NETLIST\n-f $(ECO_CELL_MODELS)\n"; \
		printf -- "%s\n" $(MACRO_MODELS) $(LOST_CLOCK_NETLIST) tests/lost_clock/lost_clock_tb.sv; \
	} > $(ECO_OWN)/lost_clock/netlist.f
	@$(call lost_clock_runs,$(ECO_OWN)/lost_clock/netlist,$(ECO_OWN)/lost_clock/netlist.f,--gate,$(LOST_CLOCK_CASES)); \
	exit $$status

# the fallback of the frozen release, against the figures that the interface gives for 1.0
fallback-1.0:
	@mkdir -p $(ECO_OWN)/lost_clock/release_1_0
	@printf -- "-f rtl/files.f\n-f models/files.f\ntests/lost_clock/lost_clock_tb.sv\n" > $(ECO_OWN)/lost_clock/release_1_0.f
	@$(call lost_clock_runs,$(ECO_OWN)/lost_clock/release_1_0,$(ECO_OWN)/lost_clock/release_1_0.f,,fallback,+release=1.0); \
	exit $$status

# the twelve runs of the 1.1 design description, each as the sign-off command runs it
eco-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_OWN)/bench
	@printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\n$(ECO_SRC)/tb/rcb_model_pkg.sv\n$(ECO_SRC)/tb/cymbal_rcb_tb.sv\n" \
		> $(ECO_OWN)/bench/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
		> $(ECO_OWN)/bench/runs.txt
	@status=0; run=0; \
	while read -r plusargs; do \
		run=$$((run + 1)); log=$(ECO_OWN)/bench/$$run.log; \
		$(SIMULATE) $(ECO_OWN)/bench/$$run.log cymbal_rcb_tb $(ECO_OWN)/bench/bench.f $$plusargs +period_ns=1.0; \
		code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then \
			echo "PASS  $$plusargs"; \
		else \
			echo "FAIL  $$plusargs, exit $$code: $$(grep -m1 -E '^(ERROR|FATAL)|no run named|time-out' $$log || tail -n 1 $$log)"; \
			status=1; \
		fi; \
	done < $(ECO_OWN)/bench/runs.txt; \
	[ $$run -eq 12 ] || { echo "eco-bench: $$run runs, 12 expected"; status=1; }; \
	exit $$status

# broken copies of the 1.1 RTL, each to fail its case with its own message: a settle wait of 8 cycles lets the clear
# cut a running 6.1 MHz clock, and without the output clear on restart a frozen beat survives the loss
lost-clock-case: $(ECO_SRC)/applied
	@status=0; \
	for item in short_settle:slow_old:"the clear cut" no_output_clear:outputs_clear:"in the cycle of the loss"; do \
		name=$${item%%:*}; rest=$${item#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
		dir=$(ECO_OWN)/cases/lost_clock_$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/; \
		$(ECO_PATCH_CMD) -s -p1 -d $$dir < tests/cases/lost_clock_$$name.patch \
			|| { echo "$$name: the patch does not apply"; status=1; continue; }; \
		sed "s#^$(ECO_SRC)/rtl/#$$dir/rtl/#" $(ECO_SRC)/rtl.f > $$dir/rtl.f; \
		printf -- "-f $$dir/rtl.f\n-f models/files.f\ntests/lost_clock/lost_clock_tb.sv\n" > $$dir/sim.f; \
		if $(SIMULATE) --seed $(SEED) $$dir/sim.log lost_clock_tb $$dir/sim.f +case=$$test +seed=$(SEED) \
				&& grep -q "^LOST CLOCK PASS" $$dir/sim.log; then \
			echo "$$name passed the lost-clock case $$test"; status=1; \
		elif grep -q "$$pattern" $$dir/sim.log; then \
			echo "$$name: $$(grep -m1 "$$pattern" $$dir/sim.log)"; grep "^LOST CLOCK" $$dir/sim.log; \
		else \
			echo "$$name failed without its message"; tail -5 $$dir/sim.log; status=1; \
		fi; \
	done; \
	exit $$status

# every run of the 1.1 bench over SWEEP_SEEDS seeds, as make bench-sweep does for 1.0
eco-bench-sweep: $(ECO_SRC)/applied
	@SWEEP_DESIGN=eco/design.json SWEEP_RTL_LIST=$(ECO_SRC)/rtl.f SWEEP_MODEL=$(ECO_SRC)/tb/rcb_model_pkg.sv \
		$(MAKE) --no-print-directory bench-sweep SWEEP_DIR=$(ECO)/sweep SWEEP_BENCH=$(ECO_SRC)/tb/cymbal_rcb_tb.sv
