repair-2: port release registers and the routed chain trim
==========================================================

These runs lay the top out again to meet the three targets of the project's
own scripts that repair-1 missed, and sign off both levels again. The RTL
differs from repair-1's only in how the top's valid and ready ports are held
in reset; the slice's RTL, netlist and layout are those of repair-1 and
release 1.2.

Changes
-------

Port release registers (2f048ce). In repair-1 the ports were gated by the
synchronized core reset itself, so that reset net reached output ports
through logic, and synthesis no longer took it as a reset when it inferred
clock gates: 84.4% of the top's flops stood behind a clock gate. Each group
of ports now opens from a register of its own (`port_release`), one for each
core's `wr_ready`, `cnt_ready` and `rel_valid`, one for `ord_ready`,
`out_valid` and `out_last`, and one for the AXI valids and readies. The
synchronized reset of the domain clears it at once, it sets on the first
edge after that reset is released, and the reset pin still closes the ports
through logic. The synchronized reset then reaches registers alone.

In the trial of repair-1 a single such stage stood in the reset synchronizer,
which is fenced into the west column, and missed `ord_ready`'s output budget
on the east edge by 102 ps. The registers now stand by their pins: the order
and output ports' register joins the east column's fence, the AXI ports'
the west column's, and the core ports' registers are free to stand in the
rows between the die edge and their slices (f0b6644).

Routed chain trim (f0b6644). The clock stage counts the delay chain in front
of each datapath gate on placement estimates, and in repair-1 the registers
of `u_merge2` came out 26 ps past the target once routed. The top's ECO now
times each gate's registers on the extracted wires and takes whole buffers
off the gate's end of its chain while they would come out past the target,
counting those that the ECO's existing step takes out of a side-by-side
pair.

Synthesis and tests
-------------------

Synthesis of the top gave 19,069 cells, 4,221 flops and 626 clock gates,
with 91.7% of the flops behind a clock gate (repair-1: 84.4%).

`make bench` passed its twelve runs at 8 slots with `count_to_row_cycles`
12 and `stream_idle_cycles` 0, and its runs at 12 and 6 slots. The core
readies rose 12 cycles after `rst_n` in every run, and the AXI readies 3
cycles after `s_axi_aresetn` in the `axi_reset` run, one edge later than
before and within the bench's bounds of 16 and 4 cycles. The reset-pulse
checks of the `core_reset` and `axi_reset` runs, which sample every valid and
ready every 0.1 ns until the synchronizer releases the logic, pass.

Layout
------

One `make gds-top` at 8 threads took the top from synthesis to GDS in about
12 minutes, with the slice's layout of repair-1 unchanged.

=================================  ==============
Figure (flow reports)              repair-2
=================================  ==============
global route overflow              0
setup at SS / hold at FF after     -79.8 / +10.7 ps
global route repair
router violations after fill       0
setup at SS / hold at FF before    +7.0 / +1.3 ps
the ECO (extracted)
setup at SS / hold at FF after     +10.9 / +10.5 ps
the routed ECO
=================================  ==============

The worst paths after global route ran from the drain select in the east
column to the column 0 slices at the west end (`skip_port_q` into
`u_slice4`, -79.8 ps), the paths that repair-1 met after detailed routing
too. The ECO found these chains against the clock target:

::

    [flow] u_clock_reset.u_datapath_gate.u_cell_channel0: registers -17.4 ps past the target, 5 chain buffers of 23.9 ps, 0 to take out
    [flow] u_clock_reset.u_datapath_gate.u_cell_channel1: registers -2.0 ps past the target, 6 chain buffers of 25.7 ps, 0 to take out
    [flow] u_clock_reset.u_datapath_gate.u_cell_channel2: registers -6.7 ps past the target, 4 chain buffers of 26.1 ps, 0 to take out
    [flow] u_clock_reset.u_datapath_gate.u_cell_channel3: registers 10.1 ps past the target, 5 chain buffers of 27.2 ps, 1 to take out
    [flow] took out 1 delay buffers of the gates' chains that stood beside the one before
    [flow] took out 1 delay buffers of the chains of late gates

The flow's final report lists five clock trunk inputs over the 50 ps slew
limit by up to 4.4 ps on its own extraction (`clk_trunk_half_west_1/A`
54.4 ps); the sign-off's electrical check judges them on its own.

Sign-off
--------

