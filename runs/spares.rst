spares-1 to spares-7: spare cells in the layouts
================================================

These seven runs laid out both levels with the spare cell groups in, from
the placement stage on, with `make gds-top` and the flow's own reports. They
ran on the working tree between commits bc205b4 and the release commit, one
after another as each fix went in, and only the changes named below differ
between them. Figures are the flow's own, read after the ECO on the
extracted routes, unless a line names the clock-skew or idle-power script or
a sign-off check run on that layout with `--only`.

spares-1
--------

The first layout with the spares, 16 groups in the slice and 26 in the top,
shared among the regions by their cell count (the compactor's and the
scout's logic counted as cells, which gave the scout 11 of the top's groups).

=====================================  ===============  ===============
Figure                                 gsob_slice       gsob_top
=====================================  ===============  ===============
setup at SS / hold at FF               +4.8 / +14.5 ps  +7.6 / +10.5 ps
limit violations (flow)                7                2
clk latest register (flow)             285.7 ps         619.6 ps
=====================================  ===============  ===============

Two things failed. In the slice, sign-off's electrical check on this layout
(`--only electrical,clocks`) found six pins over the 80 ps slew limit, at
worst 88.6 ps on `wire23926/A` behind `write_lane_q[2]`, long nets of the
capture registers in the outer band that the ECO's last full route had
lengthened. At the top, the registers of merge stage 1 came out at 619.6 ps,
past the 600 ps limit:

::

    LATE u_merge1.data_q[66]$_DFFE_PP_/CLK     619.6
    LATE spare_merge1_0_flop1/CLK              619.4
    [flow] balanced u_clock_reset.u_datapath_gate.u_cell_channel1 with 8 buffers, its latest registers 35.1 ps past the target

The chain in front of the channel 1 copy of the datapath gate had eight
`BUFx2` buffers, counted at the nominal 20 ps each, while each spread buffer
of the chain gave 23 to 27 ps once routed, so the chain overshot by about
40 ps. Release 1.1 had the same overshoot with seven buffers, which put its
latest register at 595.0 ps.

spares-2
--------

Three changes: the groups are shared by register count, the chains in front
of the top's gates are counted short of the target with the delay that each
round measures and 3 ps of routed excess a buffer, and the slice's ECO mends
the slew that its routes leave over the limits.

=====================================  ===============  ===============
Figure                                 gsob_slice       gsob_top
=====================================  ===============  ===============
setup at SS / hold at FF               +7.5 / +13.1 ps  +7.9 / +10.5 ps
limit violations (flow)                1                3
clk insertion / skew (clock-skew)      562.2 / 44.5 ps
s_axi_aclk insertion / skew            558.6 / 56.0 ps
port registers from the mean           18.7 / 35.5 ps
=====================================  ===============  ===============

