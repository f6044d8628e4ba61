release-1.2: make signoff from a clean checkout of 677df06
==========================================================

Release 1.2 is commit 677df06. This run was one `make signoff`, with
`SIGNOFF_FLAGS=--record`, in a clean clone of that commit with an empty
build folder and an empty home. It rebuilt both levels from the RTL to GDS,
built the hand-off views, ran the sign-off command on the slice and then on
the top, each writing its figures to `runs/signoff.csv`, ran the project's
scripts beside the top's run and flat timing after it. It took 2 h 0 min
(03:06 to 05:06 UTC on 23 December 2026): the layouts of both levels and
their views took 9 min of it (to 03:15), the slice's sign-off 7 min 30 s and
the top's sign-off 1 h 39 min (03:23 to 05:02), whose last checks to finish
were the audit of the constraints (5,080 s) and the IR analysis (5,903 s). make ended with:

::

    signoff: every level and script passed

The layout changes since release 1.1 are those of spares-1 to spares-7
(`spares.rst`): the spare cell groups at both levels, the chains in front of
the top's clock gates counted short of their target, with the second buffer
of a pair that stands side by side taken out in the top's ECO, and one
definition of the trunk nets for the flow and the trunk-share script. Beside
the layouts, the slice watch went into `make bench` and the schedule proof
into `make prove`, and after spares-7 one case went into the top testbench:
the `empty` run now begins with an empty run behind a full schedule in every
slice (the Bluster-GSOB verification plan, section Mutants). The RTL is the
same as in release 1.1.

Two earlier starts of this run were stopped. One, on 31cc0ac, ended when
its machine was shut down during the top's sign-off; its slice sign-off
had passed. The other, on e727fdf, was stopped after continuous
integration had failed the top's `design` check on that commit: the
full-schedule case was then a thirteenth bench run, and the sign-off takes
at most twelve (`fail bench/runs: 13 runs (at most 12)`). 677df06 moved the
case into the `empty` run.

The sign-off command refuses `--release` together with `--record`, so the
release bars are applied in runs of their own on the same build, after this
one. They are given under `Release bars`_.

Verdicts
--------

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice
-----

The lines under a check's line are items of that check, taken from the
run's report; the rest is the log as printed.

::

    PASS  slack        36 of 36 items passed, 71 s
    PASS  drc          3 of 3 items passed, 344 s
            note: the deck ran on 61 of the die's 304 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 436 s
            drop/VDD: 0.48086 % (at most 1), 3.37 mV at clkbuf_leaf_89__04975_ (20.898, 92.07)
            drop/VSS: 0.44271 % (at most 1), 3.1 mV at clkbuf_leaf_89__04975_ (20.898, 92.34)
    PASS  mutants      2 of 2 items passed, 450 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    figures: ... setup_slack_ns=0.012075 hold_slack_ns=0.013108 ... power_mw=52.693 ...

Top
---

::

    PASS  mutants      2 of 2 items passed, 466 s
            note: survivor 6 (all): rtl/slice_schedule.sv:58: u_slice3.u_schedule.entry_lane[471] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 97 (control): rtl/slice_order.sv:144: 'stage1_skips != '0' stuck at 0, in the logic of u_slice4.u_order.stage1_report
    PASS  lvs          7 of 7 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1617 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 2147 s
    PASS  slack        48 of 48 items passed, 2148 s
            setup/func/SS: 0.01537 ns (at least 0), u_drain_select.head_pos_q[1]$_SDFFE_PP0P_/QN to u_drain_select.g_column[2].g_stage[0].skip_stage_q[2]$_SDFFE_PP0P_/D
    PASS  clocks       16 of 16 items passed, 5080 s
            port_skew/func/SS/clk: 0.010107 ns (at most 0.05), u_out_stage.out_vertex_q[29]$_DFFE_PP_/CLK at 0.5578, mean 0.5477; 0 of 182 port registers over
    PASS  sdc          23 of 23 items passed, 5082 s
    PASS  ir           2 of 2 items passed, 5903 s
            drop/VDD: 1.571 % (at most 2), 11 mV at u_slice5 (266.976, 94.506)
            drop/VSS: 1.5673 % (at most 2), 11 mV at u_slice5 (266.976, 94.89)
    PASS  routing      6 of 6 items passed, 5948 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.01537 hold_slack_ns=0.006964 ... power_mw=431 ...

Flow
----

The top's routed stage printed the flow's trunk report before the ECO with
one failure, on three delay-chain nets of 0.1 um on M2, each between two
buffers of the datapath gate's chains that the clock stage placed side by
side:

::

    FAIL least trunk layer share 0.0 % at u_clock_reset.u_datapath_gate.u_cell_channel1_delay_net22744 (at least 90 %)

The ECO acts on it, as in spares-7: it took out the second buffer of each of
the three pairs (`took out 3 delay buffers of the gates' chains that stood
beside the one before`), and its own trunk report after routing passes
(`PASS least trunk layer share 93.5 % at clk_column0_out`), as the
trunk-share script does.

Figures
-------

