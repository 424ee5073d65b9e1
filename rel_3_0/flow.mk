# release 3.0: the 2.2 RTL with its register banks clock gated (rel_3_0/rtl.patch), laid out anew through the stages
# of the 2.0 flow at the 1.1 GHz grade, in build/rel_3_0/flow. The floorplan takes the pins of the 1.2 block, which
# 2.0 and 2.2 kept, and the clock tree stage is flow/cts_banks.tcl, which builds trees behind the bank gates. The
# 2.0 recipes run on build/rel_3_0, whose folders mirror those of build/rel_2_0. Nothing here writes outside it.
REL30 := build/rel_3_0
REL30_PATCH ?= rel_3_0/rtl.patch
REL30_BENCH_PATCHES := rel_3_0/tb.patch
REL30_TEST_PATCHES := rel_3_0/lost_clock_tb.patch rel_3_0/control_tb.patch
REL30_SRC_PATCHES := rel_3_0/xcheck_tb.patch
REL30_SRC := $(REL30)/src
REL30_RTL := $(REL30_SRC)/rtl
REL30_BENCH := $(REL30)/bench
REL30_FLOW := $(REL30)/flow
REL30_NETLIST := $(REL30_FLOW)/synth/cymbal_rcb.v
REL30_ROUTED := $(REL30_FLOW)/route.odb
REL30_FINAL_DEF := $(REL30_FLOW)/final.def
REL30_FINAL_NETLIST := $(REL30_FLOW)/final.v
REL30_GDS := $(REL30_FLOW)/final.gds

# the 2.0 recipes on the 3.0 folders: the 2.0 folder variable points at build/rel_3_0, the 1.1 sources at the patched
# 3.0 copy and the 2.0 test copies at a folder of their own. -o keeps the sub-make from rebuilding the netlist or the
# sources with the 2.0 and 1.1 rules. A later release on these rules adds its RTL patches after rel_3_0/rtl.patch as
# REL30_MORE_PATCHES and its layout settings as REL30_LAYOUT_SETTINGS
rel30_as_rel20 = $(MAKE) --no-print-directory REL20=$(REL30) REL20_SRC=$(REL30)/tests_src \
	REL20_TEST_PATCHES="$(REL20_TEST_PATCHES) $(ECO22_TEST_PATCHES) $(REL30_TEST_PATCHES)" \
	REL20_SCRIPT_cts=flow/cts_banks.tcl REL20_RATE_SWITCH_CASE_PATCHES=tests/cases/rel30_rate_switch_short_window.patch \
	ECO_SRC=$(REL30_SRC) $(REL30_LAYOUT_SETTINGS) -o $(REL30_SRC)/applied -o $(REL30_NETLIST)

rel30_rtl_files = $(REL30_RTL)/$(notdir $(RTL_PACKAGE)) \
	$$(LC_ALL=C ls $(REL30_RTL)/*.sv | LC_ALL=C sort | grep -vxF $(REL30_RTL)/$(notdir $(RTL_PACKAGE)))

# $(1) patch, $(2) folder it applies to
define rel30_apply
level=$$(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $(1) | head -1); \
case $$level in rtl/*|tb/*|tests/*) level=0;; */rtl/*|*/tb/*|*/tests/*) level=1;; \
	*) echo "rel30-sources: $(1) names no rtl/, tb/ or tests/ file"; exit 1;; esac; \
$(ECO_PATCH_CMD) -p$$level -d $(2) < $(1) >> $(REL30)/sources.log 2>&1 \
	|| { cat $(REL30)/sources.log; echo "rel30-sources: $(1) does not apply"; rm -rf $(2); exit 1; }
endef

.PHONY: rel30-sources rel30-synth rel30-floorplan rel30-place rel30-cts rel30-route rel30-gds rel30-views rel30-sdf

ifneq ($(abspath $(ECO_SRC)),$(abspath $(REL30_SRC)))

# the 2.2 RTL, tests and bench, each copied and patched for 3.0. The 2.2 copies are built when missing and otherwise
# taken as they stand
$(REL30)/sources.sum: FORCE
	@[ -f $(ECO22_SRC)/applied ] || $(MAKE) --no-print-directory eco22-sources
	@$(call require,rel30-sources,$(REL30_PATCH) $(REL30_MORE_PATCHES) $(REL30_BENCH_PATCHES) $(REL30_SRC_PATCHES))
	@$(call content_sum,$(REL30_PATCH) $(REL30_MORE_PATCHES) $(REL30_BENCH_PATCHES) $(REL30_SRC_PATCHES) \
		$$(find $(ECO22_SRC)/rtl $(ECO22_SRC)/tb $(ECO22_SRC)/tests $(ECO22_BENCH)/tb -type f | LC_ALL=C sort))

$(REL30_SRC)/applied: $(REL30)/sources.sum
	@rm -rf $(REL30_SRC) $(REL30_BENCH) $(REL30)/sources.log && mkdir -p $(REL30_SRC) $(REL30_BENCH)
	@cp -r $(ECO22_SRC)/rtl $(ECO22_SRC)/tb $(ECO22_SRC)/tests $(REL30_SRC)/ && cp -r $(ECO22_BENCH)/tb $(REL30_BENCH)/
	@$(call rel30_apply,$(REL30_PATCH),$(REL30_SRC))
	@for file in $(REL30_MORE_PATCHES); do $(call rel30_apply,$$file,$(REL30_SRC)); done
	@for file in $(REL30_SRC_PATCHES); do $(call rel30_apply,$$file,$(REL30_SRC)); done
	@for file in $(REL30_BENCH_PATCHES); do $(call rel30_apply,$$file,$(REL30_BENCH)); done
	@sed "s#^$(ECO22_SRC)/rtl/#$(REL30_RTL)/#" $(ECO22_SRC)/rtl.f > $(REL30_SRC)/rtl.f
	@cat $(REL30)/sources.log
	@touch $@

rel30-sources: $(REL30_SRC)/applied

endif

ifneq ($(abspath $(REL20)),$(abspath $(REL30)))

# synthesis as for 2.0, against the func_hs constraints of the 1.1 GHz grade; the gates are the RTL's own
$(REL30)/rel30_synth.sum: $(REL30_SRC)/applied FORCE
	@$(call content_sum,$(REL30_RTL)/*.sv $(REL20_CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(REL30_NETLIST): $(REL30)/rel30_synth.sum
	@mkdir -p $(REL30_FLOW)/synth
	$(SYNTH_CMD) $(REL30_FLOW)/synth constraints/func_hs_$(REL20_GRADE).sdc $(rel30_rtl_files) \
		> $(REL30_FLOW)/synth/synth.log 2>&1 || { tail -30 $(REL30_FLOW)/synth/synth.log; exit 1; }
	@grep -E "$(SYNTH_RELAXED)" $(REL30_FLOW)/synth/synth.log || true

rel30-synth: $(REL30_NETLIST)

# the layout stages, the final database, GDS, views at both grades and SDF by the 2.0 recipes. The floorplan
# requires the 1.2 DEF for its pins and never rebuilds it
rel30-floorplan rel30-place rel30-cts rel30-route rel30-gds rel30-views rel30-sdf: $(REL30_NETLIST)
	@$(rel30_as_rel20) $(@:rel30-%=rel20-%)

endif
