# Continuous integration

.PHONY: ci ci-signoff ci-layout ci-early ci-checks

# Sign-off groups that need only the sources
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-signoff prove ci-layout ci-early ci-checks
	@echo "ci: every step passed"

ci-signoff:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS) of the slice"
	signoff run signoff/gsob_slice.toml --only $(CI_SIGNOFF_CHECKS)
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS) of the top"
	signoff run signoff/gsob_top.toml --only $(CI_SIGNOFF_CHECKS)

ci-layout:
	@echo "ci: slice through global placement, its equivalence and floorplan checks"
	$(MAKE) gpl-slice
	$(MAKE) equivalence-gpl-slice
	$(MAKE) place-slice
	$(MAKE) check-floorplan-slice
	$(MAKE) check-floorplan-selftest
	$(MAKE) spares-selftest

ci-early:
	@echo "ci: early sign-off of both levels"
	$(MAKE) early

ci-checks:
	@echo "ci: the project's own simulations and their self-tests"
	$(MAKE) -j3 bench-build bench-slots-build
	$(MAKE) bench
	$(MAKE) four-state
	$(MAKE) gatesim-slice-random
	$(MAKE) scan-shift
	$(MAKE) check-floorplan-top
	$(MAKE) checks-selftest
