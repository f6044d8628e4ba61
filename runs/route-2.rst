route-2: the slice's outer band cleared, and the top on it
==========================================================

From 3800765 and 0bfb3f0: the slice's outer fence stands 4.32 um back from
the core edge, hold repair may use the kit's delay cells, and an ECO stage
follows detailed routing.

==========================  ===========  ===========  ===========
Figure                      route-1      route-2      Limit
==========================  ===========  ===========  ===========
slice setup, SS (sign-off)  +3.4 ps      +3.37 ps     >= 0
slice hold, FF (sign-off)   +8.7 ps      +9.94 ps     >= 0
slice pins over 80 ps, SS   239          0            0
slice hold buffers          1,829        1,428
slice router violations     0            0            0
slice least trunk share     95.2%        99.8%        >= 90%
==========================  ===========  ===========  ===========

Sign-off's `slack`, `electrical`, `clocks` and `routing` checks pass on the
slice, and the equivalence check proves its routed netlist equal to the RTL.

The top, routed on the new slice's views, meets setup at SS but misses hold
at FF in the flow's own report by 16.2 ps, on the eight paths from
`coreN_wr_valid` into slice N:

::

    Startpoint: core2_wr_valid (input port clocked by clk)
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
                                 -16.2   slack (VIOLATED)

These inputs run straight from the port to the slice's pin, with no row in
between where the top could place a hold buffer, and the new views ask for
more hold time there. Asking the slice to hold its core inputs 30 ps early
(an input minimum delay of -30 ps) put hold buffers on `wr_valid`, whose
setup path into the root clock gate has only 3.4 ps to spare, and the
slice's global route then missed setup by 33.6 ps; that constraint was taken
back. A rerun of the top's clock tree and global route stopped at its global-route
gate on hold (setup -45.4 ps, hold -11.8 ps) where the first run had passed
it. The rerun did not start from the same inputs. The first run had
synthesized the top for the slice's earlier placed view, which the same run
then rewrote, and the rerun synthesized the top again for the new view
(18,500 cells against 18,698). The top's synthesis now waits for the view.
Repeated from equal inputs at 4 threads, the top's synthesis, placement,
clock tree and global route gave identical databases.

The fix that follows is in the slice: capture the core request ports on the
ungated clock, so that the root gate's enable comes from a register and the
inputs' hold and setup no longer share one path.
