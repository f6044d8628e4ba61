Verification
============

The top-level testbench drives `gsob_top` at its ports alone and scores it
against a reference model that was written from the Bluster-GSOB
specification and the Bluster-GSOB interface, not from the RTL. The design is
instanced once as `dut`, at its defaults in the build that the sign-off
runs. The builds at other slot counts set the bench's `WAVE_SLOTS` parameter,
which the model takes, and the design's define `GSOB_WAVE_SLOTS`, which sets
the slot count of the top and the slices. The bench
that the sign-off runs never reaches inside it. `make bench` adds one more
file, the slice watch, which is bound into every slice (see Slices).

The bench is made of these files:

============================  ================================================
File                          Content
============================  ================================================
`tb/gsob_tb.sv`               top module `gsob_tb`: clocks, resets, the
                              drivers of the shader cores, the dispatcher, the
                              primitive assembler and the AXI host, and the
                              runs, with the package that collects the slice
                              watch's results
`tb/gsob_slice_watch.sv`      slice watch, bound into every `gsob_slice` and
                              every SRAM macro (`make bench` only)
`tb/gsob_port_checks.sv`      protocol and reset checks on every port
`model/gsob_model.sv`         reference model: it takes every handshake and
                              predicts the stream, the releases, the error
                              bits, the counters and the register reads
`tests/cases/compaction.hex`  count words of the compaction cases, read with
                              `$readmemh`
============================  ================================================

The model scores by content and order. It predicts cycle timing only where
the specification fixes it: the count-to-row latency, the stream without idle
cycles, the ready bounds after reset and the value of a counter at the edge
that accepts its read.

Running the bench
-----------------

You build and run every run in Verilator from the project root with::

    make bench

Each run writes its log to `build/bench/`, and `make bench` prints one line
per run with its verdict, its time and its two stream figures. It fails when
any run does not end with `BENCH PASS`. You can run one case by hand with the
plusargs of the table below, for example::

    build/bench/obj/Vgsob_tb +test=random +seed=2 +period_ns=1

After the twelve runs, `make bench` builds the bench again with `WAVE_SLOTS`
at 12 and at 6, each in its own folder, and runs a few runs on each build.
It fails when any of these fails as well. `make bench-slots` runs only these
builds.

============  =====================  =========================================
`WAVE_SLOTS`  Build folder           Runs
============  =====================  =========================================
12            `build/bench/slots12`  `slot_tags`, `early_token`, `random`
                                     with seeds 1 and 2
6             `build/bench/slots6`   `slot_tags`, `early_token`, `random`
                                     with seed 1
============  =====================  =========================================

The other runs assume at least eight slots in places, so they are run at the
default only.

Add `+trace` to print every count word, token, row and release with its cycle.
This is the first thing to look at when a run reports an idle cycle.

`make bench-four-state` runs the workload in the four-state simulator, whose
command line is kept with the other tool settings in the tools folder.

The bench reads `+period_ns` (the sign-off adds it as the last plusarg) and
drives `clk` at that period and `s_axi_aclk` at twice it, with the rising
edges aligned. Both resets are asserted at time zero, and the design's
assertions are held off until both resets have acted. A watchdog ends a run
with `BENCH FAIL` after 400,000 cycles. The last line of every run is
`BENCH PASS` or `BENCH FAIL`.

Runs
----

==========================  ==================================================
Plusargs                    What the run does
==========================  ==================================================
`+test=workload`            A wave at the head of an empty queue in every
                            slice, to measure the latency. Then a sustained
                            stream from all eight cores with `out_ready`
                            high, tokens in dispatch order and reads of the
                            counters while they count. Then 2.2 us with no
                            wave resident.
