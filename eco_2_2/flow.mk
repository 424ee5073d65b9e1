# release 2.2: a functional ECO on the routed database of 2.0, which is required here and never rebuilt. eco22-patch
# (flow/eco_patch.tcl) brings in the netlist of the patched 2.0 RTL, eco22-route (flow/scan_eco.tcl) scans and
# stitches the registers that it adds, and eco22-gds, eco22-views and eco22-sdf run the 2.0 recipes on build/eco_2_2,
# whose folders mirror those of build/rel_2_0. Nothing here writes outside build/eco_2_2.
ECO22 := build/eco_2_2
ECO22_PATCH ?= eco_2_2/rtl.patch
ECO22_BENCH_PATCHES := eco_2_2/tb.patch
ECO22_TEST_PATCHES := eco_2_2/lost_clock_tb.patch eco_2_2/control_tb.patch
ECO22_SRC_PATCHES := eco_2_2/xcheck_tb.patch
ECO22_SRC := $(ECO22)/src
ECO22_RTL := $(ECO22_SRC)/rtl
ECO22_BENCH := $(ECO22)/bench
ECO22_PATCHED := $(ECO22)/patch
ECO22_PATCHED_DB := $(ECO22_PATCHED)/route.odb
ECO22_STITCHED := $(ECO22)/stitch
ECO22_STITCHED_DB := $(ECO22_STITCHED)/route.odb
ECO22_FLOW := $(ECO22)/flow
ECO22_NETLIST := $(ECO22_FLOW)/synth/cymbal_rcb.v
ECO22_ROUTED := $(ECO22_FLOW)/route.odb
ECO22_GDS := $(ECO22_FLOW)/final.gds
ECO22_FINAL_NETLIST := $(ECO22_FLOW)/final.v
ECO22_STITCH_LOG := $(ECO22_FLOW)/stitch.log
ECO22_LIMIT := 7200

# registers outside the chains after the ECO: those of 2.0, none of them new
ECO22_UNSCANNED := $(REL20_UNSCANNED)

# the 2.0 recipes on the 2.2 folders: the 2.0 folder variable points at build/eco_2_2, the 1.1 sources at the
# patched copy and the stitching log at the ECO's own. -o keeps the sub-make from rebuilding the ECO's database and
# netlist with the 2.0 rules, or the patched copy with the 1.1 rule
eco22_as_rel20 = $(MAKE) --no-print-directory REL20=$(ECO22) REL20_SRC=$(ECO22)/tests_src \
	REL20_STITCH_LOG=$(ECO22_STITCH_LOG) REL20_TEST_PATCHES="$(REL20_TEST_PATCHES) $(ECO22_TEST_PATCHES)" \
	ECO_SRC=$(ECO22_SRC) -o $(ECO22_SRC)/applied -o $(ECO22_NETLIST) -o $(ECO22_ROUTED)

