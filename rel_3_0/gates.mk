# the enables of the clock gates of 3.0, timed at their gates in every mode: setup at SS and hold at FF, at both
# grades, on the routed database and its parasitics
REL30_GATES := $(REL30)/own/gate_enables
REL30_FINAL_DB := $(REL30_FLOW)/final.odb
REL30_MODES := func_hs func_ls scan_shift scan_capture
rel30_views_1100mhz := $(REL30_FLOW)/views
rel30_views_1000mhz := $(REL30)/grade_1000/views

REL30_OWN_CHECKS += rel30-gate-enables
REL30_OWN_CASES += rel30-gate-enables-case

# one mode at one grade, quiet but for the report's verdict and figures: $(1) folder, $(2) grade, $(3) mode,
# $(4) database. Sets status to 1 on a failure
define rel30_gate_run
report=$(1)/$(2)_$(3).rpt; rm -f $$report; \
FLOW_DIR=$(REL30_FLOW) FLOW_NETLIST=$(REL30_NETLIST) GRADE_MODES="$(REL30_MODES)" GRADE_NAME=$(REL20_GRADE) \
	GRADE_SCRIPT=scripts/gate_enables.tcl RELEASE_MODES="$(REL30_MODES)" RELEASE_SCRIPT=scripts/gate_enables.tcl \
	CHECK_MODE=$(3) CHECK_DB=$(4) CHECK_VIEWS=$(rel30_views_$(2)) CHECK_REPORT=$$report \
	timeout $(CHECK_LIMIT) $(CHECK_LAYOUT_CMD) -log $(1)/$(2)_$(3).log $(rel20_wrapper_$(2)) > /dev/null 2>&1 || status=1; \
echo "$(2) $(3):"; \
if [ -f $$report ]; then grep -E "^(FIGURE|PASS|FAIL)" $$report; else echo "no report"; status=1; fi; \
grep -q "^FIGURE" $$report 2>/dev/null || { grep -sE "Error|ERROR" $(1)/$(2)_$(3).log | tail -5; status=1; }; \
! grep -q "^FAIL" $$report 2>/dev/null || status=1; \
grep -q "^PASS" $$report 2>/dev/null || status=1
endef

.PHONY: rel30-gate-enables rel30-gate-enables-case

rel30-gate-enables:
	@$(call require,$@,$(REL30_FINAL_DB) $(foreach grade,$(REL20_CHECK_GRADES),$(foreach corner,$(CORNERS),\
		$(rel30_views_$(grade))/cymbal_rcb_$(corner).spef)))
	@mkdir -p $(REL30_GATES)
	@status=0; \
	$(foreach grade,$(REL20_CHECK_GRADES),$(foreach mode,$(REL30_MODES),\
		$(call rel30_gate_run,$(REL30_GATES),$(grade),$(mode),$(REL30_FINAL_DB));)) \
	exit $$status

# a copy of the routed database with the enable of one ring gate left open must fail at both grades in func_hs
REL30_GATES_CASE := $(REL30_GATES)/case

rel30-gate-enables-case:
	@$(call require,$@,$(REL30_FINAL_DB) $(rel30_views_1100mhz)/cymbal_rcb_slow.spef)
	@rm -rf $(REL30_GATES_CASE) && mkdir -p $(REL30_GATES_CASE)
	@CASE_START_DB=$(REL30_FINAL_DB) CASE_DB=$(REL30_GATES_CASE)/open_enable.odb timeout $(CHECK_LIMIT) \
		$(CHECK_LAYOUT_CMD) -log $(REL30_GATES_CASE)/edit.log tests/cases/rel30_gate_enable_open.tcl > /dev/null 2>&1 \
		|| { tail -5 $(REL30_GATES_CASE)/edit.log; echo "open_enable: the edit failed"; exit 1; }
	@result=0; \
	$(foreach grade,$(REL20_CHECK_GRADES),status=0; \
		{ $(call rel30_gate_run,$(REL30_GATES_CASE),$(grade),func_hs,$(REL30_GATES_CASE)/open_enable.odb); } > /dev/null; \
		if [ $$status -eq 0 ]; then echo "the enable check passed the open enable at $(grade)"; result=1; \
		elif grep -q "^FAIL  u_core/u_datapath/u_sign/g_ring\[31\].u_bank_gate/u_icg: no timed path" \
			$(REL30_GATES_CASE)/$(grade)_func_hs.rpt; then \
			echo "open_enable at $(grade):"; grep "^FAIL" $(REL30_GATES_CASE)/$(grade)_func_hs.rpt; \
		else echo "open_enable at $(grade) failed without its FAIL line"; \
			tail -3 $(REL30_GATES_CASE)/$(grade)_func_hs.log; result=1; fi;) \
	exit $$result
