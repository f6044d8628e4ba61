# Full sign-off of both levels

.PHONY: signoff signoff-slice signoff-top signoff-top-run signoff-scripts signoff-late-scripts

# Build the hand-off views, run the sign-off of each level and every script
# of the project's own, and fail at the end if any of them failed. The
# scripts run beside the top's sign-off, which spends most of its time on one
# thread, but for flat timing, which compares with that sign-off's timing and
# so comes after it. The top's run beside them builds nothing, so that only
# one make at a time checks the stages' inputs.
signoff:
	@failed=""; \
	for step in handoff gds-top signoff-slice; do \
		echo "signoff: $$step"; \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: signoff-top beside signoff-scripts"; \
	$(MAKE) signoff-top-run & top=$$!; \
	$(MAKE) signoff-scripts || failed="$$failed signoff-scripts"; \
	wait $$top || failed="$$failed signoff-top"; \
	echo "signoff: signoff-late-scripts"; \
	$(MAKE) signoff-late-scripts || failed="$$failed signoff-late-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# Flags of both runs, such as --record and --release for a release
SIGNOFF_FLAGS ?=

signoff-slice: eco-slice gds-slice views-slice
	signoff run signoff/gsob_slice.toml $(SIGNOFF_FLAGS)

# The top's sign-off reads the slice's views from its hand-off
signoff-top: gds-top handoff-slice
	signoff run signoff/gsob_top.toml $(SIGNOFF_FLAGS)

signoff-top-run:
	signoff run signoff/gsob_top.toml $(SIGNOFF_FLAGS)

# The project's own checks of what the command does not judge
SIGNOFF_SCRIPTS ?= bench scan-shift four-state gatesim-slice-random clock-skew trunk-share idle-power targets spares
SIGNOFF_LATE_SCRIPTS ?= flat-timing

signoff-scripts signoff-late-scripts: gds-top
	@failed=""; \
	for check in $(if $(filter signoff-late-scripts,$@),$(SIGNOFF_LATE_SCRIPTS),$(SIGNOFF_SCRIPTS)); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: scripts failed:$$failed"; exit 1; fi
