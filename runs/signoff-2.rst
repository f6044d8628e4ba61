signoff-2: the slice recorded, and the top's first whole run to its verdict
===========================================================================

The slice was signed off from the layout of signoff-1 with `--record`, and
the top ran whole for the first time to its last check, on a layout rebuilt
from the scripts of f63c6c9 (clock net names, port buffers, the gate feeds
on the trunk layers and the new GDS merge) with the top RTL of d2c31b4 (the
slices' reset registers set at once by the core reset). The top's run read
its detailed-route stage; the ECO stage came after it.

Slice
-----

::

    PASS  slack        36 of 36 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS gsob_slice: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults

The first of the two runs wrote `runs/signoff.csv` and failed only on the
pending row for `record`, which its own writing answered. The second, 13.1
minutes, compared its figures with that record and passed every check. Its
figures are those of signoff-1: setup +3.374 ps at SS, hold +9.943 ps at FF,
IR drop 0.45%, no DRC marker.

Top
---

127 minutes, of which the per-port audit of the constraints took about 70,
one mode after the other on one core.

::

    FAIL  structure    constant_output: s_axi_bresp[0..1], s_axi_rresp[0..1]
    FAIL  crossings    unlisted/func: rst_n and s_axi_aresetn into their
                       synchronizers, u_slice*.scan_out to scan_out
    FAIL  constrained  endpoints/func, endpoints/shift: scan_out[0] to [15]
    OPEN  slack        setup/func/SS: -0.042077 ns, s_axi_araddr[9] to
                       u_axi_regs.rdata_q[16], 25 endpoints;
                       hold/func/FF: -0.004183 ns, core1_wr_valid to
                       u_slice1/wr_valid, 10 endpoints
    OPEN  electrical   slew/func/SS: 1 pin over, skip_port_q[0]/SE 95.3 ps
    OPEN  drc          V0.M1.AUX.3: 3 markers, at one place in three slices
    FAIL  ir           drop/VDD 2.2169 % (at most 2), drop/VSS 2.1107 %
    ERROR record       runs/signoff.csv has no row for gsob_top
    SIGNOFF FAIL gsob_top (not signed off): 18 passed; failed: gatesim,
                 structure, crossings, ir, lvs, parasitics, constrained,
                 levels, record; open: drc, slack, electrical

gatesim, lvs, parasitics and levels failed only on pending rows whose items
now pass: every gate-level run passes from a random start, the slice cell in
the top's GDS is drawn as in the slice's own, every net has parasitics, and
the slice's last run passed. The fixes of signoff-1 held.

=================================  =================  =================
Figure                             signoff-1          signoff-2
=================================  =================  =================
setup, func, SS                    -77.1 ps           -42.1 ps
hold, func, FF                     -11.6 ps           -4.2 ps
gate-level runs passing            0 of 13            13 of 13
nets without parasitics            32                 0
pins over the slew limit, SS       21                 1
ports with no buffer               1,883              0
DRC markers outside stock rules    over 46,000        3
IR drop, VDD                       not reached        2.22%
=================================  =================  =================

Causes and fixes
----------------

* The constant AXI responses are the interface's: they are now listed under
  `[[allow]]`. The resets enter two-flop synchronizers and are now listed
  with the reset scheme.
* The slices' timing views were written with `scan_en` held low, so they had
  no arc to the slices' scan outputs, which the top then left unconstrained
  in both modes and the crossing search took for asynchronous inputs. The
  views now keep the scan arcs.
* The setup miss runs from the AXI read address across the die to the read
  multiplexer, through about twenty buffers, against the 0.9 ns input
  budget of the 2 ns AXI clock. The flow's own timer read it as met. It is
  not fixed yet.
* The hold miss is the shader core ports' window into the slices, closed by
  the slice's root clock gate (route-2). The slice now captures those ports
  on the free-running clock (5004999).
* The slew miss is the scan enable's tree, which the new ECO stage repairs.
* The DRC markers are a V0 under an M1 wire of the router's inside one
  OAI21x1 of the slice, found in three of the eight copies that the sampled
  windows reached; the slice has since been routed again.
* The IR drop comes from the top's grid between its M9 pins and the slices'
  M6 pins. Wider or denser M7 straps over the slices are the next change.
