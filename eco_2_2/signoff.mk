# release 2.2 checks: the 2.0 recipes on the ECO's netlist, with the patched RTL as reference wherever a test reads
# RTL. The rate-switch and lost-clock tests run at both grades; scan shift, capture and scan entry and exit do not
# depend on the clk_hs period
ECO22_SIGNOFF := signoff/cymbal_rcb_2_2.toml
ECO22_1000_SIGNOFF := signoff/cymbal_rcb_2_2_1ghz.toml
ECO22_OWN := $(ECO22)/own
ECO22_CHAINS := $(ECO22_OWN)/layout/scan_shift
ECO22_SCANNED := $(ECO22_OWN)/scanned_registers.txt

REL22_ECO_CHECKS := eco22-rate-switch eco22-rate-switch-annotated eco22-lost-clock eco22-scan-shift \
	eco22-capture-test eco22-scan-entry-exit
ECO22_LAYOUT_CHECKS := eco22-utilization eco22-slvt eco22-clock-check eco22-views-check eco22-scan-enable
ECO22_CASES := eco22-unscanned-case eco22-chain-balance-case eco22-rate-switch-step-case

# sign-off groups that judge the layout between ECO runs
ECO22_SIGNOFF_ONLY ?= lock,design,frozen,slack,electrical,placement

.PHONY: eco22-picture eco22-checks eco22-signoff-only eco22-frozen-items eco22-worst-paths eco22-cases $(REL22_ECO_CHECKS) \
	$(ECO22_LAYOUT_CHECKS) $(ECO22_CASES)

eco22-rate-switch eco22-rate-switch-annotated eco22-lost-clock eco22-scan-entry-exit $(ECO22_LAYOUT_CHECKS) \
eco22-worst-paths eco22-rate-switch-step-case: eco22-sources
	@$(eco22_as_rel20) $(@:eco22-%=rel20-%)

# the 2.0 chain check, then every register that 1.2 or the ECO scanned in the chains
eco22-scan-shift: eco22-sources
	@$(call require,$@,$(ECO22)/new_flops.txt)
	@$(eco22_as_rel20) rel20-scan-shift
	@{ cat eco_1_2/scanned_registers.txt; sed -e 's/^{//' -e 's/}$$//' -e 's#\\/#/#g' $(ECO22)/new_flops.txt; } \
		> $(ECO22_SCANNED)
	@python3 scripts/chain_balance.py --chains $(ECO22_CHAINS)/chains.txt --order $(ECO22_CHAINS)/order.txt \
		--registers $(ECO22_SCANNED) --count $(scan_chain_count)

# the 1.2 capture recipe with the chains of eco22-scan-shift. It runs here and not through the 2.0 recipe, whose
# sub-make would take the patched copy for a stale 1.1 copy
eco22-capture-test: eco22-sources
	@$(call require,$@,$(ECO22_CHAINS)/chains.txt)
	@$(MAKE) --no-print-directory ECO_SRC=$(ECO22_SRC) -o $(ECO22_SRC)/applied CAPTURE_OWN=$(ECO22_OWN)/capture \
		CAPTURE_NETLIST=$(ECO22_FINAL_NETLIST) CAPTURE_CHAINS_DIR=$(ECO22_CHAINS) CAPTURE_UNSCANNED=$(ECO22_UNSCANNED) \
		capture-test

# every check runs, and the target fails if any of them does
eco22-checks:
	@status=0; \
	for check in $(REL22_ECO_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

eco22-cases:
	@status=0; \
	for check in $(ECO22_CASES); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# a copy of the routed DEF with one scanned register of the ECO turned back into a plain flop
eco22-unscanned-case:
	@$(call require,$@,$(ECO22_STITCHED)/route.def)
	@mkdir -p $(ECO22_OWN)/cases
	@sed -f tests/cases/eco22_unscanned_flop.sed $(ECO22_STITCHED)/route.def > $(ECO22_OWN)/cases/unscanned_flop.def
	@if cmp -s $(ECO22_STITCHED)/route.def $(ECO22_OWN)/cases/unscanned_flop.def; then \
		echo "$@: the edit found no scan flop"; exit 1; fi
	@if ( $(call eco22_unscanned_check,$(ECO22_OWN)/cases/unscanned_flop.def) ) > $(ECO22_OWN)/cases/unscanned_flop.out; then \
		echo "the unscanned count passed $(ECO22_OWN)/cases/unscanned_flop.def"; exit 1; \
	else \
		grep -E "^FAIL" $(ECO22_OWN)/cases/unscanned_flop.out; \
	fi

# a register list that names one of the 44 unscanned flops must fail the chain check
eco22-chain-balance-case:
	@$(call require,$@,$(ECO22_CHAINS)/chains.txt $(ECO22_CHAINS)/order.txt)
	@mkdir -p $(ECO22_OWN)/cases
	@if python3 scripts/chain_balance.py --chains $(ECO22_CHAINS)/chains.txt --order $(ECO22_CHAINS)/order.txt \
			--registers tests/cases/eco22_unscanned_register.txt --count $(scan_chain_count) \
			> $(ECO22_OWN)/cases/chain_balance.out; then \
		echo "the chain check passed tests/cases/eco22_unscanned_register.txt"; exit 1; \
	else \
		grep -E "^FAIL  .*missing" $(ECO22_OWN)/cases/chain_balance.out; \
	fi

# the sign-off groups of ECO22_SIGNOFF_ONLY at each grade, each in a folder of its own
eco22-signoff-only: eco22-sources
	@status=0; \
	signoff run $(ECO22_SIGNOFF) --only $(ECO22_SIGNOFF_ONLY) --out $(ECO22)/so_1100 || status=1; \
	signoff run $(ECO22_1000_SIGNOFF) --only $(ECO22_SIGNOFF_ONLY) --out $(ECO22)/so_1000 || status=1; \
	exit $$status

# names for the except list of [frozen] in signoff/cymbal_rcb_2_2_layout.toml, as the sign-off prints them: the
# start cells that either stage removed, resized or moved, the flops that the ECO added and the flops whose scan
# input it relinked
eco22-frozen-items:
	@$(call require,$@,$(ECO22_PATCHED)/reports/eco_changes.txt $(ECO22_STITCHED)/reports/eco_changes.txt)
	@{ awk '$$1 ~ /^(removed|resized|moved)$$/ { print $$1, $$2 } $$1 == "added" && $$3 ~ /^(DFF|SDF)/ { print "register", $$2 }' \
		$(ECO22_PATCHED)/reports/eco_changes.txt; \
	awk '$$1 ~ /^(removed|resized|moved)$$/ { print $$1, $$2 } $$1 == "link" { print "link", $$2 }' \
		$(ECO22_STITCHED)/reports/eco_changes.txt; } \
		| sed -e 's/ {/ /' -e 's/}$$//' -e 's#\\/#.#g' -e 's#\\##g' -e 's#/SI$$##' -e 's#/D$$##' | sort -u

# the routed block with the cells that the netlist stage added marked
$(ECO22_FLOW)/eco_marked.png: $(ECO22_GDS) flow/eco_picture.py
	$(STREAM_CMD) -rd gds_file=$(ECO22_GDS) -rd changes_file=$(ECO22_PATCHED)/reports/eco_changes.txt -rd units=1000 \
		-rd png_file=$@ -rd width=1200 -r flow/eco_picture.py > $(ECO22_FLOW)/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO22_FLOW)/eco_picture.log; exit 1; }

eco22-picture: $(ECO22_FLOW)/eco_marked.png
