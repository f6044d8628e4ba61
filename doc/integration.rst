Bluster-GSOB integration
========================

Bluster-GSOB reaches the chip as one hard block, `gsob_top`, of 764.208 x
387.180 um on ASAP7. It contains eight instances of the hardened slice
`gsob_slice`, one for each shader core, and the logic of the top around
them. You place `gsob_top` as a macro and connect it at its pins. The views
of the slice are handed over as well, for timing and checks level by level,
but you do not place a slice yourself.

The present design (slew-1 in the project's runs, commit bb19e9b) repairs
the RTL at the top's ports since release 1.2, adds the pin offset allowance
and the lock-up latches described under Clocks and Scan, lays the top out
again, and keeps every clock pin of both levels under the 50 ps clock
transition limit. Both levels pass their whole sign-off runs in slew-1, and
every target of the project's own scripts is met there. The slice's layout
is that of release 1.2 up to its routed ECO, which moves one clock buffer.
Every figure in this guide names the run that produced it. Figures marked
slew-1 come from that run or from the project's scripts in it. Figures marked signoff-3 come from an earlier run (commit 0181d15); the
floorplan, the pins and the power grid are the same in both. The pin and grid coordinates were read
from the routed DEFs and the slice abstract.

The two levels
--------------

=============  ====================  ==========================================
Level          Size (um)             Contents (signoff-3)
=============  ====================  ==========================================
`gsob_slice`   155.520 x 185.490     eight SRAMs (`fakeram_256x128`), 22,075
                                     placed instances and 4,314 taps
`gsob_top`     764.208 x 387.180     eight slices, a west column of 22.032 um
                                     (AXI registers, reset synchronizers,
                                     clock entry), an east column of 85.104 um
                                     (order queue to output stage), the merge
                                     stages in the centre channel, 35,743
                                     placed instances and 16,811 taps
=============  ====================  ==========================================

Slices 0 to 3 form the north row (orientation R0, lower edge at
y = 199.530 um) and slices 4 to 7 the south row (MX, lower edge at
y = 2.160 um). The slice of column c stands at x = 22.032 + 167.184c um,
with channels of 11.664 um between slices and a centre channel of 11.880 um
between the rows. The outer edge of each slice, with its core pins, lies
2.16 um inside the die edge.

Pins
----

The pin placements below are those of the routed top DEF of signoff-3. Pin
shapes are 0.024 x 0.25 um, on M5 along the north and south edges and on M4
along the west and east edges. Pins stand at a pitch of 0.192 um (four
tracks), with a wider step of 0.58 to 0.67 um where an M5 strap passes. Every
bus runs with bit 0 at its west or south end.

::

               core 0       core 1       core 2       core 3
     387.18 +-----[===]--------[===]--------[===]--------[===]-----+
            |    slice 0      slice 1      slice 2      slice 3    |
    s_axi_  |                                                      | ord_
    clk     |- - - - - - - - - - centre channel - - - - - - - - - -| out_
    rst_n   |                                                      |
    scan_   |    slice 4      slice 5      slice 6      slice 7    |
       0.00 +-----[===]--------[===]--------[===]--------[===]-----+
            0  core 4       core 5       core 6       core 7    764.21

Each ``[===]`` marks the 278 pins of one shader core, which stand directly
over the outer pins of that core's slice.

=====  =====  ==============================  ====  ========================
Edge   Layer  Segment (um)                    Pins  Buses
=====  =====  ==============================  ====  ========================
north  M5     core 0, x 70.476 to 128.220     278   `core0_wr_` 141,
                                                    `core0_cnt_` 133,
                                                    `core0_rel_` 4
north  M5     core 1, x 237.660 to 295.404    278   the same for core 1
north  M5     core 2, x 404.844 to 462.588    278   the same for core 2
north  M5     core 3, x 572.028 to 629.772    278   the same for core 3
south  M5     cores 4 to 7, at the x of       278   the same for each core
              cores 0 to 3                    each
east   M4     y 176.700 to 210.300            176   `ord_` 8, `out_` 168
west   M4     y 179.484 to 207.516            147   `s_axi_` 108, `clk`,
                                                    `rst_n`, `scan_en`,
                                                    `scan_in` 18,
                                                    `scan_out` 18
=====  =====  ==============================  ====  ========================

Within each core segment the buses stand in the order below, given here for
core 0. The segment of core k + 1 lies 167.184 um east of that of core k, and
cores 4 to 7 repeat the x of cores 0 to 3 on the south edge.

==================  ====  =====================
Bus of core 0       Pins  x (um)
==================  ====  =====================
`core0_wr_data`     128   70.476 to 96.972
`core0_wr_lane`     5     97.164 to 97.932
`core0_wr_ready`    1     98.124
`core0_wr_row`      3     98.316 to 98.700
`core0_wr_slot`     3     98.892 to 99.276
`core0_wr_valid`    1     99.468
`core0_cnt_data`    128   99.660 to 126.108
`core0_cnt_ready`   1     126.300
`core0_cnt_slot`    3     126.492 to 126.876
`core0_cnt_valid`   1     127.068
`core0_rel_slot`    3     127.644 to 128.028
`core0_rel_valid`   1     128.220
==================  ====  =====================

=====  =====================  ====  =====================
Edge   Bus                    Pins  y (um)
=====  =====================  ====  =====================
east   `ord_ready`            1     176.700
east   `ord_slice`            3     176.892 to 177.276
east   `ord_slot`             3     177.468 to 177.852
east   `ord_valid`            1     178.044
east   `out_data`             128   178.236 to 202.620
east   `out_lane`             5     202.812 to 203.580
east   `out_last`             1     203.772
east   `out_ready`            1     203.964
east   `out_valid`            1     204.156
east   `out_vertex`           32    204.348 to 210.300
west   `s_axi_aclk`           1     179.484
west   other `s_axi_` ports   107   179.676 to 200.028
west   `rst_n`                1     200.220
west   `clk`                  1     200.412
west   `scan_en`              1     200.604
west   `scan_in`              18    200.796 to 204.060
west   `scan_out`             18    204.252 to 207.516
=====  =====================  ====  =====================

The `s_axi_` ports stand in the order of their names, from `s_axi_araddr`
at the south end to `s_axi_wvalid`. What each port does is specified in the
`Bluster-GSOB interface`, under its section for that port group.

The pins of the slice are on M5 as well. In its R0 orientation its core pins
(`wr_`, `cnt_`, `rel_`) lie on the north edge at x = 48.444 to 106.188 um,
and the pins that face the centre channel (`ord_`, `drn_`, `wave_`, `err_`,
`rst`, `clk` and the scan pins) on the south edge at x = 59.196 to
95.772 um.

Clocks
------

Both clocks enter on the west edge. `clk` runs the shader core ports, the
slices and the drain, and `s_axi_aclk` runs the AXI4-Lite slave. You derive
`s_axi_aclk` outside the block by dividing the source of `clk` by two, with a
50% duty cycle and its rising edges on rising edges of `clk`. The block has no
synchronizer between the two domains, because its constraints time every
path between them as synchronous.

==============  ===========  ============  =============  ==================
Clock           Period       Period        Mean arrival   Insertion / skew
                (`func`)     (`shift`)     (slew-1)       (slew-1)
==============  ===========  ============  =============  ==================
`clk`           1.0 ns       10 ns         514.8 ps       584.1 / 48.8 ps
`s_axi_aclk`    2.0 ns       10 ns         490.7 ps       556.3 / 51.5 ps
==============  ===========  ============  =============  ==================

The arrivals are taken from each pin to the registers, flat across both
levels at the SS corner, by the clock-skew script of the `Measurements`
guide. The block balances its two trees itself, and you only need to bring
the two edges to the pins together.

The top's constraints set both clocks to rise at time 0 at their pins and
place 30 ps of setup and 8 ps of hold uncertainty on every path. The paths
between the domains carry an allowance of 50 ps for the offset between the
two pins on top of that, for setup and hold and in both directions, because
an offset of either sign takes the same amount from the margin of the paths
in one direction. The hold check compares one edge of the common source with
itself, so the source jitter does not enter it. You must bring each rising
edge of `s_axi_aclk` to its pin within 50 ps of the coinciding edge of `clk`
at its pin, early or late, across corners and on-chip variation. The port
budgets leave no room for the offset, because each is counted within the
domain of its port.

In the shift mode both clocks run at 100 MHz from the same source, with
their rising edges aligned as in the functional mode. The grade limits
transitions to 50 ps on clock nets and 80 ps on data nets, and this includes
the nets from the pins. Your drivers of `clk` and `s_axi_aclk` must
therefore give at most 50 ps at the pins, and every other driver at most
80 ps.

Resets
------

Each domain has an active-low reset, `rst_n` for the core and
`s_axi_aresetn` for the AXI slave. Each is asserted asynchronously into a
two-flop synchronizer in its domain and released synchronously, and it needs
no timing relation to the clocks at the pin. While a reset input is
low, the valid and ready outputs of its domain are held low through logic
alone, whether the clock runs or not.

===============  ===========================  ================================
Reset            Outputs low after assertion  Readies high after release
===============  ===========================  ================================
`rst_n`          within 1.5 ns                by the 16th `clk` cycle
`s_axi_aresetn`  within 2 ns                  by the 4th `s_axi_aclk` cycle
===============  ===========================  ================================

The constraints bound every path from `rst_n` to 1.5 ns and from
`s_axi_aresetn` to 2 ns, without clock latency, and check no hold from either
pin. The block leaves reset only on clock edges. After `rst_n` rises, the core
synchronizer takes two `clk` edges, and the top then holds the `rst` of every
slice for eight more cycles with the clock running. Each valid and ready
output opens one edge after the synchronizer of its domain releases the logic
behind it, so the AXI readies rise on the third `s_axi_aclk` edge after
`s_axi_aresetn` rises. A transfer offered in the first cycle that a ready is
high is accepted.

At power-up, hold both resets low until the supply is stable, and release
them in either order once both clocks run. You can also reset either domain
alone at any time. What such a reset keeps and clears, including the control
copy that the core reloads from the AXI side, is given in the
`Bluster-GSOB specification` under Clocks, resets and test and in the
`Bluster-GSOB interface` under Clocks and resets. In the shift mode the
tester holds both resets high.

Port budgets
------------

The budgets are those of the top's constraints. Each is counted from the mean
clock arrival at the block's registers in the port's domain. The constraints
refer every delay to the register whose arrival lies nearest that mean, and
you should take your launching and capturing registers as clocked at that
mean. An input budget is the time that your side may take from that clock edge
to valid data at the pin. An output budget is the time that your side needs
from the pin to your capturing register, and the block delivers its data in
the rest of the cycle less the setup uncertainty. Every minimum is 0. Your
input data may therefore change at that clock edge and no earlier, and the
block's outputs change no earlier than that edge, from which your side must
meet its own hold.

===================  =========================  ============  =====  ======
Interface            Ports                      Clock         Input  Output
                                                              (ps)   (ps)
===================  =========================  ============  =====  ======
shader cores         `core0_` to `core7_`       `clk`         400    400
order tokens         `ord_`                     `clk`         500    500
output stream        `out_`                     `clk`         500    500
AXI4-Lite            `s_axi_`                   `s_axi_aclk`  900    900
scan, `func` mode    `scan_in`, `scan_en`,      `clk`         500    500
                     `scan_out`
every port, `shift`  all but clocks and resets  both          3,000  3,000
===================  =========================  ============  =====  ======

The reset pins have no budget against a clock, as described under Resets.

The block was signed off with a `BUFx4_ASAP7_75t_R` driving every input and
10 fF on every output. With these budgets the top met setup by +2.4 ps at
SS and hold by +10.2 ps at FF in slew-1. When you time the chip with the
Liberty views, their arcs carry the real clock arrivals of the block, and
the budgets then serve to plan your side of each path.

Power grid
----------

The block has one supply, VDD and VSS. Its pins are the top's M9 straps,
which run the whole height of the block, and your grid connects to them. The
table gives them as the routed DEF of the release commit places them.

=====  =====  ======  =======  ======  ====================================
Pin    Layer  Width   Pitch    Straps  Left edges (x)
=====  =====  ======  =======  ======  ====================================
VDD    M9     1.6 um  10.8 um  70      7.48 um to 752.68 um
VSS    M9     1.6 um  10.8 um  71      4.28 um to 760.28 um
=====  =====  ======  =======  ======  ====================================

Each VSS strap stands 1.6 um west of its VDD strap, so each pair leaves
6.0 um of M9 free. The DEF also lists the ends of the M7 straps at the
north and south edges (0.544 um wide, 71 per rail on each edge) and of the M8
straps at the west and east edges (1.6 um wide, 36 per rail on each edge) as
shapes of the same two pins. They appear because those straps reach the die
boundary, while the grid's script makes M9 the pin layer. Connect on M9.

Below M9 the top's grid has M8 straps (1.6 um wide, 1.6 um apart, pitch
10.8 um) and M7 straps (0.544 um wide, 0.448 um apart, pitch 10.8 um) over
the whole die. The M7 straps reach each slice's M6 supply pins, which are
0.288 um wide at a pitch of 5.4 um, 34 per rail. In the columns and
channels the top has M5 and M6 straps at a pitch of 5.4 um and rails on M1
and M2. The slice has the same rails and M5 and M6 straps inside it.

