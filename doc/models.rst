Protocol models
===============

The order of waves across the slices is the main job of Bluster-GSOB, so its
ordering protocol is model-checked in Murphi. Two models check it at the
smallest size at which requests collide, two slices with two slots each. The
message model, `model/protocol.m`, follows every message between the cores,
the dispatcher, the slices and the top, and treats a message that its
receiver does not expect as an error. The pipeline model,
`model/pipeline.m`, follows the drain pipeline of the top cycle by cycle,
from the `wave_` reports to `out_`.

Running the models
------------------

You run both models from the project root with::

    make model

The target needs the `rumur` command, which comes with the Debian package
rumur (`apt-get install rumur`). It installs nothing itself. For each model
it generates the verifier in `build/model/`, compiles it with
`cc -O2 -mcx16`, runs it with four threads and writes its log beside it. A
model fails on any error, on a cover that is never hit and when it runs for
more than five minutes. The run is not part of CI.

`make model` also builds the message model with `RELEASE_AT_READ` set, which
releases a slot when its last row is read, before the top retires the wave.
That variant must fail with the assertion "slot released while the top holds
its token". If it does not, the target fails, because the checks would then
no longer see the fault of finding R1 of the design review.

=====================  ===========  ============  ============  ==========
Model                  States       Rules fired   Time          Result
=====================  ===========  ============  ============  ==========
message model          576,564      2,682,358     20 s          no error
pipeline model         777,894      4,803,102     about 105 s   no error
release at read time   1,511        3,364         under 1 s     R1 found
=====================  ===========  ============  ============  ==========

The times were measured with four threads on a shared 15-core machine. The
counts of the variant change from run to run with the order in which the
threads meet the error. In the pipeline model the liveness proof takes about
two thirds of the time, and it runs on one thread. The message model uses
symmetry between the two slices, so its state count is that of the reduced
space.

The message model
-----------------

The model holds two cores with two slots each, the dispatcher, two slices and
the top. A wave has 0, 1 or 2 rows. The order queue holds four tokens, the
slice output FIFO two rows, and up to two pull or skip commands per slice can
be on their way from the top. Every step is one message or one internal
action, in any order that the rules allow.

===========================  ==================================================
Step                         What the model does
===========================  ==================================================
core takes a slot            only after the slot's release
write and count word         the rows and the count word of a wave in one step
token                        accepted by the queue and pushed to its slice over
                             `ord_` in one step
report                       the run of counted empty waves at the front of the
                             slice's unreported list, and the counted wave
                             behind it, captured by the top in one step
read                         the next row of the oldest reported wave, into the
                             output FIFO
drain select                 a pull of the head row, or the pop of the head and
                             of the counted empty run behind it with its skips
pull and skips               the pulled wave retires first, then the skipped
                             waves
release                      one per step, lowest pending slot first
===========================  ==================================================

A pull that reaches a slice before its row is read waits for the read. The
pipeline model checks that this never happens in time.

=============  ================================================================
Property       Check
=============  ================================================================
ownership      At most one token per slot is in the queue. A slot is never
               written or released while the top holds a token for its wave or
               a pull for it is on its way. A release comes only for a retired
               slot whose wave was counted, once.
data           Every report is matched to the token of the wave that the slice
               reports, with its row total. Every pulled row comes from the
               slot and the wave that the top is draining, with the index and
               `drn_last` that the top expects.
order          Every pulled row belongs to the oldest unretired wave of its
               slice, and the top pulls only its head.
deadlock       From every state, a state can be reached in which the queue is
               empty and every slot is released (liveness), and no state is
               stuck.
=============  ================================================================

A wave that a core writes again after the release is told apart from its
previous wave by a flag that exists only in the model. The run must also
reach a full queue, a token ahead of its count word, rows of two waves in one
output FIFO, a last pull with skips in one command and two releases pending
in one slice.

The model leaves out the error cases (writes and count words to busy slots,
lane counts above 8, duplicate tokens and slot tags of `WAVE_SLOTS` or
above), resets, `DRAIN_EN`, the vertex offset, the lanes and the compactor.
Rows are counted but carry no data.

The pipeline model
------------------

The model is cycle-accurate. One rule is one rising edge of `clk`, and its
parameters are the inputs of that edge: the token that the dispatcher offers,
the report of each slice and `out_ready`. Slice 0 sits in column 0 and slice
1 in column 1, which is the east column here. Each slice holds two waves of
0, 1 or 2 rows, the queue four tokens, the slice output FIFO four rows, and
the output FIFO of the top three rows counting the `out_` register.

With r the edge at which a report leaves a slice and P the edge that
registers a pull, the model keeps these timings of the specification.

