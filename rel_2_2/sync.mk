# synchronizer MTBF of the 2.2 layout at the least interval that the protocols and the chip's reset spacing allow,
# with the resolution read from the ECO's database and the characterisation of the first-stage cells of 2.1
REL22_SYNC := build/rel_2_2/sync
REL22_SYNC_LAYOUT := $(REL22_SYNC)/layout
REL22_SYNC_INTERVALS := rel_2_2/sync_intervals.tsv

REL22_SYNC_CHECKS += rel22-sync-mtbf rel22-sync-intervals
REL22_SYNC_CASES += rel22-sync-mtbf-case rel22-sync-intervals-case
REL22_CI_CHECKS += rel22-sync-intervals rel22-sync-intervals-case

.PHONY: rel22-sync-resolution rel22-sync-mtbf rel22-sync-mtbf-case rel22-sync-intervals rel22-sync-intervals-case

# $(1) characterisation, $(2) interval table, $(3) output folder
rel22_sync_mtbf = python3 scripts/sync_mtbf.py --resolution $(REL22_SYNC_LAYOUT)/resolution.tsv --metastability $(1) \
	--intervals $(2) --years $(REL21_SYNC_MTBF_YEARS) --out $(3)

# the 2.1 reads and resolution check on the ECO's database and views at both grades
rel22-sync-resolution: eco22-sources
	@$(eco22_as_rel20) rel21-sync-resolution REL21_SYNC=$(REL22_SYNC_LAYOUT)

rel22-sync-mtbf: rel22-sync-resolution $(REL21_SYNC_CHARACTERISATION)/metastability.json
	@$(call require,$@,$(REL22_SYNC_INTERVALS))
	@$(call rel22_sync_mtbf,$(REL21_SYNC_CHARACTERISATION)/metastability.json,$(REL22_SYNC_INTERVALS),$(REL22_SYNC))

# the row that the 5-cycle RESTART of 2.1 fails first on the 2.2 layout; a later layout may fail another first
REL22_SYNC_RESTART_FAIL ?= FAIL  enable on clk_hs at 1100mhz: MTBF

# each case must fail on a row that passes with the committed table: the rates of release 2.1 on the core reset,
# the 5-cycle RESTART of releases 1.1 to 2.1 on the clk_hs enable, a table without the clk_ls enable row, and a tau
# of 45 ps on the data synchronizers
rel22-sync-mtbf-case:
	@$(call require,$@,$(REL22_SYNC_LAYOUT)/resolution.tsv $(REL21_SYNC_CHARACTERISATION)/metastability.json \
		$(REL22_SYNC_INTERVALS))
	@result=0; dir=$(REL22_SYNC)/cases; characterisation=$(REL21_SYNC_CHARACTERISATION)/metastability.json; \
	rm -rf $$dir && mkdir -p $$dir/sound $$dir/rel21_rates $$dir/restart_2_1 $$dir/interval_missing $$dir/slow_flop; \
	$(call rel22_sync_mtbf,$$characterisation,$(REL22_SYNC_INTERVALS),$$dir/sound) > $$dir/sound/check.out 2>&1; \
	cp tests/cases/sync_rel21_rates.tsv $$dir/rel21_rates/intervals.tsv; \
	sed -f tests/cases/sync_restart_2_1.sed $(REL22_SYNC_INTERVALS) > $$dir/restart_2_1/intervals.tsv; \
	cp $$characterisation $$dir/restart_2_1/metastability.json; \
	sed -f tests/cases/sync_interval_missing.sed $(REL22_SYNC_INTERVALS) > $$dir/interval_missing/intervals.tsv; \
	sed -f tests/cases/sync_slow_flop.sed $$characterisation > $$dir/slow_flop/metastability.json; \
	cp $(REL22_SYNC_INTERVALS) $$dir/slow_flop/intervals.tsv; \
	cp $$characterisation $$dir/rel21_rates/metastability.json; \
	cp $$characterisation $$dir/interval_missing/metastability.json; \
	grep -q "^FIGURE log10_mtbf_years" $$dir/sound/check.out || { echo "the committed table gave no MTBF"; \
		tail -5 $$dir/sound/check.out; exit 1; }; \
	for case in rel21_rates:"FAIL  reset on clk_hs at 1100mhz: MTBF" \
			restart_2_1:"$(REL22_SYNC_RESTART_FAIL)" \
			interval_missing:"FAIL  .*no interval for enable on clk_ls" \
			slow_flop:"FAIL  data on clk_hs at 1100mhz: MTBF"; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if cmp -s $(REL22_SYNC_INTERVALS) $$dir/$$name/intervals.tsv && cmp -s $$characterisation $$dir/$$name/metastability.json; then \
			echo "$$name: the edit changed nothing"; result=1; continue; \
		fi; \
		if grep -Eq "^$$pattern" $$dir/sound/check.out; then \
			echo "$$name: the committed table fails the same way"; result=1; continue; \
		fi; \
		if $(call rel22_sync_mtbf,$$dir/$$name/metastability.json,$$dir/$$name/intervals.tsv,$$dir/$$name) \
				> $$dir/$$name/check.out 2>&1; then \
			echo "the MTBF check passed $$name"; result=1; \
		elif grep -Eq "^$$pattern" $$dir/$$name/check.out; then \
			echo "$$name:"; grep -E "^$$pattern" $$dir/$$name/check.out; \
		else \
			echo "$$name failed without its FAIL line"; tail -5 $$dir/$$name/check.out; result=1; \
		fi; \
	done; \
	exit $$result

