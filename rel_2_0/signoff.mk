REL20_OWN := $(REL20)/own
REL20_CHAINS := $(REL20_OWN)/layout/scan_shift
REL20_UNSCANNED := 44
REL20_CHECK_GRADES := 1100mhz 1000mhz

# own checks of 2.0
REL20_OWN_CHECKS += rel20-clock-check rel20-utilization rel20-slvt rel20-scan-shift rel20-pointer-latency \
	rel20-xcheck rel20-views-check rel20-capture-test rel20-scan-entry-exit rel20-scan-enable rel20-bench-sweep
REL20_OWN_CASES += rel20-clock-check-case rel20-utilization-case rel20-slvt-case rel20-scan-shift-case \
	rel20-chain-balance-case rel20-views-check-case rel20-capture-test-case rel20-scan-entry-exit-case \
	rel20-scan-enable-case rel20-bench-sweep-case

.PHONY: rel20-clock-check rel20-utilization rel20-slvt rel20-scan-shift rel20-pointer-latency rel20-xcheck \
	rel20-views-check rel20-capture-test rel20-scan-entry-exit rel20-scan-enable rel20-bench-sweep \
	rel20-worst-paths rel20-path-families rel20-clock-check-case rel20-utilization-case rel20-slvt-case rel20-scan-shift-case \
	rel20-chain-balance-case rel20-views-check-case rel20-capture-test-case rel20-scan-entry-exit-case \
	rel20-scan-enable-case rel20-bench-sweep-case rel20-own-check-cases

# the 1.0 recipes on the 2.0 folder. With FLOW set there, rel_2_0/flow.mk leaves out its rules, so no file gets two
# recipes. The 1.0 rules then name the 2.0 databases, and -o keeps them from remaking the routed one or the GDS
rel20_layout_make = --no-print-directory FLOW=$(REL20_FLOW) OWN=$(REL20_OWN)/layout -o $(REL20_ROUTED) -o $(REL20_GDS)

rel20-utilization rel20-slvt rel20-pointer-latency rel20-utilization-case rel20-slvt-case rel20-scan-shift-case:
	@$(MAKE) $(rel20_layout_make) $(@:rel20-%=%)

# grades
rel20_wrapper_1100mhz := flow/grade.tcl
rel20_wrapper_1000mhz := flow/with_modes.tcl
rel20_views_1100mhz := $(REL20_VIEWS)
rel20_views_1000mhz := $(REL20_1000_VIEWS)

# a script of the project at a grade, with the four modes: $(1) report stem, $(2) grade, $(3) script, $(4) settings.
# The 1.1 GHz grade reads constraints/MODE_1100mhz.sdc, the 1.0 GHz grade the project's mode files
rel20_run = $(call layout_run,$(1),$(rel20_wrapper_$(2)),GRADE_MODES="$(REL20_MODES)" GRADE_NAME=$(REL20_GRADE) \
	GRADE_SCRIPT=$(3) RELEASE_MODES="$(REL20_MODES)" RELEASE_SCRIPT=$(3) $(4))

rel20_parasitics = $(foreach grade,$(REL20_CHECK_GRADES),$(foreach corner,$(CORNERS),$(rel20_views_$(grade))/cymbal_rcb_$(corner).spef))

rel20-clock-check:
	@$(call require,$@,$(REL20_FINAL_DB) $(rel20_parasitics))
	@mkdir -p $(REL20_OWN)/clock_check
	@status=0; \
	$(foreach grade,$(REL20_CHECK_GRADES),for mode in func_hs func_ls; do \
		echo "$(grade), $$mode:"; \
		$(call rel20_run,$(REL20_OWN)/clock_check/$(grade)_$$mode,$(grade),scripts/clock_check.tcl,CHECK_MODE=$$mode \
			CHECK_DB=$(REL20_FINAL_DB) CHECK_VIEWS=$(rel20_views_$(grade)) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
			CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)); \
	done;) \
	exit $$status

