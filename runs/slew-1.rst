slew-1: clock pins under the clock slew limit
=============================================

These runs lay out both levels again so that every clock pin meets the
constraints' clock-path transition limit of 50 ps at SS on the routed wires,
and sign off both levels again. The RTL, the synthesized netlists and the
placements are those of repair-2.

What the layouts of repair-2 left
---------------------------------

Rebuilt from a clean build folder, the layouts of eb3fbf5 are those of
repair-2, and the flow's last limits report on its own extraction (made as
sign-off's is) lists these clock pins over 50 ps at SS:

=============================  ========  =====================================
Pin                            Slew      Where
=============================  ========  =====================================
`capture_port15361/A` (slice)  51.8 ps   the capture gate's branch buffer, at
                                         the far end of the port buffer's net
`clk_trunk_half_west_1/A`      54.4 ps   behind the top trunk's root, which
                                         drove two runs of 83 um
`clk_trunk_half_east_1/A`      53.1 ps   the same
`clk_trunk_tap1/A`             51.9 ps   behind the west half's buffer, which
                                         drove two runs of 83 um
`clk_trunk_tap2/A`             51.3 ps   behind the east half's buffer
`clk_trunk_tap3/A`             50.4 ps   the same
=============================  ========  =====================================

The sign-off command's electrical check passed both levels with them: it
does not hold clock pins to the constraints' `-clock_path` limit. The flow
wrote them into its reports but went on.

Changes (bb19e9b)
-----------------

Top trunk. At the root and at each half of the H-tree every branch now has
a buffer of its own, side by side with the other branch's and fed by one
wire, so that no trunk buffer drives more than one run. The split buffers
are `BUFx12_ASAP7_75t_SL`, whose input (1.2 fF) is half a repeater's, so
that a pair loads the run in front of it like one repeater. Two layouts were
tried on the way and stopped by the new check below:

=======================================  =====================================
Split buffers                            Worst trunk inputs (flow extraction)
=======================================  =====================================
`BUFx24` pairs, trunk wires 0.16 um      root pair 55.4 ps, east half pair
                                         51.7 ps (after the routed ECO)
`BUFx24` pairs, trunk wires 0.288 um     west half pair 54.9 ps, east half
                                         pair 52.3 ps, root pair 51.9 ps
                                         (after detailed route)
`BUFx12` pairs, trunk wires 0.16 um      47.4 ps at the root pair
                                         (after detailed route); no pin over
                                         a limit after the routed ECO
=======================================  =====================================

The wider wire lowered the root pair's input, but its runs took detours on
M7 and the half pairs' inputs rose, so the trunk keeps its 0.16 um rule.
The trunk has 15 buffers where it had 12, and the slices' clock pins arrive
earlier: 263.8 ps at SS after the routed ECO, against 273.6 ps in repair-2.

Slice ECO. The port's buffer already has the largest size, so the
upsizing of clock drivers could not mend its net. The routed ECO now moves a
clock buffer whose input is over 45 ps, and whose driver has the largest
size, halfway towards that driver, and legalizes it with the new and resized
cells; a cell that moved is no longer locked during that legalization. In
this layout it moved `capture_port15361` (51.8 ps) towards
`clock_port15360`. The slice's layout up to the routed database is that of
repair-2 and release 1.2.

A check in both ECOs. Each level's routed ECO now stops with an error when
its last limits report on the extracted wires lists any pin over a slew,
load or fanout limit. It was seen to fail on bad inputs: on the slice of
eb3fbf5 with only the check added ("the ECO left 1 pins over the slew, load
or fanout limits"), and on the first top layout with `BUFx24` pairs (4 pins
over).

Layout
------

One `make gds-top` at 8 threads rebuilt the slice from its clock tree and
the top from its clock tree, after a clean build of both levels up to their
routed databases.

=================================  ==============  ==============
Figure (flow reports)              gsob_slice      gsob_top
=================================  ==============  ==============
global route overflow              \-              0
setup at SS / hold at FF after     \-              -30.3 / +10.7 ps
global route repair
setup at SS / hold at FF before    +7.7 / +9.2 ps  +5.8 / +5.0 ps
the ECO (extracted)
setup at SS / hold at FF after     +9.7 / +9.7 ps  +1.8 / +10.2 ps
the routed ECO
pins over a limit after the ECO    0               0
router violations after fill       0               0
=================================  ==============  ==============

The slice's routed ECO left 20 data pins over the 80 ps limit after its
first route (hold buffers on scan paths), and its mending pass cleared them.
The top's worst setup path after the ECO runs from `u_axi_regs.toggle_q` to
`u_axi_regs.err_q[12]` (+1.8 ps); the next is +10.2 ps.

Read on sign-off's own SS parasitics of the slice, the capture branch
buffer's input is at 30.3 ps, the port buffer's at 40.4 ps and the capture
gate's clock pin at 42.3 ps.

Moving the capture branch buffer brings the capture registers' clock
earlier, and the slice's ECO then repaired hold from -7.1 ps at FF, where
repair-2's started from +6.9 ps: the routed slice holds 26,579 placed
standard cells without taps and fill, 367 more than in repair-2 (26,212).
The top holds 41,684, 1,833 fewer than in repair-2 (43,517); its setup
after the global route repair was -30.3 ps, against -79.8 ps in repair-2.
The spare inventory script counts both.

Sign-off
--------

