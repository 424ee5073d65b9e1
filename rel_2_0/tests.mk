# release 2.0 tests whose timing follows the clk_hs period, from copies in REL20_SRC patched to take the period
# by plusarg. None of them runs a flow stage

REL20_SRC := $(REL20)/src
REL20_TESTS := $(REL20)/own/tests
REL20_TEST_PATCHES := rel_2_0/rate_switch_tb.patch rel_2_0/lost_clock_tb.patch rel_2_0/tb_control.patch
REL20_RATE_SWITCH_TB := $(REL20_SRC)/tests/rate_switch/rate_switch_tb.sv
REL20_LOST_CLOCK_TB := $(REL20_SRC)/tests/lost_clock/lost_clock_tb.sv
REL20_CONTROL_TB := $(REL20_SRC)/tests/unit/control/tb_control.sv
REL20_CELL_MODELS := $(REL20_TESTS)/cells/cells.f
REL20_ANNOTATED := $(REL20_TESTS)/rate_switch_annotated

# clk_hs period of each grade in ps
REL20_TEST_GRADES := 1100mhz 1000mhz
rel20_hs_period_1100mhz := 909
rel20_hs_period_1000mhz := 1000

# the lost-clock bench times clk_hs by the period too, and runs at the new grade
REL20_LOST_CLOCK_GRADES ?= $(REL20_TEST_GRADES)

# a full buffer of 256 entries, four dwells each, at the mean dwell of 24 samples that the interface allows
REL20_RELOAD_CYCLES := 24576

REL20_OWN_CHECKS += rel20-rate-switch rel20-rate-switch-annotated rel20-lost-clock rel20-control-reload
# a later RTL may need its own copy of a case's patch, named *_<case>.patch
REL20_RATE_SWITCH_CASE_PATCHES ?=

REL20_OWN_CASES += rel20-rate-switch-case rel20-rate-switch-step-case rel20-rate-switch-annotated-case rel20-lost-clock-case \
	rel20-control-reload-case

.PHONY: rel20-test-sources rel20-rate-switch rel20-rate-switch-annotated rel20-lost-clock rel20-control-reload \
	rel20-rate-switch-case rel20-rate-switch-step-case rel20-rate-switch-annotated-case rel20-lost-clock-case rel20-control-reload-case

# the 1.1 copy is built when missing and otherwise taken as it stands, as for the scan entry test; the lost-clock
# and control tests come from tests/, which 1.1 did not patch
$(REL20)/src.sum: FORCE
	@$(entry_sources)
	@$(call content_sum,$(ECO_SRC)/tests/rate_switch/rate_switch_tb.sv tests/lost_clock/lost_clock_tb.sv \
		tests/unit/control/tb_control.sv $(REL20_TEST_PATCHES))

$(REL20_SRC)/applied: $(REL20)/src.sum
	@rm -rf $(REL20_SRC) && mkdir -p $(REL20_SRC)/tests/unit
	@cp -r $(ECO_SRC)/tests/rate_switch tests/lost_clock $(REL20_SRC)/tests/
	@cp -r tests/unit/control $(REL20_SRC)/tests/unit/
	@for file in $(REL20_TEST_PATCHES); do \
		$(ECO_PATCH_CMD) -p1 -d $(REL20_SRC) < $$file >> $(REL20_SRC)/patch.log 2>&1 \
			|| { cat $(REL20_SRC)/patch.log; echo "rel20-test-sources: $$file does not apply"; rm -rf $(REL20_SRC); exit 1; }; \
	done
	@cat $(REL20_SRC)/patch.log
	@touch $@

rel20-test-sources: $(REL20_SRC)/applied

$(REL20_CELL_MODELS): scripts/cell_models.sh
	sh scripts/cell_models.sh $(@D)

rel20_rtl_list = printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\n$(1)\n"

# half of a grade's clk_hs period and one step of the bench's time precision (1 fs), in ps: $(1) grade
rel20_step_rule = $$(awk -v period=$(rel20_hs_period_$(1)) 'BEGIN { printf "%.3f", period / 2 + 0.001 }')