The supply current is the same on both rails. The power was taken at the TT
corner (0.70 V), so the currents below are the power over 0.70 V.

==================================  ========  =======  ======================
Load                                Power     Current  Run
==================================  ========  =======  ======================
whole block, as the IR analysis     431.1 mW  616 mA   slew-1, sign-off
loaded it (estimate)                                   of the top
of which the 64 SRAMs (estimate)    399.8 mW  571 mA   slew-1, sign-off
                                                       of the slice, times 8
standard cells at full load         38.4 mW   55 mA    slew-1,
                                                       idle-power
standard cells idle                 4.5 mW    6.4 mA   slew-1,
                                                       idle-power
==================================  ========  =======  ======================

The sign-off loads each SRAM with the power of the kit's typical-only model on
the workload (2.25 mW) and adds the 4 mW per SRAM that the specification
assumes. The first two rows are therefore estimates. The standard-cell figures
come from the workload of the top testbench on the routed netlists, as the
`Measurements` guide describes under Idle power, and leave the SRAMs out. Plan
your grid for the first row.

The block's static IR-drop limit is 3% of the supply on each rail, shared
out by the specification as 2.0% in the top's grid, from the M9 pins to the
slices' M6 pins, and 1.0% inside each slice. The block thus takes the whole
3% below its pins and leaves none of it to you. Any drop in your grid up to
the M9 straps comes on top of it and must fit in what your own budget allows
beyond 3%. Note that the sign-off holds every M9 strap at the supply along
its whole length. You must feed the straps in the same way, because a strap
fed only at its ends adds a drop along itself, which no run has computed.