`+test=random +seed=N`      Random traffic from all cores with back-pressure
                            on `out_ready`, gaps on every port, tokens before
                            and after their count words, rows written in any
                            order, rewrites, uncounted rows, counted rows
                            never written, interleaved waves and a count
                            word in the cycle of the last row. The AXI host
                            polls the registers, clears `DRAIN_EN` for a
                            while and writes `VERTEX_BASE` while the block
                            is quiet. Seeds 1 to 4 are run.
`+test=core_reset +seed=N`  Three core resets alone in mid-traffic, of 2 to
                            13 cycles at different phases. A write, a count
                            word and a token are offered through each reset
                            and must be taken at the first edge with ready
                            high, and a wave is queued for every other core.
                            `CTRL` and `VERTEX_BASE` are written during the
                            first reset. Then the four control toggle cases
                            for a core reset, and last a pulse of `rst_n`
                            between two edges. Seeds 1 and 2 are run.
`+test=axi_reset`           Three AXI resets alone while the cores stream,
                            each with a read response waiting. A read is
                            offered from the first edge after each reset.
                            One reset comes with `DRAIN_EN` cleared, which
                            the core must keep. Then the four control toggle
                            cases for an AXI reset, and an AXI reset followed
                            by a core reset with no `CTRL` write between them.
                            Last come a `CTRL` write without byte 0 after an
                            AXI reset alone, and a pulse of `s_axi_aresetn`
                            between two `s_axi_aclk` edges.
`+test=empty`               First the case of an empty run behind a full
                            schedule below, from reset, in every slice.
                            Then sixteen empty waves across slices between two
                            one-row waves, runs of empty waves inside every
                            slice, the two traces of the protocol models
                            below in every slice, an empty run reported
                            alone in every slice, the order W0 to W7 of
                            every slice with W1 to W6 empty and W0 counted
                            last, a stream of empty waves only and a stream
                            of mostly empty waves. Last, two one-row waves
                            with an empty wave between them, in every slice.
`+test=single`              One-row waves at the head of the queue in every
                            slice, twice, back to back inside every slice,
                            back to back across slices alternating columns 0
                            and 3, and a sustained stream of one-row waves.
                            `+verilator+rand+reset+2` starts the run from
                            random register values, which a register that is
                            never loaded keeps.
`+test=errors`              Writes and count words to counted slots on odd
                            and even cycles, lane counts of 8 and above 8 in
                            every slice, a duplicate token, an `ERR` clear
                            swept across a new error, `VERTEX_BASE` written
                            while one-row waves stream and inside 256-row
                            waves, counters read while they count,
                            `DRAIN_EN` cleared with waves waiting, writes to
                            read-only and unmapped addresses, reads and
                            writes of addresses with their low bits set and
                            partial strobes. Last, the slot tag cases of
                            `+test=slot_tags`.
`+test=directed`            The slot-reuse trace behind an uncounted wave,
                            the compaction cases of
                            `tests/cases/compaction.hex`, tokens for reused
                            slots in the cycle after the release, full
                            schedules under back-pressure, and waves with
                            rewrites, uncounted rows and a count word in the
                            cycle of the last row. Last, an empty head wave
                            counted one edge before the wave behind it, in
                            every slice, and the cases of
                            `+test=early_token`.
`+test=full_skips`          The first part of `+test=empty` alone: in every
                            slice, a wave of 5, 8 or 12 rows and two one-row
                            waves fill the schedule, and an empty run and a
                            one-row wave follow them. Then the same with a
                            one-row wave of the next slice between the run
                            and the slice's own wave. It is not in the list
                            of runs, because the sign-off command takes at
                            most twelve and `+test=empty` holds it.
`+test=slot_tags`           The slot tag cases below alone. With 8 slots
                            every tag is a slot and the run only says so.
                            The end of `+test=errors` runs them.
`+test=early_token`         The case of a token sent before the slot's
                            release below, in every slice. The end of
                            `+test=directed` runs it.
==========================  ==================================================

