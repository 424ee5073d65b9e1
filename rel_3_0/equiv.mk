# the units that release 3.0 gates, each proved sequentially equal to its 2.2 form with the scan inputs at 0. The
# synthesized 3.0 unit keeps its gates, and each gate stands for the enable of the flip-flops behind it. The
# registers proof pairs flip-flops by name (the 3.0 bank names mapped back by REL30_EQUIV_NAMES) from any state in
# which paired registers agree. The ports proof lets the 2.2 unit power up in whatever state serves
REL30_EQUIV_REFERENCE ?= build/eco_2_2/src/rtl
REL30_EQUIV_CANDIDATE ?= build/rel_3_0/src/rtl
REL30_EQUIV_DIR ?= build/rel_3_0/unit_equiv
REL30_EQUIV_NAMES := rel_3_0/equiv/register_names.sed
# seconds for each unit, both syntheses and both proofs
REL30_EQUIV_LIMIT ?= 1200

REL30_EQUIV_UNITS ?= rcb_branch rcb_sign_stage rcb_sequencer rcb_datapath rcb_core

REL30_OWN_CHECKS += rel30-unit-equiv
REL30_OWN_CASES += rel30-unit-equiv-case
REL30_CI_CHECKS += rel30-unit-equiv rel30-unit-equiv-case

# inputs held at 0 in each unit
rel30_equiv_held_rcb_branch := test_enable
rel30_equiv_held_rcb_sign_stage := test_enable
rel30_equiv_held_rcb_sequencer := test_enable
rel30_equiv_held_rcb_datapath := scan_en scan_mode
rel30_equiv_held_rcb_core := scan_en scan_mode

# $(1) unit, $(2) candidate RTL folder, $(3) output folder
rel30_unit_proof = THREADS=$(CHECK_THREADS) UNIT_EQUIV_LIMIT=$(REL30_EQUIV_LIMIT) $(UNIT_EQUIV_CMD) $(3) $(1) \
	$(REL30_EQUIV_REFERENCE) $(2) $(REL30_EQUIV_NAMES) $(rel30_equiv_held_$(1))

# $(1) target
define rel30_equiv_inputs
for file in $(REL30_EQUIV_REFERENCE)/rcb_pkg.sv $(REL30_EQUIV_CANDIDATE)/rcb_pkg.sv $(REL30_EQUIV_NAMES); do \
	[ -f $$file ] || { echo "$(1): no $$file"; exit 1; }; \
done
endef

.PHONY: rel30-unit-equiv rel30-unit-equiv-case

rel30-unit-equiv: rel30-sources
	@$(call rel30_equiv_inputs,$@)
	@status=0; \
	$(foreach unit,$(REL30_EQUIV_UNITS),\
		$(call rel30_unit_proof,$(unit),$(REL30_EQUIV_CANDIDATE),$(REL30_EQUIV_DIR)/$(unit)) || status=1;) \
	exit $$status

# the gate of the branch coefficient taps opened by the inverse of load, in a copy of the 3.0 RTL; both proofs of
# the branch have to find it unequal
REL30_EQUIV_CASE_EDIT := tests/cases/rel30_inverted_enable.sed
REL30_EQUIV_CASE := $(REL30_EQUIV_DIR)/case

rel30-unit-equiv-case: rel30-sources
	@$(call rel30_equiv_inputs,$@)
	@rm -rf $(REL30_EQUIV_CASE) && mkdir -p $(REL30_EQUIV_CASE)/rtl
	@for file in $(REL30_EQUIV_CANDIDATE)/*.sv; do \
		sed -f $(REL30_EQUIV_CASE_EDIT) $$file > $(REL30_EQUIV_CASE)/rtl/$${file##*/} || exit 1; \
	done; \
	changed=$$(for file in $(REL30_EQUIV_CANDIDATE)/*.sv; do diff $$file $(REL30_EQUIV_CASE)/rtl/$${file##*/}; done \
		| grep -c "^>"); \
	if [ $$changed -ne 1 ]; then echo "$@: $(REL30_EQUIV_CASE_EDIT) changed $$changed lines, not one"; exit 1; fi
	@out=$(REL30_EQUIV_CASE)/proof.out; status=0; \
	$(call rel30_unit_proof,rcb_branch,$(REL30_EQUIV_CASE)/rtl,$(REL30_EQUIV_CASE)/rcb_branch) > $$out 2>&1 \
		|| status=$$?; \
	cat $$out; \
	if [ $$status -eq 0 ]; then \
		echo "$@: the branch with an inverted gate enable was proved equal"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^unit rcb_branch: unequal" $$out && grep -q "registers unequal" $$out \
		&& grep -q "ports unequal" $$out; then \
		echo "$@: both proofs found the inverted enable"; \
	else \
		echo "$@: the proof ended without a verdict, exit $$status"; exit 1; \
	fi