==========  ===========================  ===================  ==========
Level       Share                        Worst drop           Run
==========  ===========================  ===================  ==========
top grid    2.0%                         VDD 1.57% (11.0 mV)  slew-1
                                         VSS 1.57%
slice       1.0%                         VDD 0.56% (3.9 mV)   slew-1
                                         VSS 0.44%
==========  ===========================  ===================  ==========

Both levels are within their shares in slew-1. Both figures rest on the
SRAM power estimate above.

Routing layers
--------------

The slice routes its signals on M2 to M6, and its abstract obstructs M1 to
M6 over its whole area. The top routes its signals on M2 to M7, and over the
slices on M7 alone. M8 and M9 carry only the top's straps, and the routed top
has no signal wire on either. Between the strap pairs each of the two layers
has 6.0 um free.

======  ======================================  ===========================
Layer   Use in the block                        Chip wires over the block
======  ======================================  ===========================
M1, M2  signals, cell rails                     none
M3      signals                                 none
M4      signals, west and east pins             none
M5      signals, straps, north and south pins,  none
        slice pins, slice clock trunk
M6      signals, straps, slice supply pins,     none
        both clock trunks
M7      signals, straps, top clock trunk        none
M8      straps                                  between strap pairs
M9      straps (the supply pins)                between strap pairs
======  ======================================  ===========================