# a run counts only at its grade: the bench must report the period it was given and half of it as its rule, which
# the rate-switch test prints to 1 fs and the lost-clock test to 0.1 ps. $(1) log, $(2) period in ps
define rel20_grade_held
{ { grep -qx "FIGURE hs_period_ps $(2).0" $(1) \
	&& awk -v half=$$(awk -v period=$(2) 'BEGIN { print period / 2 }') '$$1 == "FIGURE" && $$2 == "min_phase_rule_ps" \
		{ found = 1; rule = $$3 } END { exit !(found && rule == half) }' $(1); } \
	|| { echo "$(1): not run at $(2) ps with half of it as the rule"; false; }; }
endef

# rate switch at each grade, rtl and netlist
rel20-rate-switch: CELL_MODELS := $(REL20_CELL_MODELS)
rel20-rate-switch: $(REL20_SRC)/applied $(REL20_CELL_MODELS)
	@$(call require,$@,$(REL20_FINAL_NETLIST))
	@mkdir -p $(REL20_TESTS)/rate_switch
	@$(call rel20_rtl_list,$(REL20_RATE_SWITCH_TB)) > $(REL20_TESTS)/rate_switch/rtl.f
	@$(call netlist_list,$(REL20_FINAL_NETLIST),$(REL20_RATE_SWITCH_TB)) > $(REL20_TESTS)/rate_switch/netlist.f
	@status=0; \
	$(foreach grade,$(REL20_TEST_GRADES),for run in rtl netlist; do \
		log=$(REL20_TESTS)/rate_switch/$(grade)_$$run.log; \
		if [ $$run = rtl ]; then options=; label="1.1 rtl"; else options=--gate; label=$(REL20_FINAL_NETLIST); fi; \
		$(SIMULATE) $$options --seed $(SEED) $$log rate_switch_tb $(REL20_TESTS)/rate_switch/$$run.f +seed=$(SEED) \
			+hs_period_ps=$(rel20_hs_period_$(grade)); \
		code=$$?; echo "$(grade), $$label, exit $$code:"; \
		grep -E "^FIGURE (switches|switch_timeouts|dead_old|hs_period|min_phase_rule|min_root)" $$log; \
		{ $(call verdict,$$code,$$log,RATE SWITCH) && $(call rel20_grade_held,$$log,$(rel20_hs_period_$(grade))); } \
			|| { grep -m5 "^ERROR" $$log; status=1; }; \
	done;) \
	exit $$status

# broken rate switches of the 1.0 cases on copies of the 1.1 RTL, and the sound RTL held to the 1.0 GHz rule of
# 500 ps, all at 1.1 GHz and each to fail with its own message. A clock of 909 ps has phases of 454.5 ps, so the
# last fails only if the bench compares with the rule that it is given
rel20-rate-switch-case: $(REL20_SRC)/applied
	@status=0; \
	for case in rising_sync:"root (high|low) phase|root glitch" \
			short_window:"high band lost, repeated or of wrong sign|odd .* expected" \
			rule_1000mhz:"root (high|low) phase of 454.500 ps"; do \
		name=$${case%%:*}; pattern=$${case#*:}; dir=$(REL20_TESTS)/cases/rate_switch_$$name; \
		rm -rf $$dir && mkdir -p $$dir; \
		if [ $$name = rule_1000mhz ]; then \
			list=$(ECO_SRC)/rtl.f; rule=+min_phase_ps=$$(($(rel20_hs_period_1000mhz) / 2)); \
		else \
			cp -r $(ECO_SRC)/rtl $$dir/; list=$$dir/rtl.f; rule=; \
			patch=tests/cases/rate_switch_$$name.patch; \
			for own in $(REL20_RATE_SWITCH_CASE_PATCHES); do case $$own in *_$$name.patch) patch=$$own;; esac; done; \
			$(ECO_PATCH_CMD) -s -p0 -d $$dir < $$patch \
				|| { echo "$$name: the patch does not apply"; status=1; continue; }; \
			sed "s#^$(ECO_SRC)/rtl/#$$dir/rtl/#" $(ECO_SRC)/rtl.f > $$list; \
		fi; \
		printf -- "-f $$list\n-f models/files.f\n$(REL20_RATE_SWITCH_TB)\n" > $$dir/sim.f; \
		if $(SIMULATE) --seed $(SEED) $$dir/sim.log rate_switch_tb $$dir/sim.f +seed=$(SEED) +no_power_cycle \
				+hs_period_ps=$(rel20_hs_period_1100mhz) $$rule && grep -q "^RATE SWITCH PASS" $$dir/sim.log; then \
			echo "$$name passed the rate-switch test at 1.1 GHz"; status=1; \
		elif grep -Eq "$$pattern" $$dir/sim.log; then \
			echo "$$name: $$(grep -Em1 "$$pattern" $$dir/sim.log)"; grep -E "^FIGURE min_phase_rule|^RATE SWITCH" $$dir/sim.log; \
		else \
			echo "$$name failed without its message"; tail -5 $$dir/sim.log; status=1; \
		fi; \
	done; \
	exit $$status

