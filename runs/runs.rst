Runs
====

Each row is one run that decided something, with a record of its own in this
folder. Slack is at SS in `func` with the grade applied, hold at FF, and the
area is the die's. A dash means that the stage was not reached or the figure
not taken.

`signoff.csv` is written by the sign-off command (`signoff run ... --record`)
and compared by its `record` check; it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `place-1 <place-1.rst>`_
     - slice
     - placement
     - -18.4
     - -172
     - \-
     - \-
     - \-
     - 30,130 die
   * - `place-1 <place-1.rst>`_
     - top
     - placement
     - -137.8
     - -11,100
     - \-
     - 1,993 (scratch route)
     - \-
     - 294,210 die
   * - `place-2 <place-2.rst>`_
     - slice
     - placement
     - 0 (+20.3)
     - 0
     - \-
     - 7 edges (scratch route)
     - \-
     - 30,130 die
   * - `place-2 <place-2.rst>`_
     - top
     - placement
     - -276.3
     - -51,199
     - \-
     - 1 (scratch route)
     - \-
     - 305,110 die
   * - `bench-1 <bench-1.rst>`_
     - top
     - RTL testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `place-3 <place-3.rst>`_
     - slice
     - placement
     - 0 (+21.1)
     - 0
     - \-
     - \-
     - \-
     - 28,527 die
   * - `place-3 <place-3.rst>`_
     - top
     - placement
     - 0 (+30.1)
     - 0
     - \-
     - \-
     - \-
     - 293,210 die
   * - `route-1 <route-1.rst>`_
     - slice
     - detailed route
     - +3.9
     - 0
     - +9.9
     - 0
     - 0
     - 28,527 die
   * - `route-1 <route-1.rst>`_
     - top
     - detailed route
     - +10.0
     - 0
     - +8.3
     - 0
     - 0
     - 293,210 die
   * - `route-2 <route-2.rst>`_
     - slice
     - ECO
     - +3.37 (sign-off)
     - 0
     - +9.94 (sign-off)
     - 0
     - 0
     - 28,527 die
   * - `route-2 <route-2.rst>`_
     - top
     - detailed route
     - 0
     - 0
     - -16.2
     - 0
     - 0
     - 293,210 die
   * - `signoff-1 <signoff-1.rst>`_
     - slice
     - whole sign-off
     - +3.37
     - 0
     - +9.94
     - 0
     - 0
     - 28,527 die
   * - `signoff-1 <signoff-1.rst>`_
     - top
     - whole sign-off, unfinished
     - -77.1
     - -1,132
     - -11.6
     - 0
     - 11 rules
     - 293,210 die
   * - `signoff-2 <signoff-2.rst>`_
     - slice
     - whole sign-off, recorded
     - +3.37
     - 0
     - +9.94
     - 0
     - 0
     - 28,527 die
   * - `signoff-2 <signoff-2.rst>`_
     - top
     - whole sign-off
     - -42.1
     - -424.6
     - -4.2
     - 0
     - 3
     - 293,210 die
   * - `signoff-3 <signoff-3.rst>`_
     - slice
     - whole sign-off, port capture
     - +11.3
     - 0
     - +7.7
     - 0
     - 0
     - 28,847 die
   * - `signoff-3 <signoff-3.rst>`_
     - top
     - whole sign-off
     - +21.3
     - 0
     - +3.4
     - 0
     - 153
     - 295,886 die
   * - `route-3 <route-3.rst>`_
     - slice
     - ECO, flow's timing
     - +3.0
     - 0
     - +13.8
     - 0
     - 0 (router)
     - 28,847 die
   * - `route-3 <route-3.rst>`_
     - top
     - ECO, flow's timing
     - +3.1
     - 0
     - +10.7
     - 0
     - 0 (router)
     - 295,886 die
   * - `release-1.0 <release-1.0.rst>`_
     - slice
     - whole sign-off, recorded, PASS
     - +4.5
     - 0
     - +13.6
     - 0
     - 0
     - 28,847 die
   * - `release-1.0 <release-1.0.rst>`_
     - top
     - whole sign-off, recorded, PASS
     - +5.1
     - 0
     - +6.7
     - 0
     - 0
     - 295,886 die
   * - `route-4 <route-4.rst>`_
     - slice
     - ECO, sign-off slack
     - +5.1
     - 0
     - +13.9
     - 0
     - 0 (router)
     - 28,847 die
   * - `route-4 <route-4.rst>`_
     - top
     - ECO, sign-off slack
     - +10.7
     - 0
     - +9.5
     - 0
     - 0 (router)
     - 295,886 die
   * - `release-1.1 <release-1.1.rst>`_
     - slice
     - whole sign-off, recorded, PASS
     - +5.1
     - 0
     - +13.9
     - 0
     - 0
     - 28,847 die
   * - `release-1.1 <release-1.1.rst>`_
     - top
     - whole sign-off, recorded, PASS
     - +10.7
     - 0
     - +9.5
     - 0
     - 0
     - 295,886 die
   * - `release-1.1 <release-1.1.rst>`_
     - slice
     - whole sign-off, release bars, PASS
     - +5.1
     - 0
     - +13.9
     - 0
     - 0
     - 28,847 die
   * - `release-1.1 <release-1.1.rst>`_
     - top
     - whole sign-off, release bars, PASS
     - +10.7
     - 0
     - +9.5
     - 0
     - 0
     - 295,886 die
   * - `spares-1 <spares.rst>`_
     - slice
     - ECO (flow)
     - 0 (+4.8)
     - 0
     - +14.5
     - \-
     - 0
     - 28,847 die
   * - `spares-1 <spares.rst>`_
     - top
     - ECO (flow)
     - 0 (+7.6)
     - 0
     - +10.5
     - \-
     - 0
     - 295,886 die
   * - `spares-3 <spares.rst>`_
     - slice
     - whole sign-off, release bars, PASS
     - +12.1
     - 0
     - +13.1
     - \-
     - 0
     - 28,847 die
   * - `spares-3 <spares.rst>`_
     - top
     - ECO (flow); trunk-share fails
     - 0 (+11.7)
     - 0
     - +10.7
     - \-
     - 0
     - 295,886 die
   * - `spares-4 <spares.rst>`_
     - top
     - ECO (flow)
     - -20.8
     - -40.7
     - +10.8
     - \-
     - 0
     - 295,886 die
   * - `spares-5 <spares.rst>`_
     - top
     - ECO (flow); clock-skew fails
     - 0 (+0.4)
     - 0
     - +10.7
     - \-
     - 0
     - 295,886 die
   * - `spares-6 <spares.rst>`_
     - top
     - ECO (flow)
     - 0 (+11.3)
     - 0
     - -4.1
     - \-
     - 0
     - 295,886 die
   * - `spares-7 <spares.rst>`_
     - top
     - ECO (flow); scripts pass
     - 0 (+12.0)
     - 0
     - +10.7
     - \-
     - 0
     - 295,886 die
   * - `release-1.2 <release-1.2.rst>`_
     - slice
     - whole sign-off, recorded, PASS
     - +12.1
     - 0
     - +13.1
     - 0
     - 0
     - 28,847 die
   * - `release-1.2 <release-1.2.rst>`_
     - top
     - whole sign-off, recorded, PASS
     - +15.4
     - 0
     - +7.0
     - 0
     - 0
     - 295,886 die
   * - `release-1.2 <release-1.2.rst>`_
     - slice
     - whole sign-off, release bars, PASS
     - +12.1
     - 0
     - +13.1
     - 0
     - 0
     - 28,847 die
   * - `release-1.2 <release-1.2.rst>`_
     - top
     - whole sign-off, release bars, PASS
     - +15.4
     - 0
     - +7.0
     - 0
     - 0
     - 295,886 die
   * - `offset-1 <offset-1.rst>`_ (run 1)
     - top
     - global route, stopped on congestion
     - \-
     - \-
     - \-
     - 137% at the east mouth
     - \-
     - 295,886 die
   * - `offset-1 <offset-1.rst>`_ (run 3)
     - top
     - routed, sign-off slack and electrical, PASS
     - +7.9
     - 0
     - +10.3
     - 0
     - 0
     - 295,886 die
   * - `repair-1 <repair-1.rst>`_ (rows to the mouth)
     - top
     - global route, stopped on congestion
     - \-
     - \-
     - \-
     - 14 at the east mouth
     - \-
     - 295,886 die
   * - `repair-1 <repair-1.rst>`_ (rows cut 10.8 um short)
     - top
     - global route, stopped on setup
     - -117.8
     - \-
     - \-
     - 0
     - \-
     - 295,886 die
   * - `repair-1 <repair-1.rst>`_
     - top
     - whole sign-off, PASS; three scripts missed
     - +9.4
     - 0
     - +6.1
     - 0
     - 0
     - 295,886 die
   * - `repair-1 <repair-1.rst>`_ (trial, third reset stage)
     - top
     - global route, stopped on setup
     - -102.0
     - \-
     - +10.2
     - 0
     - \-
     - 295,886 die
   * - `repair-2 <repair-2.rst>`_
     - top
     - global route, repaired
     - -79.8
     - \-
     - +10.7
     - 0
     - \-
     - 295,886 die
   * - `repair-2 <repair-2.rst>`_
     - top
     - whole sign-off, PASS; every script passes
     - +12.6
     - 0
     - +10.5
     - 0
     - 0
     - 295,886 die
   * - `repair-2 <repair-2.rst>`_
     - top
     - whole sign-off, release bars, PASS
     - +12.6
     - 0
     - +10.5
     - 0
     - 0
     - 295,886 die
   * - `slew-1 <slew-1.rst>`_ (`BUFx24` split pairs)
     - top
     - routed ECO, stopped by its limits check (root pair 55.4 ps)
     - +1.8
     - 0
     - +10.2
     - 0
     - 0
     - 295,886 die
   * - `slew-1 <slew-1.rst>`_ (the same, 0.288 um trunk wires)
     - top
     - detailed route, stopped there on clock slew (half pair 54.9 ps)
     - -86.3
     - -1,976
     - +9.0
     - 0
     - \-
     - 295,886 die
   * - `slew-1 <slew-1.rst>`_
     - top
     - global route, repaired
     - -30.3
     - \-
     - +10.7
     - 0
     - \-
     - 295,886 die
   * - `slew-1 <slew-1.rst>`_
     - slice
     - whole sign-off, PASS
     - +13.3
     - 0
     - +7.2
     - \-
     - 0
     - 28,847 die
   * - `slew-1 <slew-1.rst>`_
     - top
     - whole sign-off, PASS; every script passes
     - +2.4
     - 0
     - +10.2
     - 0
     - 0
     - 295,886 die
   * - `slew-1 <slew-1.rst>`_
     - top
     - whole sign-off, release bars, PASS
     - +2.4
     - 0
     - +10.2
     - 0
     - 0
     - 295,886 die
