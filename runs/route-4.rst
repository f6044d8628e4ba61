route-4: the top's delay chains, extraction as sign-off's, and the scan wires
============================================================================

These layout runs took the top from release-1.0 (55bb50c) to release-1.1.
Release-1.0 had left two of the project's scripts failing, both on the top's
clock: the idle power (15.1% of full load against 15%) and the trunk-layer
share (0.0% on the nets of the delay chains in front of the top's clock
gates). Each run below rebuilt both levels from an empty build folder at
8 threads, on the working tree of its row. Figures are the scripts' own, or
sign-off's where a row names it (`signoff run --only slack,electrical`, in a
folder of its own).

Cause
-----

The clock stage brings each root's registers to the slices' mean arrival.
It delayed the root until its latest group met the target and then gave
every earlier group a chain of its own. The east column's local tree had
one group 25.5 ps past the target, so the root got no delay and each of its
other groups a chain, 753 BUFx4f in all at the centre channel's east mouth.
They ran on the free-running clock at idle, and they crowded the router
where the gates' chains would have had to spread out to keep their share.

Fix
---

* The local trees are balanced from the root down: a branch whose groups
  are all early is delayed as a whole, by what its latest group lacks, at
  every level, before the groups are evened out one by one.
* The delay cell is BUFx2, which delays as much as BUFx4f there for half its
  input capacitance and internal energy.
* With the east mouth clear, the chains in front of the top's gates stand
  4 um to either side of the gate in turn, and each of their nets runs about
  8 um on M6.

::

    [flow] balanced clk_east with 113 buffers, its latest registers 18.7 ps past the target
    [flow] balanced u_clock_reset.u_datapath_gate.u_cell with 178 buffers, its latest registers 1.7 ps past the target

================================  ============  ============  ============
Run                               east column   idle power    least top
                                  delay cells   (free clk     trunk share
                                                tree)
================================  ============  ============  ============
release-1.0                       753 BUFx4f    15.1%         0.0%
                                                (3.64 mW)
BUFx2 as the delay cell           638           12.4%         \-
                                                (3.04 mW)
and branches delayed whole        113           11.1%         \-
                                                (2.34 mW)
and chains spread 4 um            113           10.7%         93.9%
(final, below)                                  (2.31 mW)
chains spread 2 um (not kept)     113           \-            81.3%
================================  ============  ============  ============

At 2 um the last net of a chain, from its last buffer to the gate, is 2 um
long and kept 81.3% to 89.9% on M6, so the chains stand 4 um out.

The flow's extraction against sign-off's
----------------------------------------

With the branches delayed whole and the chains still side by side, flat
timing and sign-off both failed hold at FF, where the ECO had read +10.6 ps:

::

    fail hold/func/FF: -0.005639 ns (at least 0), u_axi_regs.rdata_q[5]$_DFFE_PP_/QN to u_merge1.data_q[116]$_DFFE_PP_/SI; 8 of 11321 endpoints miss
    fail slew/func/SS: 7 pins over; worst load_slew25432/A 0.1135 ns (at most 0.08)
    flat-timing: FAIL hold WNS over every mode and corner: -4.5 ps (at least 0 ps)

Timed in the layout tool with sign-off's own SPEF, the same path read
-5.63 ps, so the difference lay in the parasitics. The router's extraction
read the clock trunk's root net at 41.4 fF where OpenROAD's, which sign-off
uses, read 30.9 fF, and it took no via resistance (the technology LEF gives
the cuts none). Setting the kit's via resistances on the cuts did not change
the router's extraction. Every stage that times a routed layout now writes a
DEF and extracts it in OpenROAD with the kit's via resistances, as sign-off
does. The ECO then read what sign-off reads:

================================  ==============  ==============
Top with the chains spread,       flow            sign-off
setup at SS / hold at FF (ps)
================================  ==============  ==============
router's extraction               +9.7 / +10.7    +3.5 / +7.0
OpenROAD's extraction             +10.2 / +10.5   +10.7 / +9.5
================================  ==============  ==============

With the router's extraction, sign-off also found 5 data pins over the slew
limit that the ECO had not seen. The slice, rebuilt with the same
extraction, read +5.1 ps of setup and +13.9 ps of hold at sign-off, with no
electrical miss.

The scan wires between the slices
---------------------------------

Sign-off then failed only the data slew, on the repeated wires from the
slices' scan outputs, which the functional constraints hold at 0:

::

    fail slew/func/SS: 7 pins over; worst load_slew28861/A 0.1263 ns (at most 0.08), load_slew25250/Y 0.1121 ns (at most 0.08)

Held constant, those wires were never repaired, although sign-off checks
their slew in both modes. The ECO now frees the slices' scan pins of case
analysis for its slew repair, as it already did for `scan_en`, and found 16
slew misses where it had found 6. Sign-off then passed both groups:

::

    PASS  electrical   13 of 13 items passed, 930 s
    PASS  slack        48 of 48 items passed, 930 s
    figures: period_ns=1 setup_slack_ns=0.010679 hold_slack_ns=0.009465

What the clock costs
--------------------

The spread chains read later once routed than the clock stage estimated, so
the gates' registers stand late of the mean. On the layout before the scan-wire
repair, which left the clock as it is, the clock-skew script read clk at
595.0 ps of insertion and 90.1 ps of skew, against 558.2 and 53.5 ps with
the chains side by side and limits of 600 and 100 ps. Both pass, with little
room, and the latest register is `u_merge1.index_q[3]`, behind the channel 1
gate's chain.

On that layout the other scripts passed too: flat timing (WNS 0 ps for setup
and hold in both modes at SS and FF), the trunk share (92.1% slice, 93.9%
top), the idle power (10.7%) and the targets (SLVT 5.1% slice and 9.0% top,
gated flops 99.9% and 91.9%). The release-1.1 record gives the figures of the
final layout.