==============  ===============================================================
Edge            Event
==============  ===============================================================
r               report on `wave_`, first read address loaded in the slice
r + 1           report in the capture register of the top
r + 2           row 0 in the slice output FIFO; earliest pull, since the drain
                select sees the capture register through the bypass
P + 1 + c       pull sampled by a slice in column c, row on `drn_`
P + 2 + c       row in the merge stage of column c
P + 3           row in the east merge stage
P + 4           row on `out_`; the credit returns when `out_` is taken
==============  ===============================================================

The slice takes a token in the edge after the queue accepts it, and may
report it from the next edge on, which is earlier than a real slice can. It
reads one row per edge, in order, when the FIFO after that edge's pull, the
rows in the read pipeline and the new row fit in four entries. A slot is free
for a new token as soon as the slice retires it, ahead of `rel_`. Both
choices only widen the behavior that is checked.

The status table is the queue with a counted flag and a row total per token.
The drain select sees it together with the capture registers. It pulls the
next row of a counted non-empty head when a credit is free. When that row is
the last, or when the head is counted and empty, it pops the head and every
counted empty token behind it in the same edge, with one skip per popped
empty token to its slice.

=================  ============================================================
Property           Check
=================  ============================================================
slice FIFO         No pull meets an empty slice FIFO, and the FIFO never
                   overflows.
merge              A merge stage never gets a row from its own column and from
                   the west in one edge.
order              Rows reach `out_` in pull order, each with the slice, index
                   and `drn_last` that the drain select expected. A pull never
                   reaches a slice ahead of an empty wave that it has not yet
                   skipped, and a skip never retires a wave with rows.
credits            The credit count equals the rows in flight and in the output
                   FIFO, never goes below zero and never lets the output FIFO
                   overflow.
no idle cycle      When the last row of a wave is pulled at edge t and the next
                   non-empty wave and every empty wave before it left their
                   slices by edge t - 2, the next edge pulls, if a credit is
                   free. Pulls in consecutive edges reach the output stage in
                   consecutive edges.
deadlock           From every state in which the head token is counted, a pop
                   can be reached (liveness). Because the queue pops in order,
                   every token drains.
=================  ============================================================

The run must also reach a full slice FIFO, no credit left, a report of an
empty run with the wave behind it, a last row with skips to the same slice
and to the other slice in one edge, a next wave ready at a last pull, and
waves of the two slices back to back.

The model leaves out columns 2 and 3 and the second slice of each column,
because one pull per edge keeps each column to one row. It uses three
credits, so the full rate of the eight-credit loop is left to the workload
run of the testbench. Because the reports are free inputs, it leaves out the
slice report pipeline and the count-to-row latency. It also leaves out
`DRAIN_EN`, the vertex offset and the release pulses.

Counterexamples and directed tests
----------------------------------

Each trace below was found by the models. The first comes from the
`RELEASE_AT_READ` switch. The second comes from a variant of the message
model in which the dispatcher may send a slot's next token once the previous
token has left the queue. The last three come from the pipeline model with
one rule of the specification changed, which shows that the checks depend on
that rule. Only the first switch is kept in the model.