The slot-reuse trace queues X (slice 1, not counted), then A (slice 0, slot
0, one row). A is counted. Core 0 must not see slot 0 released while X is not
counted. When X is counted the release follows, A2 (slot 0, three rows) is
written into the slot, and the stream must be X, then A with `out_last`, then
A2, with vertices that run on.

Directed cases
~~~~~~~~~~~~~~

Control toggle (design review, S2)
    Each case programs `DRAIN_EN` to 0 or 1 with one or two `CTRL` writes, so
    that the number of `CTRL` writes since the last AXI reset is odd (toggle
    at 1) or even (toggle at 0). The writes to `VERTEX_BASE` and `ERR` since
    that reset are kept even, so that the toggle has the same value if those
    writes share it. One domain is then reset alone, and `CTRL` must read
    back the programmed value. A wave in every slice and three empty waves
    are queued next. With `DRAIN_EN` at 1 every row must leave within 120
    cycles. With `DRAIN_EN` at 0 no row and no release may come, until
    `CTRL` is written to 1. A core reset that follows an AXI reset with no
    `CTRL` write between them must leave `CTRL` at 0x1.

Empty run across two slices (design review, R7)
    The order is A (slice s, two rows), E1 (slice s, empty), E2 (slice
    s + 1, empty) and B (slice s + 1, one row), with A counted last. The
    three rows must leave in three consecutive cycles.

Last pull and skip in one slice
    Slice s holds A (two rows), E (empty) and B, with A counted last. The
    rows of A and B must leave in consecutive cycles, and slots of A and E
    must each be released once, the lower slot first. The case is run with
    A in the lower slot and with E in the lower slot.

Empty run reported alone
    In every slice, an empty run follows three waves of 12 rows that
    an uncounted wave of the next slice holds in the schedule, so the run is
    reported without the wave behind it. The case is repeated with the wave
    behind the run counted only after the run has been reported.

Empty run behind a full schedule
    Slice s holds A1 (5, 8 or 12 rows), A2 and A3 (one row each), a run of
    one or two empty waves and B (one row), with A1 counted last. The three
    lists fill the schedule, so the slice reports the run alone and B only
    when the list of A1 frees. In column 3 the top pulls the row of A3 in the
    cycle in which B's report is in its capture register. The rows must
    leave in consecutive cycles, because B is counted long before it is next
    (Bluster-GSOB interface, section Output port). The case is repeated with
    a one-row wave of slice s + 1 between the run and B.

Token for a reused slot
    Slice s holds A (two rows) and E (empty), and the next wave is in another
    slice. When slot 0 or slot 1 is released, the bench writes a new wave
    into it and offers its token in the next cycle. The token must be taken
    in that cycle.

Full schedules
    Five waves with most lanes written are queued in every slice while
    `out_ready` is low, so every slice holds three lane lists. The lane
    patterns place lane numbers with every bit pattern in the list
    positions. The case is run three times.

Vertex base inside a long wave
    A wave of 256 rows is followed by a wave of five rows and a one-row
    wave, all counted before the first row leaves. `VERTEX_BASE` is written
    with all strobes once a given number of the long wave's rows have left,
    from 1 to 256 over fourteen rounds, so that the write moves from early in
    the wave across its last row and into the waves behind it. Every third
    round runs with `out_ready` high 60% of the time. `VERTEX_BASE` is read
    right after the write's response and again when the block is quiet.

Misaligned addresses
    After a lane count above 8 has set a count error bit, `CTRL`,
    `VERTEX_BASE` and `ERR` are written at the three misaligned addresses of
    each (0 to `CTRL` and all ones to `ERR`), and every register is read at
    its three misaligned addresses. Every such read must return zero, and
    the registers and the error bit must keep their values.

Lane counts above 8
    After waves with lane counts of exactly 8, which must leave the count
    errors clear, every slice gets one wave with a single lane count above 8
    and then four waves that put a count of 9 to 15 on every lane, with all
    eight rows of those lanes written. Each step must set all eight count
    error bits.