# the patched copy's files, package first, as the 2.0 synthesis lists them
eco22_rtl_files = $(ECO22_RTL)/$(notdir $(RTL_PACKAGE)) \
	$$(LC_ALL=C ls $(ECO22_RTL)/*.sv | LC_ALL=C sort | grep -vxF $(ECO22_RTL)/$(notdir $(RTL_PACKAGE)))

# patch level from the first file that a patch names: $(1) patch, $(2) folder it applies to
define eco22_apply
level=$$(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $(1) | head -1); \
case $$level in rtl/*|tb/*|tests/*) level=0;; */rtl/*|*/tb/*|*/tests/*) level=1;; \
	*) echo "eco22-sources: $(1) names no rtl/, tb/ or tests/ file"; exit 1;; esac; \
$(ECO_PATCH_CMD) -p$$level -d $(2) < $(1) >> $(ECO22)/sources.log 2>&1 \
	|| { cat $(ECO22)/sources.log; echo "eco22-sources: $(1) does not apply"; rm -rf $(2); exit 1; }
endef

.PHONY: eco22-sources eco22-synth eco22-patch eco22-route eco22-gds eco22-views eco22-sdf

# the sub-make above takes only the 2.0 and 1.1 rules
ifneq ($(abspath $(ECO_SRC)),$(abspath $(ECO22_SRC)))

# the 2.0 RTL, 1.1 tests and 1.2 bench, each copied and patched for 2.2. The copies of 1.1 and 1.2 are built when
# missing and otherwise taken as they stand, as for the 2.0 tests
$(ECO22)/sources.sum: FORCE
	@$(entry_sources)
	@[ -f $(ECO12_SRC)/applied ] || $(MAKE) --no-print-directory eco12-sources
	@$(call require,eco22-sources,$(ECO22_PATCH) $(ECO22_BENCH_PATCHES) $(ECO22_SRC_PATCHES))
	@$(call content_sum,$(ECO22_PATCH) $(ECO22_BENCH_PATCHES) $(ECO22_SRC_PATCHES) \
		$$(find $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO12_SRC)/tb -type f | LC_ALL=C sort))

$(ECO22_SRC)/applied: $(ECO22)/sources.sum
	@rm -rf $(ECO22_SRC) $(ECO22_BENCH) $(ECO22)/sources.log && mkdir -p $(ECO22_SRC) $(ECO22_BENCH)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO22_SRC)/ && cp -r $(ECO12_SRC)/tb $(ECO22_BENCH)/
	@$(call eco22_apply,$(ECO22_PATCH),$(ECO22_SRC))
	@for file in $(ECO22_SRC_PATCHES); do $(call eco22_apply,$$file,$(ECO22_SRC)); done
	@for file in $(ECO22_BENCH_PATCHES); do $(call eco22_apply,$$file,$(ECO22_BENCH)); done
	@{ sed "s#^$(ECO_SRC)/rtl/#$(ECO22_RTL)/#" $(ECO_SRC)/rtl.f; \
		for file in $(ECO22_RTL)/*.sv; do grep -qx "$(ECO_SRC)/rtl/$${file##*/}" $(ECO_SRC)/rtl.f || echo $$file; done; \
	} > $(ECO22_SRC)/rtl.f
	@cat $(ECO22)/sources.log
	@touch $@

eco22-sources: $(ECO22_SRC)/applied

endif

ifneq ($(abspath $(REL20)),$(abspath $(ECO22)))