# the bench compares root phases with its rule in whole steps of the time precision (1 fs). Every full clk_hs phase,
# at the root without delays and referred to the clock pins with them, is exactly half the period, so a rule one
# step over half the period puts each of them one step short: the RTL and the netlist at FF must then fail at both
# grades, each on a full phase printed at exactly half the period. Both netlist runs start side by side
rel20-rate-switch-step-case: ANNOTATED := $(REL20_ANNOTATED)
rel20-rate-switch-step-case: $(REL20_SRC)/applied $(REL20_ANNOTATED)/netlist.f
	@$(call require,$@,$(REL20_VIEWS)/cymbal_rcb_fast.sdf)
	@dir=$(REL20_TESTS)/cases/rate_switch_step; rm -rf $$dir && mkdir -p $$dir; \
	$(call rel20_rtl_list,$(REL20_RATE_SWITCH_TB)) > $$dir/rtl.f; \
	pids=; \
	$(foreach grade,$(REL20_TEST_GRADES),mkdir -p $$dir/$(grade); \
	( $(call annotated_runs,$$dir/$(grade),fast,$(REL20_VIEWS)/cymbal_rcb_CORNER.sdf \
		+hs_period_ps=$(rel20_hs_period_$(grade)) +min_phase_ps=$(call rel20_step_rule,$(grade)) +no_power_cycle); \
	exit $$status ) > $$dir/$(grade)_netlist.out 2>&1 & \
	pids="$$pids $$!";) \
	status=0; \
	$(foreach grade,$(REL20_TEST_GRADES), \
	half=$$(awk -v period=$(rel20_hs_period_$(grade)) 'BEGIN { printf "%.3f", period / 2 }'); \
	log=$$dir/$(grade)_rtl.log; \
	if $(SIMULATE) --seed $(SEED) $$log rate_switch_tb $$dir/rtl.f +seed=$(SEED) +no_power_cycle \
			+hs_period_ps=$(rel20_hs_period_$(grade)) +min_phase_ps=$(call rel20_step_rule,$(grade)) \
			&& grep -q "^RATE SWITCH PASS" $$log; then \
		echo "$(grade), rtl: passed a rule one step over half the period"; status=1; \
	elif grep -Eq "root (high|low) phase of $$half ps$$" $$log; then \
		echo "$(grade), rtl: $$(grep -Em1 "root (high|low) phase of $$half ps$$" $$log)"; \
		grep -E "^FIGURE min_phase_rule|^FIGURE min_root|^RATE SWITCH" $$log; \
	else \
		echo "$(grade), rtl: failed without a phase of $$half ps"; tail -5 $$log; status=1; \
	fi;) \
	for pid in $$pids; do wait $$pid; done; \
	$(foreach grade,$(REL20_TEST_GRADES), \
	half=$$(awk -v period=$(rel20_hs_period_$(grade)) 'BEGIN { printf "%.3f", period / 2 }'); \
	log=$$dir/$(grade)/fast.log; \
	if grep -q "^RATE SWITCH PASS" $$log; then \
		echo "$(grade), netlist at FF: passed a rule one step over half the period"; status=1; \
	elif grep -Eq "root (high|low) phase of $$half ps at the ports" $$log; then \
		echo "$(grade), netlist at FF: $$(grep -Em1 "root (high|low) phase of $$half ps at the ports" $$log)"; \
		grep -E "^FIGURE min_phase_rule|^FIGURE min_root|^RATE SWITCH|^run time" $$log; \
	else \
		echo "$(grade), netlist at FF: failed without a phase of $$half ps at the ports"; tail -5 $$log; status=1; \
	fi;) \
	exit $$status

