# release 3.0 from a clean checkout. The 3.0 floorplan takes the pins of the 1.2 DEF and the [frozen] table compares
# with the 2.2 DEF, so every earlier layout is built first, as make signoff-2.2 builds them; then the 3.0 layout, its
# views at both grades, the whole sign-off of each grade, one after the other, and the own checks. Every check runs,
# and the target fails if any does
.PHONY: signoff-3.0 release-3.0

signoff-3.0:
	$(MAKE) gds
	$(MAKE) eco-sources eco-gds
	$(MAKE) eco12-sources eco12-gds
	$(MAKE) rel20-gds
	$(MAKE) eco22-sources eco22-gds
	$(MAKE) rel30-sources rel30-gds rel30-views rel30-sdf
	status=0; \
	signoff run $(REL30_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(REL30_1000_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(REL30_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the release bars of both grades on the layout that make signoff-3.0 built; nothing may be open
release-3.0:
	@$(call require,release-3.0,$(REL30_GDS) $(REL30_FINAL_DEF) $(REL30_FINAL_NETLIST) $(ECO22_FLOW)/final.def)
	status=0; \
	signoff run $(REL30_SIGNOFF) --release || status=1; \
	signoff run $(REL30_1000_SIGNOFF) --release || status=1; \
	exit $$status

# the placement of 3.0 without wires, with the bank gates and the registers behind them marked in the colour of added
# cells. They are found in the DEF by the names that rel_3_0/rtl.patch gives them and by the bank gate's cell
REL30_PICTURE := $(REL30_FLOW)/placement.png
REL30_GATED := $(REL30_FLOW)/gated_cells.txt
REL30_GATED_NAMES := /g_coef[[]|/g_ring[[]|^u_core/u_sequencer/(copy_a|copy_b|next_word|cur_word|next_seq_last)[[]|^u_core/(delay_lo|delay_hi|loop_latency|det_enable|det_window|det_threshold|corr_max|seq_enable)([[]|[$$])

.PHONY: rel30-placement-picture

rel30-placement-picture:
	@$(call require,$@,$(REL30_FINAL_DEF))
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2, $$3 }' \
		$(REL30_FINAL_DEF) | sed 's#\\##g' \
		| awk -v names='$(REL30_GATED_NAMES)' '$$2 ~ /^ICGx3_/ || $$1 ~ names { print "added", $$1, $$2 }' \
		> $(REL30_GATED)
	@echo "$@: $$(grep -c ' ICG' $(REL30_GATED)) bank gates and $$(grep -vc ' ICG' $(REL30_GATED)) gated registers marked"
	@roots=$$(sed -n 's#^set clock_roots {\(.*\)}$$#\1#p' flow/settings.tcl | sed 's#/Y\b##g'); \
	[ -n "$$roots" ] || { echo "$@: no clock roots in flow/settings.tcl"; exit 1; }; \
	$(STREAM_CMD) -rd def_file=$(REL30_FINAL_DEF) -rd changes_file=$(REL30_GATED) \
		-rd lef_list="$(REL22_PICTURE_LEFS)" -rd root_list="$$roots" -rd png_file=$(REL30_PICTURE) -rd width=1000 \
		-r flow/placement_picture.py > $(REL30_FLOW)/placement_picture.log 2>&1 \
		|| { tail -20 $(REL30_FLOW)/placement_picture.log; exit 1; }
	@cat $(REL30_FLOW)/placement_picture.log
