Bluster-GSOB specification
==========================

Bluster-GSOB is the geometry-shader output buffer of the GPU. Eight shader
cores write the variable output of their geometry-shader waves into it, and it
streams the rows back out, compacted and in dispatch order, to the primitive
assembler. The design has two levels: `gsob_slice`, a hardened partition that
is placed eight times, and `gsob_top`, which holds the slices and the shared
logic. It runs at 1.0 GHz at the SS corner (0.63 V, 100 C) on ASAP7 with the
automotive grade applied by script.

The ports and registers are specified in the interface document. This
document covers how the block works inside, the pipeline timing that the
ports rely on, the clocks, the floorplan and the budgets.

Terms
-----

A *wave* is the output of one 32-lane geometry-shader wave. Each lane writes
0 to 8 *rows* of 128 bits. A wave occupies one *slot* of its core's slice
from its first row until it is retired. Its *count word* gives the row count
of each lane. A wave whose counts are all zero is *empty*.

The dispatcher sends an *order token* `{slice, slot}` for every wave, in
dispatch order. The output stream carries the rows of the non-empty waves in
token order. Within a wave, rows leave lane by lane from lane 0 up, and within
a lane from row 0 up, so the non-empty lanes arrive packed. The row's *index*
is its position within the wave's output, from 0 to the wave total minus one.

Sizes
-----

=========================  ===============================================
Parameter                  Value
=========================  ===============================================
`WAVE_SLOTS`               8 (legal 6 to 12); slot tags are
                           `$clog2(WAVE_SLOTS)` bits wide
Lanes per wave             32
Rows per lane              0 to 8
Row width                  128 bits
Rows per wave              0 to 256 (9-bit totals and indexes)
Order queue                8 x `WAVE_SLOTS` tokens
SRAM per slot              one 256 x 128 single-port SRAM (`sram_256x128`)
=========================  ===============================================

The SRAM address of a row is `{lane, row}`.

Life of a slot
--------------

A slot moves through four states in its slice.

=============  ==========================================================
State          Meaning
=============  ==========================================================
free           no wave; a write makes it *writing*, a count word makes it
               *counted*
writing        rows are being written
counted        the count word has arrived; the rows are read out in order
retired        the top has retired the wave and the release is pending
=============  ==========================================================

Only the top retires a wave. A non-empty wave is retired when the pull of its
last row reaches the slice. An empty wave is retired when a skip for it
reaches the slice. A retired slot is released on `rel_` and is free from the
cycle of its release pulse. Because the release never comes before the top
has dropped the token, at most one token per slot is in the queue, and a
reused slot can never overwrite a wave that the top still holds.

Writes and count words follow these rules.

* A write to a free or writing slot stores the row. A write to a counted or
  retired slot is dropped and raises a write error.
* A count word for a free or writing slot makes it counted. A count word for
  a counted or retired slot is dropped and raises a count error.
* A lane count above 8 is taken as 8 and raises a count error; the rest of the
  word is used.
* A write and a count word for the same slot in the same cycle are taken in
  that order: the row is stored and the slot becomes counted.
* A row that is counted but never written reads back undefined data. A row
  that is written but not counted is never read.

The slice
---------

Each slice holds `WAVE_SLOTS` waves. Its units are listed in the order that a
row passes them.

=======================  ====================================================
Unit                     Function
=======================  ====================================================
`slice_ingress`          slot decode and SRAM write of the captured row,
                         committed two cycles after the handshake
`slice_count_store`      counts of the captured count word in flops
                         (clock-gated per slot), slot states, wave totals and
                         empty flags
`slice_order`            this slice's slots in dispatch order, pushed by the
                         top over `ord_`, and the `wave_` reports
`slice_prefix_sum`       the wave total and the exclusive prefix sums of the
                         empty-lane flags (5 bits) across the lanes, two
                         stages
`slice_compactor`        five layers of 32 two-input selectors, one stage
`slice_schedule`         three compacted lane lists of lane and row count,
                         the one being read among them
`slice_drain`            walks the head list, one SRAM read per cycle
`slice_bank_select`      read select across the SRAMs, in two stages
`slice_out_fifo`         rows waiting for `drn_pull`, and the retirement and
                         release logic
`slice_clock_ctrl`       always-on wake logic and the root clock gate
=======================  ====================================================

The slice captures each write and count word at its handshake in registers
ahead of the root gate, and the units take them from there one edge later.
The root clock gate therefore opens on a register and never on a core port.
With the ports in its enable, the gate, which is clocked about 230 ps ahead
of the slice's registers, left the ports no window between their setup and
hold times at the top.

Order and reports
~~~~~~~~~~~~~~~~~