Crosstalk was not analysed in any run. The timing of the block therefore
does not cover a chip wire on M8 over the M7 wires of the top, and in
particular over the clock trunk in the centre channel (y = 187.65 to
199.53 um).

Scan
----

The block has 18 scan chains, which shift at 100 MHz with `scan_en` high.
Chains 2N and 2N + 1 run through slice N and chains 16 and 17 through the
top. Each chain starts at `scan_in[i]` and ends at `scan_out[i]` on the west
edge.

========  ===================  ==========  ====================================
Chains    Ports                Length      Flops
========  ===================  ==========  ====================================
0 to 15   `scan_in[15:0]`,     1,975 each  the 3,950 flops of each slice, two
          `scan_out[15:0]`                 chains per slice
16, 17    `scan_in[17:16]`,    2,099 and   4,199 flops of the top
          `scan_out[17:16]`    2,100
========  ===================  ==========  ====================================

The lengths are those of the chain lists that placement writes
(``build/slice/place/scan_chains.txt`` and
``build/top/place/scan_chains.txt``) in slew-1, and the scan-shift script
found every scan flop of the placed netlists on them. Loading the longest
chain takes 2,100 cycles, or 21 us at 100 MHz. Every stage takes the QN
output of the stage before it and inverts, so the output of a chain of odd
length is its input inverted, and that of chain 17, of 2,100 stages, is its
input. The top's two reset synchronizers, its eight slice reset registers
and its ten port release registers (22 flops) are on no chain.