=====================================  ================  ===============  ===============
Figure                                 Limit             gsob_slice       gsob_top
=====================================  ================  ===============  ===============
sign-off verdict                       SIGNOFF PASS      PASS             PASS
setup at SS (WNS; TNS 0)               >= 0              +12.1 ps         +15.4 ps
                                                         (1.1: +5.1)      (1.1: +10.7)
hold at FF                             >= 0              +13.1 ps         +7.0 ps
                                                         (1.1: +13.9)     (1.1: +9.5)
DRC markers, sampled windows           0                 0 (61 of 304)    0 (601 of 3003)
router violations                      0                 0                0
IR drop, worst rail                    1.0% / 2.0%       0.48% (3.4 mV)   1.57% (11.0 mV)
                                                         (1.1: 0.47%)     (1.1: 1.57%)
die area                               29,400 /          28,847 um2       295,886 um2
                                       301,000 um2       (1.1: same)      (1.1: same)
clock latency / skew (sign-off)        600 / 100 ps      273 / 34 ps      548 / 72 ps
                                                         (1.1: 270 / 44)  (1.1: 541 / 72)
mutants, all / control, own bench      85% / 70%         86.7% / 90.0%    96.7% / 95.0%
                                                         (1.1: same)      (1.1: same)    
lines / branches covered               90%               100% / 100%      100% / 100%
spare cells                            about 1%          256 (0.98%)      416 (0.99%)
                                                         (1.1: none)      (1.1: none)
=====================================  ================  ===============  ===============

=====================================  ================  ======================  ==============
Project script                         Limit             release-1.2             release-1.1
=====================================  ================  ======================  ==============
flat setup / hold, every mode, SS, FF  >= 0              WNS 0 / 0 ps, pass      WNS 0 / 0 ps
flat clock arrivals against sign-off   within 3 ps       -0.6 ps, pass           -1.1 ps
insertion, clk / s_axi_aclk            <= 600 ps         566.5 / 564.0 ps        595.0 / 547.4
skew, clk / s_axi_aclk                 <= 100 ps         49.6 / 65.1 ps          90.1 / 49.5
port registers from the mean           <= 50 ps          19.9 / 35.1 ps          19.7 / 25.3
trunk share, slice / top               >= 90%            94.4% / 93.5%           92.1% / 93.9%
idle power against full load           <= 15%            11.9% (4.53 of          10.7% (4.03 of
                                                         38.21 mW)               37.76 mW)
gated flops, slice / top               >= 90%            99.9% / 91.3%           99.9% / 91.9%
SLVT share, slice / top                <= 32%            6.8% / 12.1%            5.1% / 9.0%
slice utilization                      52% +- 1.5        53.34%                  53.25%
centre channel                         <= 12 um          11.880 um               11.880 um
scan shift, four-state, random start   pass              pass (18 chains,        pass
                                                         16 seeds)
bench (`make bench`, 12 runs)          pass              pass, 10.5 s            pass
spare inventory (`make spares`)        pass              256 in 16 groups,       none
                                                         10 regions / 416 in
                                                         26 groups, 12 regions
=====================================  ================  ======================  ==============

The clock-skew, trunk-share, idle-power, targets and spare figures equal
those of spares-7, whose layout this build repeats. The spares are all RVT,
the flavour of the logic around them, and the SLVT shares count them. The
slice's utilization counts them too: 53.34% against 53.25% in release 1.1.

Release bars
------------

The release bars were applied on the same build of 677df06 (the clean clone
built by the recorded `make signoff` above), each level in a folder of its
own and one run at a time, with nothing else running beside them:

::

    signoff run signoff/gsob_top.toml --release --out build/signoff/gsob_top_release
    signoff run signoff/gsob_slice.toml --release --out build/signoff/gsob_slice_release

The top's run took 1 h 54 min (05:12 to 07:06 UTC on 23 December 2026), the
slice's 8 min 40 s (07:06 to 07:15 UTC). Both end SIGNOFF PASS, with nothing
open, and their `record` check finds every recorded figure within its bound
of `runs/signoff.csv`:

::

    SIGNOFF PASS gsob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of the top's run:

::

    PASS  mutants      2 of 2 items passed, 438 s
            note: survivor 6 (all): rtl/slice_schedule.sv:58: u_slice3.u_schedule.entry_lane[471] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 97 (control): rtl/slice_order.sv:144: 'stage1_skips != '0' stuck at 0, in the logic of u_slice4.u_order.stage1_report
    PASS  slack        48 of 48 items passed, 2193 s
    PASS  drc          3 of 3 items passed, 2462 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 5958 s
    PASS  sdc          23 of 23 items passed, 5960 s
    PASS  ir           2 of 2 items passed, 6614 s
    PASS  routing      6 of 6 items passed, 6816 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... setup_slack_ns=0.01537 hold_slack_ns=0.006964 ... power_mw=431 ...

Excerpts of the slice's run:

