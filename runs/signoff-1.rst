signoff-1: first whole sign-off runs of both levels
===================================================

The slice and then the top, from the layouts of route-2 (the scripts of
0bfb3f0, rebuilt from the routed slice), with the configurations of 5276ef5.
The measurement scripts of 7e900c5 ran on a copy of the same layouts.

Slice
-----

Every check that applies passed except `record`, which has no recorded
figures yet (the run was made without `--record`). 13.5 minutes.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL gsob_slice (not signed off): 27 passed; failed: record

=====================================  ================
Figure                                 Value
=====================================  ================
setup slack, func, SS                  +3.374 ps
hold slack, func, FF                   +9.943 ps
clock latency / skew / port skew       254.9 / 39.8 /
                                       26.2 ps
clock slew                             23.0 ps
IR drop                                0.45% (3.1 mV)
power on the workload                  52.2 mW, 49.7 of
                                       it the SRAMs'
placed cells / utilization             24,378 / 53.08%
router violations / DRC                0 / 0
lines, branches, mutants (all,         100%, 100%,
control)                               86.7%, 90.0%
=====================================  ================

The setup margin belongs to the root clock gate's enable, from `ord_valid`
and `drn_pull`: the gate's clock comes about 230 ps ahead of the mean
arrival that the 550 ps input budget counts from.

Top
---

The top's run had reached these checks when the session's time ran out; the
rest (structure, equivalence, RTL, crossings, grid, routing, power, IR,
macros, clocks, constraints, levels) had not finished and are not judged.

::

    PASS lock, size, design, coverage, bench, mutants, placement, corners
    FAIL gatesim      0 of 13: slice_order.sv:226: skip retires a non-empty wave
    FAIL lvs          gds/cells: gsob_slice is not drawn as in its library
    FAIL parasitics   32 of 41032 loaded nets have no or partial parasitics:
                      clk_channel0 to 3, clk_column0 and 27 more
    FAIL electrical   slew/func/SS: 21 pins over; worst 0.1129 ns;
                      port_buffers: 1883 ports meet logic with no buffer
    FAIL slack        setup/func/SS: -0.077085 ns, u_axi_regs.toggle_q to
                      u_vertex_offset.base_q[29]; hold/func/FF: -0.011635 ns,
                      u_axi_regs.err_q[5] to u_axi_regs.rdata_q[0]/SI
    FAIL drc          gds/cells as for lvs; M1.A.1 10577, M2.A.1 11255,
                      M5.W.5 16258 and eight more rules, inside the slices

Causes, as far as they are known:

* Gate-level runs: the runs start every register at random. The slices'
  reset registers in the top are plain flops, so until the first clock edge
  has set them a slice runs from its random state with random skips from the
  top, and the slice's own assertion fires at that edge. The fix is to set
  those registers from the core reset synchronizer's output as soon as it
  asserts.
* GDS: the slice cell in the top's GDS differs from the slice's own GDS, and
  the DRC markers lie inside the slices' outlines, so the merge of the routed
  slice into the top is the first suspect.
* Parasitics: the unextracted nets are the trunk and tap nets that the
  clock stage routes wide.
* Port buffers: the core data ports run straight to the slices' pins, with no
  row between the die edge and the slices for a buffer.
* Slack: the setup miss crosses the whole channel from the AXI registers in
  the west to the vertex offset in the east; the flow's own timer read the
  routed top as met, and its clock network delays run 120 to 150 ps later
  than OpenSTA's on the same parasitics.

Project's scripts
-----------------

==================  ===================================  ======  =======
Script              Figure                               Limit   Verdict
==================  ===================================  ======  =======
flat-timing         setup -92.5 ps (func SS,             >= 0    fail
                    `u_axi_regs.toggle_q` to `err_q`),
                    hold -14.7 ps (func FF, SI pins)
clock-skew          clk 390 ps, skew 56 ps, port gap     600 /   pass
                    16 ps; s_axi_aclk 461, 73, 41 ps     100 /
                                                         50
trunk-share         slice 99.8%, top 0% (the             >= 90%  fail
                    tap-to-slice nets on M2 and M3)
idle-power          4.71 mW against 36.94 mW, 12.7%      <= 15%  pass
targets             gated 100 / 91.9%, SLVT 9.8 /        see     pass
                    17.8%, utilization 53.08%,           README
                    channels 11.664 / 11.880 um
==================  ===================================  ======  =======

The timers disagree on the top: on the same parasitics the layout tool's
clock network delays came 120 to 150 ps later than OpenSTA's, so the flow's
figures for the top (setup met, hold -16.2 ps) and the flat figures above
are not the same measurement.