# the annotated list as the 1.0 rule writes it for the 2.0 netlist, with the patched bench in place of the 1.0 one
$(REL20_ANNOTATED)/netlist.f: $(REL20_SRC)/applied FORCE
	@$(call require,$@,$(REL20_FINAL_NETLIST))
	@$(MAKE) -s --no-print-directory FINAL_NETLIST=$(REL20_FINAL_NETLIST) ANNOTATED=$(@D)/base $(@D)/base/netlist.f
	@grep -qxF tests/rate_switch/rate_switch_tb.sv $(@D)/base/netlist.f || { echo "$@: no 1.0 bench to replace"; exit 1; }
	@{ grep -vxF tests/rate_switch/rate_switch_tb.sv $(@D)/base/netlist.f; echo $(REL20_RATE_SWITCH_TB); } > $@

# the SDF of each corner at each grade, all four runs side by side; routed delays do not depend on the period
rel20-rate-switch-annotated: ANNOTATED := $(REL20_ANNOTATED)
rel20-rate-switch-annotated: $(REL20_ANNOTATED)/netlist.f
	@$(call require,$@,$(REL20_SDF_VIEWS))
	@pids=; \
	$(foreach grade,$(REL20_TEST_GRADES),mkdir -p $(ANNOTATED)/$(grade); \
	( $(call annotated_runs,$(ANNOTATED)/$(grade),$(CORNERS),$(REL20_VIEWS)/cymbal_rcb_CORNER.sdf \
		+hs_period_ps=$(rel20_hs_period_$(grade))); \
	for corner in $(CORNERS); do \
		$(call rel20_grade_held,$(ANNOTATED)/$(grade)/$$corner.log,$(rel20_hs_period_$(grade))) || status=1; \
	done; \
	exit $$status ) > $(ANNOTATED)/$(grade).out 2>&1 & \
	pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach grade,$(REL20_TEST_GRADES),echo "$(grade):"; cat $(ANNOTATED)/$(grade).out;) \
	exit $$status

# the wire into the root's enable pin of clk_hs takes 600 ps, which lands the enable inside the high phase of
# clk_hs at 1.1 GHz as at 1.0 GHz. The 2.0 layout buffers both enables, so the edit takes the wire from any
# driver, where the 1.0 edit names the synchronizer and would find nothing
rel20-rate-switch-annotated-case: ANNOTATED := $(REL20_ANNOTATED)
rel20-rate-switch-annotated-case: $(REL20_ANNOTATED)/netlist.f
	@$(call require,$@,$(REL20_VIEWS)/cymbal_rcb_slow.sdf)
	@mkdir -p $(ANNOTATED)/cases
	@sed -f tests/cases/rate_switch_annotated_late_root_enable.sed $(REL20_VIEWS)/cymbal_rcb_slow.sdf \
		> $(ANNOTATED)/cases/late_enable.sdf
	@if cmp -s $(REL20_VIEWS)/cymbal_rcb_slow.sdf $(ANNOTATED)/cases/late_enable.sdf; then \
		echo "$@: the edit found no enable wire at the root"; exit 1; fi
	@$(call annotated_runs,$(ANNOTATED)/cases,slow,$(ANNOTATED)/cases/late_enable.sdf \
		+hs_period_ps=$(rel20_hs_period_1100mhz)); \
	log=$(ANNOTATED)/cases/slow.log; \
	if [ $$status -eq 0 ]; then \
		echo "rel20-rate-switch-annotated passed a late clk_hs enable"; exit 1; \
	elif grep -q "^ANNOTATE FAIL" $$log || ! grep -Eq "root (high|low) phase of" $$log; then \
		echo "the late enable failed without a root phase message"; exit 1; \
	else \
		grep -Em1 "root (high|low) phase of" $$log; \
	fi

