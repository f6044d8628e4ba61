repair-1: the port repairs after release 1.2, and the layout that carries them
==============================================================================

These runs carry six repairs of the RTL at the ports of `gsob_top`, the
slot count of the slices, the pin offset allowance of offset-1 and the
insertion delay read at the late arrival into one new layout of the top, and
sign it off again at both levels. The slice's synthesized netlist is the same
as in release 1.2, so its layout is rebuilt from unchanged inputs. No ECO or
metal change was made on the routed databases of release 1.2, so none is
kept for them.

Faults and their tests
----------------------

Each case below went into the top testbench and ended in a failure on the
RTL of release 1.2. The lines are from those runs.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fault
     - Line on the RTL of release 1.2
     - Case (run)
   * - An empty head wave popped beside the next wave's report: the next wave
       was pulled at edge 5, before its row was in a column 0 slice's FIFO
     - ``empty head in slice 3, four rows in slice 0: row 0 left with lane 28
       and data 04804ed4..., expected lane 5``
     - empty head beside the next report (`directed`)
   * - One idle cycle between two one-row waves with an empty wave of the
       first one's slice between them
     - ``row 1 on out_ from edge 14, expected edge 13``
     - one-row waves around an empty wave (`empty`)
   * - The release assertion fired on a legal token sent before the slot's
       release
     - ``top_wave_status.sv:309: Assertion failed``
     - token before the release (`directed`, `early_token` at 12 and 6
       slots)
   * - The slices kept eight slots in every configuration
     - ``release of core 1 slot 0, whose wave has no token``; at 6 slots
       ``ERR read 0x00000000 ... with slot tag 6 ... expected 0x00000404``
     - slot tags (`errors`, `slot_tags` at 12 and 6 slots)
   * - A reset pulse with no clock edge opened the ports while the logic was
       still in reset
     - ``core outputs high after rst_n rose, before 2 clk edges``, ``AXI
       outputs high after s_axi_aresetn rose``
     - reset pulses (`core_reset`, `axi_reset`)
   * - A `CTRL` write without byte 0 after an AXI reset alone set `DRAIN_EN`
     - ``CTRL read 0x00000001 after a CTRL write with strobes 4'b0010``
     - partial `CTRL` write after an AXI reset (`axi_reset`)

Two more faults came out of these cases once the RTL was repaired. After a
reset pulse, the first edge in reset moved a row from the output stage's FIFO
onto the `out_` registers behind the gated valid (``out_ changed with no row
offered, 1 cycles after rst_n rose``, `core_reset`), so the output stage now
loads no row in reset. And the slice watch took a write with a slot tag of
`S` or above as a held slot, so at 12 and 6 slots it expected the slice's
clock to run for good.

The first way of passing the slot count, an override of `WAVE_SLOTS` on each
slice in `gsob_top`, failed the slice's sign-off:

::

    fail bench/parameters: 8 overrides of the design's parameters: rtl/gsob_top.sv:261 gsob_slice #, ...
    error run: the bench does not build: %Error-PINNOTFOUND: rtl/gsob_top.sv:262:6: Parameter not found: 'WAVE_SLOTS'

The slice is hardened on its own, so its slot count has to come from the
configuration that its own synthesis reads. The define `GSOB_WAVE_SLOTS` now
sets `WAVE_SLOTS` in both modules, and the top stops at elaboration when its
own parameter differs. At eight slots both synthesized netlists are byte for
byte those of the override.

After the repairs, `make bench` passes its twelve runs with
`count_to_row_cycles` 12 and `stream_idle_cycles` 0, and the runs at 12 and 6
slots pass.

Layout
------

With the repaired RTL, the top's global route stopped on congestion:

::

    [INFO GRT-9038] Overflow: 14 tracks on 14 gcell edges, 14 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell edge was horizontal, at x = 677.2 um and y = 188.7 to
198.9 um, in the last two microns of the centre channel before the east
column, one or two tracks over. The 14 by 13 um there held 480 cells, 190 of
them setup repair buffers and 63 slew repair buffers on the merge's rows into
the output stage. Offset-1 had met the same overflow with the allowance in
synthesis alone, so it was no effect of one repair but a mouth at the edge of
its capacity. The rows of the centre channel now stop 5.4 um short of the
mouth, so that the buffers stand further west. A placement blockage in their
place left the rows' taps under it (DPL-0033).

