# release 3.2, the newest release, from a clean checkout: every earlier layout that its floorplan and [frozen] table
# read, as make signoff-3.1 builds them, then the 3.2 layout with its spares, its views at both grades, the whole
# sign-off of each grade, one after the other, and the own checks. Every check runs, and the target fails if any does
.PHONY: signoff release

signoff:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds
	$(MAKE) rel20-gds
	$(MAKE) eco22-sources eco22-gds
	$(MAKE) rel32-sources rel32-gds rel32-views rel32-sdf
	status=0; \
	signoff run $(REL32_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(REL32_1000_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REL32_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars of both grades on the layout that make signoff built; nothing may be open
release:
	@$(call require,release,$(REL32_GDS) $(REL32_FINAL_DEF) $(REL32_FINAL_NETLIST) $(ECO22_FLOW)/final.def)
	status=0; \
	signoff run $(REL32_SIGNOFF) --release || status=1; \
	signoff run $(REL32_1000_SIGNOFF) --release || status=1; \
	exit $$status