Empty head beside the next report
    With the queue empty, tokens {3, 3} and {s, 3} are taken at edges -3 and
    -2. Slice 3 slot 3 is counted empty at edge -1, and slice s slot 3, whose
    four rows of lane 5 are written, is counted at edge 0. The four rows must
    leave with lane 5 and the data written, loaded on `out_` at edges 12 to
    15 (Bluster-GSOB specification, sections The pipeline and Latency). The
    case runs for every slice s, with the empty wave in slice 7 when s is 3.
    The design's assertions are off during this case, so that a pull from
    an empty output FIFO is judged by the rows that leave and does not stop
    the simulator.

One-row waves around an empty wave
    Tokens {s, 7}, {s, 1} and {t, 5} are sent in that order, with t = s - 1
    modulo 8. Slot 1 of slice s is counted empty and slot 5 of slice t with
    one row in lane 20, at least 20 cycles before edge 0. Slot 7 of slice s,
    with one row in lane 17, is counted at edge 0. Its row must be loaded on
    `out_` at edge 12 and the row of slice t at edge 13, with no idle cycle
    between them. The case runs for every slice s.

Token before the release
    With `DRAIN_EN` at 0, slice c gets a token and an empty count word for
    each slot, from slot S - 1 down to slot 0. When `DRAIN_EN` is set, the
    slice must release slots 0 to S - 1 in consecutive cycles. In the cycle
    after the release of slot 0 the bench sends the token of slot S - 1's
    next wave, whose previous token has left the queue, so the token is
    legal. Once slot S - 1 is released, its new wave of three rows is written
    and counted. The token must be taken at once, the three rows must leave
    with their data, and `ERR` must read 0. The case runs for every slice
    and at every slot count.

Slot tags
    With 12 slots, core 1 writes and counts a one-row wave in each of slots
    0 to 3 with no token, and a one-row wave in each of slots 8 to 11 with
    its token. The rows of slots 8 to 11 must leave with their own data,
    and slots 0 to 3 must stay unreleased until their tokens are sent,
    after which their rows leave. Then, at 12 and at 6 slots, core 2 offers
    a write and a count word with each slot tag from `WAVE_SLOTS` to the
    largest tag. `ERR` must then read exactly the write and count errors of
    slice 2 (0x0000_0404), and a wave written into the slot that the tag
    would reach with its top bit cut must leave with no error.

Partial `CTRL` write after an AXI reset
    `CTRL` is written to 0 with all strobes, and the AXI domain is reset
    alone. `CTRL` must read 0. A write of 0x0000_0100 with strobes 4'b0010
    follows, after which `CTRL` must still read 0 and no row or release may
    come within 120 cycles, until `CTRL` is written to 1.

Reset pulses
    A wave's row waits on `out_` with `out_ready` low. One cycle before the
    pulse, `out_ready` is raised and core 5 offers a write. `rst_n` then
    falls 0.05 cycles after a `clk` edge and rises 0.9 cycles later, before
    the next edge. The wave is discarded, so no row may be offered, and 30
    cycles later `out_valid` and `out_last` must be low. A wave in every
    slice must then leave within 120 cycles. For the AXI domain, a write
    response waits with `s_axi_bready` low, and `s_axi_aresetn` falls 0.3
    cycles after an `s_axi_aclk` edge for 0.9 ns. The response is
    discarded, so `s_axi_bvalid` must be low 12 cycles later with
    `s_axi_bready` high. The model, the drivers and the port checks all
    take a pulse with no edge in it as a reset of its domain.

All runs take about 13 s together in Verilator, and the runs at 12 and 6
slots about 3 s more.

Checks
------

The model and the port checks apply in every run. A mismatch prints a line
that starts with `MODEL ERROR` or `PORT ERROR` and gives the cycle, and the
run ends with `BENCH FAIL`.

Stream
~~~~~~

