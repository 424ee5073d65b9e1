# release 3.1: the 3.0 RTL with its revision field in tie cells (rel_3_1/rtl.patch), laid out anew by the 3.0 recipes
# in build/rel_3_1 with spare cell groups added after global placement (flow/place_spares.tcl, flow/spares.tsv).
# Every 3.0 target runs here as its rel30 recipe on the 3.1 folders, sources, configurations and bench patches
REL31 := build/rel_3_1
REL31_PATCHES := rel_3_1/rtl.patch
REL31_SIGNOFF := signoff/cymbal_rcb_3_1.toml
REL31_1000_SIGNOFF := signoff/cymbal_rcb_3_1_1ghz.toml
REL31_FLOW := $(REL31)/flow
REL31_SRC := $(REL31)/src
REL31_NETLIST := $(REL31_FLOW)/synth/cymbal_rcb.v
REL31_FINAL_DEF := $(REL31_FLOW)/final.def
REL31_FINAL_NETLIST := $(REL31_FLOW)/final.v
REL31_GDS := $(REL31_FLOW)/final.gds
SPARE_TABLE := flow/spares.tsv
# the one name pattern by which the scan counts and the capture test's register map set spares apart
REL31_SPARE_NAMES := ^spare_[0-9]+_

rel31_as_rel30 = $(MAKE) --no-print-directory REL30=$(REL31) REL30_MORE_PATCHES="$(REL31_PATCHES)" \
	REL30_BENCH_PATCHES=rel_3_1/tb.patch REL30_TEST_PATCHES="rel_3_1/lost_clock_tb.patch rel_3_1/control_tb.patch" \
	REL30_SRC_PATCHES=rel_3_1/xcheck_tb.patch REL30_SIGNOFF=$(REL31_SIGNOFF) REL30_1000_SIGNOFF=$(REL31_1000_SIGNOFF) \
	REL30_DESIGN=rel_3_1/design.json POWER_SIGNOFF_DIRS="build/signoff/cymbal_rcb_3_1 build/signoff/cymbal_rcb_3_1_1ghz" \
	REL30_POWER_DIR=$(REL31)/power REL30_POWER_OPTIONS="--banks 20 --below 0.01 --spares '$(REL31_SPARE_NAMES)'" \
	REL30_EQUIV_CANDIDATE=$(REL31_SRC)/rtl REL30_EQUIV_DIR=$(REL31)/unit_equiv \
	REL30_LAYOUT_SETTINGS='REL20_SCRIPT_place=flow/place_spares.tcl REL20_PLACE_INPUTS="flow/spares.tcl $(SPARE_TABLE)"' \
	SPARE_NAMES='$(REL31_SPARE_NAMES)'

.PHONY: rel31-sources rel31-synth rel31-floorplan rel31-place rel31-cts rel31-route rel31-gds rel31-views rel31-sdf

rel31-sources rel31-synth rel31-floorplan rel31-place rel31-cts rel31-route rel31-views rel31-sdf:
	@$(rel31_as_rel30) $(@:rel31-%=rel30-%)

# the final database and GDS, then the spare map from the final DEF, checked against the spare table
rel31-gds:
	@$(rel31_as_rel30) rel30-gds
	@$(MAKE) --no-print-directory rel31-spare-check
