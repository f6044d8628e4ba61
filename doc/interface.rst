Bluster-GSOB interface
======================

`gsob_top` connects to eight shader cores, the dispatcher, the primitive
assembler and an AXI4-Lite host. Every streaming port is a valid/ready
handshake: a transfer happens at a rising edge of its clock where both valid
and ready are high, and a source keeps its valid and data unchanged until the
transfer. Ready may depend on valid only where a table says so.

`S` stands for `WAVE_SLOTS` (8) and `SW` for `$clog2(WAVE_SLOTS)` (3). N is a
shader core and slice number, 0 to 7.

Clocks and resets
-----------------

=================  =====  ====================================================
Port               Dir    Description
=================  =====  ====================================================
`clk`              in     core clock, 1.0 GHz
`rst_n`            in     core reset, active low, asserted asynchronously
`s_axi_aclk`       in     AXI clock, 500 MHz, rising edges aligned with `clk`
`s_axi_aresetn`    in     AXI reset, active low, asserted asynchronously
=================  =====  ====================================================

Both resets may be asserted and released at any time relative to the clocks.
The valid and ready outputs of a domain are forced low by its reset input
through logic alone, within 1.5 ns of the assertion of `rst_n` and 2 ns of
the assertion of `s_axi_aresetn`, whether the clock runs or not. They rise
no later than 16 `clk` cycles (core) or 4 `s_axi_aclk` cycles (AXI) after the
reset input rises, and a transfer offered in the first cycle that ready is
high is accepted. What each reset alone does is given in the specification
under clocks, resets and test.

Shader core ports
-----------------

Each core has one write port, one count port and one release output, all in
the `clk` domain.

========================  =====  ==============================================
Port                      Dir    Description
========================  =====  ==============================================
`coreN_wr_valid`          in     a row is offered
`coreN_wr_ready`          out    high whenever the core domain is out of reset
`coreN_wr_slot[SW-1:0]`   in     wave slot
`coreN_wr_lane[4:0]`      in     lane
`coreN_wr_row[2:0]`       in     row within the lane
`coreN_wr_data[127:0]`    in     attribute row
`coreN_cnt_valid`         in     a count word is offered
`coreN_cnt_ready`         out    high whenever the core domain is out of reset
`coreN_cnt_slot[SW-1:0]`  in     wave slot
`coreN_cnt_data[127:0]`   in     32 four-bit row counts, lane 0 in bits 3:0
`coreN_rel_valid`         out    one-cycle pulse: the slot is free
`coreN_rel_slot[SW-1:0]`  out    the released slot
========================  =====  ==============================================

A core writes a wave's rows in any order and then sends its count word. It
may reuse a slot from the cycle of the slot's release pulse. The outcome of each
case where requests meet:

==============================================  =============================
Case                                            Outcome
==============================================  =============================
write to a free or writing slot                 row stored
write to a slot that is counted or not yet      write dropped, write error
released                                        for slice N
count word for a free or writing slot           slot counted
count word for a counted or unreleased slot     word dropped, count error
lane count above 8                              taken as 8, count error; the
                                                other lanes are used
write and count word for one slot in one cycle  row stored, then counted
rewrite of one row before the count word        the last write is kept
slot tag of `S` or above (only when `S` is not  dropped, write or count
a power of two)                                 error
==============================================  =============================

A slot is released exactly once per wave, one cycle after the top retires it
at the earliest, and never while the top holds its token. Releases of one
core leave one per cycle. A reset of the core domain frees every slot without
release pulses.

Order port
----------

=====================  =====  ================================================
Port                   Dir    Description
=====================  =====  ================================================
`ord_valid`            in     an order token is offered
`ord_ready`            out    the queue has room and the core domain is out
                              of reset. A refused token (a duplicate, or a
                              slot tag of `S` or above) counts against the
                              room for the two cycles after it is accepted.
`ord_slice[2:0]`       in     slice (core) of the wave
`ord_slot[SW-1:0]`     in     slot of the wave
=====================  =====  ================================================