The sign-off run was one `make signoff` with `SIGNOFF_FLAGS=--record` of
the tree of bb19e9b, from 00:30 to 02:37 UTC on 25 December 2026. Its build
folder held the layouts of both levels from the same inputs, made earlier in
the same session from an empty build folder, so only the hand-off views, the
sign-off runs and the scripts ran. It was not a clean checkout. The slice's
sign-off ended at 00:42 and the top's ran from 00:42 to 02:33, with the
continuous integration run of bb19e9b in a clean clone beside it from 01:17
to 01:36; flat timing ran after it.

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and script passed

Excerpts of the top's run:

::

    PASS  mutants      2 of 2 items passed, 452 s
            note: survivor 6 (all): rtl/slice_schedule.sv:58: u_slice3.u_schedule.entry_lane[471] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 97 (control): rtl/slice_order.sv:144: 'stage1_skips != '0' stuck at 0, in the logic of u_slice4.u_order.stage1_report
    PASS  drc          3 of 3 items passed, 2038 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 3006 s
    PASS  slack        48 of 48 items passed, 3006 s
    PASS  ir           2 of 2 items passed, 6382 s
    PASS  routing      6 of 6 items passed, 6670 s

Excerpts of the scripts:

::

    clock-skew: PASS insertion delay of clk: 584.1 ps (at most 600 ps)
    clock-skew: PASS skew of clk: 48.8 ps (at most 100 ps)
    clock-skew: PASS insertion delay of s_axi_aclk: 556.3 ps (at most 600 ps)
    clock-skew: PASS skew of s_axi_aclk: 51.5 ps (at most 100 ps)
    trunk-share: PASS trunk layer share of gsob_top: 93.4 % at clk_column0_out (at least 90 %)
    targets: PASS clock-gated flops in the top: 91.1 % (at least 90 %)
    targets: PASS SLVT share in the top: 12.2 % (at most 32 %)
    idle-power: PASS idle standard-cell power: 11.7 % of full load (at most 15 %)
    flat-timing: PASS setup WNS over every mode and corner: 0.0 ps (at least 0 ps)
    flat-timing: PASS hold WNS over every mode and corner: 0.0 ps (at least 0 ps)
    spare-inventory: gsob_top: 416 spare cells in 26 groups, 1.00% of 41684 standard cells

The sign-off command's electrical check does not judge clock pins against
the `-clock_path` limit, so the clock pins were read separately on the
sign-off run's own SS parasitics (`parasitics/SS.spef` of each level), with
the functional constraints and `scan_en` free, in a session of the router's
timer: no pin of either level is over a limit. The sign-off's own slew report
of the top at SS lists `load_slew25574/A` against 80 ps (8.7 ps of slack) as
its worst pin, and no clock pin against 50 ps. With the clock limit set to
1 ps in the same session, so that every clock pin is listed by its slew, the
worst clock pins are `clk_trunk_root_east/A` at 47.4 ps in the top and
`clkbuf_leaf_3__04976_/A` at 48.8 ps in the slice, whose capture branch
buffer input is at 30.3 ps.

=============================  ==============  ==============
Figure                         repair-2        slew-1
=============================  ==============  ==============
setup at SS, slice (sign-off)  +12.1 ps        +13.3 ps
hold at FF, slice (sign-off)   +13.1 ps        +7.2 ps
IR drop, slice (VDD)           0.48%           0.56%
setup at SS, top (sign-off)    +12.6 ps        +2.4 ps
hold at FF, top (sign-off)     +10.5 ps        +10.2 ps
DRC, top                       0 (601 of       0 (601 of
                               3003 windows)   3003 windows)
IR drop, top                   1.57%           1.57%
clk insertion (late)           595.2 ps        584.1 ps
clk skew                       45.8 ps         48.8 ps
s_axi_aclk insertion (late)    556.3 ps        556.3 ps
s_axi_aclk skew                47.8 ps         51.5 ps
port registers from the mean   17.3 / 25.1 ps  20.4 / 27.0 ps
trunk share, top               93.2%           93.4%
flops behind a gate, top       91.1%           91.1%
SLVT, slice / top              6.8% / 12.3%    6.7% / 12.2%
idle power                     11.9%           11.7%
worst clock pin slew at SS,    51.8 / 54.4 ps  48.8 / 47.4 ps
slice / top (limit 50 ps)      (flow's         (sign-off's
                               extraction)     parasitics)
=============================  ==============  ==============

The top's setup margin is the narrowest of the project's runs: +2.4 ps at
sign-off on the path from `u_axi_regs.toggle_q` to `u_axi_regs.err_q[12]`,
which the flow put at +1.8 ps. The slice's mutant figures are those of
repair-2 by its own bench: 86.7% and 90.0%.

Release bars
------------

The release bars were applied on the same build of bb19e9b after the
recorded run, each level in a folder of its own and one run at a time:

::

    signoff run signoff/gsob_slice.toml --release --out build/signoff/gsob_slice_release

The slice's run took 10 min (02:45 to 02:55 UTC) and ends SIGNOFF PASS with
nothing open; its `record` check finds every recorded figure within its
bound of `runs/signoff.csv`:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run, with `signoff/gsob_top.toml` and `--out
build/signoff/gsob_top_release`, took 1 h 49 min (02:55 to 04:44 UTC), the
first 25 minutes of it beside the continuous integration run of e13af9b in a
clean clone. It ends SIGNOFF PASS with nothing open, and its `record` check
finds every recorded figure within its bound:

::

    PASS  ir           2 of 2 items passed, 6389 s
    PASS  routing      6 of 6 items passed, 6545 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS gsob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