Chains 16 and 17 are stitched by location and pass between flops of `clk`
and of `s_axi_aclk` in several places. A lock-up latch (``DLLx1``) stands at
each such change. It is clocked by the launching flop's clock and is
transparent while that clock is low, so the bit moves on at the falling edge
and the shift holds for any offset between the two clock pins below half a
shift cycle. The latches add no stage to the chain lengths above. The list of
latches is written beside the chain list (``build/top/place/scan_lockups.txt``).

`scan_en` does three things. It selects the scan input of every flop, it
opens every clock gate through the gate's test enable (SE), and it opens the
AND gate at each end of every chain. With `scan_en` low the scan outputs are
therefore low. In the functional mode you must hold `scan_en` low, because
the functional constraints time the block with it low. In the shift mode the
tester holds `rst_n` and `s_axi_aresetn` high. The ports are listed in the
`Bluster-GSOB interface` under Test ports.

The project's scan shift check (in the `Function-level checks` guide) shifts
a pattern through every chain of the placed netlists without cell delays.
No check of capture mode has been run and no test patterns have been made.

Timing models
-------------

The Liberty views of each level are written from the routed layout, one
corner in each session, with its extracted parasitics and the propagated
clocks. With several corners in one session every view took the slow
corner's clock-to-output, which hid hold misses at the top, so each corner
has a session of its own.

=======  ======  ===========
Corner   Supply  Temperature
=======  ======  ===========
SS       0.63 V  100 C
TT       0.70 V  25 C
FF       0.77 V  0 C
=======  ======  ===========

Keep these limits in mind when you time the chip with them.

* A view holds the arcs at the pins, with the clock's insertion delay inside
  them. The paths within the block were signed off in the block and are not in
  the view.
* The arcs carry no driving cell, which would otherwise be counted into every
  arc. Your timer puts your drivers on the inputs. In the slice's views of
  signoff-3 the tables cover input transitions up to 65 ps and loads up to
  92 fF.
* The views hold both the functional arcs and the scan arcs.
* ASAP7 has one set of extraction rules, and all corners use the same
  parasitics. Crosstalk is not modelled.
* The SRAM has only a typical view, which the grade times with 10% more on
  each side at every corner. The slice has a register between every port and
  its SRAMs, and no arc of the views passes through an SRAM. The internal
  slacks of the slice (+13.3 ps setup at SS and +7.2 ps hold at FF in
  slew-1) and the flat timing across the levels include the SRAM paths, and
  those paths are estimates.

Views
-----

