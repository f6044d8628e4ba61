release-1.1: make signoff from a clean checkout of aaace3d
==========================================================

Release 1.1 is commit aaace3d. This run was one `make signoff`, with
`SIGNOFF_FLAGS=--record`, in a clean clone of that commit with an empty
build folder. It rebuilt both levels from the RTL to GDS, built the
hand-off views, ran the sign-off command on the slice and then on the top,
each writing its figures to `runs/signoff.csv`, ran the project's scripts
beside the top's run and flat timing after it. It took 2 h 24 min (01:47 to
04:11 UTC); the top's sign-off took 2 h 3 min of that, most of it in the
per-port audit of the constraints and the routing check. make ended with:

::

    signoff: every level and script passed

The changes since release 1.0 are in route-4: the top's local trees are
balanced branch by branch with BUFx2 delay cells, the chains in front of the
top's clock gates stand 4 um to either side of the gate, every routed stage
is timed on an extraction made as sign-off's is, and the top's ECO repairs
the slew of the scan wires between the slices. The RTL is the same as in
release 1.0.

The sign-off command refuses `--release` together with `--record`, so the
release bars are applied in runs of their own on the same build, after this
one. Both passed; they are given under `Release bars`_.

Verdicts
--------

Both levels end SIGNOFF PASS, with both outline goals met, and every script
of the project passes:

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice
-----

::

    PASS  slack        36 of 36 items passed, 75 s
    PASS  drc          3 of 3 items passed, 391 s
            note: the deck ran on 61 of the die's 304 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 490 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    figures: ... setup_slack_ns=0.005085 hold_slack_ns=0.013906 ...

Top
---

::

    PASS  drc          3 of 3 items passed, 1782 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  crossings    4 of 4 items passed, 2072 s
    PASS  electrical   13 of 13 items passed, 2213 s
    PASS  slack        48 of 48 items passed, 2214 s
    PASS  clocks       16 of 16 items passed, 6207 s
    PASS  constrained  19 of 19 items passed, 6207 s
    PASS  ir           2 of 2 items passed, 7100 s
            note: static, with ideal supplies: VDD over its 210 pin shapes on M9; VSS over its 213 pin shapes on M9
    PASS  routing      6 of 6 items passed, 7358 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.010679 hold_slack_ns=0.009465 ...

Figures
-------

=====================================  ================  ===============  ===============
Figure                                 Limit             gsob_slice       gsob_top
=====================================  ================  ===============  ===============
sign-off verdict                       SIGNOFF PASS      PASS             PASS
setup at SS (WNS; TNS 0)               >= 0              +5.1 ps          +10.7 ps
hold at FF                             >= 0              +13.9 ps         +9.5 ps
DRC markers, sampled windows           0                 0 (61 of 304)    0 (601 of 3003)
router violations                      0                 0                0
IR drop, worst rail                    1.0% / 2.0%       0.47% (3.3 mV)   1.57% (11.0 mV)
die area                               29,400 /          28,847 um2       295,886 um2
                                       301,000 um2
clock latency / skew (sign-off)        600 / 100 ps      270 / 44 ps      541 / 72 ps
mutants, all / control                 85% / 70%         86.7% / 90.0%    96.7% / 95.0%
lines / branches covered               90%               100% / 100%      100% / 100%
=====================================  ================  ===============  ===============

=====================================  ================  ====================
Project script                         Limit             Result
=====================================  ================  ====================
flat setup / hold, every mode, SS, FF  >= 0              WNS 0 / 0 ps, pass
flat clock arrivals against sign-off   within 3 ps       -1.1 ps, pass
insertion, clk / s_axi_aclk            <= 600 ps         595.0 / 547.4 ps
skew, clk / s_axi_aclk                 <= 100 ps         90.1 / 49.5 ps
port registers from the mean           <= 50 ps          19.7 / 25.3 ps
trunk share, slice / top               >= 90%            92.1% / 93.9%
idle power against full load           <= 15%            10.7% (4.03 of
                                                         37.76 mW)
gated flops, slice / top               >= 90%            99.9% / 91.9%
SLVT share, slice / top                <= 32%            5.1% / 9.0%
slice utilization                      52% +- 1.5        53.25%
centre channel                         <= 12 um          11.880 um
scan shift, four-state, random start   pass              pass (18 chains,
                                                         16 seeds)
=====================================  ================  ====================

The clock-skew, trunk-share, idle-power and targets figures equal those that
route-4's build gave before the scan-wire repair, which left the clock as it
was.

Release bars
------------

The release bars were applied on the same build of aaace3d (a clean clone,
built by the recorded `make signoff` above), each level in a folder of its
own and one run at a time, with nothing else running beside them:

::

    signoff run signoff/gsob_top.toml --release --out build/signoff/gsob_top_release
    signoff run signoff/gsob_slice.toml --release --out build/signoff/gsob_slice_release

The top's run took 1 h 54 min (06:15 to 08:09 UTC on 22 December 2026), the
slice's 7 min 41 s (08:15 to 08:23 UTC). Both end SIGNOFF PASS, with nothing
open, and their `record` check finds every recorded figure within its bound
of `runs/signoff.csv`:

