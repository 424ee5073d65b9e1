# synchronizer resolution of the 2.0 layout at both grades, from the routed slews and the slow Liberty
REL21_SYNC := build/rel_2_1/sync
REL21_SYNC_READS := $(REL21_SYNC)/reads
REL21_SYNC_GRADES := 1100mhz 1000mhz
REL21_SYNC_MODES := func_hs func_ls
REL21_SYNC_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the least resolution time, as a share of the receiving period
REL21_SYNC_BOUND ?= 0.5

REL20_OWN_CHECKS += rel21-sync-resolution
REL20_OWN_CASES += rel21-sync-resolution-case

.PHONY: rel21-sync-reads rel21-sync-resolution rel21-sync-resolution-case

# $(1) folder of reads, $(2) output folder
rel21_sync_resolution = python3 scripts/sync_resolution.py --reports $(1) --grades $(REL21_SYNC_GRADES) \
	--modes $(REL21_SYNC_MODES) --library-dir $(REL21_SYNC_LIBRARY) --clocks-sdc constraints/clocks.sdc \
	--bound $(REL21_SYNC_BOUND) --out $(2)

# one read a grade and mode, at the slow corner; the slews do not follow the period, so the two grades must agree
rel21-sync-reads:
	@$(call require,$@,$(REL20_FINAL_DB) $(foreach grade,$(REL21_SYNC_GRADES),$(rel20_views_$(grade))/cymbal_rcb_slow.spef))
	@mkdir -p $(REL21_SYNC_READS)
	@status=0; \
	$(foreach grade,$(REL21_SYNC_GRADES),for mode in $(REL21_SYNC_MODES); do \
		{ $(call rel20_run,$(REL21_SYNC_READS)/$(grade)_$$mode,$(grade),scripts/sync_slews.tcl,FLOW_CORNERS=slow \
			CHECK_MODE=$$mode CHECK_DB=$(REL20_FINAL_DB) CHECK_VIEWS=$(rel20_views_$(grade))); } \
			> $(REL21_SYNC_READS)/$(grade)_$$mode.out; \
		grep -E "^FAIL|rror" $(REL21_SYNC_READS)/$(grade)_$$mode.out; \
	done;) \
	for mode in $(REL21_SYNC_MODES); do \
		for grade in $(REL21_SYNC_GRADES); do \
			grep "^SYNC" $(REL21_SYNC_READS)/$${grade}_$$mode.rpt > $(REL21_SYNC_READS)/$${grade}_$$mode.pairs; \
		done; \
		if [ ! -s $(REL21_SYNC_READS)/1100mhz_$$mode.pairs ] || \
				! cmp -s $(REL21_SYNC_READS)/1100mhz_$$mode.pairs $(REL21_SYNC_READS)/1000mhz_$$mode.pairs; then \
			echo "FAIL  $$mode: the routed reads of the two grades differ"; status=1; \
		fi; \
	done; \
	exit $$status

rel21-sync-resolution: rel21-sync-reads
	@$(call rel21_sync_resolution,$(REL21_SYNC_READS),$(REL21_SYNC))

