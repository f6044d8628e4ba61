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
one. Their outcome is given under `Release bars`_.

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

The top's run with `--release` was started on this build at 04:09 UTC, in a
folder of its own, as soon as the top's recorded run had ended. By 06:03 UTC
it had passed every check that had ended (among them lock, design, bench,
coverage, rtl, gatesim, placement, crossings, mutants, lvs, power, drc,
grid, macros, parasitics, electrical, slack and corners), and the per-port
audit of the constraints was still running. It was stopped there, unfinished,
so it gave no verdict. The slice's run with `--release` was not made for
release 1.1. The release bars are therefore not applied to release 1.1 at
either level, and release 1.1 is not signed off under them.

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
  At the slice five survive, three of all (`ord_valid` and `rst | scan_en`
  stuck at 1 in the clock control's wake and gate enable, a bit of
  `packed_count` stuck at 0) and two of control (in `hold_count` and the
  order unit's busy flag); both figures still pass their limits.
* Crosstalk is not analysed, and the SRAM figures rest on the kit's
  typical-only model.