::

    SIGNOFF PASS gsob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of the top's run:

::

    PASS  mutants      2 of 2 items passed, 536 s
            note: survivor 6 (all): rtl/slice_schedule.sv:58: u_slice3.u_schedule.entry_lane[471] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 5)
            note: survivor 97 (control): rtl/slice_order.sv:144: 'stage1_skips != '0' stuck at 0, in the logic of u_slice4.u_order.stage1_report
    PASS  drc          3 of 3 items passed, 1634 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  slack        48 of 48 items passed, 2042 s
    PASS  placement    4 of 4 items passed, 3782 s
    PASS  clocks       16 of 16 items passed, 5724 s
    PASS  sdc          23 of 23 items passed, 5726 s
    PASS  ir           2 of 2 items passed, 6496 s
    PASS  routing      6 of 6 items passed, 6816 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... setup_slack_ns=0.010679 hold_slack_ns=0.009465 ... power_mw=430.55 ...

Excerpts of the slice's run:

::

    PASS  mutants      2 of 2 items passed, 457 s
            note: survivor 2 (all): rtl/gsob_slice.sv:166: u_order.ord_valid stuck at 1 in 'write_valid_q | count_valid_q | ord_valid', in the logic of u_clock_ctrl.wake
            note: survivor 6 (all): rtl/slice_out_fifo.sv:77: u_drain.drn_pull stuck at 1 as the condition of 'if (drn_pull) begin', in the logic of u_out_fifo.drn_index
            note: survivor 12 (all): rtl/slice_clock_ctrl.sv:24: 'rst | scan_en' stuck at 1 in 'rst | scan_en | wake', in the logic of u_clock_ctrl.gate_enable
            note: survivor 32 (all): rtl/slice_schedule.sv:102: u_compactor.packed_count[3] stuck at 0 in 'packed_count[0] == 4'd1', in the logic of u_schedule.lane_done (Yosys's $eq, pin A, bit 3 of 4)
            note: survivor 95 (control): rtl/slice_clock_ctrl.sv:21: bit 0 of 'hold_count - 3'd1' inverted, in the logic of u_clock_ctrl.hold_count (Yosys's $sub, pin Y, bit 0 of 3)
            note: survivor 96 (control): rtl/slice_order.sv:222: '(|waiting) | (order_head != order_tail) | stage1_valid' stuck at 1 in '(|waiting) | (order_head != order_tail) | stage1_valid | stage2_valid', in the logic of u_order.busy
    PASS  drc          3 of 3 items passed, 381 s
    PASS  ir           2 of 2 items passed, 445 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... setup_slack_ns=0.005085 hold_slack_ns=0.013906 ... power_mw=52.679 ...

At a release the slice's mutants are judged by its own bench alone: 26 of
30 caught in all (86.7%, limit 85%, three others proved equivalent) and 18
of 20 in control (90.0%, limit 70%). The slice's own bench is the top's
testbench, which reaches the slice as `gsob_tb.dut.u_slice0`. The recorded
run counted the slice's extra bench too and caught 27 of 30 there; the
mutant that only the extra bench catches is `drn_pull` stuck at 1 in the
output FIFO (survivor 6 above), which changes `drn_` between pulls, where
the top does not read it (caught in the recorded run by the extra bench's
latency run, seed 11, column 0).
Every other figure in the two runs' reports equals the recorded run's, but
for the RTL simulation's run time (7.1 against 7.2 s at the slice, 6.5
against 6.3 s at the top).

Release 1.1 is therefore signed off at both levels, under the release bars
too.

What stays open
---------------

* The clock is close to its limits: clk's latest register is at 595.0 ps
  against 600 ps and its skew 90.1 ps against 100 ps. The spread chains in
  front of the top's clock gates read about 3 ps a buffer later once routed
  than the clock stage estimated, so the gates' registers stand late of the
  mean (route-4). The latest register is `u_merge1.index_q[3]`.
* The flow's own trunk report counts the AXI clock's taps as trunk and
  finds its last tap net, 0.6 um to the channel 3 root, at 0% on M6 and M7.
  By the specification the trunk ends at the slices' clock pins and the top's
  instantiated gates, which the AXI clock does not reach, and the trunk-share
  script does not count it.
* The mutation check left two survivors at the top: `entry_lane[471]` stuck
  at 1 (equivalent by reasoning, because list position 30 only holds lane 30
  or 31) and `stage1_skips != 0` stuck at 0 (seen by no test at the ports).
  At the slice, by its own bench alone as a release judges it, six survive,
  four of all (`ord_valid` and `rst | scan_en` stuck at 1 in the clock
  control's wake and gate enable, `drn_pull` stuck at 1 in the output FIFO,
  a bit of `packed_count` stuck at 0) and two of control (in `hold_count`
  and the order unit's busy flag); both figures still pass their limits.
* Crosstalk is not analysed, and the SRAM figures rest on the kit's
  typical-only model.
