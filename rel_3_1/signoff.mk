# release 3.1 checks: every 3.0 check and case as its rel30 recipe on the 3.1 folders (rel31-NAME runs rel30-NAME
# through rel31_as_rel30), then the checks of the spares, the revision ties and the equivalence with 3.0
REL31_OWN := $(REL31)/own
REL31_SPARE_MAP := $(REL31_FLOW)/spare_map.tsv
REL31_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
REL31_SPARE_CASE := tests/cases/rel31_spare_removed.sed
REL31_TIE_CASE := tests/cases/rel31_revision_tie_removed.sed

REL31_OWN_CHECKS := $(REL30_OWN_CHECKS:rel30-%=rel31-%) rel31-spare-check rel31-revision-ties rel31-rtl-equiv
REL31_OWN_CASES := $(REL30_OWN_CASES:rel30-%=rel31-%) rel31-spare-check-case rel31-revision-ties-case \
	rel31-rtl-equiv-case
REL31_CI_CHECKS := rel31-revision-ties rel31-revision-ties-case rel31-rtl-equiv rel31-rtl-equiv-case

.PHONY: rel31-checks rel31-own-check-cases rel31-ci rel31-spare-check rel31-spare-check-case rel31-revision-ties \
	rel31-revision-ties-case rel31-placement-picture

# every other rel31 target is the 3.0 recipe on the 3.1 folders. These targets are not phony, since make tries no
# pattern rule for a phony target
rel31-%:
	@$(rel31_as_rel30) $(@:rel31-%=rel30-%)

# every spare of the table and both ties of each revision bit in the final DEF; writes the spare map beside it
rel31_spare_check = python3 scripts/spare_map.py --table $(SPARE_TABLE) $(addprefix --lef ,$(REL31_LEFS)) --def $(1)

rel31-spare-check:
	@$(call require,$@,$(REL31_FINAL_DEF) $(SPARE_TABLE) $(REL31_LEFS))
	@$(call rel31_spare_check,$(REL31_FINAL_DEF)) --map $(REL31_SPARE_MAP)

# the final DEF without one spare NAND2, its component count lowered to match
rel31-spare-check-case:
	@$(call require,$@,$(REL31_FINAL_DEF) $(REL31_SPARE_CASE))
	@mkdir -p $(REL31_OWN)/cases
	@sed -f $(REL31_SPARE_CASE) $(REL31_FINAL_DEF) | awk '/^COMPONENTS [0-9]+ ;$$/ { $$2 = $$2 - 1 } { print }' \
		> $(REL31_OWN)/cases/spare_removed.def
	@removed=$$(($$(wc -l < $(REL31_FINAL_DEF)) - $$(wc -l < $(REL31_OWN)/cases/spare_removed.def))); \
	[ $$removed -eq 1 ] || { echo "$@: the edit removed $$removed lines, not one"; exit 1; }
	@out=$(REL31_OWN)/cases/spare_removed.out; \
	if $(call rel31_spare_check,$(REL31_OWN)/cases/spare_removed.def) > $$out 2>&1; then \
		echo "the spare check passed a DEF without spare_40_NAND2_1"; exit 1; \
	elif grep -q "^FAIL  no spare spare_40_NAND2_1$$" $$out; then \
		grep "^FAIL" $$out; \
	else \
		echo "the spare check failed without its FAIL line"; tail -5 $$out; exit 1; \
	fi

# both ties of each revision bit in the synthesized netlist, one of them driving the ID read logic
rel31-revision-ties: rel31-synth
	@python3 scripts/spare_map.py --table $(SPARE_TABLE) --netlist $(REL31_NETLIST)

# the netlist without the free tie of bit 0
rel31-revision-ties-case: rel31-synth
	@$(call require,$@,$(REL31_TIE_CASE))
	@mkdir -p $(REL31_OWN)/cases
	@sed -f $(REL31_TIE_CASE) $(REL31_NETLIST) > $(REL31_OWN)/cases/revision_tie_removed.v
	@if cmp -s $(REL31_NETLIST) $(REL31_OWN)/cases/revision_tie_removed.v; then \
		echo "$@: the edit removed nothing"; exit 1; fi
	@out=$(REL31_OWN)/cases/revision_tie_removed.out; \
	if python3 scripts/spare_map.py --table $(SPARE_TABLE) --netlist $(REL31_OWN)/cases/revision_tie_removed.v \
			> $$out 2>&1; then \
		echo "the revision tie check passed a netlist without a tie of bit 0"; exit 1; \
	elif grep -q "^FAIL  revision bit 0: no TIE" $$out; then \
		grep "^FAIL" $$out; \
	else \
		echo "the revision tie check failed without its FAIL line"; tail -5 $$out; exit 1; \
	fi

rel31-checks:
	@status=0; \
	for check in $(REL31_OWN_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

rel31-own-check-cases:
	@status=0; \
	for check in $(REL31_OWN_CASES); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the source-only checks of 3.0 on the 3.1 sources and configurations, then the revision ties and the proof
rel31-ci:
	@$(rel31_as_rel30) rel30-ci
	$(MAKE) $(REL31_CI_CHECKS)

# the placement of 3.1 without wires, with the spare groups and the revision ties in the colour of added cells
REL31_PICTURE := $(REL31_FLOW)/placement.png
REL31_MARKED := $(REL31_FLOW)/spare_cells.txt

rel31-placement-picture:
	@$(call require,$@,$(REL31_FINAL_DEF))
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2, $$3 }' \
		$(REL31_FINAL_DEF) | sed 's#\\##g' \
		| awk '$$1 ~ /^spare_[0-9]+_/ || $$1 ~ /\/g_revision[[][0-9][]]\.u_bit\/u_tie_/ { print "added", $$1, $$2 }' \
		> $(REL31_MARKED)
	@echo "$@: $$(grep -c ' spare_' $(REL31_MARKED)) spares and $$(grep -c 'u_tie_' $(REL31_MARKED)) revision ties marked"
	@roots=$$(sed -n 's#^set clock_roots {\(.*\)}$$#\1#p' flow/settings.tcl | sed 's#/Y\b##g'); \
	[ -n "$$roots" ] || { echo "$@: no clock roots in flow/settings.tcl"; exit 1; }; \
	$(STREAM_CMD) -rd def_file=$(REL31_FINAL_DEF) -rd changes_file=$(REL31_MARKED) \
		-rd lef_list="$(REL22_PICTURE_LEFS)" -rd root_list="$$roots" -rd png_file=$(REL31_PICTURE) -rd width=1000 \
		-r flow/placement_picture.py > $(REL31_FLOW)/placement_picture.log 2>&1 \
		|| { tail -20 $(REL31_FLOW)/placement_picture.log; exit 1; }
	@cat $(REL31_FLOW)/placement_picture.log