The top pushes each token of this slice over `ord_` in dispatch order, so the
slice keeps its own slots in the same order. The slice reports its waves on
`wave_` in that order. One report covers a run of counted empty waves and the
non-empty wave that follows them:

* `wave_skips` is the number of counted empty waves at the front of the
  unreported list.
* `wave_rows` is the total of the next wave after them, when that wave is
  counted and non-empty; otherwise it is zero.

A report never has both fields zero. A run of empty waves is reported with
the non-empty wave behind it when that wave is counted and the schedule is
sure to have room for its lane list at the next edge. Otherwise the run is
reported alone and the wave follows in a later report, so that a run of empty
waves never waits for room in the schedule. Every report leaves from the
second stage of the same pipeline, so reports leave in order.

The pipeline
~~~~~~~~~~~~

Edges are counted from the edge that accepts the count word of a slot that is
next in this slice's order, with the pipeline free.

======  ======================================================================
Edge    Event
======  ======================================================================
0       count word captured at the port
1       counts stored
2       prefix sums, first stage (the next non-empty slot is chosen; counted
        empty slots ahead of it are counted into the report)
3       prefix sums, second stage; the `wave_` report leaves with the wave
        total
4       compacted lane list stored in the schedule; the drain loads the
        first read address
5       the SRAM samples the address
6       the row is registered by the bank select, which is the output FIFO's
        write stage
======  ======================================================================

A wave moves into the second stage, and is reported, only when the schedule
will have an entry free for its list at the next edge. The schedule counts an
entry that frees at the same edge, when the drain reads the last row of a
held list, so this decision follows `drn_pull` in the cycle it is made. The
read address and enable go from the drain's registers to the SRAM pins
through buffers only, so that the first row is in the FIFO three edges after
its report leaves.

The slice makes this promise to the top: the row with index k of a wave
reported at edge r is in the output FIFO no later than the latest of edge
r + 3 + k, one edge after the previous row of this slice entered the FIFO,
and two edges after the pull of the fourth row before it reached the slice,
provided every earlier row was pulled no earlier than this rule allows. The
top therefore never pulls row k of that wave before edge r + 4 + k as seen at
the slice, and a pull never meets an empty FIFO. An assertion in
the slice checks this.

The compactor
~~~~~~~~~~~~~

The compactor packs the non-empty lanes of a wave to the low positions. Let
`e[p]` be the number of empty lanes below lane p (the exclusive prefix sum of
the empty flags). Lane p must move down by `e[p]` positions. The network has
five layers of 32 two-input selectors, the distance-1 layer first. In layer
k, position p takes the entry of position p + 2^k when that entry is valid and
bit k of its own `e` value is set, and otherwise keeps its own entry (which
becomes invalid if it moved away). Each entry carries its valid bit, lane
number and row count, and its `e` value, so the steering bits travel with
the lane. The schedule counts row indexes as it reads a list, so no first
index is carried. A formal proof shows that the network equals a plain
reference compaction for every one of the 2^32 lane patterns.

Retirement and release
~~~~~~~~~~~~~~~~~~~~~~

The slice keeps its reported waves in order until they are retired.

* `drn_pull` pops the head row of the output FIFO onto `drn_`. A row with
  `drn_last` set retires its wave.
* `drn_skip` = n retires the next n waves in this slice's order, which are
  all empty.
* When both arrive in one cycle, the slice retires the pulled wave and the
  skipped waves together, as the next group of its order. The skipped waves
  may lie on either side of the pulled one, because the slice of the next
  wave gets its skips with that wave's first pull.

A token for a reused slot can reach the slice before the slot's old wave has
retired there, because pulls and skips are delayed by the column. The
slice's order list therefore holds two tokens per slot, and a token is
matched to a count word only once the slot's previous wave has been
reported.

Up to `WAVE_SLOTS` slots can retire in one cycle. Each retired slot sets a
pending-release bit. The slice sends one release per cycle on `rel_`, lowest
slot number first, and the slot is free from the cycle of its release pulse.
The root clock gate stays open while any bit is pending.

Schedule depth
~~~~~~~~~~~~~~

The schedule holds three lane lists, counting the one being read, and a list
is freed when its last row is read. In an unbroken stream from a column c
slice, the last row n of a list is read at the edge where the pull of row
n - 4 reaches the slice, c + 1 edges after the top registered that pull. The
list three places on can be reported at that same edge, and the top registers
the pull of its first row three edges after the report, c + 4 edges after
that of row n - 4. That row is
row n + 3 or a later one, which the stream pulls at least seven edges after
row n - 4, so three lists keep the stream busy from every column, with no
spare edge in column 3.

Output FIFO
~~~~~~~~~~~

