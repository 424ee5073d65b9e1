# power breakdown of sign-off folders, by default those of 3.0; the breakdown of 2.2 reads the 2.2 folders that make
# signoff-2.2 writes
POWER_SIGNOFF_DIRS ?= build/signoff/cymbal_rcb_3_0 build/signoff/cymbal_rcb_3_0_1ghz

REL30_OWN_CHECKS += rel30-power-breakdown
REL30_OWN_CASES += rel30-power-breakdown-case
REL30_POWER_DIR ?= build/rel_3_0/power
REL30_POWER_OPTIONS ?= --banks 20 --below 0.01
REL30_POWER_CASE := tests/cases/rel30_power_truncated_activity.sed

# files of a sign-off folder that the breakdown reads
REL30_POWER_FILES := report.json power/instances.tsv power/mode.sdc activity/activity.tcl layout/final.v

rel30_power_breakdown = python3 scripts/power_breakdown.py $(REL30_POWER_OPTIONS) $(1)

.PHONY: rel30-power-breakdown rel30-power-breakdown-case

rel30-power-breakdown:
	@mkdir -p $(REL30_POWER_DIR)
	@status=0; \
	for dir in $(POWER_SIGNOFF_DIRS); do \
		name=$$(basename $$dir); out=$(REL30_POWER_DIR)/breakdown_$$name.rst; rm -f $$out $$out.part; \
		echo "$$name:"; \
		if $(call rel30_power_breakdown,$$dir) > $$out.part; then \
			mv $$out.part $$out; cat $$out; \
		else \
			echo "$$name: no breakdown written"; status=1; \
		fi; \
		echo; \
	done; \
	exit $$status

# the activity of the first folder with one flop's clock line cut short must stop the breakdown, while the
# untouched copy goes through
rel30-power-breakdown-case:
	@dir=$(firstword $(POWER_SIGNOFF_DIRS)); case=$(REL30_POWER_DIR)/case; \
	$(call require,$@,$(addprefix $$dir/,$(REL30_POWER_FILES)) $(REL30_POWER_CASE)); \
	rm -rf $$case && mkdir -p $$case/sound/power $$case/sound/activity $$case/sound/layout; \
	for file in $(REL30_POWER_FILES); do cp $$dir/$$file $$case/sound/$$file; done; \
	cp -r $$case/sound $$case/truncated; \
	sed -f $(REL30_POWER_CASE) $$case/sound/activity/activity.tcl > $$case/truncated/activity/activity.tcl; \
	if cmp -s $$case/sound/activity/activity.tcl $$case/truncated/activity/activity.tcl; then \
		echo "truncated: the edit changed nothing"; exit 1; \
	fi; \
	$(call rel30_power_breakdown,$$case/sound) > $$case/sound.out 2>&1 \
		|| { echo "the untouched copy fails"; tail -3 $$case/sound.out; exit 1; }; \
	if $(call rel30_power_breakdown,$$case/truncated) > $$case/truncated.out 2>&1; then \
		echo "the breakdown passed the truncated activity"; exit 1; \
	fi; \
	if grep -q "^FAIL  power breakdown: .*activity.tcl:[0-9]*: unparsed line" $$case/truncated.out; then \
		echo "truncated:"; grep "^FAIL" $$case/truncated.out; \
	else \
		echo "truncated failed without its FAIL line"; tail -3 $$case/truncated.out; exit 1; \
	fi
