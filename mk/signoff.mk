# Full sign-off of both levels

.PHONY: signoff signoff-slice signoff-top signoff-scripts

# Build the hand-off views, run the sign-off of each level and every script
# of the project's own, and fail at the end if any of them failed
signoff:
	@failed=""; \
	for step in handoff signoff-slice signoff-top signoff-scripts; do \
		echo "signoff: $$step"; \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# Flags of both runs, such as --record and --release for a release
SIGNOFF_FLAGS ?=

signoff-slice: eco-slice gds-slice views-slice
	signoff run signoff/gsob_slice.toml $(SIGNOFF_FLAGS)

# The top's sign-off reads the slice's views from its hand-off
signoff-top: gds-top handoff-slice
	signoff run signoff/gsob_top.toml $(SIGNOFF_FLAGS)

# The project's own checks of what the command does not judge
SIGNOFF_SCRIPTS ?= scan-shift four-state gatesim-slice-random flat-timing clock-skew trunk-share idle-power targets

signoff-scripts: gds-top
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: scripts failed:$$failed"; exit 1; fi