::

    PASS  mutants      2 of 2 items passed, 519 s
            note: survivor 2 (all): rtl/gsob_slice.sv:166: u_order.ord_valid stuck at 1 in 'write_valid_q | count_valid_q | ord_valid', in the logic of u_clock_ctrl.wake
            note: survivor 6 (all): rtl/slice_out_fifo.sv:77: u_drain.drn_pull stuck at 1 as the condition of 'if (drn_pull) begin', in the logic of u_out_fifo.drn_index
            note: survivor 12 (all): rtl/slice_clock_ctrl.sv:24: 'rst | scan_en' stuck at 1 in 'rst | scan_en | wake', in the logic of u_clock_ctrl.gate_enable
            note: survivor 32 (all): rtl/slice_schedule.sv:102: u_compactor.packed_count[3] stuck at 0 in 'packed_count[0] == 4'd1', in the logic of u_schedule.lane_done (Yosys's $eq, pin A, bit 3 of 4)
            note: survivor 95 (control): rtl/slice_clock_ctrl.sv:21: bit 0 of 'hold_count - 3'd1' inverted, in the logic of u_clock_ctrl.hold_count (Yosys's $sub, pin Y, bit 0 of 3)
            note: survivor 96 (control): rtl/slice_order.sv:222: '(|waiting) | (order_head != order_tail) | stage1_valid' stuck at 1 in '(|waiting) | (order_head != order_tail) | stage1_valid | stage2_valid', in the logic of u_order.busy
    PASS  drc          3 of 3 items passed, 433 s
    PASS  ir           2 of 2 items passed, 519 s
    PASS  record       22 of 22 items passed, 0 s

At a release the slice's mutants are judged by its own bench alone: 26 of
30 caught in all (86.7%, limit 85%) and 18 of 20 in control (90.0%, limit
70%). The recorded run counted the slice's extra bench too and caught 27 of
30 there (90.0%); the mutant that only the extra bench catches is `drn_pull`
stuck at 1 in the output FIFO (survivor 6 above). Every other figure in the
two runs' reports equals the recorded run's, but for the RTL simulation's
run time (7.6 against 8.2 s at the top, 8.4 against 6.8 s at the slice).

Release 1.2 is therefore signed off at both levels, under the release bars
too.

Pictures
--------

The layout pictures (`doc/images/gsob_slice.png` and
`doc/images/gsob_top.png`, of the placed layouts with each unit and the
spares in a colour of their own) were drawn again from this build with the
commands of `make pictures`, into a folder outside the checkout. Both are
byte for byte the pictures committed with the spare groups, so they were
left as they are.

Surviving mutants
-----------------

The sign-off's mutant check draws the same mutants as in release 1.1 and
counts the same survivors, because its bench is the top testbench at the
ports and may not reach inside the design. Each survivor now has a test or
a proof outside the sign-off, given in the Bluster-GSOB verification plan,
section Mutants:

=========  ===========================================  ==============================
Level      Survivor (sign-off's number)                 What kills it
=========  ===========================================  ==============================
slice      2: `ord_valid` stuck at 1 in the root        the slice watch's root clock
           gate's wake                                  check in `make bench`
slice      12: `rst | scan_en` stuck at 1 in the gate   the same check
           enable
slice      95: bit 0 of `hold_count - 1` inverted       the same check
slice      96: the order's busy term stuck at 1         the same check
slice      6: `drn_pull` stuck at 1 in the output FIFO  the slice watch's drain port
                                                        check in `make bench`; the
                                                        slice's extra bench in the
                                                        recorded run
slice      32: bit 3 of `packed_count[0]` stuck at 0    the schedule proof (`make
                                                        prove`): equivalent
top        6: `entry_lane[471]` stuck at 1 in           the schedule proof: equivalent
           `u_slice3`
top        97: the skip term of `stage1_report` stuck   in a column 3 slice, the first
           at 0 (`u_slice4`)                            case of the `empty` run; in
                                                        `u_slice4`, where the sign-off
                                                        draws it, an argument that the
                                                        ports do not change, no proof
=========  ===========================================  ==============================

The root clock check reads each slice's clock inside the slice, at its SRAM
clock pins, because no port shows it; it checks that the clock stops within
the specification's number of idle cycles and runs again in time for the
first transfer. The sign-off builds its bench without the watch, so its
figures do not change with it. Before and after, by the sign-off (release
1.1 and this run): the slice 86.7% of all and 90.0% of control by its own
bench (26 of 30 and 18 of 20), the top 96.7% and 95.0% (29 of 30 and 19 of
20). Counting the watch and the proof as well, every slice survivor is
caught or proved equivalent, and at the top only mutant 97 in `u_slice4`
stays, answered by the argument alone.

What stays open
---------------

* Mutant 97 at the top, drawn in the column 0 slice, changes nothing at the
  ports by the argument of the verification plan; no formal proof of it has
  been made.
* The rise of clk's latest register in spares-6, after buffers of the
  channel 1 chain were moved, was not explained; spares-7 and this release
  take those buffers out instead.
* The idle-power script's check that the timer took the activity compares
  the timer's count of annotated pins (270,711 in both windows) with the
  pins that the script wrote (255,927). The timer's count is the larger, so
  the check, which caps the share at 100%, cannot show that every written
  pin was taken.
* Crosstalk is not analysed, and the SRAM figures rest on the kit's
  typical-only model.
