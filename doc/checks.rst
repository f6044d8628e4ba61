Function-level checks
=====================

Three short simulations check what the sign-off command does not trace. The
scan shift check flushes a pattern through every scan chain of the placed
netlists. The four-state check runs the top RTL from unknown state through
both resets and looks for unknown control outputs. The random-state check
resets the synthesized slice netlist from a random state and then runs one
wave through it. All three run in the simulator named in the tool layer, and
each takes a few seconds.

Running the checks
------------------

You run each check with one make target. Its script reports each step as it
goes, ends with a line that holds PASS or FAILED, and exits with a non-zero
status on any failure. A missing netlist, chain list, cell model or source
file, a simulator that does not start or ends early, a time-out and a bench
that gives no verdict are all failures.

=============================  ================================================
Target                         What it runs
=============================  ================================================
``make scan-shift``            ``scan-shift-slice`` and ``scan-shift-top``
``make scan-shift-slice``      every chain of the placed slice netlist
``make scan-shift-top``        every chain of the placed top netlist
``make four-state``            the top RTL from unknown state
``make gatesim-slice-random``  the synthesized slice netlist from 16 random
                               start states
``make checks-selftest``       the three self-tests below
=============================  ================================================

The scan targets depend on the placed databases and the random-state target
on the synthesized slice netlist, so make first brings these up to date. You
can point a check at another netlist with ``SCAN_SLICE_NETLIST``,
``SCAN_TOP_NETLIST`` or ``GATESIM_NETLIST``, and change the seeds with
``GATESIM_SEEDS``. The simulator uses at most ``CHECKS_THREADS`` threads (4
by default). Logs, stimulus and responses are written below
``build/checks``.

The kit provides behavioural models of its RVT cells only. The make rule
behind the netlist checks therefore copies them into ``build/checks/cells``
under the LVT and SLVT names, and nothing of the kit is copied into the
repository. The SRAM is simulated with the model in ``sim/``. Before a
netlist is simulated, its script checks that each master in it has a
model.

Scan shift
----------

The bench holds ``scan_en`` high and clocks the design at the shift period of
10 ns. It drives a random bit into every scan input on each cycle and records
every scan output, for the length of the longest chain plus 256 cycles. The
script then finds, for each chain, the number of stages after which its
output repeats its own input. Because every SDFH stage has only a QN output,
an output after N stages is its input inverted N times. A chain passes when
the output follows its input at the listed length, inverted at each stage, in
all cycles after the chain is flushed. At the end, ``scan_en`` falls and all
scan outputs must be low, which shows that both ends of each chain are
gated.

The script also holds the chain list to the netlist. Each flop on a list must
be a scan flop of the netlist, each scan flop of the netlist must be on one
chain and not on two, and the stated length of a chain must equal the number
of flops listed under it.

The slices are macros in the top netlist, so the top bench replaces each one
with a stand-in that has the slice's ports. Chain i of the stand-in for slice
N has 2N + i + 1 inverting stages, and top chain 2N + i must show that
length. This proves that top ``scan_in[2N+1:2N]`` reaches slice N's
``scan_in`` in order and that its ``scan_out`` reaches top
``scan_out[2N+1:2N]``. A swap between slices or between the two chains of one
slice changes the length or the input that an output follows. The two top
chains (``scan_in[16]`` and ``scan_in[17]``) are checked at their listed
lengths like the slice's chains.

A failing chain is reported with one of these reasons:

=====================  ========================================================
Reason                 Meaning
=====================  ========================================================
``length``             the output follows its own input, at another length
``polarity``           the output follows its own input, but some stage does
                       not invert
``wiring``             the output follows another scan input
``unknown``            the output stays unknown after the chain is flushed
``output``             the output follows no scan input at any delay
``gating``             a scan output is not low with ``scan_en`` low
``chain list``         the list does not match the netlist's scan flops
=====================  ========================================================