The sign-off run was one `make signoff` with `SIGNOFF_FLAGS=--record` of
the tree of 7eabc07, from 23:04 on 23 December to 01:25 UTC on 24 December
2026. Its build folder held the layouts of both levels from the same inputs,
made earlier in the session, so only the hand-off views, the sign-off runs
and the scripts ran. It was not a clean checkout. The slice's sign-off took
9 min (23:06 to 23:15) and the top's 1 h 55 min (23:15 to 01:10), whose
last checks to finish were the routing check (6,647 s) and the IR analysis
(6,908 s); flat timing ran after it.

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and script passed

Excerpts of the top's run:

::

    PASS  crossings    4 of 4 items passed, 225 s
    PASS  mutants      2 of 2 items passed, 546 s
            note: survivor 6 (all): rtl/slice_schedule.sv:58: u_slice3.u_schedule.entry_lane[471] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 97 (control): rtl/slice_order.sv:144: 'stage1_skips != '0' stuck at 0, in the logic of u_slice4.u_order.stage1_report
    PASS  electrical   13 of 13 items passed, 1664 s
    PASS  slack        48 of 48 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1743 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 6908 s

Excerpts of the scripts:

::

    clock-skew: PASS insertion delay of clk: 595.2 ps (at most 600 ps)
    clock-skew: PASS skew of clk: 45.8 ps (at most 100 ps)
    clock-skew: PASS insertion delay of s_axi_aclk: 556.3 ps (at most 600 ps)
    trunk-share: PASS trunk layer share of gsob_top: 93.2 % at u_clock_reset.u_datapath_gate.u_cell_channel1_delay_net22864 (at least 90 %)
    targets: PASS clock-gated flops in the top: 91.1 % (at least 90 %)
    targets: PASS SLVT share in the top: 12.3 % (at most 32 %)
    idle-power: PASS idle standard-cell power: 11.9 % of full load (at most 15 %)
    flat-timing: PASS setup WNS over every mode and corner: 0.0 ps (at least 0 ps)
    flat-timing: PASS hold WNS over every mode and corner: 0.0 ps (at least 0 ps)
    scan-shift: top: PASS, 18 chains in 1.2 s

The sign-off's electrical check passed with the five trunk inputs that the
flow's own extraction put over 50 ps (see Layout).

=============================  ==============  ==============  ==============
Figure                         release-1.2     repair-1        repair-2
=============================  ==============  ==============  ==============
setup at SS, top (sign-off)    +15.4 ps        +9.4 ps         +12.6 ps
hold at FF, top (sign-off)     +7.0 ps         +6.1 ps         +10.5 ps
DRC, top                       0 (601 of       0 (601 of       0 (601 of
                               3003 windows)   3003 windows)   3003 windows)
IR drop, top                   1.57%           1.57%           1.57%
clk insertion (late)           \-              604.8 ps        595.2 ps
clk insertion (midway)         566.5 ps        \-              546.5 ps
s_axi_aclk insertion (late)    \-              575.2 ps        556.3 ps
trunk share, top               93.5%           89.6%           93.2%
flops behind a gate, top       91.3%           84.4%           91.1%
SLVT, top                      12.1%           15.4%           12.3%
idle power                     11.9%           12.0%           11.9%
=============================  ==============  ==============  ==============

The slice's figures equal repair-1's and release 1.2's: setup +12.1 ps,
hold +13.1 ps, IR drop 0.48%, mutants 86.7% and 90.0% by its own bench.

Release bars
------------

The release bars were applied on the same build of 7eabc07, each level in a
folder of its own and one run at a time:

::

    signoff run signoff/gsob_top.toml --release --out build/signoff/gsob_top_release
    signoff run signoff/gsob_slice.toml --release --out build/signoff/gsob_slice_release

The top's run took 2 h 5 min (01:25 to 03:31 UTC on 24 December 2026), the
first 23 minutes of it beside the continuous integration run of 158f35f in a
clean clone; the slice's took 12 min (03:31 to 03:43 UTC). Both end SIGNOFF
PASS, with nothing open, and their `record` check finds every recorded
figure within its bound of `runs/signoff.csv`:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS gsob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant survivors are those of the recorded run and of release 1.2: at
the top 6 (all) and 97 (control), at the slice 2, 6, 12 and 32 (all) and 95
and 96 (control) by the slice's own bench, 86.7% and 90.0%.
