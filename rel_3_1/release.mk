# release 3.1 from a clean checkout: every earlier layout that its floorplan and [frozen] table read, as make
# signoff-3.0 builds them, then the 3.1 layout with its spares, its views at both grades, the whole sign-off of each
# grade, one after the other, and the own checks. Every check runs, and the target fails if any does
.PHONY: signoff-3.1 release-3.1

signoff-3.1:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds
	$(MAKE) rel20-gds
	$(MAKE) eco22-sources eco22-gds
	$(MAKE) rel31-sources rel31-gds rel31-views rel31-sdf
	status=0; \
	signoff run $(REL31_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(REL31_1000_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REL31_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars of both grades on the layout that make signoff-3.1 built; nothing may be open
release-3.1:
	@$(call require,release-3.1,$(REL31_GDS) $(REL31_FINAL_DEF) $(REL31_FINAL_NETLIST) $(ECO22_FLOW)/final.def)
	status=0; \
	signoff run $(REL31_SIGNOFF) --release || status=1; \
	signoff run $(REL31_1000_SIGNOFF) --release || status=1; \
	exit $$status