You build every view with ``make handoff``. It writes the views of each
level into a folder of its own, ``build/handoff/gsob_slice/`` and
``build/handoff/gsob_top/``, from the routed layout of that level, and lists
every file with its size and SHA-256 sum in ``build/handoff/manifest.txt``.
``make handoff-slice`` and ``make handoff-top`` build the views of one level
alone. In the table, NAME stands for `gsob_slice` or `gsob_top`.

========  ==================  ==================================  =========
View      Files               Content                             Run
========  ==================  ==================================  =========
GDS       NAME.gds            the filled layout, and in the top   slew-1
                              the routed slice's GDS merged
                              whole into each slice cell
LEF       NAME.lef            abstract with outline, pins,        slew-1
                              supply pins and obstructions
Liberty   NAME_ss.lib,        one corner a session, without the   slew-1
          NAME_tt.lib,        port driving cell, with functional
          NAME_ff.lib         and scan arcs
Verilog   NAME.v,             the netlist without and with the    slew-1
          NAME_physical.v     physical cells (taps, fill) and
                              their supplies
SPEF      NAME_slow.spef,     the parasitics of each corner, as   slew-1
          NAME_typical.spef,  OpenROAD extracts them with the
          NAME_fast.spef      kit's via resistances
SDC       NAME.func.sdc,      one standalone file for each mode,  none
          NAME.shift.sdc,     which sources the grade script
          grade.tcl           beside it and has every computed
                              value (such as the reference pins
                              of the mean arrival) written out
manifest  manifest.txt        every view with its size and sum    none
========  ==================  ==================================  =========

The last column names the run that built each view. slew-1 built them all
into its own build folder, with 26 views listed in its manifest.

Spare cells
-----------

Both levels carry groups of 16 spare cells for fixes in metal and vias
alone: two scan flops (`SDFHx1`), `NAND2x1`, `NOR2x1`, `AND2x2`, `OR2x2`,
two `INVx1`, `AO22x1` (the 2:1 mux), `AOI21x1`, `OAI21x1`, `XOR2x2`, two
`BUFx2` and a `TIEHIx1` and `TIELOx1` of their own, all RVT. Every input is on
the group's low tie and every output is open, and the flops are already on
the clock of the registers around them, so a fix changes no clock wire. The
specification's section on spare cells gives the rules. ``make spares``
writes the inventory of each routed level, with every spare's instance, cell,
location and region, to ``build/spares/gsob_slice.txt`` and
``build/spares/gsob_top.txt``.

==================  ======  =================================================
Level               Groups  Regions (groups)
==================  ======  =================================================
`gsob_slice`        16      ingress (1), count store (3), order (1), prefix
(256 cells, 0.96%)          sum (1), compactor (2), schedule (3), drain (1),
                            output FIFO (2), pair channels 0 and 1 (1 each)
`gsob_top`          26      west column: AXI registers (1), reset
(416 cells, 1.00%)          synchronizers (1); east column: order queue (1),
                            wave status (9), scout (1), drain select (1),
                            vertex offset (1), output stage (7); centre
                            channel: merge stages 0 to 3 (1 each)
==================  ======  =================================================

The shares count the spares against the level's placed standard cells
without taps and fill (26,579 in the slice, 41,684 in the top). By cell, a
slice holds 32 `SDFHx1`, 32 `INVx1`, 32 `BUFx2` and 16 of each other cell,
and the top 52, 52, 52 and 26. The slice's spare flops are on the root
gate's clock. At the top, the flops of the output stage and the merge stages
are on the datapath gate's clock, those of the other east column units on
`clk`, and the west column's on `s_axi_aclk`, but for one flop of the
synchronizers' group on `clk`. The figures come from the spare inventory
script in slew-1.

Open items
----------

These items bear on integration.

* The top's Liberty views carry clock arcs to all 18 scan outputs, also in
  the functional mode. Hold the slices' scan pins, or the scan outputs, at 0
  in your functional mode, as the block's own constraints do, or cut them.
* Crosstalk is not analysed at either level, and the SRAM paths and power
  rest on the kit's typical-only SRAM model.
