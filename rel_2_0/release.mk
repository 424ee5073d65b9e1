# release 2.0: the whole sign-off of the 2.0 layout at both grades, its own checks, the release bars and the CI checks
REL20_SIGNOFF := signoff/cymbal_rcb_2_0.toml
REL20_1000_SIGNOFF := signoff/cymbal_rcb_2_0_1ghz.toml

.PHONY: signoff-2.1 release-2.1 rel20-ci

# release 2.1 from a clean checkout. The [frozen] table of 2.0 compares with the 1.2 DEF, so the 1.0 layout,
# the 1.1 ECO and the scan ECO of 1.2 are built first; then the 2.0 layout and its views at both grades, the whole
# sign-off of each grade, one after the other, and the own checks. Every check runs, and the target fails if any does
signoff-2.1:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds
	$(MAKE) rel20-gds rel20-views rel20-sdf
	status=0; \
	signoff run $(REL20_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(REL20_1000_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REL20_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars of both grades on the layout that make signoff built; nothing may be open
release-2.1:
	@$(call require,release-2.1,$(REL20_GDS) $(REL20_FINAL_DEF) $(REL20_NETLIST) $(ECO12_FLOW)/final.def)
	status=0; \
	signoff run $(REL20_SIGNOFF) --release || status=1; \
	signoff run $(REL20_1000_SIGNOFF) --release || status=1; \
	exit $$status

# the source-only checks of 2.0 and 2.1 in CI: the bench on the 1.1 RTL, coverage and mutants under the sign-off
# command at each grade, the proof of the 2.0 RTL against the 1.1 RTL, and the update aim's sweep and cases
rel20-ci: eco-sources eco12-sources
	signoff run $(REL20_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(REL20)/signoff_ci
	signoff run $(REL20_1000_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(REL20)/signoff_ci_1000
	$(MAKE) $(REL20_CI_CHECKS)