The output FIFO holds four rows. The drain reads only when the FIFO has room
for every row already in the read pipeline. After a full FIFO is pulled, the
next read reaches the FIFO two edges later, and the three rows left in the
FIFO cover those two pulls.

Clock gating
~~~~~~~~~~~~

The slice's whole clock passes one root gate in `slice_clock_ctrl`. Its enable
is `rst`, `scan_en`, any incoming request (`wr_valid`, `cnt_valid`,
`ord_valid`, `drn_pull`, a non-zero `drn_skip`), or any state that is not idle
(a counted or written wave, an unreported or unretired wave, the read
pipeline, the output FIFO, a pending release, and every registered output
pulse). An always-on counter keeps the gate open for four cycles after the
last activity. The capture registers of the core ports sit on a gate of their
own beside the root gate, `u_capture_gate`, which opens on `rst`, `wr_valid`,
`cnt_valid` or a captured valid bit. On the free-running clock they raised
the idle power from 12.7% to 15.7% of full load (signoff-3). Finer gates follow the register enables (the counts of each
slot, the pipeline stages and the FIFO entries). Every gate's test enable is
`scan_en`.

The top
-------

========================  ====================================================
Unit                      Function
========================  ====================================================
`top_order_queue`         dispatch-order tokens, 8 x `WAVE_SLOTS` entries;
                          pushes each token to its slice with a strobe and
                          a copy of the slot for each slice, registered
                          beside the slice; refuses a duplicate token
`top_wave_status`         per queue entry: counted, empty and row total; per
                          slice, the queue positions of its unreported tokens
                          in order, which each report updates
`top_scout`               the next non-empty token after the head, found with
                          a find-first over the queue, and the run of counted
                          empty tokens before it
`top_drain_select`        one cycle: the head wave's row count, the last-row
                          compare, the queue pop, the skips and the next pull,
                          issued only against output credits
`top_merge`               four registered merge stages, one per column, in the
                          centre channel
`top_vertex_offset`       the running vertex offset
`top_out_stage`           output FIFO, the `out_` port and the row and wave
                          counters
`top_axi_regs`            AXI4-Lite slave and the registers
`top_clock_reset`         reset synchronizers, the slices' reset registers and
                          the top clock gates
`port_release`            the register that opens a group of valid and ready
                          ports, one for each core, one for the order and
                          output ports and one for the AXI ports
========================  ====================================================

Reports and the scout
~~~~~~~~~~~~~~~~~~~~~

The top captures each slice's report in a plain register at its end of the
channel. The register loads every cycle, with no logic before it and no clock
gate, because the report needs the whole cycle to cross up to 710 um of
channel. Everything that reads a report reads this register, one edge after
the report leaves the slice. A captured valid bit counts only while the
slices are out of reset, because a report sent as a short core reset begins
can still be captured after that reset ends.

A report from slice s with `wave_skips` = n and `wave_rows` = R marks the
slice's next n unreported tokens counted and empty, and the token after them
counted with R rows when R is not zero. The scout keeps the next wave, the
first token after the head that is not counted and empty, one step ahead of
the drain, with a bypass from the capture registers when nothing waits. When
the head wave's last row is pulled, the drain select pops the head and every
counted empty token up to the next wave in the same cycle, so any run of
empty waves costs no output cycle. Counted empty tokens at the head with no
wave being drained are popped the same way.

Pulls and skips
~~~~~~~~~~~~~~~

The drain select issues at most one pull per cycle. Slices of column c (slice
c and slice c + 4, column 0 westmost) receive their pulls and skips delayed by
c cycles, and their rows then pass 4 - c merge stages. Every row therefore
takes the same time from its pull to the output, and rows of back-to-back
waves from different slices never collide or reorder.

A skip count is the number of that slice's tokens popped as empty in one
cycle. The slice of the next wave gets its count in the cycle of the pop, in
step with that wave's first pull. Every other slice gets its count one cycle
later, which keeps the find-first out of the skip path. Skips of one slice
still arrive in its own order, and only the release of those empty slots
moves by a cycle.

Merge and output
~~~~~~~~~~~~~~~~

A merge stage takes the row of its own column when it is valid, and the row
from the west otherwise. At most one row is valid per column and cycle. The
east stage feeds the output stage, which adds the vertex offset and writes the
output FIFO, with a bypass to the `out_` registers when the FIFO is empty.
`out_` leaves from ungated registers.

The credit loop is eight cycles: a pull registered at edge P reaches the
`out_` register at P + 6, the credit returns at P + 7 and the next pull that
uses it is registered at P + 8. The output FIFO holds eight rows, counting
the `out_` register, so the stream keeps one row per cycle while `out_ready`
is high. The drain select issues a pull only while the rows in flight and in
the FIFO leave room for it.

