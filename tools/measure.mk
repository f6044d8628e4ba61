# Extraction and simulation of the project's own measurements

# Sign-off's own extractor, OpenROAD's, extracts the parasitics of each
# level, with the kit's rules and cut resistances as sign-off sets them, so
# that the flat timing differs from sign-off's only where the slices' own
# netlists stand for their views. The router's extractor gave the top's M6
# and M7 clock trunks 1.5 times sign-off's capacitance and a third to a half
# of its resistance, which put both clocks 11 to 23 ps early at the fast corner and
# made the flat hold 10 ps worse than sign-off's on a path between two of the
# top's own registers. The router's timer is not used either, because on the
# same SPEF its clock network delays came out 120 to 150 ps later than those
# of sta and openroad.
MEASURE_EXTRACTOR = openroad -threads $(MEASURE_THREADS) -no_splash -no_init -exit

# Gate-level runs of the workload, and runs that record the activity of one
# window as SAIF. The scripts fill in {files}, {top}, {plusargs}, {threads},
# {activity}, {scope}, {start_ps} and {end_ps}. A run that records a window
# stops at its end, so its exit status is that of a timeout.
MEASURE_RUN = $(SIMULATOR) sim --threads {threads} -nospecify -f {files} --top {top} {plusargs}
MEASURE_ACTIVITY = $(MEASURE_RUN) --activity {activity} --activity-scope {scope} --activity-from {start_ps} \
	-timeout {end_ps}
