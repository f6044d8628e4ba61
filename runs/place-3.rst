place-3: placement after the report moved to edge 2
===================================================

Both levels were synthesized and placed from a clean checkout of 303feca, as
CI runs them, with `make ci` followed by `make place-top`. The slice now
reports at edge 2, the top captures each report in a plain register, the
chain ends are gated with `scan_en`, and the SRAM address registers are
guided into their pair channels.

======================  ===========  ===========
Figure                  Slice        Top
======================  ===========  ===========
synthesized cells       10,791       19,314
die (um)                153.8 x      757.3 x
                        185.5        387.2
WNS, SS, func           0 (+21.1)    0 (+30.1)
TNS                     0            0
placed instances        20,021       34,457
taps                    4,314        16,538
utilization             51.93%       80.74%
SLVT share              9.0%         7.6%
flops behind a gate     100.0%       91.9%
======================  ===========  ===========

Before the report moved, the same flow on the same slice placed the top at
-158.8 ps, with the slices' report pins to the top's stop registers the worst
paths (-151 to -159 ps). The slice's worst path is now `drn_skip` to the
slot states (+21.1 ps), the top's the drain select's head position to its
skip port register.

The whole design holds 194,625 placed instances without taps and 245,675
with them. The same CI run passed every step in 11.5 minutes: the slice's
mutants are open at 25 of 30 (listed in the pending file), the top's pass.