Vertex offset
~~~~~~~~~~~~~

Every row leaves with `out_vertex` equal to the vertex base of its wave plus
its index. The base grows by the wave's total when its last row enters the
output stage, modulo 2^32. A write to `VERTEX_BASE` sets the base of the next
wave to enter the output stage. A write that arrives while a wave's rows are
passing the output stage is held until that wave's last row, so the wave keeps
its own base. When the write and a last row meet in one cycle, the written
value wins and the total of the finished wave is not added. A read returns
the held value once the write's response has come.

Latency
~~~~~~~

With the wave at the head of the queue, its slot next in its slice's order
and every output credit free, the count-word-to-first-row timing is:

======  =====================================================================
Edge    Event
======  =====================================================================
0       count word accepted and captured
3       `wave_` report leaves the slice
4       report captured in the top's port register
5       wave status and head updated from the report
6       pull registered in the top
6 + c   pull reaches a column c slice
7 + c   row on the slice's `drn_` register
11      row leaves the east merge stage
12      row on `out_`
======  =====================================================================

The requirement is at most 12 edges, which this meets with no edge to spare:
the capture of the core ports took the edge that remained. Back to back
non-empty waves leave with no idle cycle between them, whichever slices hold
them and however many empty waves lie between them, once their count words
and tokens have arrived as the Bluster-GSOB interface, section Output port,
requires.

Clocks, resets and test
-----------------------

==============  =========================  ==================================
Clock           Period                     Use
==============  =========================  ==================================
`clk`           1.0 ns (`func`),           core domain: slices and the top's
                10 ns (`shift`)            drain logic
`s_axi_aclk`    2.0 ns (`func`),           AXI4-Lite slave; divided by two
                10 ns (`shift`)            from the core clock's source
                                           outside, rising edges aligned
==============  =========================  ==================================

The two clocks come from one source and are timed together, so no
synchronizer sits between them. Counters and sticky error bits live in the
core domain and are read by the AXI domain as levels over timed paths.
Control writes cross as a toggle, which the core turns into a one-cycle
pulse, and the data beside the toggle is held until the next write. The core
keeps its own copy of the control fields.

Each reset has a two-flop synchronizer in its own domain, asserted
asynchronously and released synchronously. Every other flop takes its
domain's synchronized reset synchronously, except the slices' reset
registers and the port release registers, which the synchronized reset of
their domain sets or clears asynchronously. The slices get their
`rst` from a register in the top, held for eight cycles with the clock
running after the synchronized core reset ends.

* A reset of the core domain alone discards every wave, empties the queue,
  frees every slot without release pulses, clears the counters and sticky
  error bits, and sets the vertex base to zero. The AXI registers keep their
  values, and after the reset the core reloads `CTRL` from the AXI side's
  copy, which holds the last `DRAIN_EN` written since the last AXI reset, or
  0x1.
* A reset of the AXI domain alone discards any AXI transfer in progress and
  returns the AXI side's copy of `CTRL` to 0x1. The core keeps its programmed
  control and goes on working.
* While either domain is in reset, the core's copy of the toggle follows the
  AXI toggle without making a pulse, so a reset never makes or replays a
  control write.
* Every valid and ready output of a domain is forced low by its reset input
  through logic alone (within 1.5 ns for `rst_n` and 2 ns for
  `s_axi_aresetn`) and stays low until its logic is out of reset, so no port
  accepts or offers a transfer while the logic behind it is in reset. A
  release register for each group of ports, beside its pins, is cleared by
  the synchronized reset at once and opens the group on the first edge after
  that reset is released.

The modes are `func` and `shift`. In `shift`, `scan_en` is high and both
clocks run at 100 MHz. Each slice has two scan chains and the top two more,
18 in all. Scan flops are swapped in after the floorplan and stitched by
location; no chain ends on a synchronizer's first stage.

Size
----

The number of wave slots sets most of the area. The slice's cells were
counted at its first synthesis and its placed instances (every instance but
fill and macros, with the taps counted apart) at its first placement, and
again in the run place-3, after the schedule was rebuilt with compact lane
lists and the report moved one edge earlier, to edge 2 as the pipeline then
counted.

===============================  ============  ============  =============
Count, `WAVE_SLOTS` = 8          Slice         Top           Whole design
===============================  ============  ============  =============
first synthesis, cells           15,019        15,890        136,042
first placement, instances       26,488        31,144        243,048
first placement, taps            4,630         15,846        52,886
report at edge 2, cells          10,791        19,314        105,642
report at edge 2, instances      20,021        34,457        194,625
report at edge 2, taps           4,314         16,538        51,050
===============================  ============  ============  =============

