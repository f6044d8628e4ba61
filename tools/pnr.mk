# Place and route tool

# The layout scripts under flow/ run in laypnr, at a fixed thread count so
# that runs repeat exactly.
FLOW_THREADS ?= 8
PNR = laypnr -threads $(FLOW_THREADS) -no_splash -exit
PNR_LOG = -log

# Options that the clock tree builder takes beyond OpenROAD's, handed to the
# clock tree stage: the slew that the leaves aim at (ps), below the 50 ps
# limit to leave room for routing, and the greatest skew (ps)
PNR_CTS_OPTIONS = -max_slew 40 -max_skew 40

# A command of the router's own that the routing stages take from the
# environment: it keeps the named nets on a range of layers
PNR_NET_LAYERS = set_net_routing -layers

# Settings and a command of the router's own for the clock tree and repair
# stages: keep every port's buffer through the repairs, and even out the tree
# after its gates are resized
PNR_OPT_CONFIG = -keep_port_buffers 1
PNR_CLOCK_REPAIR = repair_clock_tree -max_slew 40 -max_skew 40

# The top's clock and routing stages: the local trees below the trunk are left
# unbalanced, since the stage balances them with its own delay buffers; a
# command takes nets off their layer range again; the routed repair, the
# mending of the router's markers and its check of a routed layout
PNR_LOCAL_TREE_OPTIONS = -no_tree_balance
PNR_NET_LAYERS_RESET = set_net_routing -reset
PNR_ROUTED_REPAIR = repair_routed_timing
PNR_FINISH_ROUTE = finish_route
PNR_ROUTE_CHECK = detailed_route -check_only