* Every row on `out_` has the lane, data, `out_last` and `out_vertex` that the
  model predicts for the next wave in token order. Data is compared for every
  row that was written before its wave was counted.
* The vertex base of each wave is the previous base plus the previous total,
  or the value last written to `VERTEX_BASE`. A wave counted after that
  write's response must take the written value. A wave that meets the write
  may take either, but never the written value plus a total.
* A `VERTEX_BASE` write is held for the next wave when the wave on `out_`
  had its first row out before the write was accepted and still has more
  than 10 rows to send when the response comes. The 8 credits bound the
  rows between the pull and `out_`, so that wave's last row has not been
  pulled, and two more rows cover the sampling edges. The next non-empty
  wave must then take exactly the written value, and a read accepted after
  the response returns it while the held wave still has more than 10 rows
  to send.
* `out_` holds its row while `out_ready` is low.
* A row is offered only while a counted wave with rows left is next in token
  order.

Releases
~~~~~~~~

* A release names a slot whose wave is counted and has a token. Every token
  before it is counted, and at most 8 rows of it and the waves before it have
  not yet left on `out_`, which is the output credit of the specification.
* A slot is never released in two cycles in a row, and the run ends only when
  every wave has been released.

Slices
~~~~~~

The slice watch is bound to every `gsob_slice`, so it checks all eight
slices in every run of `make bench`. The sign-off's design check allows no
bench to reach inside the design, and a `bind` does, so the bench in
`design.json` leaves the watch file out. The sign-off's runs therefore print
`BENCH slice watch not run`, and its mutant figures do not count the watch.
The watch binds by module name, so it also runs on a flattened `gsob_slice`
netlist, which was tried on the slice's mutant build.

* The drain port keeps to the Bluster-GSOB interface, section Slice ports.
  `drn_valid` is high in the cycle after each pull and low otherwise.
  Between pulls, `drn_data`, `drn_lane`, `drn_index` and `drn_last` keep the
  last row pulled, and after `rst` the last three are zero.
* The root clock keeps to the Bluster-GSOB specification, section Clock
  gating. It must pass the edge that ends every cycle in which the slice has
  work, and the edges of the first four idle cycles after that work, and no
  edge after those until the slice has work again. This also holds the clock
  to the first transfer: it must pass the edge that samples a token, a pull
  or a skip, and the edge after the one that captures a write or count word.

The watch sees work at the slice's ports only:

========================  ====================================================
Work                      Seen at the slice's ports as
========================  ====================================================
request                   `rst`, `scan_en`, `ord_valid`, `drn_pull` or a
                          non-zero `drn_skip`
captured word             a handshake on `wr_` or `cnt_` at the edge before
output pulse              `wave_valid`, `drn_valid`, `rel_valid`,
                          `err_write` or `err_count`
slot in use               from its first write or count word to its release
                          on `rel_`
unreported token          tokens pushed on `ord_` less the waves reported,
                          which are `wave_skips` plus one when `wave_rows`
                          is not zero
========================  ====================================================

No port shows the root clock, so the watch counts the rising edges at the
clock pins of the slice's SRAM macros, which hang on the root gate's tree.
The macro keeps its name in every build, where the gate cell itself is
resized and renamed by the layout flow. A failure prints a `BENCH ERROR` line
that says the clock was read inside the slice, and fails the run, as does a
slice whose SRAM clock pins were not found. At the end, every run prints for
each slice the cycles checked, the stops and restarts of its clock, and the
rows pulled and the cycles held on its drain port.

Registers
~~~~~~~~~

========================  ====================================================
Register                  Check at the edge that accepts the read
========================  ====================================================
`ID`                      exact
`CTRL`                    exact, once the write's response has come
`VERTEX_BASE`             exact while the block is quiet, and the written
                          value while it is held for the next wave
`STATUS`                  exact while quiet, else the token count between
                          the tokens that cannot have left and those not yet
                          known to have left