Each slot costs the slice one SRAM and about 500 synthesized cells (7 slots:
10,220 cells, 9: 11,219, 10: 11,747), which is about 900 placed instances per
slice and 7,200 in the whole design. In place-3 the design comes to 195,000
placed instances without taps and 246,000 with them, against the planned
225,000. Twelve slots would bring the count without taps nearest the plan
(about 223,000) but would need 96 SRAMs, where the requirements fix 64, so
`WAVE_SLOTS` stays at 8. The top holds about twice the planned 17,000
instances, most of them repeaters that keep the channel's long wires under
the 80 ps transition limit.

Floorplan
---------

The top is a rectangle about twice as wide as it is tall. Slices 0 to 3 form
the north row and 4 to 7 the south row, west to east, so column c holds slices
c and c + 4. The north row is placed R0 and the south row MX, so each slice's
outer edge, with its `wr_`, `cnt_` and `rel_` pins on one segment, faces the
die edge, and its inner edge faces the centre channel. Each core's pins stand
on the die edge directly over its slice's outer pins. The slices sit 2.16 um
inside the die edge. The rows begin 0.27 um inside it, so that four rows run
between the die edge and each slice's 0.81 um halo: they hold the buffer of every core
port, and the gates and the release register with which the top holds the
core-facing ready and release outputs in reset.

The east column holds the order queue, wave status, scout, drain select,
vertex offset and output stage beside the `ord_` and `out_` pins, with the
release register of those ports. The west column holds the AXI registers,
the AXI ports' release register, the reset synchronizers and the clock entry
beside the `s_axi_` pins, `clk`, the resets and the scan pins. The merge
stages stand in the centre channel at their columns.

Slice outline
~~~~~~~~~~~~~

The eight SRAMs (16.72 x 84 um each) stand in four columns of two. The core
height is two SRAMs and a row strip at each end. The two SRAMs of a read pair
(slots 2p and 2p + 1) face each other at one height across a channel, the
first turned MY so that its pins, all on one edge on M4, look east. The pair
channels hold the input registers, hold buffers and first read-select stage
of their pair. The middle column holds the ingress and count store at the
outer edge, the prefix sums, compactor, schedule, drain and final select in
the middle, and the output FIFO at the inner edge.

The core width follows from the utilization of 52% after placement
(standard cells, taps and macros over the core): the synthesized cell area is
grown by the scan flops and by the repair growth measured at placement, the
taps are added, and the width is the area over 0.52 divided by the height,
but never less than the four columns and their channels need. Signals cross
the SRAMs on M5 and M6 only.

The top's channels between slices are at most 12 um wide, and so is the
centre channel. The east column's width comes from the area of its units at
the top's placement density.

Centre channel wires
~~~~~~~~~~~~~~~~~~~~

Only one 128-bit bus of rows runs along the centre channel, from merge stage
to merge stage. The table counts the nets that cross each segment of the
channel, in both directions. The free horizontal tracks in 11.88 um are about
330 on M2, 247 on M4 and 175 on M6 once the M6 straps are taken out, 752 in
all, so 70% is 526.

========================  =====  =====  =====  =====  =====
Nets                      W-0    0-1    1-2    2-3    3-E
========================  =====  =====  =====  =====  =====
rows between merges       0      144    144    144    144
pulls and skip counts     0      10     20     30     40
`wave_` reports           0      28     56     84     112
order pushes              0      8      16     24     32
error pulses              16     12     8      4      0
AXI to and from the east  145    145    145    145    145
slice resets              8      6      4      2      0
scan and `scan_en`        33     25     17     9      1
total                     202    378    410    442    474
share of 752 tracks       27%    50%    55%    59%    63%
========================  =====  =====  =====  =====  =====

The AXI wires carry the counters, the vertex base, the queue status and the
error pulses west to the read registers, and the write data and control
strobes east. The count leaves out the clock trunk and the nets of the
units that the placer spreads into the channel's mouth at the east column.

Clocks and power budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the west edge. The top's trunk is an H-tree on M6 and M7
from the west pin to the die centre and on to the four column taps, and each
slice's trunk runs on M5 and M6 from its clock pin to its root gate and first
branch. Of the 600 ps insertion limit, about 300 ps are planned for the top's
trunk and 250 ps inside a slice, both as mean arrivals, which leaves 50 ps
for the spread between slices. The latest register of each domain must still
arrive within 600 ps, and the skew limit of 100 ps is shared by the slices'
own trees and the top's local trees. The east and west columns are fed to
match the slices' mean arrival, so that registers on port paths sit within
50 ps of their domain's mean. The slice's timing views carry its own tree in
their arcs, so the top aims its registers at the slices' clock pins plus the
latency that the slow view gives.

