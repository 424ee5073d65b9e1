# scan capture on the routed netlist: random loads through the chains, one capture pulse, the unload held against
# the next state that the RTL gives from the netlist's whole state after the load

CAPTURE_OWN := build/eco_1_2/own/capture
CAPTURE_DIR ?= $(CAPTURE_OWN)/test
CAPTURE_NETLIST ?= $(ECO_FINAL_NETLIST)
CAPTURE_CHAINS_DIR ?= $(ECO_OWN)/layout/scan_shift
CAPTURE_RTL_LIST ?= $(ECO_SRC)/rtl.f
CAPTURE_CELL_MODELS := $(CAPTURE_OWN)/cells/cells.f

# the 14 registers that 1.1 added are plain flops in its layout
CAPTURE_UNSCANNED ?= 58
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 8
CAPTURE_THREADS ?= 3

.PHONY: capture-test capture-test-case

$(CAPTURE_CELL_MODELS): scripts/cell_models.sh
	sh scripts/cell_models.sh $(@D)

# a run and its time in seconds: $(1) simulator options, $(2) log, $(3) top, $(4) file list and plusargs, $(5) last
# line of a finished run
define capture_simulate
start=$$(date +%s.%N); \
SIM_THREADS=$(CAPTURE_THREADS) $(SIMULATE) $(1) $(2) $(3) $(4); \
run=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.2f", $$2 - $$1 }'); \
if [ $$run -ne 0 ] || ! grep -q "^$(5)" $(2); then \
	grep -m5 -E "^ERROR|error|time-out" $(2); tail -3 $(2); \
	echo "CAPTURE FAIL $(3) ended with $$run after $$seconds s"; exit 1; \
fi
endef

capture-test: $(ECO_SRC)/applied $(CAPTURE_CELL_MODELS)
	@$(call require,capture-test,$(CAPTURE_NETLIST) $(CAPTURE_CHAINS_DIR)/chains.txt $(CAPTURE_CHAINS_DIR)/order.txt \
		$(CAPTURE_RTL_LIST) $(MACRO_MODELS))
	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)/netlist $(CAPTURE_DIR)/rtl
	@python3 tests/capture/register_map.py --netlist $(CAPTURE_NETLIST) --chains $(CAPTURE_CHAINS_DIR) \
		--rtl-list $(CAPTURE_RTL_LIST) --unscanned $(CAPTURE_UNSCANNED) --out $(CAPTURE_DIR)/map \
		$(if $(SPARE_NAMES),--spares '$(SPARE_NAMES)') \
		|| { echo "CAPTURE FAIL the registers of $(CAPTURE_NETLIST) do not map to the RTL"; exit 1; }
	@{ printf -- "+define+NETLIST\n+incdir+$(CAPTURE_DIR)/map\n-f $(CAPTURE_CELL_MODELS)\n"; \
		printf -- "%s\n" $(MACRO_MODELS) $(CAPTURE_NETLIST) tests/capture/capture_netlist_tb.sv; } > $(CAPTURE_DIR)/netlist.f
	@printf -- "+incdir+$(CAPTURE_DIR)/map\n-f $(CAPTURE_RTL_LIST)\n-f models/files.f\ntests/capture/capture_rtl_tb.sv\n" \
		> $(CAPTURE_DIR)/rtl.f
	@patterns=$$(($(CAPTURE_PATTERNS) + 2)); \
	$(call capture_simulate,--gate,$(CAPTURE_DIR)/netlist.log,capture_netlist_tb,$(CAPTURE_DIR)/netlist.f \
		+seed=$(CAPTURE_SEED) +random_patterns=$(CAPTURE_PATTERNS) +out=$(CAPTURE_DIR)/netlist,CAPTURE NETLIST DONE); \
	netlist_seconds=$$seconds; \
	grep "^FIGURE" $(CAPTURE_DIR)/netlist.log; \
	$(call capture_simulate,,$(CAPTURE_DIR)/rtl.log,capture_rtl_tb,$(CAPTURE_DIR)/rtl.f +patterns=$$patterns \
		+state=$(CAPTURE_DIR)/netlist +out=$(CAPTURE_DIR)/rtl,CAPTURE RTL DONE); \
	python3 tests/capture/compare.py --map $(CAPTURE_DIR)/map --netlist $(CAPTURE_DIR)/netlist --rtl $(CAPTURE_DIR)/rtl \
		--patterns $$patterns --unknown-list $(CAPTURE_DIR)/unknown.txt --netlist-seconds $$netlist_seconds \
		--rtl-seconds $$seconds

# the D inputs of the destination's armed and busy swapped in the netlist
capture-test-case:
	@$(call require,capture-test-case,$(CAPTURE_NETLIST))
	@mkdir -p $(CAPTURE_OWN)/cases
	@sed -f tests/cases/capture_swapped_handshake.sed $(CAPTURE_NETLIST) > $(CAPTURE_OWN)/cases/swapped_handshake.v
	@if cmp -s $(CAPTURE_NETLIST) $(CAPTURE_OWN)/cases/swapped_handshake.v; then \
		echo "$@: the edit found no armed and busy registers"; exit 1; fi
	@out=$(CAPTURE_OWN)/cases/swapped_handshake.out; \
	if $(MAKE) --no-print-directory capture-test CAPTURE_NETLIST=$(CAPTURE_OWN)/cases/swapped_handshake.v \
			CAPTURE_DIR=$(CAPTURE_OWN)/cases/swapped_handshake > $$out 2>&1; then \
		echo "capture-test passed swapped D inputs of armed and busy"; exit 1; \
	elif grep -q "^CAPTURE FAIL [0-9]* errors" $$out \
			&& grep -Eq "^ERROR: pattern [0-9]+: u_core\.u_command_dst\.(armed|busy) captured" $$out; then \
		grep -Em3 "^ERROR: pattern [0-9]+: u_core\.u_command_dst\.(armed|busy) captured" $$out; \
		grep -E "^FIGURE capture_errors|^CAPTURE" $$out; \
	else \
		echo "capture-test failed without its mismatch message"; tail -5 $$out; exit 1; \
	fi