`ERR`                     a bit must be set 16 cycles after an error that
                          came after the last clear's response, and clear
                          when every error came 16 cycles or more before the
                          clear was accepted
`ROWS_OUT`, `WAVES_OUT`   exact: the transfers on `out_` before the edge
unmapped                  zero
========================  ====================================================

The block is quiet when `out_valid` and every core, token and stream
handshake have been low for 16 cycles and no counted wave can be pulled.
Every response is OKAY.

After `DRAIN_EN` is cleared, at most 8 rows may leave. The `ERR` sweep in the
errors run also checks that the outcome is monotonic in the distance between
the error and the clear, and prints it.

Ports and resets
~~~~~~~~~~~~~~~~

* Every valid and ready output of a domain is low 10 ps after its reset input
  falls and at every edge while it is low, and no transfer is accepted then.
* From the fall of a reset input until the second edge of its clock after
  the input rises, which is when the synchronizer lets the logic out of
  reset, every valid and ready output of the domain is sampled every 0.1 ns
  and must be low, and no transfer may be taken at those edges. This catches
  an output that the pin alone gates, after a pulse with no edge in it.
* Core readies rise within 16 `clk` cycles of `rst_n` rising. `wr_ready` and
  `cnt_ready` then stay high. `ord_ready` may be low only while the queue may
  hold 8 x `S` tokens. A refused token with the queue one short of full, which
  the interface lets hold `ord_ready` low for two cycles, is not run.
* Each core ready rises the same number of cycles after every release of
  `rst_n` as after the first one, and never before the two cycles of the
  synchronizer. The interface only bounds this delay, and the bench holds it
  constant because the reset sequence of the top is fixed.
* For 40 cycles after `rst_n` rises, `out_data`, `out_lane` and `out_vertex`
  keep their values until the first row is offered. The interface leaves
  these fields free while `out_valid` is low. They are held here because a
  change means that a row reached the output stage without a pull. `out_last`
  is not held, because it changes in this window in the RTL.
* The first AXI transfer offered after `s_axi_aresetn` rises is accepted
  within 4 `s_axi_aclk` cycles.
* `s_axi_awready` equals `s_axi_wready` and is high only while both valids
  are high and no write response waits. `s_axi_arready` is low while a read
  response waits. Responses hold until taken.
* Valid and ready outputs are never unknown after reset.

Figures
-------

Every run prints these lines. The sign-off takes them from the workload.

========================  ====================================================
Figure                    Meaning
========================  ====================================================
`stream_idle_cycles`      cycles with `out_ready` high and no row on `out_`
                          while a non-empty wave is next, its count word and
                          those of the empty waves before it arrived 12 or
                          more cycles before the cycle, and their tokens 16
                          or more. Goal 0, and each one is an error.
`count_to_row_cycles`     largest number of cycles from a count word to its
                          first row on `out_`, over waves whose token was
                          queued and whose earlier waves had all left when
                          the count word came. Goal at most 12, and a larger
                          one is an error.
`count_to_row_waves`      number of waves in that figure
`full_start_ns`,          the window of sustained full load (workload only)
`full_end_ns`
`idle_start_ns`,          2.2 us after every wave has left and been
`idle_end_ns`             released, with both clocks running and no AXI
                          traffic (workload only)
`cycles`                  length of the run
========================  ====================================================

The token lead of 16 cycles is the bench's own choice, above the 13 cycles
that the Bluster-GSOB interface, section Output port, asks of a token.

What is not covered
-------------------

* The cycle in which an `ERR` clear meets a new error, and the cycle in which
  a `VERTEX_BASE` write meets a last row, cannot be seen at the ports,
  because the specification gives no latency from a port to those registers.
  The bench sweeps both events across each other and checks the outcomes
  that the ports can tell apart.
* `VERTEX_BASE` is written inside a wave only with all four strobes. The
  specification does not say whether the bytes left out of a write made
  inside a wave keep the base of that wave or of the next one, so that case
  is not run.
