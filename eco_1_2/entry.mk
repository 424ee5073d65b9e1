ENTRY_NETLIST ?= build/eco/flow/final.v
ENTRY_OWN := build/eco_1_2/own/scan_entry
ENTRY_CELLS := $(ENTRY_OWN)/cells/cells.f
ENTRY_TB := tests/scan_entry/scan_entry_tb.sv
ENTRY_MODEL := $(ECO_SRC)/tb/rcb_model_pkg.sv
ENTRY_CASES ?= 8
ENTRY_THREADS := 3

.PHONY: scan-entry-exit scan-entry-exit-case

$(ENTRY_CELLS): scripts/cell_models.sh
	sh scripts/cell_models.sh $(@D)

# $(1) log, $(2) file list, $(3) simulator options
entry_run = SIM_THREADS=$(ENTRY_THREADS) $(SIMULATE) $(3) --seed $(SEED) $(1) scan_entry_tb $(2) +seed=$(SEED) \
	+cases=$(ENTRY_CASES)

# gate-level list for netlist $(1), with the RTL package that the reference model imports
entry_netlist_list = { printf -- "+define+NETLIST\n-f $(ENTRY_CELLS)\n"; \
	printf -- "%s\n" $(MACRO_MODELS) $(1) $(ECO_SRC)/rtl/rcb_pkg.sv $(ENTRY_MODEL) $(ENTRY_TB); }

# the patched sources are built when missing and otherwise taken as they stand, because their rule would copy
# them afresh under any other run that reads them
entry_sources = [ -f $(ECO_SRC)/applied ] || $(MAKE) --no-print-directory eco-sources

scan-entry-exit: $(ENTRY_CELLS)
	@$(entry_sources)
	@$(call require,scan-entry-exit,$(ENTRY_NETLIST) $(ENTRY_MODEL))
	@mkdir -p $(ENTRY_OWN)
	@{ printf -- "-f $(ECO_SRC)/rtl.f\n-f models/files.f\n"; printf -- "%s\n" $(ENTRY_MODEL) $(ENTRY_TB); } \
		> $(ENTRY_OWN)/rtl.f
	@$(call entry_netlist_list,$(ENTRY_NETLIST)) > $(ENTRY_OWN)/netlist.f
	@status=0; \
	for run in rtl netlist; do \
		log=$(ENTRY_OWN)/$$run.log; \
		if [ $$run = rtl ]; then \
			$(call entry_run,$$log,$(ENTRY_OWN)/rtl.f,); code=$$?; echo "$(ECO_SRC)/rtl, exit $$code:"; \
		else \
			$(call entry_run,$$log,$(ENTRY_OWN)/netlist.f,--gate); code=$$?; echo "$(ENTRY_NETLIST), exit $$code:"; \
		fi; \
		grep -E "^FIGURE" $$log; \
		$(call verdict,$$code,$$log,SCAN ENTRY) || { grep -m5 -E "^(ERROR|Error)" $$log; status=1; }; \
	done; \
	exit $$status

# netlists with a scan_mode leg tied wrongly, each to fail with its own message: pclk passes the pclk test mux
# in test, and clk_hs keeps its enable in test
scan-entry-exit-case: $(ENTRY_CELLS)
	@$(entry_sources)
	@$(call require,scan-entry-exit-case,$(ENTRY_NETLIST) $(ENTRY_MODEL))
	@mkdir -p $(ENTRY_OWN)/cases
	@status=0; \
	for item in pclk_leg:1:"clk_apb (rose|fell) in test" core_leg:2:"core root (rose|fell) in test"; do \
		name=$${item%%:*}; rest=$${item#*:}; lines=$${rest%%:*}; pattern=$${rest#*:}; \
		stem=$(ENTRY_OWN)/cases/$$name; \
		sed -f tests/cases/scan_entry_$$name.sed $(ENTRY_NETLIST) > $$stem.v; \
		changed=$$(diff $(ENTRY_NETLIST) $$stem.v | grep -c "^>"); \
		if [ "$$changed" -ne $$lines ]; then \
			echo "$$name: the edit changed $$changed lines of $(ENTRY_NETLIST), $$lines expected"; status=1; continue; \
		fi; \
		$(call entry_netlist_list,$$stem.v) > $$stem.f; \
		if $(call entry_run,$$stem.log,$$stem.f,--gate) && grep -q "^SCAN ENTRY PASS" $$stem.log; then \
			echo "scan-entry-exit passed $$stem.v"; status=1; \
		elif grep -Eq "$$pattern" $$stem.log; then \
			echo "$$name: $$(grep -Em1 "$$pattern" $$stem.log)"; grep "^SCAN ENTRY" $$stem.log; \
		else \
			echo "$$name failed without its message"; tail -5 $$stem.log; status=1; \
		fi; \
	done; \
	exit $$status