Release at read time (design review, R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Core 1 takes slot 0 for wave A, writes one row and sends a count word of
   one row.
2. The dispatcher sends token {1, 0}, which is A.
3. Slice 1 reports A (`wave_skips` 0, `wave_rows` 1).
4. Slice 1 reads A's row into its output FIFO and releases slot 0.
5. The top still holds A's token, so the release is an error.

In the RTL the top pulls a head wave within a few edges, so the directed test
holds A behind an uncounted token X of another slice. The release of slot 0
must not come while X is uncounted. After X is counted, the stream must be X,
then A with `out_last`, and only then the release. When the release assertion
is removed from the model, the next failure is a second token for slot 0
while the first is still queued, which the ports show as the order error and
a wave that never drains. This is the slot-reuse trace of the `directed` run.

Token before the release
~~~~~~~~~~~~~~~~~~~~~~~~

1. Core 1 takes slots 0 and 1. Wave A in slot 0 is counted empty, and wave B
   in slot 1 is not counted.
2. The dispatcher sends tokens {1, 0} and {1, 1}.
3. Slice 1 reports A (`wave_skips` 1).
4. The top pops A and sends `drn_skip` 1 to slice 1, which has not taken it
   yet.
5. The dispatcher sends the token of the next wave of slot 0. The queue
   accepts it because no token {1, 0} is queued, and pushes slot 0 to slice
   1, whose order list still holds A and B. The list overflows.

The directed test is a port check in the testbench that flags a token for a
slot that an earlier token named and that has not been released since. The
dispatcher of the testbench must hold every such token until the release.

Read pipeline one edge longer (design review, R3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Slice 0, in column 0, reports wave A with one row at edge r.
2. The top captures the report at r + 1 and registers the pull at r + 2.
3. Slice 0 samples the pull at r + 3. If the first read address were loaded
   at r + 1, the row would reach the FIFO only at r + 3, and the pull would
   meet an empty FIFO.

The directed test is the one-row wave at the head of an empty queue in a
column 0 slice, with the slice assertion on, as in the `single` run.

Skips before the pull
~~~~~~~~~~~~~~~~~~~~~

1. Slice 0 holds wave A (two rows) and then wave E (empty).
2. Slice 0 reports A, and in the next edge reports E (`wave_skips` 1).
3. The top pulls A's two rows. With the second, which is the last, it pops E
   and sends `drn_skip` 1 in the same edge.
4. Slice 0 takes both in one edge. If it took the skip first, it would retire
   A, which still has a row.

The directed test counts E before the last row of A is pulled, so that the
last pull and the skip arrive together. A's rows must leave complete with
`out_last` on the second, and slots of A and E must each be released once,
the lower slot first.

Empty run popped over two edges (design review, R7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The order is A (slice 0, two rows), E1 (slice 0, empty), E2 (slice 1,
   empty) and B (slice 1, one row).
2. Slice 0 reports A and then E1, and slice 1 reports E2 and B together
   (`wave_skips` 1, `wave_rows` 1), all before A's last pull.
3. The top pulls A's last row at edge t and must pull B at t + 1. A drain
   select that popped only one empty token with A's last row would pop E2 at
   t + 1 and pull B at t + 2.

The directed test is the run of empty waves across slices between two waves
in the `empty` run, with `stream_idle_cycles` at zero.

Decisions and open points
-------------------------

These points must be settled in the Bluster-GSOB specification or the
Bluster-GSOB interface. Where a document says nothing, the models take the
reading given here.

1. The interface (Order port) lets the dispatcher send the token of a slot's
   next wave as soon as the previous wave's token has left the queue, before
   the slot's release. In the models, a token sent before its skip or last
   pull has reached the slice overflows the slice's order list, as the second
   trace shows, so the models cover only tokens sent after the release.
2. The promise of the slice (Bluster-GSOB specification, The pipeline) does
   not hold when the output FIFO is full, which happens when the top drains
   other slices for a while. A row that finds the FIFO full enters it two
   edges after the pull that makes room, which the top can never overtake. The
   promise should include this third bound, and its proviso on earlier pulls
   should be stated as a condition on the top.
3. The read rule (Bluster-GSOB specification, Output FIFO) is taken to count
   the pull of the same edge, the rows in the read pipeline and the row being
   read. This is the reading that gives the two edges after a full FIFO is
   pulled.
4. The interface (Output port) asks for the next wave's count word 12 cycles
   ahead, and for its token and the count words of the empty waves before it
   13 cycles ahead. The models require the reports of the next wave and of
   every empty wave before it to have left their slices no later than two
   edges before the edge that registers the previous wave's last pull.
5. A counted empty run at the head with no wave being drained is popped in one
   edge without a pull, and the wave behind it is pulled in the next edge.
   This costs a cycle only when the run was reported after the previous wave's
   last pull, which the promise of point 4 excludes.
6. The scout is one step ahead with a bypass from the report registers
   (Bluster-GSOB specification, Reports and the scout). The models take this
   to mean that the find-first sees the status table and the capture registers
   in the same edge, for the whole empty run and not only for the head. A
   registered scout must give the same result.
7. When a pull and a skip reach a slice in one edge, the pulled wave must
   retire first, as the specification says. The fourth trace shows that the
   other order fails.
8. The models find a slice's unreported tokens by scanning the queue. An RTL
   that keeps queue positions per slice must keep them valid when the queue
   pops.

Since the models were run
-------------------------

The design has moved on in four ways that the models do not follow, and the
models were not run again after them.

* The slice captures each count word and write at its port and takes it one
  edge later, so every count word reaches the slots one edge after its
  handshake. The models take a count word in the edge it arrives.
* The slice reports with the prefix sums' second stage and the top captures
  each report in a plain register one edge later, which adds one edge on each
  side of the report and leaves the pull timing unchanged. The pipeline model keeps the report and
  its capture in one edge and the promise r + 2 + k.
* The slice of the next wave gets its skip count with that wave's first pull
  and the other slices a cycle later, and a slice retires a pull and its
  skips as one group. The models send every skip in the cycle of its pop.
* A token for a reused slot may reach the slice before the slot's old wave
  has retired there, which the slice's order list of two tokens per slot
  allows. The models assume that the token comes after the release.