=============================  ==============  ==============  ==============
Figure (flow reports)          rows to the     cut 5.4 um      cut 10.8 um
                               mouth           short           short
=============================  ==============  ==============  ==============
global route overflow          14 (stopped)    0               0
setup at SS after global       \-              \-              -117.8 ps
route repair                                                   (stopped)
router violations after fill   \-              0               \-
setup at SS / hold at FF       \-              +2.7 / +9.0 ps  \-
after the routed ECO
=============================  ==============  ==============  ==============

Sign-off
--------

The sign-off run was one `make signoff` with `SIGNOFF_FLAGS=--record` of
the tree of f49a849, from 19:10 to 21:36 UTC on 23 December 2026. Its build
folder held the layouts of both levels from the same inputs, made earlier in
the session, so only the hand-off views, the sign-off runs and the scripts
ran. It was not a clean checkout. The slice's sign-off took 13 min and the
top's 2 h 5 min, whose last checks to finish were the routing check
(7,234 s) and the IR analysis (7,523 s). Beside it ran the `--only` runs of
the continuous integration checks on the same tree, which passed.

::

    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: scripts failed: clock-skew trunk-share targets

The scripts that failed:

::

    clock-skew: FAIL insertion delay of clk: 604.8 ps (at most 600 ps)
    trunk-share: FAIL trunk layer share of gsob_top: 89.6 % at u_clock_reset.u_datapath_gate.u_cell_channel2_delay_net22473 (at least 90 %)
    targets: FAIL clock-gated flops in the top: 84.4 % (at least 90 %)

=============================  ==============  ==============
Figure                         release-1.2     repair-1
=============================  ==============  ==============
setup at SS, top (sign-off)    +15.4 ps        +9.4 ps
hold at FF, top (sign-off)     +7.0 ps         +6.1 ps
DRC, top                       0 (601 of       0 (601 of
                               3003 windows)   3003 windows)
IR drop, top                   1.57%           1.57%
clk insertion (late)           \-              604.8 ps
clk insertion (midway)         566.5 ps        \-
s_axi_aclk insertion (late)    \-              575.2 ps
trunk share, top               93.5%           89.6%
flops behind a gate, top       91.3%           84.4%
SLVT, top                      12.1%           15.4%
idle power                     11.9%           12.0%
=============================  ==============  ==============

Causes of the three misses
--------------------------

The registers of `u_merge2` arrive 26 ps after those of `u_merge0` and
`u_merge1` at the late arrival (602.8 ps on average against 576.1 ps). Behind
the channel 2 datapath gate the local tree took three levels, against two
behind channel 1's, and the five buffers of the gate's chain delay 26 ps each
once routed (23.6 ps in channel 0's chain). The clock stage counts the
chains on placement estimates. The last net of that chain, 4.1 um from the
last buffer to the gate, keeps 0.3 um on M2 at the gate's pin, which is the
trunk-share miss. A step in the routed ECO that takes one buffer off each
chain whose registers come out past the clock target was tried on a copy of
this layout: it found channel 2 11.6 ps and channel 1 4.3 ps past the target,
took one buffer off each, and the ECO ended with setup +3.0 ps and hold
+9.0 ps in the flow's report. The scripts were not run on it, and it is not
in the tree.

The top's synthesis put clock gates on 2,998 bits against 3,294 on the RTL
of release 1.2. The port repair gates the core ports with the synchronized
reset, so that net reaches output ports through logic, and synthesis then
no longer takes it as a reset of the registers whose enables it gates. With
the port gating of release 1.2 restored, the same RTL gave 91.9% in
synthesis. A third stage in each reset synchronizer, which releases the
ports one edge after the logic and drives the port gates alone, gave 91.7%,
but in a trial layout that flop, in the west column, missed the 500 ps
output budget of `ord_ready` at the east edge at global route:

::

    Error: grt.tcl, 82 not ready for detailed routing: overflow 0, setup -102.0 ps, hold 10.2 ps

The next layout needs a copy of that stage beside each edge's ports.

Not run
-------

The release bars (`signoff run --release`) were not run on this layout.
The trial layouts above are not signed off, and their RTL and scripts are not
in the tree.
