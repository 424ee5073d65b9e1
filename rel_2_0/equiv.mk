# the RTL that the 2.0 build synthesizes, proved equal to the 1.1 RTL as released with scan_mode and scan_en at 0.
# The equivalence checker proves a netlist against RTL only, so the 2.0 RTL is synthesized as the flow does, against
# the grade's func_hs constraints, and that netlist is proved against the 1.1 RTL register by register. The 1.1 RTL
# is rebuilt from rtl/ and eco/rtl.patch by the 1.1 recipe in a folder of its own, so that nothing done to
# build/eco/rtl reaches both sides
REL20_EQUIV := $(REL20)/equiv
REL20_EQUIV_RTL := $(REL20)/equiv_rtl
REL20_EQUIV_CASE := $(REL20)/equiv_case
REL20_EQUIV_SDC := constraints/func_hs_$(REL20_GRADE).sdc
# seconds for the whole check, both syntheses and both proofs
REL20_EQUIV_LIMIT ?= 480

REL20_CI_CHECKS += rel20-rtl-equiv

rel20_reference_files = $(subst $(ECO_RTL)/,$(REL20_EQUIV_RTL)/rtl/,$(eco_rtl_files))
rel20_case_files = $(subst $(ECO_RTL)/,$(REL20_EQUIV_CASE)/rtl/,$(eco_rtl_files))

# $(1) folder, $(2) files of the candidate RTL
define rel20_rtl_proof
mkdir -p $(1) && printf "%s\n" $(rel20_reference_files) > $(1)/reference.f && printf "%s\n" $(2) > $(1)/candidate.f \
	&& THREADS=$(CHECK_THREADS) EQUIV_LIMIT=$(REL20_EQUIV_LIMIT) $(RTL_EQUIV_CMD) $(1)/proof $(REL20_EQUIV_SDC) \
	$(1)/reference.f $(1)/candidate.f
endef

.PHONY: rel20-equiv-reference rel20-rtl-equiv rel20-rtl-equiv-case

rel20-equiv-reference:
	@$(MAKE) --no-print-directory eco-rtl ECO=$(REL20_EQUIV_RTL) ECO_PATCH=eco/rtl.patch

rel20-rtl-equiv: rel20-equiv-reference eco-rtl
	@start=$$(date +%s); status=0; \
	$(call rel20_rtl_proof,$(REL20_EQUIV),$(eco_rtl_files)) || status=$$?; \
	echo "$@: exit $$status, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# one bit of the branch filters' result register turned in a copy of the 2.0 RTL; both proofs must find it unequal
REL20_EQUIV_CASE_EDIT := tests/cases/rel20_rtl_equiv_result_bit.sed

rel20-rtl-equiv-case: rel20-equiv-reference eco-rtl
	@rm -rf $(REL20_EQUIV_CASE) && mkdir -p $(REL20_EQUIV_CASE)/rtl
	@for file in $(eco_rtl_files); do \
		sed -f $(REL20_EQUIV_CASE_EDIT) $$file > $(REL20_EQUIV_CASE)/rtl/$$(basename $$file) || exit 1; \
	done; \
	changed=$$(for file in $(eco_rtl_files); do diff $$file $(REL20_EQUIV_CASE)/rtl/$$(basename $$file); done | grep -c "^>"); \
	if [ $$changed -ne 1 ]; then echo "$@: $(REL20_EQUIV_CASE_EDIT) changed $$changed lines, not one"; exit 1; fi
	@out=$(REL20_EQUIV_CASE)/proof.out; status=0; \
	$(call rel20_rtl_proof,$(REL20_EQUIV_CASE),$(rel20_case_files)) > $$out 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "rel20-rtl-equiv passed the RTL with a turned result bit"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^FAIL  registers: not equal" $$out && grep -q "^FAIL  ports: not equal" $$out; then \
		grep "^FAIL" $$out; \
	else \
		echo "the proof failed on the turned bit without finding it, exit $$status"; tail -5 $$out; exit 1; \
	fi