The flow's remaining slew figures are on the clock: the slice's capture
branch buffer at 51.8 ps and the top's trunk buffers at up to 55.7 ps against
50 ps, estimates that sign-off does not share. Sign-off's electrical check
passed on both levels of this layout (13 of 13 items at the top, and in the
slice's whole run), and the slice's whole run passed every check but DRC and
LVS, which it ran on a GDS that was being written again beside it. Run again
on the finished GDS, both passed (`--only drc,lvs`).

spares-3
--------

The reset synchronizers' group in the west column takes one flop on each
clock, as review row E4 asked. The slice is the same as in spares-2 (its DEF
has the same SHA-256 sum), and a second build of the top in another folder
gave the same DEF too.

=====================================  ===============
Figure                                 gsob_top
=====================================  ===============
setup at SS / hold at FF               +11.7 / +10.7 ps
clk insertion / skew (clock-skew)      574.4 / 52.3 ps
s_axi_aclk insertion / skew            563.9 / 65.0 ps
port registers from the mean           19.9 / 35.1 ps
idle power (idle-power)                11.9% of full load
standard cell area                     5,508.0 um2
=====================================  ===============

The top's standard cell area is 2.2% above release 1.1's 5,387.8 um2: the
416 spares take about 55 um2, and the east column's local tree about 300
delay buffers more, because its latest group stands 12 ps past the target
and every earlier group is delayed to it. That is past the 2% that the
sign-off command's record check allows, so the figures were recorded again
for release 1.2 (see release-1.2). The free-running clock at idle rose to
2.67 mW, which takes the idle power from 10.7% to 11.9%.

The trunk-share script, run in the first attempt at the release run on this
layout, failed the top: three nets of the gates' delay chains, 0.1 um long on
M2, kept 0% on the trunk layers.

::

    trunk-share:   u_clock_reset.u_datapath_gate.u_cell_channel1_delay_net22744: 0.1 um, 0.0 % on M6+M7 (M2 0.1 M3 0.0)
    trunk-share: FAIL trunk layer share of gsob_top: 0.0 % at u_clock_reset.u_datapath_gate.u_cell_channel1_delay_net22744 (at least 90 %)

A chain laid in two rounds had started its second round on the side of the
gate where the first round ended, so two buffers stood side by side. The
flow's own trunk report had printed the same failure, and nothing acted on
it.

spares-4
--------

The chain's sides alternate across its rounds in the clock stage. The trunk
passed (93.5% at worst), but every cell from the clock stage on moved, and
setup at SS came out at -20.8 ps on two long paths across the die
(`u_drain_select.g_column[4].pull_port_q` to `u_slice4/drn_pull`, and
`u_slice7/err_write` to `u_axi_regs.err_q[7]` behind eight hold buffers),
which the ECO's setup repair did not mend. This change was taken back.

spares-5
--------

The clock stage is spares-3's again, and the top's ECO mirrored the rest of
a chain about its gate where two buffers in a row stood on one side, before
its repairs. It mirrored 64 buffers, because it also took the unspread
chains in front of the inferred gates below the roots for gate chains. The
trunk passed (93.5%) and sign-off's slack check passed on this layout
(48 of 48 items, in a run limited to the checks that record figures), but
the clock-skew script put clk's latest register at 604.0 ps, past the
600 ps limit: the registers of merge stage 1 came 30 ps later than in
spares-3.

::

    FIGURE clock_insertion_clk_ps 604.0
    clock-skew: FAIL insertion delay of clk: 604.0 ps (at most 600 ps)

A second try that moved the second buffer of every pair within 2 um, on the
same wrong set of chains, moved 87 buffers and was worse (hold at FF -3.8 ps,
latest register 630.4 ps in the flow's report); it was not measured further.

spares-6
--------

The ECO looked only at the chains in front of the top's instantiated gates,
and moved the second buffer of a pair that stood within 1 um outwards, 8 um
from the first. It moved the three buffers of spares-3's short nets (two in
the channel 1 gate's chain, one in channel 2's), and the trunk passed
(93.5%), but the flow's report after the ECO put the merge stage 1 registers
at 631.3 ps and hold at FF at -4.1 ps. In the routed clock path the two
moved buffers of the channel 1 chain drive 5.3 and 5.6 fF at 34 ps each,
against about 2.7 fF and 26 ps for the others, which does not account for
the whole rise. The cause was not found, and the ECO's chain moves were
taken out again.

spares-7
--------

The top's ECO takes out the second buffer of each pair that stands within
1 um in the chains in front of the top's instantiated gates, before its
repairs. It took out three: two in the channel 1 gate's chain and one in
channel 2's. Setup and hold needed no repair in the ECO.

=====================================  ===============
Figure                                 gsob_top
=====================================  ===============
setup at SS / hold at FF (flow)        +12.0 / +10.7 ps
router violations                      0
clk insertion / skew (clock-skew)      566.5 / 49.6 ps
s_axi_aclk insertion / skew            564.0 / 65.1 ps
port registers from the mean           19.9 / 35.1 ps
trunk share, slice / top               94.4% / 93.5%
gated flops, slice / top               99.9% / 91.3%
SLVT share, slice / top                6.8% / 12.1%
slice utilization, centre channel      53.34%, 11.880 um
idle power (idle-power)                11.9% of full load
spares, slice / top                    256 (0.98%) / 416 (0.99%)
=====================================  ===============

Sign-off's equivalence, slack, electrical, LVS and DRC checks passed on this
top, in one run limited to them (`--only equiv,slack,electrical,lvs,drc`).
The rest of the top's sign-off, and the release runs, were not made on it.

::

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 1078 s
    PASS  slack        48 of 48 items passed, 1079 s
    PASS  lvs          7 of 7 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 2125 s
    figures: period_ns=1 setup_slack_ns=0.01537 hold_slack_ns=0.006964

Where the layouts stand
-----------------------

The flow builds spares-7's layout, and the slice of spares-2, which has not
changed since. The release run of release 1.2, a clean `make signoff` with
the release bars, was started three times and stopped: the first time
because the floorplan check and the scan shift counted the spare flops as
unstitched (fixed in 1cd0bae), the second time once the trunk-share script
had failed on spares-3 in it, and the third time once the clock-skew script
had failed on spares-5 (604.0 ps). In the second and third runs the slice's
sign-off passed with the release bars:

::

    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two more starts were stopped (on 31cc0ac, by a shutdown of the machine, and
on e727fdf, once continuous integration had failed the top's `design`
check), and the run of release-1.2, on 677df06, built spares-7's layout
again and passed at both levels.
