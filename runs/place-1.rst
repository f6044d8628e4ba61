place-1: first placement of both levels
=======================================

The first netlists of both levels were placed with the first floorplans,
before the RTL was committed (the netlists of that day's first synthesis).

======================  ===========  ===========
Figure                  Slice        Top
======================  ===========  ===========
WNS, SS, func           -18.4 ps     -137.8 ps
TNS                     -172 ps      -11.1 ns
Placed instances        26,488       31,144
Taps                    4,630        15,846
Utilization             51.8%        84.7%
======================  ===========  ===========

The global-placement check failed with 4,452 unconstrained endpoints: the
test enables of the swapped scan flops, because the func constraints held
`scan_en` by case analysis and gave it no input delay while the flow freed
it. The func constraints now budget `scan_en`.

The top's worst paths were `rst_n` to the gated ready outputs across the die
(-138 ps against a 1.0 ns bound less the 400 ps output delay), the reports of
slices 0 and 4 into the wave status in the east column (-115 ps) and
`ord_valid` to slice 4 (-118 ps). The core reset's bound became 1.5 ns, which
the interface now states.

A scratch global route of the top overflowed by 1,993 tracks, in the centre
channel between x = 400 and 700 um.

The slices sit 2.16 um inside the die edge, because the top gates the
core-facing ready and release outputs with its reset, and a slice flush with
the edge leaves no room to route from its pin to the port above it.
