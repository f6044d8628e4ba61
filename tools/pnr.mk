# Place and route tool

# The layout scripts under flow/ run in laypnr, at a fixed thread count so
# that runs repeat exactly.
FLOW_THREADS ?= 8
PNR = laypnr -threads $(FLOW_THREADS) -no_splash -exit
PNR_LOG = -log