* A reset of one domain while a write of the other is in flight is not run.
* A write, count word or token for a slot in the cycle of its release pulse
  is not run. The earliest that the bench sends them is the next cycle.
* The finer clock gates of a slice and the top's datapath gate are not
  checked. A held-on enable of such a gate cannot be seen at the ports,
  because the registers behind the gate load the same values with the clock
  running and only the power changes. The slice's root gate is checked
  inside the slice by `make bench` alone (see Slices).
* `scan_en` is low in every run, and `scan_out` is not looked at.
* Slot tags of `WAVE_SLOTS` or above cannot occur with 8 slots, so they are
  run in the builds at 12 and 6 slots only. Tokens with such tags are not
  run.
* The runs at 12 and 6 slots hold the slice watch, whose slot ports are four
  bits wide to fit both slot counts.
* The design's assertions are evaluated in every run except during the
  empty head case. A failing assertion stops the simulator, so that run ends
  without a `BENCH` verdict, which `make bench` counts as a failure.

Slice bench
-----------

`tb/slice/gsob_slice_tb.sv` tests `gsob_slice` at its own ports, also written
from the specification. It plays the top's part: it pushes tokens, writes
waves, takes the reports, and pulls rows as late as the promise allows for a
slice in column 0 to 3, with random gaps, sending skip counts with the next
wave's first pull, alone, or with the previous wave's last pull. Its own model
checks the reports, every row, what `drn_` holds between pulls, the releases,
the error pulses and the state after each reset, including a reset from a
random start. It is the slice's extra bench in the sign-off, where it reaches
the drain outputs that the top never reads. You run its twelve runs (4.4 s in
Verilator) with::

    make bench-slice

Proofs
------

`make prove` runs two proofs with the SAT solver of Yosys and fails unless
both pass. Their logs go to `build/prove/`.

=================  ===========================================================
Proof              What it shows
=================  ===========================================================
compactor          `slice_compactor` equals a plain reference compaction for
                   every one of the 2^32 lane patterns
schedule           invariants of the count store, the order, the prefix sums
                   and the schedule hold after every reset, by induction
=================  ===========================================================

The schedule proof (`formal/schedule_proof.sv`) wires the count store, the
order, the prefix sums, the compactor, the schedule and the drain as
`gsob_slice` does, and leaves every other input of theirs free. These are
its invariants:

* Any two waiting slots are ordered one behind the other, so at most one
  slot is selected for the prefix sums.
* A counted slot, the first prefix stage while it holds a wave, the second
  stage while its list is pushed, and the compacted list being pushed all
  hold lane counts of 8 or less.
* The front and tail of the schedule are one-hot, the tail lies the number
  of held lists past the front, and no list is pushed while three are held.
* Position 30 of every held list names lane 30 or 31.

All the registers involved run on the slice's root-gated clock, so a closed
gate only repeats a state in which the invariants hold. The proof was seen
to fail on edited copies of the RTL: with the clamp taken out of the count
store, with `list_room` promising a fourth list, and with position 30 of the
compacted list taken from lane 29.

Mutants
-------

These mutants survived the sign-off's mutant check before the slice watch
and the schedule proof were added. Top and slice name the level whose
configuration drew them. The sign-off cannot see either answer, so all of
them but the `drn_pull` mutant, which the slice bench catches, still count
as survivors in its figures.

=========  ===========================================  =======================
Level      Mutant                                       Answered by
=========  ===========================================  =======================
slice      `ord_valid` stuck at 1 in the root gate's    root clock check of the
           wake                                         slice watch
slice      `rst | scan_en` stuck at 1 in the root       root clock check
           gate's enable
slice      bit 0 of `hold_count - 1` inverted, which    root clock check
           closes the gate after two idle cycles