# the fifteen cases of 1.1, rtl and netlist, at the grades of REL20_LOST_CLOCK_GRADES
rel20-lost-clock: CELL_MODELS := $(REL20_CELL_MODELS)
rel20-lost-clock: $(REL20_SRC)/applied $(REL20_CELL_MODELS)
	@$(call require,$@,$(REL20_FINAL_NETLIST))
	@mkdir -p $(REL20_TESTS)/lost_clock
	@$(call rel20_rtl_list,$(REL20_LOST_CLOCK_TB)) > $(REL20_TESTS)/lost_clock/rtl.f
	@$(call netlist_list,$(REL20_FINAL_NETLIST),$(REL20_LOST_CLOCK_TB)) > $(REL20_TESTS)/lost_clock/netlist.f
	@result=0; \
	$(foreach grade,$(REL20_LOST_CLOCK_GRADES),for kind in rtl netlist; do \
		dir=$(REL20_TESTS)/lost_clock/$(grade)_$$kind; mkdir -p $$dir; \
		if [ $$kind = rtl ]; then options=; label="1.1 rtl"; else options=--gate; label=$(REL20_FINAL_NETLIST); fi; \
		echo "$(grade), $$label:"; \
		$(call lost_clock_runs,$$dir,$(REL20_TESTS)/lost_clock/$$kind.f,$$options,$(LOST_CLOCK_CASES), \
			+hs_period_ps=$(rel20_hs_period_$(grade))); \
		passed=0; \
		for name in $(LOST_CLOCK_CASES); do \
			$(call rel20_grade_held,$$dir/$$name.log,$(rel20_hs_period_$(grade))) || status=1; \
			! grep -q "^LOST CLOCK PASS" $$dir/$$name.log || passed=$$((passed + 1)); \
		done; \
		echo "$(grade), $$label: $$passed of $(words $(LOST_CLOCK_CASES)) cases passed"; \
		[ $$status -eq 0 ] || result=1; \
	done;) \
	exit $$result