The queue holds 8 x `S` tokens. The token may arrive before or after the
wave's rows and count word. A token for a `{slice, slot}` that already has a
token in the queue is accepted and dropped, and sets the order error. A token
whose slot tag is `S` or above is handled alike. The token of a slot's next
wave may come as soon as the previous wave's token has left the queue, before
the slot's release.

Output port
-----------

=====================  =====  ================================================
Port                   Dir    Description
=====================  =====  ================================================
`out_valid`            out    a row is offered
`out_ready`            in     the primitive assembler takes it
`out_data[127:0]`      out    attribute row
`out_lane[4:0]`        out    lane that wrote the row
`out_last`             out    last row of its wave
`out_vertex[31:0]`     out    vertex base of the wave plus the row's index
=====================  =====  ================================================

Rows of non-empty waves leave in token order, each wave's rows lane by lane
and row by row. While `out_valid` is low the other outputs carry no row, and
`out_last` is low from the end of a core reset until the first row. Empty
waves produce nothing. With `out_ready` high, a counted non-empty wave that is
next in order, whose count word arrived at least 12 cycles earlier and whose
token and the count words of the empty waves before it arrived at least 13
cycles earlier, leaves its first row in the cycle after the previous wave's
last row. A count word accepted at edge 0 for the wave at the head of the
queue puts its first row on `out_` by edge 12. A token accepted at edge 0 for
a counted wave, with no other token queued, puts its first row on `out_` by
edge 13.

AXI4-Lite port
--------------

The slave has the AW, W, B, AR and R channels with 12-bit addresses and 32-bit
data, in the `s_axi_aclk` domain: `s_axi_awvalid`, `s_axi_awready`,
`s_axi_awaddr[11:0]`, `s_axi_wvalid`, `s_axi_wready`, `s_axi_wdata[31:0]`,
`s_axi_wstrb[3:0]`, `s_axi_bvalid`, `s_axi_bready`, `s_axi_bresp[1:0]`,
`s_axi_arvalid`, `s_axi_arready`, `s_axi_araddr[11:0]`, `s_axi_rvalid`,
`s_axi_rready`, `s_axi_rdata[31:0]` and `s_axi_rresp[1:0]`.

* AW and W are accepted in the same cycle: `s_axi_awready` and
  `s_axi_wready` rise only while both valids are high and no write response
  is waiting.
* The write has taken effect in the core before `s_axi_bvalid` rises, unless
  the core domain is in reset. The table below gives that outcome. The
  response is always OKAY.
* `s_axi_arready` rises only while no read response is waiting. The response
  is always OKAY, and an unmapped address reads zero.
* A write to an unmapped or read-only address is accepted and ignored. An
  address whose two low bits are not zero is unmapped.
* Bytes whose strobe is low are left as they are.
* A read and a write of the same register that overlap in time may return
  the old or the new value; a read accepted after the write's response
  returns the new value.

Registers
~~~~~~~~~

===========  ===============  ======  ======  ================================
Offset       Name             Access  Reset   Content
===========  ===============  ======  ======  ================================
0x000        `ID`             RO      0x4753  bits 31:16 0x4753, bits 7:0
                                      0008    `WAVE_SLOTS`
0x004        `CTRL`           RW      0x1     bit 0 `DRAIN_EN`: when low, no
                                              new pull or skip is issued; rows
                                              already pulled still leave. When
                                              it is set again, pulls resume by
                                              the third `clk` edge after
                                              `s_axi_bvalid` rises. Bits 31:1
                                              read zero and ignore writes.
0x008        `VERTEX_BASE`    RW      0x0     read: the current vertex base;
                                              write: the base of the next wave
0x00C        `STATUS`         RO      0x100   bits 6:0 tokens in the queue;
                                              bit 8 idle: no token queued and
                                              no pulled row that has not yet
                                              left on `out_`
0x010        `ERR`            W1C     0x0     bits 7:0 write error of slice
                                              N, bits 15:8 count error of
                                              slice N, bit 16 order error
