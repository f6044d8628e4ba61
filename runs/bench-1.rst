bench-1: first testbench run on the committed RTL
=================================================

The twelve runs of the top testbench on the RTL of 297f889, in Verilator
through the sign-off's bench check.

=============================  ========  ===================================
Run                            Result    Note
=============================  ========  ===================================
workload                       pass      `stream_idle_cycles` 0,
                                         `count_to_row_cycles` 11
random, seeds 1 to 4           pass
core_reset, seeds 1 and 2      pass
axi_reset                      pass
empty                          fail      idle cycle on `out_` while wave
                                         {0,4} is next
single                         fail      6 idle cycles
errors                         pass
directed                       pass
=============================  ========  ===================================

In `single`, one-row waves back to back inside one slice lose no cycle in
columns 0 and 1, one in column 2 and two in column 3, always before the sixth
wave. In `empty`, a run of empty waves in one slice was reported only after
the top's head had reached it. Both come from the slice's schedule, which
held the list being drained and one more: the slice reported the next wave
only when a list freed, and pulls reach a column c slice c cycles late, so
the reports came too late. A run of empty waves that waited for its
non-empty partner waited with it.

The fix that followed makes the schedule deep enough for the column delay
and reports a run of empty waves alone when its partner cannot enter the
pipeline in the same cycle.