# the table's enable and reset rows measured on the RTL: 40 back-to-back rate switches at each clk_hs period (ps),
# seed and write parity
REL22_RTL_LIST ?= build/eco_2_2/src/rtl.f
REL22_SYNC_RUNS := $(REL22_SYNC)/intervals
REL22_SYNC_PERIODS := 909 1000
REL22_SYNC_SEEDS := 1 2 3

# $(1) RTL file list, $(2) output folder. Sets logs to the runs' logs, and status to 1 if a run did not exit cleanly
define rel22_sync_runs
status=0; logs=; rm -rf $(2) && mkdir -p $(2); \
printf -- "-f $(1)\n-f models/files.f\ntests/sync_intervals/sync_intervals_tb.sv\n" > $(2)/sim.f; \
for period in $(REL22_SYNC_PERIODS); do for seed in $(REL22_SYNC_SEEDS); do for parity in 0 1; do \
	log=$(2)/$${period}ps_seed$${seed}_parity$${parity}.log; logs="$$logs $$log"; \
	$(SIMULATE) --seed $$seed $$log sync_intervals_tb $(2)/sim.f +hs_period_ps=$$period +seed=$$seed \
		+parity=$$parity; \
	code=$$?; [ $$code -eq 0 ] || { echo "$$log: exit $$code"; grep -m5 "^ERROR" $$log; status=1; }; \
done; done; done
endef

rel22_sync_compare = python3 scripts/sync_intervals.py --intervals $(REL22_SYNC_INTERVALS) --out $(1) $$logs

rel22-sync-intervals: eco22-sources
	@$(call require,$@,$(REL22_RTL_LIST) $(REL22_SYNC_INTERVALS))
	@$(call rel22_sync_runs,$(REL22_RTL_LIST),$(REL22_SYNC_RUNS)/rtl); \
	$(call rel22_sync_compare,$(REL22_SYNC_RUNS)/rtl) || status=1; \
	exit $$status

# the 2.1 RTL, without the floor on DRAIN, gives 18 and 21 pclk cycles and must fail the enable and reset rows at
# both grades, after every run has gone through
rel22-sync-intervals-case: eco-sources
	@$(call require,$@,$(ECO_SRC)/rtl.f $(REL22_SYNC_INTERVALS))
	@dir=$(REL22_SYNC_RUNS)/case; \
	$(call rel22_sync_runs,$(ECO_SRC)/rtl.f,$$dir); \
	[ $$status -eq 0 ] || { echo "the bench did not run through on the 2.1 RTL"; exit 1; }; \
	if $(call rel22_sync_compare,$$dir) > $$dir/check.out 2>&1; then \
		echo "the 2.1 RTL passed the interval table"; cat $$dir/check.out; exit 1; \
	fi; \
	if grep "^FAIL" $$dir/check.out | grep -qv "shorter than the table's"; then \
		echo "the comparison failed for another reason"; grep "^FAIL" $$dir/check.out; exit 1; \
	fi; \
	for grade in 1100mhz 1000mhz; do for row in "enable on clk_hs" "enable on clk_ls" "reset on clk_hs"; do \
		grep -q "^FAIL  $$row at $$grade: " $$dir/check.out || { echo "no FAIL line for $$row at $$grade"; status=1; }; \
	done; done; \
	grep "^FAIL" $$dir/check.out; \
	exit $$status
