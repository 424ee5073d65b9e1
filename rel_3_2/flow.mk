# release 3.2: the 3.1 RTL with the UPDATE held behind posted sequence writes (rel_3_2/update_order.patch) and the
# revision 0x05 (rel_3_2/rtl.patch), laid out anew by the 3.1 recipes with its spare cell groups in build/rel_3_2.
# Every 3.0 target runs here as its rel30 recipe on the 3.2 folders, sources, configurations and bench patches
REL32 := build/rel_3_2
REL32_PATCHES := rel_3_1/rtl.patch rel_3_2/rtl.patch rel_3_2/update_order.patch
REL32_SIGNOFF := signoff/cymbal_rcb_3_2.toml
REL32_1000_SIGNOFF := signoff/cymbal_rcb_3_2_1ghz.toml
REL32_FLOW := $(REL32)/flow
REL32_SRC := $(REL32)/src
REL32_NETLIST := $(REL32_FLOW)/synth/cymbal_rcb.v
REL32_FINAL_DEF := $(REL32_FLOW)/final.def
REL32_FINAL_NETLIST := $(REL32_FLOW)/final.v
REL32_GDS := $(REL32_FLOW)/final.gds

rel32_as_rel30 = $(MAKE) --no-print-directory REL30=$(REL32) REL30_MORE_PATCHES="$(REL32_PATCHES)" \
	REL30_BENCH_PATCHES="rel_3_2/tb.patch rel_3_2/update_order_tb.patch" \
	REL30_TEST_PATCHES="rel_3_2/lost_clock_tb.patch rel_3_2/control_tb.patch" \
	REL30_SRC_PATCHES=rel_3_2/xcheck_tb.patch REL30_SIGNOFF=$(REL32_SIGNOFF) REL30_1000_SIGNOFF=$(REL32_1000_SIGNOFF) \
	REL30_DESIGN=rel_3_2/design.json POWER_SIGNOFF_DIRS="build/signoff/cymbal_rcb_3_2 build/signoff/cymbal_rcb_3_2_1ghz" \
	REL30_POWER_DIR=$(REL32)/power REL30_POWER_OPTIONS="--banks 20 --below 0.01 --spares '$(REL31_SPARE_NAMES)'" \
	REL30_EQUIV_CANDIDATE=$(REL32_SRC)/rtl REL30_EQUIV_DIR=$(REL32)/unit_equiv \
	REL30_LAYOUT_SETTINGS='REL20_SCRIPT_place=flow/place_spares.tcl REL20_PLACE_INPUTS="flow/spares.tcl $(SPARE_TABLE)"' \
	SPARE_NAMES='$(REL31_SPARE_NAMES)'

.PHONY: rel32-sources rel32-synth rel32-floorplan rel32-place rel32-cts rel32-route rel32-gds rel32-views rel32-sdf

rel32-sources rel32-synth rel32-floorplan rel32-place rel32-cts rel32-route rel32-views rel32-sdf:
	@$(rel32_as_rel30) $(@:rel32-%=rel30-%)

# the final database and GDS, then the spare map from the final DEF, checked against the spare table
rel32-gds:
	@$(rel32_as_rel30) rel30-gds
	@$(MAKE) --no-print-directory rel32-spare-check