# the skew limit of 10 ps is below the built tree's spread
rel20-clock-check-case:
	@mkdir -p $(REL20_OWN)/cases
	@if $(MAKE) --no-print-directory rel20-clock-check CLOCK_SKEW_LIMIT=10 REL20_OWN=$(REL20_OWN)/cases \
			> $(REL20_OWN)/cases/clock_check.out 2>&1; then \
		echo "the clock check passed a skew limit of 10 ps"; exit 1; \
	else \
		grep -E "^FAIL  .* core skew" $(REL20_OWN)/cases/clock_check.out; \
	fi

# chains against the stitching log of the 2.0 placement, shifted through the routed netlist, then checked by
# rel20_chain_check
rel20-scan-shift:
	@$(MAKE) $(rel20_layout_make) scan-shift STITCH_LOG=$(REL20_STITCH_LOG)
	@$(call require,$@,$(REL20_CHAINS)/order.txt $(REL20_FINAL_NETLIST))
	@$(call rel20_chain_check,$(REL20_CHAINS)/chains.txt)

# the chains of $(1): their count and balance, the 1.1 registers that 1.2 scanned, and every flop of the routed
# netlist in them but the unscanned ones. 2.0 lists no registers of its own, so the last is a count. Flops whose
# names match SPARE_NAMES, where a later layout sets it, are spares and not counted
define rel20_chain_check
status=0; \
python3 scripts/chain_balance.py --chains $(1) --order $(REL20_CHAINS)/order.txt \
	--registers eco_1_2/scanned_registers.txt --count $(scan_chain_count) || status=1; \
flops=$$(grep -E "^ *(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) " $(REL20_FINAL_NETLIST) \
	| awk -v spares='$(SPARE_NAMES)' 'spares == "" || $$2 !~ spares' | wc -l); \
chained=$$(awk '{ total += $$2 } END { print total + 0 }' $(1)); \
unscanned=$$((flops - chained)); \
if [ $$flops -gt 0 ] && [ $$unscanned -eq $(REL20_UNSCANNED) ]; then \
	echo "PASS  $$chained of $$flops flops in the chains, $$unscanned unscanned"; \
else \
	echo "FAIL  $$chained of $$flops flops in the chains, $$unscanned unscanned, $(REL20_UNSCANNED) expected"; status=1; \
fi; \
exit $$status
endef

