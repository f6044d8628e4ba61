# gsob_slice synthesis constraints

source constraints/gsob_slice.func.sdc

# The layout clocks the root gate about 230 ps ahead of the registers, which
# synthesis with its ideal clocks does not see. The gate's enable from the
# channel ports is therefore held to 100 ps past their budget in synthesis, which
# leaves the layout the wire from the ports to the gate.
set_max_delay 650 -from [get_ports {ord_valid drn_pull drn_skip*}] \
    -to [get_pins u_clock_ctrl.u_root_gate.u_cell/ENA]