Every clock pin is held to the constraints' clock transition limit of 50 ps
at SS on the routed wires. The top's trunk buffers stand at most 115 um
apart, and at the die centre and at each half of the H-tree every branch has
a buffer of its own beside the other branch's, fed by one wire, so that no
trunk buffer drives more than one run. The split buffers (`BUFx12`, SLVT)
have half a repeater's input load, so that a pair loads the run in front of
it like one repeater. Both levels' routed ECOs stop with an error if any pin
is left over a slew, load or fanout limit on their own extraction, which is
made as sign-off's is.

Port budgets count from the mean clock arrival at the registers (see Port
budgets below), and insertion delay and skew are read at the slow corner with
the grade's derates.

Every net of a trunk must keep at least 90% of its routed length on the
trunk layers. The share falls on a short net, whose pin access below the
trunk layers weighs more. A trunk net is a clock net on a path of buffers
from a clock pin to an end of the trunk, and the table gives the trunk nets
of each clock. The flow's trunk report and the trunk-share script find them
by one shared definition.

=======  ============  =====================================================
Level    Clock         Trunk nets
=======  ============  =====================================================
top      `clk`         every net from the `clk` pin through buffers to a
                       slice's clock pin or to an instantiated clock gate of
                       `top_clock_reset`: the H-tree up to and including the
                       four tap nets, the column buffers' nets and the delay
                       chains in front of the gates
top      `s_axi_aclk`  every net from the `s_axi_aclk` pin that drives a
                       buffer of the AXI clock's trunk, up to the input of
                       its last column tap
slice    `clk`         every net from the `clk` pin through buffers to the
                       root gate, the root gate's output net, and the nets
                       behind it through single buffers up to and including
                       the first net that branches
slice    `s_axi_aclk`  none (the slice has no AXI clock)
=======  ============  =====================================================

