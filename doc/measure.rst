Measurements
============

Five scripts measure the targets of the specification that the sign-off
command does not judge on the whole design. They read the laid-out netlists,
DEFs and parasitics of both levels, and the flat design is the top's netlist
with the slice's own netlist linked into each of the eight slice instances.

=================  ==========================================================
Target             What it measures
=================  ==========================================================
``flat-timing``    setup WNS and TNS and hold WNS of the flat design in both
                   modes at the slow and fast corners
``clock-skew``     insertion delay, skew and the spread of the port
                   registers of each clock domain, flat, at the slow corner
``trunk-share``    the share of each clock trunk net's routed length on its
                   trunk layers, at both levels
``idle-power``     idle standard-cell power against full load, from the
                   workload run on the netlists
``targets``        clock-gated flops, SLVT share, slice utilization and the
                   channel widths
``measure``        all five
=================  ==========================================================

Running the scripts
-------------------

Each target runs one script. The script reports each step as it goes, prints
each result as ``FIGURE name value``, prints a PASS or FAIL line for each
limit and a verdict at the end, and exits with a non-zero status on any
failure. A missing file, a report without the section that the script reads,
a line that it cannot parse, a tool session that fails or runs for more than
an hour, and a bench without a verdict are failures, never passes. So is a
netlist, SPEF or constraint file that changes while a script runs, because
its figures would then mix two layouts.