0x014        `ROWS_OUT`       RO      0x0     rows transferred on `out_`,
                                              modulo 2^32
0x018        `WAVES_OUT`      RO      0x0     last rows transferred on
                                              `out_`, modulo 2^32
===========  ===============  ======  ======  ================================

`CTRL` reads the core's copy of the control fields. `VERTEX_BASE`, `STATUS`,
`ERR` and the counters live in the core domain. `ERR` and the counters read
their value at the AXI edge that accepts the read, and `VERTEX_BASE` and
`STATUS` the value of one core cycle before it. An error event sets its `ERR`
bit within four core cycles. The outcome of each case where requests meet:

==================================================  ==========================
Case                                                Outcome
==================================================  ==========================
`ERR` bit cleared in the cycle that a new error     the bit stays set
sets it
`VERTEX_BASE` written in the cycle that a last row  the written value is the
updates it                                          next wave's base; the
                                                    finished wave's total is
                                                    not added
counter read while it counts                        the value at the accepting
                                                    AXI edge
error events on any core cycle, odd or even         each one is seen
`CTRL` written while the core domain is in reset    taken when the core leaves
                                                    reset
`VERTEX_BASE` written while the core domain is in   lost; the base is zero
reset                                               after the reset. A write
                                                    accepted after `rst_n`
                                                    rises and before the core
                                                    readies rise may be lost
                                                    or taken.
AXI reset alone                                     the core keeps `CTRL` and
                                                    `VERTEX_BASE`; no write
                                                    is made or replayed; the
                                                    AXI side's copy of `CTRL`
                                                    returns to 0x1
core reset alone                                    counters, `ERR` and the
                                                    base clear; the core
                                                    reloads `CTRL` from the
                                                    AXI side's copy, which
                                                    holds the last `DRAIN_EN`
                                                    written since the last AXI
                                                    reset, or 0x1
==================================================  ==========================

Test ports
----------

======================  =====  ===============================================
Port                    Dir    Description
======================  =====  ===============================================
`scan_en`               in     shift enable; low in functional mode
`scan_in[17:0]`         in     chain inputs: chains 2N and 2N + 1 in slice N,
                               16 and 17 in the top
`scan_out[17:0]`        out    chain outputs
======================  =====  ===============================================

Slice ports
-----------

`gsob_slice` has the core ports without the core number (`wr_`, `cnt_`,
`rel_`) and these, all in the `clk` domain. `rst` is synchronous and active
high. `KW` is `$clog2(WAVE_SLOTS + 1)`.

======================  =====  ===============================================
Port                    Dir    Description
======================  =====  ===============================================
`clk`                   in     core clock
`rst`                   in     reset, from a register in the top
`ord_valid`             in     push `ord_slot` to the end of this slice's order
`ord_slot[SW-1:0]`      in     slot, on a bus shared by all slices
`wave_valid`            out    one-cycle report
`wave_skips[KW-1:0]`    out    counted empty waves at the front of the order
`wave_rows[8:0]`        out    total of the wave after them, or zero
`drn_pull`              in     pop one row onto `drn_`
`drn_skip[KW-1:0]`      in     retire this many empty waves
`drn_valid`             out    a row, for one cycle after its pull
`drn_data[127:0]`       out    the row
`drn_lane[4:0]`         out    its lane
`drn_index[8:0]`        out    its index in the wave
`drn_last`              out    last row of the wave
`err_write`             out    one-cycle pulse: a write was dropped
`err_count`             out    one-cycle pulse: a count word was dropped or
                               a count was above 8
`scan_en`               in     shift enable
`scan_in[1:0]`          in     chain inputs
`scan_out[1:0]`         out    chain outputs
======================  =====  ===============================================

A pull sampled at edge e puts its row on `drn_` from edge e to edge e + 1,
with `drn_valid` high for that cycle only. Between pulls, `drn_data`,
`drn_lane`, `drn_index` and `drn_last` keep the last row pulled, and after
`rst` the last three are zero.
The timing that the top relies on is in the specification under the slice's
pipeline.