The top's trunk ends at the clock pins of the slices and at the instantiated
clock gates of `top_clock_reset`, which stand beside the slices' clock pins.
Each column tap drives its two slices and a branch buffer for the local
trees of its stretch of the centre channel, and the end taps also feed the
west and east columns. The delay that brings a gate's registers to the
slices' mean arrival stands in front of the gate, as a chain of small
buffers that stand 4 um to either side of it in turn, so that each net of
the chain runs about 8 um on the trunk layers and keeps its share. The
target is the slices' registers (their clock pins' mean arrival and the
latency of the slice's slow view) and 20 ps more, because the core ports'
hold into the slices, which no cell of the top can mend, counts from the
top's mean arrival. The chain is counted in whole buffers that stay short of
the target. The first round lays half of them at 23 ps a buffer (the nominal
20 ps and 3 ps that the wide wire and via stacks add once routed), or a
single buffer whole, and each later round counts at the delay per buffer that
the last round measured and the same 3 ps. A chain so ends up to one buffer
(about 29 ps) short of the target, which falls within the 50 ps window of the
port registers and the skew limit. Rounded to the nearest buffer at the
nominal 20 ps, the chains overshot, since a spread buffer delays 24 to 26 ps,
and the channel 1 merge stage's registers came out at 619.6 ps in the run
spares-1. A second round can start on the side of the gate where the first
ended, which leaves two buffers side by side on a net too short for the
trunk layers (three such nets kept 0% in spares-3). The top's ECO takes out
the second buffer of such a pair, which makes the gate's registers one
buffer earlier, within the bound above. Moving the buffer apart instead, or
alternating the sides across rounds in the clock stage, moved the gates'
registers or other paths past their limits (spares-4 to spares-6). The
counts rest on placement estimates, and a routed buffer of a chain can be
slower than its estimate, while the gate's local tree can take a level more
than the others. The top's ECO therefore also times each gate's registers on
the extracted wires and takes whole buffers off the gate's end of the chain
while its registers would come out past the target (one buffer off channel
3's chain in repair-2). Behind
the gate, the same delay took 111 ps from the gate's enable setup (the drain
select's credit into the channel 0 gate), which the enable does not have.
The enables of these gates come from registers of the top, and the flow
times them at every stage. The trunk itself is not gated, so it runs at idle
with the slices' port nets, which the idle-power script counts.

Below each root, the local tree is balanced from the top down, at every
level: a branch whose registers all arrive earlier than the root's latest
group (or the target, if that is earlier) is delayed as a whole, by what its
own latest group lacks, before its groups are evened out one by one. A group
later than the target is not sped up, and its excess counts against the skew
limit. Delaying each early group on its own had put several hundred delay
buffers at the centre channel's east mouth, on the free-running clock, where
they crowded the router and most of the top's idle clock power lay. The
delay buffers are `BUFx2_ASAP7_75t_L`, the smallest LVT buffer, because each
drives only the next one or a root's input. Its rise and fall delays differ
by about 2 ps at SS. The kit's hold buffers delay twice as much for a third
of the energy, but their fall is 17 ps slower than their rise at SS, which a
chain of them would take from the clock's high phase.

Inside a slice the clock pin (on M5 at the inner edge) feeds a buffer
halfway to the root gate, whose net also reaches the capture gate of the core
ports (`u_capture_gate`) and a buffer for the always-on counter of the clock
control. The whole of that net, its branches included, is routed on M5 and
M6, so the branches count toward its share. The capture gate's branch has a
buffer of its own, which the clock stage puts three quarters of the way
from the clock pin to the gate, since the gate stands among its registers at
the outer edge. The port's buffer already has the largest size, so where the
routed ECO finds over 45 ps at the branch buffer's input, it moves that
buffer halfway towards the port's buffer, and the port's net then ends near
the root gate. In the present layout it does so. The counter's
buffer and the capture gate are delayed in front of their clock pins until
their registers meet the slice's mean arrival. The slice's trunk ends at the
root gate and its first branch, so the capture gate, like the finer gates,
is a branch gate and its delay cells are not trunk.

The AXI clock runs beside the top's trunk to a tap at each column that holds
some of its registers. The AXI clock reaches no slice clock pin and no
clock gate, so it has no trunk in the requirements' sense. Its spine to the
column taps is still held to the trunk rule, because it is routed in the same
wide wires on M6 and M7 and its spans of 81 to 87 um keep 99% or more of their
length there in the routed top. The net behind the last tap is not held to it,
because it only joins the tap to the delay buffer in front of the root that
stands beside it, and it is routed as 0.6 um on M2 and M3, which leaves no
length for a trunk wire. The
AXI clock's branches are brought to the slices' mean arrival like the core
clock's, because the two clocks are timed together and data crosses between
them on the aligned rising edges. The AXI registers are placed with the rest
and not fenced. Fenced into the west column, the read registers kept the AXI
clock's port registers within 24 ps of its mean, but the crossings from the
error registers into the read data then missed setup by 42 ps, because the
read multiplexer stayed among its sources.

The spare flops are clocked from the start, so that a fix which takes one
into use changes no clock wire. Before the tree is built, each group's flops
join the clock of the registers around which the group stands, taken above
the gates that synthesis infers from register enables: in a slice the root
gate's output, and at the top `clk`, the datapath gate's output or
`s_axi_aclk`. The tree builder then balances them with the registers beside
them, so their arrivals are part of the insertion delay and skew that the
sign-off and the clock-skew script measure. A fix that needs an enable builds
it in front of the flop's D pin with the group's mux, and its synchronous
reset with the group's AND gate, so a group serves one flop with both. The
synchronizers' group in the west column has one flop on each clock. A spare
flop has no asynchronous reset and sits on no scan chain: a fix either
stitches it into the nearest chain in metal (`SI` from a chain flop, `SE` on
`scan_en`) and runs the scan-shift check with the new chain, or lists the
flop as unscanned. The group's two buffers are its only delay cells, and a
fix is signed off again, which times its hold at FF. The slices' spare flops
stop at idle with the root gate, and so do the top's on the datapath gate,
while those on the free-running `clk` of the east column and on `s_axi_aclk`
run at idle like their neighbours, which the idle-power script counts.

The static IR-drop limit of 3% is shared out: 1.0% inside a slice and 2.0% in
the top's grid, at 4 mW per SRAM. The top's grid is on M8 and M9 and reaches
the slices' M6 straps through M7, and the slices' supply pins are on M6.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's. A slice's budgets follow from
the top's, counted from the mean clock arrival like them.

==========================  ==========  =========================================
Slice ports                 Budget      Derivation
==========================  ==========  =========================================
`wr_`, `cnt_` inputs        450 ps      the top's 400 ps, its port buffer and a
                                        short wire from the die edge
`wr_ready`, `cnt_ready`,    500 ps      the top's 400 ps, the reset gate, the
`rel_` outputs                          port buffer and a short wire
`ord_`, `drn_pull`,         550 ps      a top register (100 ps) and up to 700 um
`drn_skip`, `rst` inputs                of repeated wire (450 ps)
`wave_`, `err_` outputs     500 ps      up to 700 um of wire (450 ps) and the
                                        setup of the top's register
`drn_` outputs              250 ps      50 um to the column's merge stage and
                                        its select
==========================  ==========  =========================================

Spare cells
-----------

Both levels carry spare cells, so that a fix found once the base layers are
frozen can be made in metal and vias alone. The spares stand in groups of 16
cells, chosen from the cells that synthesis builds the units of:

======================  =====  ===============================================
Cell                    Count  Use in a fix
======================  =====  ===============================================
`SDFHx1`                2      new state, as the scan flop that the scan swap
                               puts in for every register
`NAND2x1`, `NOR2x1`     1 + 1  any function, one stage at a time
`AND2x2`, `OR2x2`       1 + 1  enables, flags and their terms
`INVx1`                 2      inversion, and the select of the mux
`AO22x1`                1      a 2:1 mux with one inverter. The kit has no
                               mux cell, and synthesis builds the units' muxes
                               from AO22 and an inverted select.
`AOI21x1`, `OAI21x1`    1 + 1  a gated term in one stage
`XOR2x2`                1      comparisons and counters
`BUFx2`                 2      a repeater on a long fix wire, or hold delay
`TIEHIx1`, `TIELOx1`    1 + 1  the group's own constants
======================  =====  ===============================================

Every input of a group is tied to the group's low tie cell, and every output
is open. The high tie stands ready for a fix that needs a 1. A group takes the
threshold flavour that most cells within 5 um of it have, and its cells count
in the SLVT share like the rest. The gates, the ties and the tie nets are kept
out of repair and resizing. The flops are created after the scan chains are
stitched, so they are on no chain, and the repairs leave them alone because
no timed path reaches them.

The spares come to about 1% of each level's placed standard cells, taps and
fill left out. The routed layouts of release 1.1 held 25,997 standard cells
in the slice and 41,343 in the top, so a slice gets 16 groups (256 cells) and
the top 26 (416 cells).

The groups are placed by data flow, by query in the placement script after
global placement, so that no coordinate is typed in. A region is found from
its unit's registers by name, or, for the compactor and the scout, whose cells
lose their names in synthesis, from the logic in front of the registers that
take their result. Each region gets one group, and the other groups go one at
a time to the region with the most registers for each group it has. A group
stands at the middle (the median) of its region's cells, and a region with
several groups splits its cells along their longer side. The legalizer then
moves the group's cells onto free sites around that point.

============  ===================================================================
Level         Regions
============  ===================================================================
`gsob_slice`  ingress, count store, order, prefix sum, compactor (the logic in
              front of the schedule's lane lists), schedule, drain, output FIFO,
              and the two pair channels (the registers that drive the SRAMs
              there)
`gsob_top`    the AXI registers and the reset synchronizers that stand in the
              west column, order queue, wave status, scout (the logic in front
              of the drain select's registers), drain select, vertex offset,
              output stage, and the four merge stages in the centre channel
============  ===================================================================

The spare inventory of each routed level (`make spares`) lists every spare
with its cell, location and region, under `build/spares/`. It fails on a group
that lacks a cell, on an input that is not on its group's low tie (a flop's
clock aside) and on an output that drives a net. The integration guide gives
its summary.

Verification
------------

The reference model in `model/gsob_model.sv` implements this specification at
the ports: it takes every handshake and predicts the output stream, the
releases, the error bits and the registers. The top testbench scores the
design against it. The ordering protocol is model-checked in Murphi at two
slices and two slots (`make model`), and the compactor is proved equal to a
reference compaction (`make prove`).

RTL freeze
----------

The RTL is frozen at commit 5004999, which captures the core ports' writes
and count words one edge ahead of the slice's units. Any later change to the
RTL needs a reason from a report, a review or a failing test, given in its
commit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change after the freeze
     - Reason
   * - capture registers gated by `u_capture_gate`
     - idle power 15.7% of full load against 15% (signoff-3, idle-power script)
   * - pull beside a popped empty head only from a stop reported a cycle earlier
     - a column 0 slice was pulled before its row was in the FIFO (empty head beside the next report, `directed` run)
   * - one-row wave pulled beside a popped empty head
     - one idle cycle between one-row waves around an empty wave (`empty` run)
   * - release assertion on the reported tokens alone
     - the assertion fired on a legal token sent before the slot's release (`early_token`)
   * - `WAVE_SLOTS` passed to every slice
     - the slices kept eight slots in every configuration (`slot_tags` at 12 and 6 slots)
   * - port valids and readies gated by the synchronized resets, no `out_` load and no AXI write in reset
     - a reset pulse with no clock edge opened the ports while the logic was in reset (`core_reset` and `axi_reset` runs)
   * - core `CTRL` loaded only by a write that carries byte 0
     - a write without byte 0 set `DRAIN_EN` again after an AXI reset alone (`axi_reset` run)
   * - port valids and readies opened by a release register beside their pins, on the edge after the synchronized reset is released
     - with the synchronized core reset gating the ports, synthesis took it for logic and put no clock gate on 296 register bits with a reset and an enable: 84.4% of the top's flops behind a clock gate against 90% (repair-1, targets script)