# chains of 741 and 736 flops must fail the balance, and the chains of 1.1, without its 14 new registers, the count
rel20-chain-balance-case:
	@$(call require,$@,$(REL20_CHAINS)/order.txt $(REL20_FINAL_NETLIST))
	@mkdir -p $(REL20_OWN)/cases
	@status=0; \
	for item in unbalanced:"chain lengths [0-9]+ to [0-9]+ differ" \
			without_1_1_registers:"unscanned, $(REL20_UNSCANNED) expected"; do \
		name=$${item%%:*}; pattern=$${item#*:}; out=$(REL20_OWN)/cases/chains_$$name.out; \
		if ( $(call rel20_chain_check,tests/cases/chains_$$name.txt) ) > $$out 2>&1; then \
			echo "the chain check passed tests/cases/chains_$$name.txt"; status=1; \
		elif grep -Eq "^FAIL  .*$$pattern" $$out; then \
			echo "$$name:"; grep -E "^FAIL" $$out; \
		else \
			echo "$$name failed without its FAIL line"; cat $$out; status=1; \
		fi; \
	done; \
	exit $$status

# the 1.1 test, on the 1.1 RTL and the 2.0 netlist
rel20-xcheck:
	@$(MAKE) --no-print-directory ECO_OWN=$(REL20_OWN) ECO_FINAL_NETLIST=$(REL20_FINAL_NETLIST) eco-xcheck

rel20-views-check:
	@$(call require,$@,$(foreach grade,$(REL20_CHECK_GRADES),$(call rel20_handoff_views,$(rel20_views_$(grade)))))
	@mkdir -p $(REL20_OWN)/views_check
	@status=0; \
	$(foreach grade,$(REL20_CHECK_GRADES),for corner in $(CORNERS); do \
		echo "$(grade), $$corner:"; \
		$(call rel20_run,$(REL20_OWN)/views_check/$(grade)_$$corner,$(grade),scripts/sdc_readback.tcl, \
			FLOW_CORNERS=$$corner CHECK_VIEWS=$(rel20_views_$(grade)) VIEWS_TOOL_WORDS="$(VIEWS_TOOL_WORDS)"); \
	done;) \
	exit $$status

# copies of the 1.1 GHz views with one written SDC edited as for 1.0, each to fail its own line at that grade. The
# 1.0 GHz views must fail there too, on the period of clk_hs
rel20-views-check-case:
	@$(call require,$@,$(REL20_HANDOFF_VIEWS) $(REL20_1000_HANDOFF_VIEWS))
	@result=0; \
	for case in port_renamed:func_hs:"ports constrained" clock_dropped:func_ls:"clocks" \
			sourced_script:scan_shift:"source a file" grade_1000:func_hs:"clocks clk_hs 1000,.* source clk_hs 909"; do \
		name=$${case%%:*}; rest=$${case#*:}; mode=$${rest%%:*}; pattern=$${rest#*:}; \
		dir=$(REL20_OWN)/cases/views_$$name; views=$$dir/views; sdc=$$views/cymbal_rcb_$$mode.sdc; \
		rm -rf $$dir && mkdir -p $$views; \
		if [ $$name = grade_1000 ]; then \
			views=$(REL20_1000_VIEWS); \
		else \
			for file in $(abspath $(REL20_HANDOFF_VIEWS)); do ln -s $$file $$views/; done; \
			rm $$sdc; sed -f tests/cases/views_$$name.sed $(REL20_VIEWS)/cymbal_rcb_$$mode.sdc > $$sdc; \
			if cmp -s $(REL20_VIEWS)/cymbal_rcb_$$mode.sdc $$sdc; then \
				echo "$$name: the edit changed nothing"; result=1; continue; \
			fi; \
		fi; \
		status=0; \
		{ $(call rel20_run,$$dir/check,1100mhz,scripts/sdc_readback.tcl,FLOW_CORNERS=$(firstword $(CORNERS)) \
			CHECK_VIEWS=$$views VIEWS_TOOL_WORDS="$(VIEWS_TOOL_WORDS)"); } > $$dir/check.out; \
		if [ $$status -eq 0 ]; then \
			echo "views-check passed $$views at 1100mhz"; result=1; \
		elif grep -Eq "^FAIL  $$mode .*$$pattern" $$dir/check.out; then \
			echo "$$name:"; grep -E "^FAIL" $$dir/check.out; \
		else \
			echo "$$name failed without its FAIL line"; tail -5 $$dir/check.out; result=1; \
		fi; \
	done; \
	exit $$result

# the capture test and its planted fault on the 2.0 netlist, with the chains of rel20-scan-shift
rel20-capture-test rel20-capture-test-case:
	@$(call require,$@,$(REL20_CHAINS)/chains.txt)
	@$(MAKE) --no-print-directory CAPTURE_OWN=$(REL20_OWN)/capture CAPTURE_NETLIST=$(REL20_FINAL_NETLIST) \
		CAPTURE_CHAINS_DIR=$(REL20_CHAINS) CAPTURE_UNSCANNED=$(REL20_UNSCANNED) $(@:rel20-%=%)

rel20-scan-entry-exit rel20-scan-entry-exit-case:
	@$(MAKE) --no-print-directory ENTRY_NETLIST=$(REL20_FINAL_NETLIST) ENTRY_OWN=$(REL20_OWN)/scan_entry $(@:rel20-%=%)

# scan_en in the tester's window, setup at SS and hold at FF
rel20-scan-enable:
	@$(call require,$@,$(REL20_FINAL_DB) $(foreach corner,$(CORNERS),$(REL20_VIEWS)/cymbal_rcb_$(corner).spef))
	@mkdir -p $(REL20_OWN)/scan_enable
	@status=0; \
	for corner in $(CORNERS); do \
		$(call rel20_run,$(REL20_OWN)/scan_enable/$$corner,1100mhz,scripts/scan_enable.tcl,FLOW_CORNERS=$$corner \
			CHECK_DB=$(REL20_FINAL_DB) CHECK_VIEWS=$(REL20_VIEWS) SCAN_ENABLE_WINDOW_PS=$(SCAN_ENABLE_WINDOW_PS)); \
	done; \
	exit $$status

# a window that ends 50 ps before the capture edge leaves no time for the distribution
rel20-scan-enable-case:
	@mkdir -p $(REL20_OWN)/cases
	@if $(MAKE) --no-print-directory rel20-scan-enable SCAN_ENABLE_WINDOW_PS=9950 REL20_OWN=$(REL20_OWN)/cases \
			> $(REL20_OWN)/cases/scan_enable.out 2>&1; then \
		echo "the scan enable check passed a window of 9950 ps"; exit 1; \
	else \
		grep -E "^FAIL  scan_en misses setup" $(REL20_OWN)/cases/scan_enable.out; \
	fi

# the 1.2 bench on the 1.1 RTL with clk_hs at each grade's period. The sweep gives each run only its test and seed,
# so scripts/rows_plusargs.sh adds the period to every row before the runs start
REL20_SWEEP_PERIODS := 0.909 1.0
rel20_rows = ROWS_RUNNER=$(SIMULATE_ROWS) ROWS_PLUSARGS=+period_ns=$(1)

rel20-bench-sweep:
	@status=0; \
	for period in $(REL20_SWEEP_PERIODS); do \
		echo "== clk_hs at $$period ns"; \
		$(call rel20_rows,$$period) $(MAKE) --no-print-directory eco12-bench-sweep ECO12_DESIGN=rel_2_0/design.json \
			ECO12_BENCH_DIR=$(REL20_OWN)/bench_$$period SIMULATE_ROWS=scripts/rows_plusargs.sh || status=1; \
	done; \
	exit $$status

# the bench with its tuser check inverted, and one that never gives its verdict, over two seeds at 0.909 ns
rel20-bench-sweep-case: $(ECO12_SRC)/applied
	@$(call rel20_rows,0.909) SWEEP_DESIGN=rel_2_0/design.json SWEEP_RTL_LIST=$(ECO_SRC)/rtl.f \
		SWEEP_MODEL=$(ECO12_SRC)/tb/rcb_model_pkg.sv $(MAKE) --no-print-directory bench-sweep-case \
		SWEEP_DIR=$(REL20_OWN)/cases/bench_sweep SWEEP_BENCH=$(ECO12_SRC)/tb/cymbal_rcb_tb.sv \
		SIMULATE_ROWS=scripts/rows_plusargs.sh

# reports for the run record: the five worst endpoints of func_hs, setup at SS and hold at FF, and the setup
# families under a tenth of the clk_hs period, at the 1.1 GHz grade
REL20_PATHS_BELOW_PS := 91

rel20-worst-paths:
	@$(call require,$@,$(REL20_FINAL_DB) $(foreach corner,$(CORNERS),$(REL20_VIEWS)/cymbal_rcb_$(corner).spef))
	@mkdir -p $(REL20_OWN)/worst_paths
	@status=0; \
	for run in slow:max fast:min; do \
		corner=$${run%%:*}; delay=$${run#*:}; \
		$(call rel20_run,$(REL20_OWN)/worst_paths/$$corner,1100mhz,scripts/worst_paths.tcl,FLOW_CORNERS=$$corner \
			PATHS_MODE=func_hs PATHS_DELAY=$$delay PATHS_COUNT=5 CHECK_DB=$(REL20_FINAL_DB) CHECK_VIEWS=$(REL20_VIEWS)); \
	done; \
	exit $$status

rel20-path-families:
	@$(call require,$@,$(REL20_FINAL_DB) $(REL20_VIEWS)/cymbal_rcb_slow.spef)
	@mkdir -p $(REL20_OWN)/path_families
	@status=0; \
	$(call rel20_run,$(REL20_OWN)/path_families/slow,1100mhz,scripts/path_families.tcl,FLOW_CORNERS=slow \
		PATHS_MODE=func_hs PATHS_BELOW_PS=$(REL20_PATHS_BELOW_PS) CHECK_DB=$(REL20_FINAL_DB) CHECK_VIEWS=$(REL20_VIEWS)); \
	exit $$status

rel20-own-check-cases:
	@status=0; \
	for check in $(REL20_OWN_CASES); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
