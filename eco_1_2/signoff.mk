# release 1.2: the whole sign-off of the scan ECO's layout and the project's own checks on it. The 1.0 recipes run on
# the 1.2 folders wherever they read only the layout, and the 1.1 recipes wherever they take the 1.1 RTL and bench

ECO12_SIGNOFF := signoff/cymbal_rcb_1_2.toml
ECO12_OWN := $(ECO12)/own
ECO12_OWN_CHECKS ?= eco12-clock-check eco12-utilization eco12-slvt eco12-scan-shift eco12-pointer-latency \
	eco12-rate-switch eco12-rate-switch-annotated eco12-xcheck eco12-views-check eco12-lost-clock \
	eco12-capture-test eco12-scan-entry-exit eco12-scan-enable

eco12_make = $(MAKE) --no-print-directory FLOW=$(ECO12_FLOW) OWN=$(ECO12_OWN)/layout NETLIST=$(ECO_NETLIST) \
	-o $(ECO12_ROUTED)
# the 1.1 simulations on the 1.2 netlist, in the 1.2 folders
eco12_sim_make = $(MAKE) --no-print-directory ECO_OWN=$(ECO12_OWN) ECO_FINAL_NETLIST=$(ECO12_FINAL_NETLIST) \
	LOST_CLOCK_NETLIST=$(ECO12_FINAL_NETLIST)

.PHONY: signoff-1.2 release-1.2 eco12-picture eco12-ci eco12-worst-paths eco12-clock-check eco12-utilization eco12-slvt \
	eco12-scan-shift eco12-pointer-latency eco12-rate-switch eco12-rate-switch-annotated eco12-xcheck \
	eco12-views-check eco12-lost-clock eco12-capture-test eco12-capture-test-case eco12-scan-entry-exit \
	eco12-scan-shift-case eco12-chain-balance-case eco12-scan-enable eco12-scan-enable-case \
	eco12-scan-entry-exit-case

eco12-clock-check eco12-utilization eco12-slvt eco12-pointer-latency eco12-worst-paths:
	@$(eco12_make) $(@:eco12-%=%)

# the chains of 1.2 against the stitching log of the scan ECO, then their balance and the registers of 1.1 in them
ECO12_CHAINS := $(ECO12_OWN)/layout/scan_shift
chain_balance = python3 scripts/chain_balance.py --chains $(1) --order $(ECO12_CHAINS)/order.txt \
	--registers eco_1_2/scanned_registers.txt --count $(scan_chain_count)
scan_chain_count := 8

eco12-scan-shift:
	@$(eco12_make) scan-shift STITCH_LOG=$(ECO12_STITCH_LOG)
	@$(call chain_balance,$(ECO12_CHAINS)/chains.txt)

# chains of 741 and 736 flops must fail the balance
eco12-chain-balance-case:
	@$(call require,$@,$(ECO12_CHAINS)/order.txt)
	@if $(call chain_balance,tests/cases/chains_unbalanced.txt) > $(ECO12_OWN)/chain_balance_case.out; then \
		echo "the balance check passed chains of 741 and 736 flops"; exit 1; \
	else \
		grep -E "^FAIL" $(ECO12_OWN)/chain_balance_case.out; \
	fi

# the chain through the lockup latch reads a constant behind it
eco12-scan-shift-case:
	@$(eco12_make) scan-shift-case STITCH_LOG=$(ECO12_STITCH_LOG)

eco12-rate-switch eco12-xcheck:
	@$(eco12_sim_make) $(@:eco12-%=eco-%)

# the 1.1 rate-switch test on the 1.2 netlist with the SDF of each corner
ECO12_ANNOTATED := $(ECO12_OWN)/rate_switch_annotated

eco12-rate-switch-annotated: ANNOTATED := $(ECO12_ANNOTATED)
eco12-rate-switch-annotated: $(ECO12_SDF_VIEWS)
	@$(eco12_sim_make) $(ECO12_ANNOTATED)/netlist.f
	@$(call annotated_runs,$(ECO12_ANNOTATED),$(CORNERS),$(ECO12_VIEWS)/cymbal_rcb_CORNER.sdf); \
	exit $$status

eco12-lost-clock:
	@$(eco12_sim_make) lost-clock lost-clock-netlist

# the written constraints of all four modes read back at each corner
eco12-views-check:
	@$(call require,eco12-views-check,$(ECO12_HANDOFF_VIEWS))
	@mkdir -p $(ECO12_OWN)/views_check
	@status=0; \
	for corner in $(CORNERS); do \
		$(call layout_run,$(ECO12_OWN)/views_check/$$corner,flow/with_modes.tcl,FLOW_CORNERS=$$corner \
			RELEASE_MODES="$(ECO12_MODES)" RELEASE_SCRIPT=scripts/sdc_readback.tcl CHECK_VIEWS=$(ECO12_VIEWS) \
			VIEWS_TOOL_WORDS="$(VIEWS_TOOL_WORDS)"); \
	done; \
	exit $$status