# synthesis as for 2.0, against the func_hs constraints of the 1.1 GHz grade
$(ECO22)/eco_synth.sum: $(ECO22_SRC)/applied FORCE
	@$(call content_sum,$(ECO22_RTL)/*.sv $(REL20_CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(ECO22_NETLIST): $(ECO22)/eco_synth.sum
	@mkdir -p $(ECO22_FLOW)/synth
	$(SYNTH_CMD) $(ECO22_FLOW)/synth constraints/func_hs_$(REL20_GRADE).sdc $(eco22_rtl_files) \
		> $(ECO22_FLOW)/synth/synth.log 2>&1 || { tail -30 $(ECO22_FLOW)/synth/synth.log; exit 1; }
	@grep -E "$(SYNTH_RELAXED)" $(ECO22_FLOW)/synth/synth.log || true

eco22-synth: $(ECO22_NETLIST)

# an ECO script at the 1.1 GHz grade with the four modes of 2.0: $(1) script, $(2) folder, $(3) start database,
# $(4) layout command, $(5) more settings
define eco22_layout
@mkdir -p $(2)/reports
FLOW_DIR=$(2) FLOW_NETLIST=$(ECO22_NETLIST) ECO_START_DB=$(3) GRADE_MODES="$(REL20_MODES)" GRADE_NAME=$(REL20_GRADE) \
	GRADE_SCRIPT=$(1) $(5) timeout $(ECO22_LIMIT) $(4) -log $(2)/route.log flow/grade.tcl > /dev/null 2>&1 \
	|| { grep -E "Error|ERROR" $(2)/route.log | tail -20; rm -f $(2)/route.def; exit 1; }
endef

# the new netlist in the routed 2.0 database, chains kept and new registers left out of them. The 2.0 database is
# only required, because a rule dependency would let the 2.0 stages run again
$(ECO22)/eco_patch.sum: $(ECO22_NETLIST) FORCE
	@$(call require,eco22-patch,$(REL20_ROUTED))
	@$(call content_sum,$(REL20_ROUTED) $(ECO22_NETLIST) $(REL20_CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) \
		flow/scan.tcl flow/eco_scan.tcl flow/eco_patch.tcl tools/tools.mk tools/eco.mk $(ECO_NETLIST_HOOK))

$(ECO22_PATCHED_DB): $(ECO22)/eco_patch.sum
	$(call eco22_layout,flow/eco_patch.tcl,$(ECO22_PATCHED),$(REL20_ROUTED),$(ECO_LAYOUT_CMD))
	@grep -E "^eco: (cells|nets|clock|new reg|scan links|[0-9]+ routing)" $(ECO22_PATCHED)/route.log

eco22-patch: $(ECO22_PATCHED_DB)

# new flops of the netlist, as the ECO's list of changes names them; the stitching stage must find exactly these
eco22_new_flops = awk '$$1 == "added" && $$3 ~ /^(DFF|SDF)/ { print $$2 }' $(ECO22_PATCHED)/reports/eco_changes.txt

# plain flops of a routed DEF against the unscanned flops of 2.0: $(1) DEF
define eco22_unscanned_check
plain=$$(awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$3 ~ /^DFF/' \
	$(1) | wc -l); \
if [ $$plain -eq $(ECO22_UNSCANNED) ]; then \
	echo "PASS  $$plain flops outside the chains, as in 2.0"; \
else \
	echo "FAIL  $$plain flops outside the chains of $(1), $(ECO22_UNSCANNED) expected"; false; \
fi
endef

# every new flop scanned and stitched, with the cut points moved to keep the chains balanced. The stage fails if
# it finds other unscanned flops than the netlist added, and this rule if the routed block holds other plain
# flops than the unscanned ones of 2.0. The stage writes in a folder of its own, and its database, DEF and stitching
# log are copied to the 2.0 names only where their content changed, since the scan shift check takes a stitching
# log newer than the final database for a run still under way
$(ECO22)/eco_route.sum: $(ECO22_PATCHED_DB) FORCE
	@$(call content_sum,$(ECO22_PATCHED_DB) $(REL20_CONSTRAINTS) $(FLOW_LIBRARY) $(TIMING_LIBRARY) flow/scan.tcl \
		flow/scan_eco.tcl tools/tools.mk tools/scan_eco.mk $(SCAN_ECO_REPAIR_HOOK))

$(ECO22_STITCHED_DB): $(ECO22)/eco_route.sum
	@$(call require,eco22-route,$(ECO22_PATCHED)/reports/eco_changes.txt)
	@$(eco22_new_flops) > $(ECO22)/new_flops.txt; \
	echo "eco22-route: $$(wc -l < $(ECO22)/new_flops.txt) new flops to scan"
	$(call eco22_layout,flow/scan_eco.tcl,$(ECO22_STITCHED),$(ECO22_PATCHED_DB),$(SCAN_ECO_LAYOUT_CMD),\
		ECO_REPAIR_HOOK=$(SCAN_ECO_REPAIR_HOOK) ECO_NEW_SCAN_FLOPS=$$(wc -l < $(ECO22)/new_flops.txt))
	@grep -E "^scan eco: (cells|nets|[0-9]+ (chain|routing|registers))|^scan: chain" $(ECO22_STITCHED)/route.log
	@$(call eco22_unscanned_check,$(ECO22_STITCHED)/route.def) || { rm -f $@; exit 1; }
	@mkdir -p $(ECO22_FLOW)
	@for file in route.odb route.def stitch.log; do \
		cmp -s $(ECO22_STITCHED)/$$file $(ECO22_FLOW)/$$file || cp $(ECO22_STITCHED)/$$file $(ECO22_FLOW)/$$file; \
	done

eco22-route: $(ECO22_STITCHED_DB)

# final database, GDS, views at both grades and SDF by the 2.0 recipes
eco22-gds: $(ECO22_STITCHED_DB)
	@$(eco22_as_rel20) rel20-gds

eco22-views: eco22-gds
	@$(eco22_as_rel20) rel20-views

eco22-sdf: eco22-views
	@$(eco22_as_rel20) rel20-sdf

endif