# the broken copies of the 1.1 RTL of lost-clock-case, and the sound RTL held to the 1.0 GHz rule, at 1.1 GHz
rel20-lost-clock-case: $(REL20_SRC)/applied
	@status=0; \
	for item in short_settle:slow_old:"the clear cut" no_output_clear:outputs_clear:"in the cycle of the loss" \
			rule_1000mhz:drain_stop:"root (high|low) phase of 454.5 ps"; do \
		name=$${item%%:*}; rest=$${item#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
		dir=$(REL20_TESTS)/cases/lost_clock_$$name; \
		rm -rf $$dir && mkdir -p $$dir; \
		if [ $$name = rule_1000mhz ]; then \
			list=$(ECO_SRC)/rtl.f; rule=+min_phase_ps=$$(($(rel20_hs_period_1000mhz) / 2)); \
		else \
			cp -r $(ECO_SRC)/rtl $$dir/; list=$$dir/rtl.f; rule=; \
			$(ECO_PATCH_CMD) -s -p1 -d $$dir < tests/cases/lost_clock_$$name.patch \
				|| { echo "$$name: the patch does not apply"; status=1; continue; }; \
			sed "s#^$(ECO_SRC)/rtl/#$$dir/rtl/#" $(ECO_SRC)/rtl.f > $$list; \
		fi; \
		printf -- "-f $$list\n-f models/files.f\n$(REL20_LOST_CLOCK_TB)\n" > $$dir/sim.f; \
		if $(SIMULATE) --seed $(SEED) $$dir/sim.log lost_clock_tb $$dir/sim.f +case=$$test +seed=$(SEED) \
				+hs_period_ps=$(rel20_hs_period_1100mhz) $$rule && grep -q "^LOST CLOCK PASS" $$dir/sim.log; then \
			echo "$$name passed the lost-clock case $$test at 1.1 GHz"; status=1; \
		elif grep -Eq "$$pattern" $$dir/sim.log; then \
			echo "$$name: $$(grep -Em1 "$$pattern" $$dir/sim.log)"; grep "^LOST CLOCK" $$dir/sim.log; \
		else \
			echo "$$name failed without its message"; tail -5 $$dir/sim.log; status=1; \
		fi; \
	done; \
	exit $$status

# the control unit test on the 1.1 RTL at each grade. It probes the core's hierarchy, so it has no netlist run
rel20-control-reload: $(REL20_SRC)/applied
	@mkdir -p $(REL20_TESTS)/control
	@$(call rel20_rtl_list,$(REL20_CONTROL_TB)) > $(REL20_TESTS)/control/rtl.f
	@status=0; \
	$(foreach grade,$(REL20_TEST_GRADES),log=$(REL20_TESTS)/control/$(grade).log; \
		$(SIMULATE) --seed $(SEED) $$log tb_control $(REL20_TESTS)/control/rtl.f +hs_period_ps=$(rel20_hs_period_$(grade)); \
		code=$$?; echo "$(grade), exit $$code:"; \
		bound=$$(awk -v period=$(rel20_hs_period_$(grade)) 'BEGIN { printf "%.1f", $(REL20_RELOAD_CYCLES) * period / 1000 }'); \
		grep -E "^reload|^FIGURE" $$log; \
		{ $(call verdict,$$code,$$log,UNIT) && { grep -qx "FIGURE reload_bound_ns $$bound" $$log \
			|| { echo "$$log: the reload bound is not $$bound ns"; false; }; }; } \
			|| { grep -m5 "^ERROR" $$log; status=1; };) \
	exit $$status

# a bound 1 ns below the reload that the same test measures at 1.1 GHz
rel20-control-reload-case: $(REL20_SRC)/applied
	@dir=$(REL20_TESTS)/cases/control_reload; mkdir -p $$dir; \
	$(call rel20_rtl_list,$(REL20_CONTROL_TB)) > $$dir/rtl.f; \
	$(SIMULATE) $$dir/measured.log tb_control $$dir/rtl.f +hs_period_ps=$(rel20_hs_period_1100mhz); \
	reload=$$(sed -n 's/^FIGURE reload_ns \([0-9][0-9]*\)\.[0-9]$$/\1/p' $$dir/measured.log); \
	if [ -z "$$reload" ] || ! grep -q "^UNIT PASS" $$dir/measured.log; then \
		echo "$@: no passing run to measure"; tail -5 $$dir/measured.log; exit 1; \
	fi; \
	bound=$$((reload - 1)); \
	if $(SIMULATE) $$dir/bound.log tb_control $$dir/rtl.f +hs_period_ps=$(rel20_hs_period_1100mhz) \
			+reload_bound_ns=$$bound && grep -q "^UNIT PASS" $$dir/bound.log; then \
		echo "the control test passed a reload of $$reload ns against a bound of $$bound ns"; exit 1; \
	elif grep -q "^UNIT FAIL 1$$" $$dir/bound.log && grep -q "reload slower than the wrap" $$dir/bound.log; then \
		grep -E "^FIGURE reload" $$dir/bound.log; grep -m1 "reload slower than the wrap" $$dir/bound.log; \
		grep "^UNIT" $$dir/bound.log; \
	else \
		echo "a bound of $$bound ns failed without the reload message alone"; tail -5 $$dir/bound.log; exit 1; \
	fi
