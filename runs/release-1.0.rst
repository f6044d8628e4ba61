release-1.0: make signoff from a clean checkout of 55bb50c
==========================================================

Release 1.0 is commit 55bb50c. This run was one `make signoff`, with
`SIGNOFF_FLAGS=--record`, in a clean clone of that commit with an empty
build folder. It rebuilt both levels from the RTL to GDS, built the
hand-off views, ran the sign-off command on the slice and then on the top,
each writing its figures to `runs/signoff.csv`, and then ran the project's
own scripts. It took 2 h 14 min (21:15 to 23:29 UTC); the top's sign-off
took 1 h 40 min of that, 70 min of it in the per-port audit of the
constraints. make ended with `signoff: failed: signoff-scripts`, on the two
script misses below.

The sign-off command refuses `--release` together with `--record` ("CI and
releases compare figures with the record; write it in a run of your own"),
so the release bars were applied in runs of their own after it. The slice's
run with `--release` on the same build passed, its `record` check included:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gsob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run with `--release` takes as long as its sign-off; it had not
been run when this record was written.

Verdicts
--------

Both levels end SIGNOFF PASS, with both outline goals met:

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the project's scripts, the scan shift, four-state, random-start, flat
timing, clock-skew and targets runs pass, and two targets are missed: the
top's trunk-layer share and the idle power. Both stand in `signoff/pending`
with their causes. The scripts' figures below are the release's own; an
earlier `make measure` on the working build, whose routed DEFs of both
levels carry the same sha256 as the release's, gave the same figures.

Slice
-----

::

    PASS  slack        36 of 36 items passed, 73 s
    PASS  drc          3 of 3 items passed, 417 s
            note: the deck ran on 61 of the die's 304 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 504 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        1 of 1 items passed, 0 s

Top
---

::

    PASS  crossings    4 of 4 items passed, 162 s
    PASS  drc          3 of 3 items passed, 1658 s
            note: the deck ran on 601 of the die's 3003 windows; --seed draws others
    PASS  slack        48 of 48 items passed, 1790 s
    PASS  clocks       16 of 16 items passed, 5230 s
    PASS  constrained  19 of 19 items passed, 5231 s
    PASS  ir           2 of 2 items passed, 6042 s
            note: static, with ideal supplies: VDD over its 210 pin shapes on M9; VSS over its 213 pin shapes on M9
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.005124 hold_slack_ns=0.006723 ...

Figures
-------

=====================================  ================  ===============  ===============
Figure                                 Limit             gsob_slice       gsob_top
=====================================  ================  ===============  ===============
sign-off verdict                       SIGNOFF PASS      PASS             PASS
setup at SS (WNS; TNS 0)               >= 0              +4.5 ps          +5.1 ps
hold at FF                             >= 0              +13.6 ps         +6.7 ps
DRC markers, sampled windows           0                 0 (61 of 304)    0 (601 of 3003)
router violations                      0                 0                0
IR drop, worst rail                    1.0% / 2.0%       0.47%            1.57% (11.0 mV)
die area                               29,400 /          28,847 um2       295,886 um2
                                       301,000 um2
clock latency / skew (sign-off)        600 / 100 ps      270 / 44 ps      542 / 68 ps
mutants, all / control                 85% / 70%         86.7% / 90.0%    96.7% / 90.0%
lines / branches covered               90%               100% / 100%      100% / 100%
=====================================  ================  ===============  ===============

=====================================  ================  ====================
Project script                         Limit             Result
=====================================  ================  ====================
flat setup / hold, every mode, SS, FF  >= 0              WNS 0 / 0 ps, pass
flat clock arrivals against sign-off   within 3 ps       -1.5 ps, pass
insertion, clk / s_axi_aclk            <= 600 ps         569.0 / 549.8 ps
skew, clk / s_axi_aclk                 <= 100 ps         61.9 / 61.7 ps
port registers from the mean           <= 50 ps          20.4 / 35.4 ps
trunk share, slice / top               >= 90%            92.1% / 0.0% (miss)
idle power against full load           <= 15%            15.1% (miss)
gated flops, slice / top               >= 90%            99.9% / 91.9%
SLVT share, slice / top                <= 32%            5.2% / 15.2%
slice utilization                      52% +- 1.5        53.24%
centre channel                         <= 12 um          11.880 um
scan shift, four-state, random start   pass              pass
=====================================  ================  ====================

The top's `slack` failed in the first attempt of this release (-4.2 ps at SS
on `out_ready` into a clock gate's enable, 2 endpoints), where the ECO's own
timing had read +3.1 ps and repaired nothing. That run was stopped, the ECO
was given a 10 ps setup margin (55bb50c), and this run was started again from
an empty build folder.

What stays open
---------------

* The top's trunk-layer share is 0.0%, at the delay nets of 0.1 to 0.8 um in
  front of its datapath clock gates. Three changes were tried and did not
  close it (route-3).
* The idle power is 15.1% of full load. The capture gate took each slice's
  idle clock power from 0.22 to 0.08 mW, but the top's free-running tree grew
  to 3.64 mW, most of it the east column's 753 delay buffers.
* The mutation check left survivors at the top: `entry_lane[471]` stuck at 1
  (equivalent, because list position 30 only holds lane 30 or 31) and
  `stage1_skips != 0` stuck at 0 (seen by no test at the ports). A third,
  `load_second` stuck at 0, is caught by the single run from a random start
  since 8d40307, which came after this run.
* The release bars passed at the slice; the top's `--release` run had not
  been made when this record was written.