The scripts read two folders, ``MEASURE_SLICE`` and ``MEASURE_TOP``, which
default to ``build/slice/final`` and ``build/top/final``. Each folder must
hold the level's netlist (``gsob_slice.v`` or ``gsob_top.v``) and DEF, and it
can hold the level's SPEF under the same name. The scripts extract
each level's parasitics from its DEF with sign-off's extractor (OpenROAD's),
the platform's ``rcx_patterns.rules`` and the kit's cut resistances, as
sign-off does, into ``build/measure/parasitics``, and reuse them until the
DEF or the extraction changes. The router's own extractor, tried first, gave
the top's wide clock trunks 1.5 times sign-off's capacitance and a third to a
half of its resistance, which moved both clocks by 11 to 23 ps. The top's DEF is read with the slice abstract
``MEASURE_SLICE_LEF`` (``build/slice/abstract/gsob_slice.lef`` by default).
You can point the scripts at any stage, for example::

    make -k measure MEASURE_SLICE=build/slice/drt MEASURE_TOP=build/top/drt

With ``-k``, make runs every script even where an earlier one fails.

A DEF without routed wires has no parasitics to extract, and the timing
scripts then fail. For a trial run on placed data you can set
``MEASURE_ESTIMATE=1``, which estimates the parasitics of such a level from
its placement. Every script that uses an estimate says so in its output, and
its figures are then estimates. Note that a placed top has no clock tree, so
its clock figures and its power mean nothing until the tree is built.

The flat design is timed by sta (``MEASURE_TIMER``), in sessions of one
thread each, ``MEASURE_JOBS`` of them at once (4 by default). A session takes
about three and a half minutes and 3 GB, most of it spent reading the slice's SPEF eight
times. The extraction and the simulator are named in the tool layer, and no
run uses more than ``MEASURE_THREADS`` threads (4 by default). The timing
scripts keep to OpenROAD's commands. Note that openroad reads the slices'
SPEF under their instances only with ``link_design -hier``, and in a trial it
then left about 1,300 drivers of the top without parasitics, so sta is the
timer to use. Logs, reports and activity files are written below
``build/measure``.

Flat timing
-----------

The script links the flat design, reads the top's SPEF and then the slice's
SPEF once for each slice instance (``read_spef -path u_slice0`` and so on),
and reads the mode's constraints from ``constraints/`` with the clocks
propagated. The constraints apply the grade, and the script applies it
itself where they do not. Each mode (``func`` and ``shift``) is timed in a
session of its own at each corner (``slow`` with the SS libraries, ``fast``
with FF). You can narrow the runs with ``FLAT_TIMING_MODES`` and
``FLAT_TIMING_CORNERS``.

The script passes when the setup and hold WNS are at least 0 ps in every mode
and corner, and when every driver of a loaded net has parasitics. Where
sign-off has timed the same netlist of the top (``FLAT_TIMING_SIGNOFF``,
``build/signoff/gsob_top`` by default), every register of the top must also
meet sign-off's clock arrival within 3 ps, so that the flat run differs from
sign-off's only where the slices' netlists stand for their views. A driver
without them shows a netlist that is newer than its parasitics. The five
worst setup and hold paths of each group are written to
``build/measure/flat_timing/MODE_CORNER_paths.rpt``.

ASAP7 has one set of extraction rules, so both corners use the same
parasitics. The SRAM is timed by its typical-only view with the grade's
extra 10%, so its paths are estimates. Crosstalk is not analysed.

Insertion delay and skew
------------------------

The script loads the flat design as the timing script does, in the ``func``
mode at the slow corner, and takes the rising clock arrival at every register
clock pin of each domain (``clk`` and ``s_axi_aclk``) across the top and all
slices. The insertion delay and the skew are read from the late arrivals with
the grade's derates, as the specification reads them. The port register gap
is read from the arrivals midway between early and late, because the port
budgets count from the mean of those. SRAMs and clock gates are not sinks of
the tree and are left out.

==================  ==============================================  ==========
Figure              Meaning                                         Limit
==================  ==============================================  ==========
insertion delay     the latest late arrival in the domain           600 ps
skew                the latest late arrival less the earliest one   100 ps
port register gap   the largest distance of a register on a port    50 ps
                    path from the domain's mean midway arrival
==================  ==============================================  ==========

The late arrival is about 9% above the midway one on the trees of this design,
so the script also prints the latest midway arrival
(``clock_latest_midway_*``) for comparison with earlier runs.

A register is on a port path when a timed path runs from a functional input
port to it or from it to a functional output port. The clocks, the resets
and the scan ports have no budget against the clock and are skipped. Every
register of the design must have a rising clock arrival, so a register that
no clock reaches fails the script.

The skew is the spread over the whole domain, which is stricter than the
skew between the registers of each timed path. The fast corner is not
measured.

Trunk layer share
-----------------

The trunk nets are those that the specification lists under Floorplan, in
Clocks and power budgets. A trunk net is a clock net on the way from a clock
port, through buffers and inverters, to an end of the trunk. The ends are:

* a slice clock pin (at the top),
* the input of an instantiated clock gate, which is the slice's root gate or
  a top clock gate of ``top_clock_reset`` (with the copies that the layout
  makes of them),
* the input of a buffer of the top's own trunks (``clk_trunk_*`` and
  ``s_axi_aclk_trunk_*``), through which the trunk goes on.

The gates that synthesis infers from register enables are leaves of the tree
and end no trunk. In the slice, the trunk goes on from the root gate's output
through single repeaters to the first net that branches. At the top both
clocks have a trunk. The AXI clock's ends are its own buffers, so its trunk
stops at the input of its last column tap, and the short net from that tap
to the delay buffer beside it, in front of its root, is not measured.

