signoff-3: both levels on the slice's port capture
===================================================

Both levels were rebuilt from the scripts of 0181d15, with the RTL frozen at
5004999: the slice captures the core ports' writes and count words on the
free-running clock, one edge ahead of its units, and its root clock gate
opens on those registers. The slice's capture registers got a clock branch
of their own, the top an ECO stage, and both ECO stages upsize clock
buffers whose routed loads pass 45 ps. Both sign-off runs were made with
`--record`, and the measurement scripts ran on the same layouts.

Slice
-----

8.3 minutes.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gsob_slice: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record

=====================================  ===============  ===============
Figure                                 signoff-2        signoff-3
=====================================  ===============  ===============
cells, synthesis                       10,783           11,242
registers                              3,678            3,950
setup slack, func, SS                  +3.374 ps        +11.286 ps
hold slack, func, FF                   +9.943 ps        +7.722 ps
clock latency / skew / port skew       254.9 / 39.8 /   259.2 / 45.4 /
                                       26.2 ps          29.9 ps
clock slew                             23.0 ps          24.2 ps
IR drop                                0.45%            0.47%
placed cells / utilization             24,378 / 53.08%  24,861 / 53.01%
die                                    153.792 x        155.520 x
                                       185.490 um       185.490 um
`count_to_row_cycles` (workload)       11               12
mutants caught (all, control)          86.7%, 90.0%     90.0%, 90.0%
=====================================  ===============  ===============

The setup margin is no longer the root gate's enable from the core ports,
which now feed only the capture registers: the slice's worst paths are
`drn_skip` into the slot states and the root gate, from the top's
registers.

Top
---

106 minutes, with `--record`.

::

    FAIL  drc          rule/M4.S.2: 150 markers, rule/V0.M1.AUX.3: 3
    FAIL  slack        pending/*: nothing fails under the pending row
    FAIL  electrical   pending/*: nothing fails under the pending row
    OPEN  constrained  endpoints/func, endpoints/shift: scan_out[0] to [15]
    OPEN  ir           drop/VDD 2.1669 % (at most 2), 15.2 mV at u_slice3;
                       drop/VSS 2.1526 %, 15.1 mV at u_slice7
    PASS  levels       1 of 1 items passed
    N/A   record       21 figures were written to runs/signoff.csv
    SIGNOFF FAIL gsob_top (not signed off): 24 passed; failed: drc, slack,
                 electrical; open: ir, constrained

Setup and hold now pass in both modes at every corner. The worst setup
path, +21.3 ps at SS, runs from the top's registers into `drn_skip[0]` of
slice 0; the worst hold, +3.4 ps at FF, is a scan input in the centre
channel. The AXI read path that missed by 42 ps in signoff-2 meets on this
placement. `slack` and `electrical` failed only on the pending rows written
before the run, whose items now pass.

=================================  =================  =================
Figure                             signoff-2          signoff-3
=================================  =================  =================
setup, SS (worst of both modes)    -42.1 ps           +21.3 ps
hold, FF (worst of both modes)     -4.2 ps            +3.4 ps
pins over the slew limit           1                  0
DRC markers outside stock rules    3                  153
IR drop, VDD                       2.22%              2.17%
cells, synthesis                   18,537             18,548
placed instances / taps            34,457 / 16,538    35,743 / 16,811
die                                757.296 x          764.208 x
                                   387.180 um         387.180 um
=================================  =================  =================

The DRC markers lie in the sampled windows (601 of 3,003): 150 of
M4.S.2 at the left edges of SRAMs inside the slices, where the slice's M4
wires meet the SRAMs' pins, which the deck draws from their LEF, and 3 of
V0.M1.AUX.3, two in the east column and one inside a slice, at a V0 under
an M1 patch of the router. The slice's own run passed DRC on its sampled
windows (61 of 304), which did not reach those places.

Tried on the same commit and not adopted
----------------------------------------

* Placement blockages over the rows between the die edge and the slices,
  held until the ports are buffered, kept the AXI registers out of those
  rows (AXI spread 19 ps, port gap 10 ps at the clock tree stage), but the
  paths from `rst_n` to the east outputs then missed setup by 219 ps there.
* M7 straps of 1.088 um over the slices, for the IR drop: the routed top
  then kept one router violation after its ECO, and the drop was not
  measured.


Project's scripts
-----------------

==================  ===================================  ======  =======
Script              Figure                               Limit   Verdict
==================  ===================================  ======  =======
flat-timing         setup 0 in every mode and corner,    >= 0    fail
                    hold -6.7 ps (func FF)
clock-skew          clk 575.9 ps, skew 87.3 ps, port     600 /   fail
                    gap 37.5 ps; s_axi_aclk 518.8,       100 /
                    84.7, 60.5 ps (u_axi_regs.rdata_q)   50
trunk-share         slice 89.2% (a 3.5 um net behind     >= 90%  fail
                    the root gate), top 0% (the delay
                    buffers in front of the datapath
                    gates)
idle-power          6.282 mW against 39.926 mW, 15.7%    <= 15%  fail
targets             gated 99.9 / 91.9%, SLVT 5.4 /       see     pass
                    19.0%, utilization 53.01%, channel   README
                    11.880 um
==================  ===================================  ======  =======

The idle power rose from 12.7% (signoff-1): the capture registers, their
clock gates and their clock branch run on the free-running clock in all
eight slices while the slices are idle. Hold across the levels misses by
6.7 ps where the slices' views met it. The AXI port registers' gap comes
from `rdata_q`, which the placer moved into the centre channel at column 0.
