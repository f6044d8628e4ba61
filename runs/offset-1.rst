offset-1: the clock pin offset allowance and the late insertion delay
=====================================================================

These runs rebuilt the top on the present RTL from the routed slice of the
same tree, at 8 threads. The baseline is the tree of release 1.2 with the
clock-skew script already reading late arrivals. Run 1 carried every change
below. Runs 2 and 3 took the top's netlist from synthesis with the
constraints of release 1.2, because the netlist synthesized with the
allowance did not route (see Open). The layout stages of runs 2 and 3 read
the constraints with the allowance.

Cause
-----

The constraints gave the offset between the `clk` and `s_axi_aclk` pins no
allowance of its own, and the top's two scan chains changed clock 54 times
with no lock-up latch. Read at the late arrival with the grade's derates,
which is about 9% above the midway arrival here, both clocks passed the
600 ps insertion limit on the baseline layout:

::

    clock-skew: clk: ... late arrivals from 562.0 ps at u_merge2.data_q[68]$_DFFE_PP_/CLK to 615.5 ps at u_out_stage.fifo_vertex_q[149]$_DFFE_PP_/CLK
    clock-skew: FAIL insertion delay of s_axi_aclk: 611.3 ps (at most 600 ps)

The slices' own registers reached 612.3 ps, so the top's trunk had to come
earlier. Its stages are nearly all buffer delay (about 34 ps each at SS),
and the 338 um from the entry to the root held three repeaters. The top's
east column registers were the latest of `clk` after that, because the
balancing rounded its delays to the nearest buffer.

Fix
---

* Every path between the two clocks carries 50 ps more uncertainty on setup
  and hold in both directions, in both modes.
* A lock-up latch (``DLLx1``) stands on every link of a top chain that
  changes clock (61 on this netlist).
* The trunk's repeaters stand up to 115 um apart, one stage fewer from the
  entry to the root.
* The top's balancing counts its delays in whole buffers short of the target.

Results
-------

Insertion delay and skew are the clock-skew script's, at SS with the grade.
Slack is sign-off's (``--only slack,clocks,electrical``) on run 3.

==============================  ==============  ==============  ==============
Figure                          baseline        run 2           run 3
==============================  ==============  ==============  ==============
clk insertion (late)            615.5 ps        606.3 ps        595.3 ps
clk latest midway               566.5 ps        558.0 ps        546.7 ps
clk skew (late)                 53.5 ps         54.5 ps         44.4 ps
clk port register gap           19.9 ps         17.6 ps         16.3 ps
s_axi_aclk insertion (late)     611.3 ps        589.0 ps        567.2 ps
s_axi_aclk skew (late)          68.7 ps         63.3 ps         61.6 ps
s_axi_aclk port register gap    35.1 ps         34.1 ps         33.2 ps
Setup at SS, func               \-              \-              +7.9 ps
Hold at FF, func and shift      \-              \-              +10.3 ps
==============================  ==============  ==============  ==============

The worst setup path of run 3 crosses the domains, from
`u_vertex_offset.write_strobe_q[3]` (`s_axi_aclk`) to
`u_vertex_offset.pending_q[29]` (`clk`). Slack and electrical passed in
both modes at both corners. The scan shift check passed on the placed
netlist of runs 2 and 3 (18 chains, chains 16 and 17 after 2,099 inverting
stages).

Open
----

* Synthesis with the allowance gave a netlist of 19,014 cells, against
  18,961 without it. Its placement routed globally with 137% of capacity at
  the east mouth of the centre channel (676.0, 189.2 um), and the global
  route stage stopped (GRT-0116). Routed with overflow allowed as a trial,
  14 overflows were left after the repair, with setup at -70.9 ps. The top
  must be synthesized and routed again from the merged tree.
* `clk` has 4.7 ps left under the 600 ps limit, at a slice register. The
  top's registers now arrive about 10 ps before the slices' midway, where
  the clock stage aims them 20 ps after.
* The `clocks` check had not finished when this record was written, and no
  other sign-off check was run.
