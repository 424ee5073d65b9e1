# the 3.1 RTL proved equal to the 3.0 RTL with its ID constant set to the 3.1 value, so that nothing but the ID's
# form differs: the revision field of 3.1 comes from tie cells, which the proof takes as constants. The proof is that
# of rel20-rtl-equiv, the 3.1 RTL synthesized and proved register by register and at the ports
REL31_EQUIV := $(REL31)/rtl_equiv
REL31_EQUIV_REFERENCE := $(REL31_EQUIV)/reference
REL31_EQUIV_ID := rel_3_1/equiv_id.sed
REL31_EQUIV_CASE_EDIT := tests/cases/rel31_revision_bit.sed
REL31_EQUIV_LIMIT ?= 900


# $(1) folder, $(2) candidate RTL folder
define rel31_rtl_proof
mkdir -p $(1) && sed "s#^$(REL30)/src/rtl/#$(REL31_EQUIV_REFERENCE)/rtl/#" $(REL30)/src/rtl.f > $(1)/reference.f \
	&& sed "s#^$(REL30)/src/rtl/#$(2)/#" $(REL30)/src/rtl.f > $(1)/candidate.f \
	&& THREADS=$(CHECK_THREADS) EQUIV_LIMIT=$(REL31_EQUIV_LIMIT) $(RTL_EQUIV_CMD) $(1)/proof $(REL20_EQUIV_SDC) \
	$(1)/reference.f $(1)/candidate.f
endef

.PHONY: rel31-equiv-reference rel31-rtl-equiv rel31-rtl-equiv-case

# the 3.0 RTL with the ID of 3.1; the edit must change exactly one line
rel31-equiv-reference: rel31-sources
	@$(MAKE) --no-print-directory rel30-sources
	@rm -rf $(REL31_EQUIV_REFERENCE) && mkdir -p $(REL31_EQUIV_REFERENCE)/rtl
	@cp $(REL30)/src/rtl/*.sv $(REL31_EQUIV_REFERENCE)/rtl/
	@sed -f $(REL31_EQUIV_ID) $(REL30)/src/rtl/rcb_apb_read.sv > $(REL31_EQUIV_REFERENCE)/rtl/rcb_apb_read.sv
	@changed=$$(diff $(REL30)/src/rtl/rcb_apb_read.sv $(REL31_EQUIV_REFERENCE)/rtl/rcb_apb_read.sv | grep -c "^>"); \
	[ $$changed -eq 1 ] || { echo "$@: $(REL31_EQUIV_ID) changed $$changed lines of the 3.0 RTL, not one"; exit 1; }

rel31-rtl-equiv: rel31-equiv-reference
	@start=$$(date +%s); status=0; \
	$(call rel31_rtl_proof,$(REL31_EQUIV)/proof_3_1,$(REL31_SRC)/rtl) || status=$$?; \
	echo "$@: exit $$status, $$(( $$(date +%s) - start )) s"; \
	exit $$status

# revision bit 0 set in a copy of the 3.1 RTL, so that the ID reads 0x52430105; both proofs must find it
rel31-rtl-equiv-case: rel31-equiv-reference
	@rm -rf $(REL31_EQUIV)/case && mkdir -p $(REL31_EQUIV)/case/rtl
	@cp $(REL31_SRC)/rtl/*.sv $(REL31_EQUIV)/case/rtl/
	@sed -f $(REL31_EQUIV_CASE_EDIT) $(REL31_SRC)/rtl/rcb_apb_read.sv > $(REL31_EQUIV)/case/rtl/rcb_apb_read.sv
	@changed=$$(diff $(REL31_SRC)/rtl/rcb_apb_read.sv $(REL31_EQUIV)/case/rtl/rcb_apb_read.sv | grep -c "^>"); \
	[ $$changed -eq 1 ] || { echo "$@: $(REL31_EQUIV_CASE_EDIT) changed $$changed lines, not one"; exit 1; }
	@out=$(REL31_EQUIV)/case/proof.out; status=0; \
	$(call rel31_rtl_proof,$(REL31_EQUIV)/case,$(REL31_EQUIV)/case/rtl) > $$out 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "rel31-rtl-equiv passed the RTL with revision bit 0 set"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^FAIL  registers: not equal" $$out && grep -q "^FAIL  ports: not equal" $$out; then \
		grep "^FAIL" $$out; \
	else \
		echo "the proof failed on the revision bit without finding it, exit $$status"; tail -5 $$out; exit 1; \
	fi