The definition is kept in one place, the flow's ``flow/lib/trunk_share.py``,
which the flow's routing and ECO stages use for their own trunk report
(``trunk.txt`` beside each stage's DEF). The script and that report
therefore list the same nets. The trunk layers are read from the grade (M6
and M7 in the top, M5 and M6 in the slice). The script lists every trunk net
with its length by layer.

Note that in the top this takes the core clock's trunk past the four column
taps, where the floorplan's H-tree ends, to the slice clock pins, and that
it counts the delay repeaters in front of the top clock gates.

The script reads the routed DEFs, sums each trunk net's wire length by layer,
and passes when every trunk net has at least 90% of its length on its trunk
layers. A trunk net without routed wires counts as 0%. Vias and the router's
patches are not counted as length. The trunk share is measured on routed data
only, so the script fails on a placed DEF.

Idle power
----------

The script runs the top bench's workload (``+test=workload``) on the
netlists in the simulator, with the kit's cell models and the SRAM model, and
the run must end with ``BENCH PASS``. The bench prints the two windows of the
run as ``FIGURE full_start_ns``, ``full_end_ns``, ``idle_start_ns`` and
``idle_end_ns``. Two more runs then record the activity of each window as a
SAIF file, and each file must last exactly its window.

The timer matches activity to cell pins and ports, not to nets. The script
therefore moves each net's activity onto the output pin of the cell that
drives it. At least 95% of the netlists' driven nets must have activity, and
the timer must take at least 95% of the pins so written. It then reports the
power of each window at the typical corner, with the ``func`` constraints and
the same parasitics as the timing scripts, and every loaded net must have
parasitics. Standard-cell power is the sum of the sequential, combinational
and clock groups, so the SRAMs are left out. The script passes when the idle
power is at most 15% of the full-load power.

The script also breaks each window's power down by unit, into
``build/measure/idle_power/power_by_unit.txt``: at the top each slice as a
whole, the trunk to the slices, the free-running trees of both clocks, the
clock gates, the trees below them and the rest, and inside one slice its
SRAMs, its side root and capture branch, its clock control and the tree
below its root gate. A group that matches no instance fails the script.

The netlists run without delays, so glitches are not counted. A net that is
unknown for a whole window is taken as static. You can take activity files
of the two windows from elsewhere with ``IDLE_POWER_SAIF="FULL IDLE"``, and
the workload runs are then skipped.

Layout targets
--------------

The script reads the DEFs of both levels and the abstracts of the cells, the
SRAM and the slice. Figures for the whole design count the top once and the
slice eight times.

===================  ===========================================  ===========
Figure               Rule                                         Limit
===================  ===========================================  ===========
clock-gated flops    flops whose clock pin a clock gate's output  at least
                     reaches through repeaters alone, per level   90%
                     and for the whole design
SLVT share           SLVT cells among the standard cells without  at most 32%
                     fill, decap and taps, per level and for the
                     whole design
slice utilization    cells, taps and macros over the core, which  52% within
                     is the box of the rows                       1.5 points
channel width        the gap between neighbouring slices of each  at most
                     row, and the centre channel                  12 um
===================  ===========================================  ===========

The slice's root gate counts as a clock gate, so every flop behind it is
gated. The utilization target is set after placement, and routing adds
repair and hold cells, so a routed slice sits above the figure that the
floorplan was sized for.

Spare inventory
---------------

``make spares`` reads the routed DEF of each level and writes its spare
inventory to ``build/spares/gsob_slice.txt`` and ``build/spares/gsob_top.txt``:
every spare with its cell, location and region, then counts by region, by
cell and by the clock net of the flops, and the spares' share of the placed
standard cells without taps and fill. It fails when a level holds another
number of groups than its settings ask for (``spare_groups``), when a group
lacks a cell of its kind, when a spare's input is open or on a net other than
its group's low tie (a flop's clock aside), and when a spare's output drives a
net. ``make spares-selftest``, which CI runs on the placed slice, passes only
when the inventory fails on a copy of the DEF with one spare input left open
and on one with a spare output joined to a net.

Self-test
---------

``make measure-selftest`` runs each script on the design and on a bad case
of its own from ``tests/cases/measure_*.case``. A case links the design's
files into a folder of its own and edits the one input that it names. The
self-test passes only when each script fails on its case for the reason that
the case names, and does not fail for that reason on the design. It takes as
long as the five scripts, because it runs each of them on the design first,
and you can run some of the cases alone by naming them in ``MEASURE_CASES``.

==========================  ============  ===================================
Case                        Target        Reason
==========================  ============  ===================================
one slice net renamed       flat-timing   drivers without parasitics
slice 3 clock pin unwired   clock-skew    registers without a rising clock
                                          arrival
slice clock net on M3       trunk-share   trunk layer share of gsob_slice
AXI trunk span on M4        trunk-share   trunk layer share of gsob_top
slices lost from activity   idle-power    activity coverage of the full
                                          window
slice 1 moved 2 um east     targets       channel width
==========================  ============  ===================================