# copies of the reads, each with one edit: a clk_hs period of 200 ps must fail the bound, and a slew of nan
# must fail as an unparsed line
rel21-sync-resolution-case:
	@$(call require,$@,$(foreach grade,$(REL21_SYNC_GRADES),$(foreach mode,$(REL21_SYNC_MODES),$(REL21_SYNC_READS)/$(grade)_$(mode).rpt)))
	@result=0; \
	for case in short_period:"FAIL  data on clk_hs at 1100mhz: resolution" unparsed_slew:"FAIL  .*unparsed line"; do \
		name=$${case%%:*}; pattern=$${case#*:}; dir=$(REL21_SYNC)/cases/$$name; \
		rm -rf $$dir && mkdir -p $$dir/reads; \
		cp $(REL21_SYNC_READS)/*.rpt $$dir/reads/; \
		sed -f tests/cases/sync_$$name.sed $(REL21_SYNC_READS)/1100mhz_func_hs.rpt > $$dir/reads/1100mhz_func_hs.rpt; \
		if cmp -s $(REL21_SYNC_READS)/1100mhz_func_hs.rpt $$dir/reads/1100mhz_func_hs.rpt; then \
			echo "$$name: the edit changed nothing"; result=1; continue; \
		fi; \
		if $(call rel21_sync_resolution,$$dir/reads,$$dir) > $$dir/check.out 2>&1; then \
			echo "the resolution check passed $$name"; result=1; \
		elif grep -Eq "^$$pattern" $$dir/check.out; then \
			echo "$$name:"; grep -E "^FAIL" $$dir/check.out; \
		else \
			echo "$$name failed without its FAIL line"; tail -5 $$dir/check.out; result=1; \
		fi; \
	done; \
	exit $$result

# metastability of the first-stage cells, by transient runs of the kit's netlists at SS, 0.63 V and 100 C. The slews
# and load sit inside the spread of the routed reads
REL21_SYNC_CHARACTERISATION := $(REL21_SYNC)/characterisation
REL21_SYNC_KIT := /opt/pdk/asap7
REL21_SYNC_KIT_FILES := $(REL21_SYNC_KIT)/netlist/asap7sc7p5t_28_R.sp $(REL21_SYNC_KIT)/models/ngspice/7nm_SS.pm \
	$(REL21_SYNC_KIT)/bsimcmg/bsimcmg.va
REL21_SYNC_CELLS := DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
REL21_SYNC_CONDITIONS := --clock-slew 30 --data-slew 40 --load 1.0
REL21_SYNC_MTBF_YEARS ?= 100

.PHONY: rel21-sync-mtbf rel21-sync-mtbf-case

$(REL21_SYNC_CHARACTERISATION)/metastability.json: scripts/sync_metastability.py
	@$(call require,$@,$(REL21_SYNC_KIT_FILES))
	@for tool in ngspice openvaf; do command -v $$tool > /dev/null || { echo "$@: no $$tool"; exit 1; }; done
	@mkdir -p $(@D)
	@timeout 3600 python3 scripts/sync_metastability.py --netlist $(word 1,$(REL21_SYNC_KIT_FILES)) \
		--models $(word 2,$(REL21_SYNC_KIT_FILES)) --verilog-a $(word 3,$(REL21_SYNC_KIT_FILES)) \
		--cells $(REL21_SYNC_CELLS) $(REL21_SYNC_CONDITIONS) --jobs $(CHECK_THREADS) --out $(@D) \
		> $(@D)/characterisation.out 2>&1 || { grep -E "^FAIL" $(@D)/characterisation.out || tail -5 $(@D)/characterisation.out; \
		rm -f $@; exit 1; }
	@grep -E "^DFF|^ *fit over|^FIGURE" $(@D)/metastability.txt | cut -c1-120

rel21-sync-mtbf: rel21-sync-resolution $(REL21_SYNC_CHARACTERISATION)/metastability.json
	@python3 scripts/sync_mtbf.py --resolution $(REL21_SYNC)/resolution.tsv \
		--metastability $(REL21_SYNC_CHARACTERISATION)/metastability.json --years $(REL21_SYNC_MTBF_YEARS) \
		--out $(REL21_SYNC)

# a tau of 45 ps must fail the MTBF bound, and a delay of 1 ns planted in the fitted decade must fail the fit
rel21-sync-mtbf-case:
	@$(call require,$@,$(REL21_SYNC)/resolution.tsv $(REL21_SYNC_CHARACTERISATION)/metastability.json)
	@result=0; dir=$(REL21_SYNC)/cases; mkdir -p $$dir/slow_flop $$dir/bent_curve; \
	sed -f tests/cases/sync_slow_flop.sed $(REL21_SYNC_CHARACTERISATION)/metastability.json \
		> $$dir/slow_flop/metastability.json; \
	if python3 scripts/sync_mtbf.py --resolution $(REL21_SYNC)/resolution.tsv \
			--metastability $$dir/slow_flop/metastability.json --years $(REL21_SYNC_MTBF_YEARS) \
			--out $$dir/slow_flop > $$dir/slow_flop/check.out 2>&1; then \
		echo "the MTBF check passed a tau of 45 ps"; result=1; \
	else \
		echo "slow_flop:"; grep -E "^FAIL  .*MTBF" $$dir/slow_flop/check.out || { tail -5 $$dir/slow_flop/check.out; result=1; }; \
	fi; \
	sed -f tests/cases/sync_bent_curve.sed $(REL21_SYNC_CHARACTERISATION)/metastability.json \
		> $$dir/bent_curve/earlier.json; \
	if cmp -s $(REL21_SYNC_CHARACTERISATION)/metastability.json $$dir/bent_curve/earlier.json; then \
		echo "bent_curve: the edit changed nothing"; result=1; \
	elif python3 scripts/sync_metastability.py --refit $$dir/bent_curve/earlier.json --out $$dir/bent_curve \
			> $$dir/bent_curve/check.out 2>&1; then \
		echo "the fit passed a bent delay curve"; result=1; \
	else \
		echo "bent_curve:"; grep -E "^FAIL  .*not linear" $$dir/bent_curve/check.out || { tail -5 $$dir/bent_curve/check.out; result=1; }; \
	fi; \
	exit $$result
