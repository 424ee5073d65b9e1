# release 3.2 checks: every 3.0 check and case as its rel30 recipe on the 3.2 folders (rel32-NAME runs rel30-NAME
# through rel32_as_rel30), then the spares and revision ties by the 3.1 checks on the 3.2 layout and netlist
REL32_OWN_CHECKS := $(REL30_OWN_CHECKS:rel30-%=rel32-%) rel32-spare-check rel32-revision-ties
REL32_OWN_CASES := $(REL30_OWN_CASES:rel30-%=rel32-%)

.PHONY: rel32-checks rel32-own-check-cases rel32-ci rel32-spare-check rel32-revision-ties rel32-placement-picture

# every other rel32 target is the 3.0 recipe on the 3.2 folders. These targets are not phony, since make tries no
# pattern rule for a phony target
rel32-%:
	@$(rel32_as_rel30) $(@:rel32-%=rel30-%)

# the simulations with routed delays have a time-out of 3 hours a simulation here, in place of the 90 minutes of the
# earlier releases: on the machine of run R34 each of the four took 69 minutes to over 90, side by side, so 90 minutes
# left no margin. A simulation that hangs still fails, at the time-out
rel32-rate-switch-annotated rel32-rate-switch-annotated-case rel32-rate-switch-step-case: ANNOTATED_LIMIT = 10800

rel32-spare-check rel32-placement-picture:
	@$(MAKE) --no-print-directory REL31=$(REL32) $(@:rel32-%=rel31-%)

rel32-revision-ties: rel32-synth
	@python3 scripts/spare_map.py --table $(SPARE_TABLE) --netlist $(REL32_NETLIST)

rel32-checks:
	@status=0; \
	for check in $(REL32_OWN_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

rel32-own-check-cases:
	@status=0; \
	for check in $(REL32_OWN_CASES); do echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the source-only checks of 3.0 on the 3.2 sources and configurations, then the revision ties
rel32-ci:
	@$(rel32_as_rel30) rel30-ci
	$(MAKE) rel32-revision-ties