The check does not cover capture mode, the shift timing (the netlist runs
without its cells' delays) or the slice chains inside a real slice at the top
level. Those chains are covered by the slice run together with the top's
wiring. The order of the flops within a chain is not compared with the list,
only their number.

Four-state reset
----------------

The bench starts the top RTL with all registers unknown. Both resets are
asserted from time zero and released at 20.3 ns (core) and 23.7 ns (AXI),
away from the clock edges. All inputs are held at known values except the
data inputs (``coreN_wr_data``, ``coreN_cnt_data`` and ``s_axi_wdata``), which
stay unknown whenever no transfer carries them. After the release the bench
idles for 300 cycles and then makes a few transfers:

* reads ``ID`` and writes ``CTRL`` and ``VERTEX_BASE``,
* sends a wave of three rows from core 2 and an empty wave from core 6,
* reads ``ROWS_OUT``, ``WAVES_OUT`` and ``STATUS``.

From the AXI release on, these outputs are checked at every rising and
falling ``clk`` edge, and any unknown or floating bit fails the check:

* ``coreN_wr_ready``, ``coreN_cnt_ready``, ``coreN_rel_valid`` and
  ``coreN_rel_slot`` of the eight cores,
* ``ord_ready``, ``out_valid`` and ``out_last``,
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
  ``s_axi_arready``, ``s_axi_rvalid`` and ``s_axi_rresp``.

``s_axi_rdata`` must also be known at each read response. The bench checks
that the wave leaves on ``out_`` with its data, lanes, last flag and vertex
numbers, that each wave releases its slot once, and that the registers read
back as the interface specifies. Each unknown output is reported at its first
five edges and counted at the end.

The check covers the RTL only, with the simulator's own treatment of unknown
values in ``if`` and ``case`` statements. It runs one reset sequence, so a
reset of one domain alone and a reset in mid-traffic are left to the
testbench runs. ``out_data``, ``out_lane`` and ``out_vertex`` are data and are
not checked for unknown values.

Random-state slice reset
------------------------

The bench runs the synthesized slice netlist (``build/slice/synth``) with
all variables of ``gsob_slice`` started from random two-state values, once
for each seed. It holds ``rst`` high with no request for 10 cycles, the
shortest reset that the top gives a slice. That is the hold of 8 cycles after
the core reset ends and the 2 edges for which the core reset synchronizer
stays asserted after even a short reset pulse. The script reads the hold from
``rtl/top_clock_reset.sv``.

The check passes for a seed when all of these hold:

* the outputs show a random start before the first edge, with no unknown bit
  and neither all bits low nor all high,
* one cycle after the reset ends, the outputs have their reset values
  (``wr_ready`` and ``cnt_ready`` high, the others low, except ``drn_data``,
  which has no reset),
* for 40 idle cycles the outputs keep these values, so ``rel_valid``,
  ``wave_valid``, ``drn_valid``, ``err_write`` and ``err_count`` stay low,
* a wave of four rows in slot 5 (lane 0 rows 0 and 1, lane 2 row 0, lane 31
  row 0), written after its token and before its count word, is reported once
  with no skips and 4 rows,
* the rows come out on ``drn_`` in order with the right data, lane, index and
  last flag, one cycle after each pull,
* slot 5 is released once and only once, and the slice is idle again,
* no error pulse appears at any time after the reset.

This is the check of a root clock gate that could stay shut through reset
when the state behind it happens to look idle. If the gate stayed shut, the
outputs would keep their random start values, as the self-test case below
shows.

The check runs the synthesized netlist without delays, so it covers neither
the placed netlist nor a start in which flops settle to unknown values. The
wave uses one slot, and no other slot or empty wave is exercised.

Self-tests
----------

Each check has a self-test target (``scan-shift-selftest``,
``four-state-selftest`` and ``gatesim-slice-random-selftest``) that runs it on
the design and on bad inputs from ``tests/cases``. The self-test passes only
when the check fails on each bad case for the reason that the case names, and
does not fail for that reason on the design. A case edits a copy of the
netlist or of one RTL file, or leaves out an input.

================================  ============  ==============================
Case                              Check         Expected failure
================================  ============  ==============================
``scan_unstitched_chain``         scan shift    ``chain 1 length``
``scan_swapped_slice_inputs``     scan shift    ``slice 1 chain 0 wiring``
``scan_missing_chains``           scan shift    ``missing input``
``four_state_unreset_release``    four-state    ``unknown core0_rel_valid``
``four_state_missing_model``      four-state    ``missing input``
``gatesim_shut_root_gate``        random state  ``reset_value``
``gatesim_missing_models``        random state  ``missing cell models``
================================  ============  ==============================

Results on the design
---------------------

When the checks were added, ``scan-shift`` and ``gatesim-slice-random``
passed and ``four-state`` failed. ``out_last`` is unknown at every edge from
the end of reset until the first row leaves. The output stage loads it from
the east merge stage's last flag in each cycle that it can take a row, and
that flag has no reset. The check is left failing until the design or the
specification settles whether ``out_last`` must be known while ``out_valid``
is low.
