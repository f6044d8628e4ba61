# Extraction and simulation of the project's own measurements

# The router extracts the parasitics of a level that has no SPEF. Its own
# timer is not used for the measurements, because on the same SPEF its clock
# network delays came out 120 to 150 ps later than those of sta and openroad.
MEASURE_EXTRACTOR = laypnr -threads $(MEASURE_THREADS) -no_splash -exit

# Gate-level runs of the workload, and runs that record the activity of one
# window as SAIF. The scripts fill in {files}, {top}, {plusargs}, {threads},
# {activity}, {scope}, {start_ps} and {end_ps}. A run that records a window
# stops at its end, so its exit status is that of a timeout.
MEASURE_RUN = $(SIMULATOR) sim --threads {threads} -nospecify -f {files} --top {top} {plusargs}
MEASURE_ACTIVITY = $(MEASURE_RUN) --activity {activity} --activity-scope {scope} --activity-from {start_ps} \
	-timeout {end_ps}