slice      the order's busy term stuck at 1             root clock check
slice      `drn_pull` stuck at 1 as the condition that  drain port check of the
           loads `drn_lane`, `drn_index` and            slice watch
           `drn_last`
slice      bit 3 of `packed_count[0]` stuck at 0 in     schedule proof: a
           the bypass test for a lane's last row        pushed list has no
                                                        count above 8, so the
                                                        test is unchanged
top        bit 1 of lane position 30 of schedule list   schedule proof: the
           2 stuck at 1 (`u_slice3`)                    bit is 1 whenever the
                                                        list is held
top        the skip term of `stage1_report` stuck at 0  no change at the ports
           (`u_slice4`)                                 in columns 0 to 2 (see
                                                        below); the
                                                        `empty` run's first
                                                        case in column 3
=========  ===========================================  =======================

The last mutant makes a slice hold a run of empty waves until the wave
behind it has room in the schedule, and report both together. Only the
slice's `wave_` reports change. The top sees the change only if it comes to
the run before the held report has reached its wave status.

Let A1, A2 and A3 be the waves of the slice whose lists fill the schedule,
in order, with the run behind A3 and B, the wave that is held with it, after
the run. Let A1 be reported at edge r with its last row n. The held report leaves at the edge X at which the drain reads
row n of A1, because that read frees the list. The drain reads at most one
row per cycle and only while the output FIFO has room, and the top pulls row
k of A1 no earlier than edge r + 4 + c + k at a slice of column c. So either
X = r + 1 + n, and the slice samples the pull of row n at X + 3 + c or
later, or the read waited for the pull of row n - 4, which the slice sampled
at X, and the pull of row n comes at X + 4 or later. A2 and A3 add a row
each, and the top registers a pull c + 1 edges before the slice samples it.
The top therefore decides the pull of the last row of A3, and with it the
pop that reaches the run, in the cycle that ends at X + 4 (columns 0 and 1),
X + 3 (column 2) or X + 2 (column 3) at the earliest. The held report is
captured at X + 1 and applied to the wave status at X + 2.

In columns 0 to 2 the status therefore holds the run and the wave behind it
when the top decides that pop. From X + 2 on the status is the same as
after the design's two reports, because the run moves the slice's unreported
pointer by its length and the wave is marked at the same entry. Before
X + 2, the design's early report of the run moves only that pointer. The
top reads it when it takes a report against the slice's stop, which needs
the stop on the first unreported token or the head waiting for a report of
that slice, and neither holds while A3 lies behind the head. It also reads
it to place the slice's stop after a pop, which reaches past A3 only with
the pop that makes A3 the head. That pop comes at least a cycle before the
last pull of A3, in the cycle that ends at X + 2 or later. There the held
report, or the status that it has updated, places the stop on B, as the
design's report of B does. The mutant in `u_slice4` (column 0) therefore
changes nothing at the top's ports. The `+trace` output of every run of
`make bench`, taken while the case was a run of its own, and of random seeds
5 to 40 was the same, cycle by cycle, for the design and this mutant. Since
the case moved to the start of the `empty` run, the evidence for the new
`empty` run is the sign-off's mutant check, which draws this mutant in
`u_slice4` and finds every run of its bench passing. No formal proof has
been made.

In column 3, with A2 and A3 of one row each and A1 long enough to fill the
output FIFO, the held report is still in the capture register when the top
pops A3. The top then makes the run its head, and because it never pulls a
one-row wave in the cycle that pops the empty run ahead of it, B leaves one
cycle late. The first case of the `empty` run (which `+test=full_skips`
runs alone) fails on that idle cycle with the mutant
in `u_slice7` alone or in every slice (then in slices 3 and 7), and passes on
the design.

The sign-off command's release bars judge the slice's mutants by its own
bench alone, which is the top's testbench without the watch. There the
`drn_pull` mutant and the four mutants of the root clock still survive,
because the top never reads `drn_` between pulls and no port shows the root
clock.
