place-2: placement after the first RTL fixes
============================================

Both levels were placed again from the RTL as committed in 297f889, with scan
chains stitched by location and every clock gate's test enable on `scan_en`.

======================  ===========  ===========
Figure                  Slice        Top
======================  ===========  ===========
WNS, SS, func           0 (+20.3)    -276.3 ps
TNS                     0            -51.2 ns
Placed instances        27,702       32,877
Taps                    4,630        16,557
Utilization             52.01%       82.01%
SLVT share              6.8%         19.9%
Flops behind a gate     99.9%        96.0%
======================  ===========  ===========

The top's scratch global route overflowed by 296 tracks, all at x = 698 to
709 um, where the centre channel meets the east column: 664 nets crossed
there against about 670 free M2, M4 and M6 tracks, half of them the east
units' own logic spilled into the channel. Widening the east column from 53
to 79.5 um cut the overflow to one track and the die grew to 788.0 x 387.2
um.

The top's worst paths, with their causes:

==========================================================  ========  ========
Path                                                        Slack     Cause
==========================================================  ========  ========
`u_slice0/wave_skips` to `u_wave_status` stop registers     -250.8    report
                                                                      logic
                                                                      after
                                                                      710 um
`u_drain_select.head_slice_q` to `head_room_q`              -86       logic
                                                                      depth
`pull_q` and `skip_q` to `u_slice0` and `u_slice4`          -31..-68  wire
slice 7 `scan_out` to the west edge in func                 -276      scan
                                                                      port
==========================================================  ========  ========

The fixes that followed: the slice reports one edge earlier and the top
captures the report in a plain register; the drain select is restructured;
far slices get their own copies of the pull, skip and order registers; the
chain ends are gated with `scan_en`, so that func mode has no scan path.
