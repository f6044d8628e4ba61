route-3: the capture gate, the DRC and IR fixes, and the top's clock trials
==========================================================================

These are the layout runs that led from signoff-3 to the release commit. All
figures are the flow's own (its stage reports at SS for setup and FF for
hold) unless a line names sign-off. Each stage ran at 8 threads.

The slice after its capture gate
--------------------------------

The RTL change that gates the slice's port capture registers (c1d8962)
first stopped the slice at its global-route gate, whose bound is -30 ps:

::

    Startpoint: drn_skip[3] (input port clocked by clk)
    Endpoint: u_clock_ctrl.u_root_gate.u_cell
    Error: grt.tcl, 81 not ready for detailed routing: overflow 0, setup -62.9 ps, hold 10.2 ps

Synthesis had rebuilt the root gate's wake logic from the channel ports as
three levels of OR3x1 and OR4x1 (110 ps, against 63 ps before), because its
ideal clocks do not see that the layout clocks the root gate about 230 ps
ahead of the registers. A bound on that enable in a synthesis-only file of
constraints brought it to two levels. The tree then came out 40 ps deeper
than before (latency 322 to 353 ps against 258 to 309 ps), because the
capture gate hung behind the side root and its registers passed one gate
more than the rest. Placing the gate beside the root gate did not hold, since
the tree builder moves clock gates onto their loads. Hung on the port's net
like the root gate, with the root gate's LVT master (its RVT setup was 76 ps)
and a buffer on its branch, it let the slice pass.

========================================  ==========  ==========
Slice                                     setup       hold
========================================  ==========  ==========
global route, capture gate as built       -62.9 ps    +10.2 ps
global route, two-level wake logic        -67.2 ps    +9.9 ps
global route, gate on the port's net      -23.4 ps    +10.2 ps
global route, LVT capture gate            -18.0 ps    +10.2 ps
after ECO, hold margin 8 ps               +4.4 ps     -2.0 ps
after ECO, hold margin 15 ps              +4.3 ps     +14.5 ps
final, DRC fixes in (d0d46a0)             +3.0 ps     +13.8 ps
========================================  ==========  ==========

With the 15 ps margin, the hold buffers drove scan paths to 119 ps of slew,
so the ECO now repairs slew after hold, with twice the slew margin (at 10%,
two pins stayed 2 ps over once routed). The final slice has no limit miss
and its least trunk net keeps 92.1% on M5 and M6.

DRC and IR
----------

The signoff-3 markers were traced on the whole slice GDS with sign-off's
deck, trimmed to the two rules for speed (a diagnosis, not a sign-off):

* M4.S.2: 132 markers in the slice, all where single-cut VDD vias of the
  grid, under an M5 strap that straddles the east SRAMs' pin edge, stand
  33 nm from the router's wires on the SRAM pins. Taking those 218 vias off
  gave 0.
* V0.M1.AUX.3: M1 jogs of the detailed router across cells' pins, over
  their V0. With M2 as the lowest routing layer, a whole-slice reroute left
  no M1 wire and 0 markers.

The top's IR drop was read by sign-off's ir check alone on the signoff-3
routing with the grid rebuilt (a copy of the configuration that named that
DEF):

=============================  ==========  ==========
Top grid                       VDD         VSS
=============================  ==========  ==========
M8 and M9 at 21.6 um           2.17%       2.15%
M8 and M9 at 10.8 um           1.58%       1.57%
=============================  ==========  ==========

Trials at the top that were not adopted
---------------------------------------

=============================================  ==========================================
Change                                         Result
=============================================  ==========================================
AXI registers fenced into the west column,     AXI port registers 20 to 24 ps from the
after the timing-driven placement              mean, but `err_q` into `rdata_q` -42.1 ps
                                               after the ECO, the read multiplexer left
                                               among its sources
the same fence ahead of the timing-driven      global route -111.5 ps (with the next
placement                                      change)
gate delays behind the top's clock gates       `credit_q` into the channel 0 gate's
                                               enable -111.5 ps at global route
gate delays in a row along the channel,        118 to 136 router violations at the
8 um apart                                     centre channel's east mouth
local trees balanced by the tree builder       the east column still took 753 delay
                                               buffers, 136 router violations
=============================================  ==========================================

The east column's 753 delay buffers (407 in signoff-3) come from its local
tree, whose latest registers stood 25.5 ps past the target, so the stage
delayed every earlier group of registers on its own. They crowd the channel's
east mouth and, by the idle-power breakdown on signoff-3, cost 1.25 mW at
idle. Delaying the east root by the median group rather than the latest is
the next change.

The layout of the release commit
--------------------------------

With the top's clock as in signoff-3, the M8 and M9 pitch halved, routing
from M2 and the slices' scan pins held at 0 in the functional mode, the top
routed with no router violation:

======================================  ==========
Top (flow)                              d0d46a0
======================================  ==========
global route setup / hold               -25.6 / +7.6 ps
after the ECO, setup / hold             +3.1 / +10.7 ps
limit misses                            0
clk port registers from the mean        12.4 ps
s_axi_aclk port registers from mean     20.0 ps
least trunk net share                   0% (delay nets in front of the gates)
======================================  ==========

The clock-skew script measures the port registers on its own extraction, so
its figure can differ from the flow's; the release run gives it.