# the capture test and its planted fault on the 1.2 netlist, with the chains that eco12-scan-shift traced
eco12_capture_make = $(MAKE) --no-print-directory CAPTURE_NETLIST=$(ECO12_FINAL_NETLIST) \
	CAPTURE_CHAINS_DIR=$(ECO12_OWN)/layout/scan_shift CAPTURE_UNSCANNED=44

eco12-capture-test eco12-capture-test-case:
	@$(call require,$@,$(ECO12_OWN)/layout/scan_shift/chains.txt)
	@$(eco12_capture_make) $(@:eco12-%=%)

eco12-scan-entry-exit eco12-scan-entry-exit-case:
	@$(MAKE) --no-print-directory ENTRY_NETLIST=$(ECO12_FINAL_NETLIST) $(@:eco12-%=%)

# the 1.2 layout with the swapped flops, the new cells and the changed chain links marked, for the run record
$(ECO12_FLOW)/eco_marked.png: $(ECO12_GDS) flow/scan_eco_picture.py
	$(STREAM_CMD) -rd gds_file=$(ECO12_GDS) -rd changes_file=$(ECO12_FLOW)/reports/eco_changes.txt -rd units=1000 \
		-rd png_file=$@ -rd width=1400 -r flow/scan_eco_picture.py > $(ECO12_FLOW)/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO12_FLOW)/eco_picture.log; exit 1; }

eco12-picture: $(ECO12_FLOW)/eco_marked.png

# release 1.2 from a clean checkout: the 1.0 layout, the 1.1 ECO on it, the scan ECO of 1.2, its hand-off views, the
# whole sign-off of 1.2 and its own checks; every check runs, and the target fails if any of them does
signoff-1.2:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds eco12-views eco12-sdf eco12-picture
	status=0; \
	signoff run $(ECO12_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO12_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars on the layout that make signoff-1.2 built; nothing may be open
release-1.2:
	@$(call require,release,$(ECO12_GDS) $(ECO12_FLOW)/final.def $(ECO_NETLIST))
	signoff run $(ECO12_SIGNOFF) --release

# the source-only checks of 1.2 in CI: its bench, coverage and mutants under the sign-off command
eco12-ci: eco12-sources
	signoff run $(ECO12_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO12)/signoff_ci

# scan_en against the tester's window before and after a capture pulse, setup at SS and hold at FF
SCAN_ENABLE_WINDOW_PS ?= 4000

eco12-scan-enable:
	@$(call require,$@,$(ECO12_FINAL_DB) $(foreach corner,$(CORNERS),$(ECO12_VIEWS)/cymbal_rcb_$(corner).spef))
	@mkdir -p $(ECO12_OWN)/scan_enable
	@status=0; \
	for corner in $(CORNERS); do \
		$(call layout_run,$(ECO12_OWN)/scan_enable/$$corner,scripts/scan_enable.tcl,FLOW_CORNERS=$$corner \
			CHECK_DB=$(ECO12_FINAL_DB) CHECK_VIEWS=$(ECO12_VIEWS) SCAN_ENABLE_WINDOW_PS=$(SCAN_ENABLE_WINDOW_PS)); \
	done; \
	exit $$status

# a window that ends 50 ps before the capture edge leaves no time for the distribution
eco12-scan-enable-case:
	@if $(MAKE) --no-print-directory eco12-scan-enable SCAN_ENABLE_WINDOW_PS=9950 ECO12_OWN=$(ECO12_OWN)/cases \
			> $(ECO12_OWN)/scan_enable_case.out 2>&1; then \
		echo "the scan enable check passed a window of 9950 ps"; exit 1; \
	else \
		grep -E "^FAIL" $(ECO12_OWN)/scan_enable_case.out; \
	fi

# the worst capture hold paths at FF between and within the two trees, for the run record
eco12-capture-paths:
	@$(call require,$@,$(ECO12_FINAL_DB) $(ECO12_VIEWS)/cymbal_rcb_fast.spef)
	@mkdir -p $(ECO12_OWN)/capture_paths
	@status=0; \
	$(call layout_run,$(ECO12_OWN)/capture_paths/fast,scripts/capture_paths.tcl,FLOW_CORNERS=fast PATHS_COUNT=20000 \
		CHECK_DB=$(ECO12_FINAL_DB) CHECK_VIEWS=$(ECO12_VIEWS)); \
	exit $$status
