route-1: first clock trees and routes of both levels
====================================================

The slice was carried through its clock tree, global and detailed routing,
fill and GDS, and then the top on the routed slice's views, from the RTL of
17979ec.

Slice, figures after each step (setup at SS, hold at FF, ps):

=========================  ===============  ============  ============
Step                       WNS / TNS        Hold          Slew misses
=========================  ===============  ============  ============
clock tree, after repair   -50.5 / -491     +2.9          85
global route, repaired     -13.3 / -36      +5.7          199
detailed route, extracted  +3.9 / 0         +9.9          281
=========================  ===============  ============  ============

No overflow, no router violation. Insertion 258 ps at SS, skew 50 ps, the
least trunk net 95.2% on M5 and M6. Sign-off's `slack` and `clocks` passed;
`electrical` failed:

::

    fail slew/func/SS: 239 pins over; worst hold21001/A 0.2087 ns (at most 0.08)

The pins over the limit lay under the 278 north pins, where about 1,000 port
and input hold buffers had been legalized into the rows that the outer
fence also held, and their nets detoured (a buffer 8 um from its load got
114 um of wire). The outer band reached 145% of its capacity at global route.

The top, on those views: setup +10.0 ps at SS and hold +8.3 ps at FF after
detailed routing, no overflow, no router violation, the least trunk net
97.9% on M6 and M7, the slice clock pins at 254.6 ps.

The fix that followed moves the slice's outer fence 4.32 um back from the
core edge and allows the kit's delay cells in hold repair (route-2).
