Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed on the plan, its severity, what the specification does about it,
and the test or run that covers it. Rows R1 to R10 come from the first
review, rows S1 to S3 from a second reading of the plan, and rows C1 to C13
from a reading of the changed clock plan (the specification's section on
clocks and power budgets, with the delays of the top's clock gates placed
behind them and the AXI registers fenced) against the requirements alone.
Rows D1 to D10 come from a reading of the plan as changed again, with the
local trees balanced branch by branch and the gates' delay chains spread
along the trunk, against the requirements alone. Rows E1 to E10 come from a
reading of the plan as changed for spare cells (spare flops clocked from the
start, the gates' delay chains counted short of the target, and the table of
trunk nets), against the requirements alone. Run names are those
of the top testbench (`+test=...`), described in the verification guide.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Order X (slice 1, not counted) then A (slice 0, slot 0, one row). A's
       slot is released when its row is read, core 0 reuses it for A2 with
       three rows, and A2's report overwrites A's status. When X completes,
       the top pulls three rows for A and the stream hangs at A2.
     - serious
     - Only the top retires a wave (last-row pull or skip); the release
       leaves at retirement; reports carry no slot; the queue holds
       8 x `WAVE_SLOTS` tokens.
     - run `directed`; assertion in `gsob_top` that a released slot has no
       token; Murphi protocol model with the early release switched on
   * - R2
     - Lane 0 empty, lanes 1 and 2 one row each: a layer of two-input swaps
       cannot move lane 2 to position 1, and steering by the non-empty
       prefix moves lane 31 to 30 when lanes 0 and 31 are the only rows.
     - serious
     - Five layers of 32 selectors, distance 1 first, steered by bit k of
       the empty-lane prefix sum carried with each lane.
     - `make prove` over all 2^32 patterns; run `directed`
   * - R3
     - With an input register beside each SRAM pair the first row reaches
       the slice FIFO at edge 6, and a pull to a column 0 slice pops an
       empty FIFO at edge 6.
     - serious
     - Read address and enable go to the SRAM through buffers only; the
       bank-select register is the FIFO write stage; the slice promises row
       k at edge r + 3 + k after its report at edge r, which leaves with the
       prefix sums' second stage so that the top can capture it in a plain
       register.
     - assertion in `gsob_slice`; run `single` (columns 0 and 3,
       `count_to_row_cycles`)
   * - R4
     - A one-cycle core event launched on an AXI edge is never sampled at
       500 MHz; a write-1-to-clear of two core cycles erases an error that
       arrives in its first cycle.
     - serious
     - Counters and sticky bits in the core domain, read as levels; control
       writes cross as toggles made into one-cycle pulses; set wins over
       clear.
     - run `errors`
   * - R5
     - From power-up the slot state can decode as idle, so the root gate
       stays shut through reset; later the gate can shut while
       `rel_valid` is high and repeat the release.
     - serious
     - Gate enable includes `rst`, `scan_en`, every request and every
       non-idle state and output pulse, held four cycles by an always-on
       counter; reset held eight cycles with the clock running.
     - release checks in every run; assertion in `gsob_slice`; the
       four-state and random-start gate-level runs are not written yet
   * - R6
     - An asynchronous reset of one domain clears control flops 30 ps before
       the other domain samples them; a core reset tears an AXI read.
     - serious
     - Each reset has its own synchronizer, every other flop resets
       synchronously, the core keeps its own control copy.
     - runs `core_reset` and `axi_reset`; the crossing check runs with the
       full sign-off, not yet
   * - R7
     - Sixteen empty waves between two one-row waves cost four cycles in a
       scout that retires four per cycle, and one empty wave costs a cycle
       in the slice's prefix stage.
     - serious
     - The scout finds the next non-empty token with a find-first over the
       whole queue; the slice's prefix stage skips counted empty slots.
     - run `empty` (`stream_idle_cycles`)
   * - R8
     - A six-entry output FIFO against an eight-cycle credit loop gives 0.75
       rows per cycle with `out_ready` high.
     - moderate
     - Output FIFO of eight rows counting the `out_` register; the loop is
       stated in the specification.
     - run `workload` (`stream_idle_cycles` = 0)
   * - R9
     - The centre channel east of column 3 carries about 350 nets against
       437 free tracks before the clock trunk and power vias.
     - moderate
     - Slot-free reports, a shared `ord_slot` bus and a wire table per
       channel segment held under 70% of the free M2, M4 and M6 tracks.
     - wire table in the specification; global-route congestion of the top
   * - R10
     - The `out_` output delay taken from the clock pin leaves 380 ps of
       insertion delay and fails input hold at the port registers.
     - serious as stated, partly rejected
     - Port budgets count from the mean clock arrival; registers on port
       paths within 50 ps of their domain's mean; east and west columns fed
       to match the slices.
     - insertion and skew script on the routed top, sign-off port skew; not
       run yet (no clock tree)
   * - S1
     - Slots 1 to 3 of slice 0 hold adjacent empty waves. The scout retires
       all three in one cycle, but a one-wire skip retires one slot, and one
       release per cycle cannot name three.
     - serious
     - `drn_skip` is a count per slice, applied to that slice's oldest
       unretired waves; each retired slot sets a pending-release bit, one
       release leaves per cycle, and the root gate stays open while any bit
       is pending.
     - run `empty`; release checks in every run
   * - S2
     - After one control write the AXI toggle is 1. An AXI reset alone
       clears it, the core sees a change and loads the reset value; a core
       reset alone replays the last write when the toggle is 1 and not
       when it is 0.
     - serious
     - While either domain is in reset the core's toggle copy follows
       without a pulse; after a core reset the core reloads its control copy
       from the AXI side.
     - runs `core_reset` and `axi_reset`, each reset alone with the toggle
       at 1 and at 0
   * - S3
     - Slice order W0 (one row), W1 to W6 empty, W7 (one row), with W0
       counted last. Reports one per cycle put six idle cycles between W0 and
       W7 on `out_`.
     - serious
     - A report carries the number of counted empty waves ahead of the wave
       it reports, so the top marks the whole run in one cycle.
     - run `empty`; Murphi pipeline model
   * - C1
     - In a slice the net from the halfway buffer reaches the root gate, the capture gate's branch buffer and the counter's buffer. The branches' wire counts in that trunk net's share, and the capture gate could be read as a trunk end whose delay cells are short trunk nets.
     - serious, partly rejected
     - The whole net, its branches included, is routed on M5 and M6. The slice's trunk ends at the root gate and its first branch, as the specification defines it, so the capture gate is a branch gate. Both now stated in the plan.
     - trunk-share script on the routed slice
   * - C2
     - The plan did not say what the port delays count from. Counted from the clock pin, the east outputs and the core inputs fail by up to 158 ps.
     - serious as stated, rejected
     - Port budgets count from the mean clock arrival at the registers (Port budgets), which the plan now says.
     - sign-off port budgets and port skew
   * - C3
     - The AXI registers are fenced west, and "fed to the domain's mean" can be read as the AXI domain's own mean, which would leave AXI and core registers hundreds of picoseconds apart.
     - serious
     - The AXI branch is brought to the slices' mean arrival like the core clock's, since the two clocks are timed together. Stated in the plan. The fence of the AXI registers was tried and left out, because the error registers' crossings into the read data then missed setup by 42 ps.
     - clock-skew script (both domains); sign-off slack across the two clocks
   * - C4
     - 300 ps of top and 250 ps of slice insertion leave 50 ps under the 600 ps limit only without derates, and no skew is budgeted inside a level.
     - moderate
     - Insertion and skew are read at the slow corner with the grade's derates; the measured figures stand in the run records.
     - clock-skew script
   * - C5
     - The 50 ps window for port registers does not follow from feeding the columns to the slices' mean.
     - minor
     - It is the specification's limit, measured rather than derived; the columns are fed to the mean so that it can be met.
     - clock-skew script, sign-off port skew
   * - C6
     - A delay behind a top clock gate makes the gate's clock lead its loads, and nothing bounds what that costs the enable's setup.
     - moderate
     - The delay behind the gates was tried and took 111 ps from the channel 0 gate's enable, so the delay stays in front of the gates, on the trunk; the plan says so.
     - flow timing reports; sign-off gating checks
   * - C7
     - The 90% share does not prevent short trunk nets, whose pin access off the trunk layers weighs more.
     - moderate
     - First accepted: side by side, the delay cells in front of the top's gates made trunk nets under a micron long, which missed the share, and spread 8 um apart along the channel they left the router 118 to 136 violations among the east column's delay chains. Closed once the local trees were balanced branch by branch (D4): the chain's buffers now stand to either side of the gate in turn and every trunk net keeps over 90%.
     - trunk-share script
   * - C8
     - The trunk runs at idle, and the plan gives no idle-power budget for it.
     - moderate
     - The trunk is not gated, and the idle-power script measures the whole block at idle against 15% of full load; stated in the plan.
     - idle-power script
   * - C9
     - The plan does not say how test enables, the clock control's counter and the AXI registers behave in shift, or whether chains cross domains.
     - moderate, rejected for this section
     - Every gate's test enable is scan_en, and the chains and modes are described in the specification's section on clocks, resets and test and in the integration notes; the clock plan does not repeat them.
     - scan shift run
   * - C10
     - The end taps carry the west and east column feeds, and it is unclear whether those feeds are trunk.
     - minor
     - The trunk ends at the slices' clock pins and the instantiated gates of top_clock_reset; a column's local tree is a branch. The plan says so.
     - trunk-share script
   * - C11
     - The slice clock pin has no layer, slew or load budget, so the net joining the levels could break the 50 ps limit.
     - minor
     - The pin is on M5 at the slice's inner edge (now in the plan); sign-off checks the clock slew at every pin of the top, the slice's view included.
     - sign-off electrical and clocks checks
   * - C12
     - "Three quarters of the way" to the capture gate has no starting point.
     - minor
     - From the clock pin to the gate; the plan says so.
     - flow log of the slice's clock tree
   * - C13
     - The 1.0% and 2.0% split leaves no margin, and the plan does not say per rail or of which voltage.
     - minor, rejected
     - The split is the specification's, taken per rail of the 0.7 V supply at sign-off's power estimate, as sign-off measures it.
     - sign-off ir at both levels
   * - D1
     - The top counts the delay chain in front of its gates as trunk, while the slice calls the chains in front of its capture gate and counter buffer branch cells, so the trunk's ends are drawn differently at the two levels. The last net of a top chain is half as long as the others.
     - major, rejected
     - The ends are the specification's at each level (the top's at the slices' clock pins and the instantiated gates of top_clock_reset, the slice's at its root gate and first branch), and the trunk-share script applies them by name. The last net of each chain is measured like every other trunk net.
     - trunk-share script
   * - D2
     - No tracks, spacing or shield are reserved for the trunks, and the AXI trunk runs beside the core trunk.
     - major, partly accepted
     - The trunks already carry a rule of double width and spacing and are held to M6 and M7 by net layer ranges before any signal routing. The kit's flow has no shielding command, so the AXI trunk runs 3 um below the core trunk instead; crosstalk is not analysed (open).
     - trunk-share script; sign-off clocks check
   * - D3
     - The insertion budgets add up to 600 ps, and mean or latest is not said. The skew limit is not shared out.
     - major
     - The plan now gives 300 and 250 ps as mean arrivals, requires the latest register within 600 ps, and says that the slices' and the top's local trees share the 100 ps skew.
     - clock-skew script
   * - D4
     - The balancing rule names two levels only, and a group later than the target is left late.
     - minor
     - The plan now says that the rule repeats at every level of the local tree and that a late group's excess counts against the skew limit.
     - clock-skew script
   * - D5
     - The delay cell is not named, and a slower cell with even edges might shorten the chains.
     - minor
     - The plan now names `BUFx2_ASAP7_75t_L` and gives why the kit's hold buffers, which delay twice as much, are not used (a fall 17 ps slower than the rise at SS).
     - sign-off clocks and min pulse width checks
   * - D6
     - The 111 ps reason holds at the top's gates, but the plan gives no source or budget for the enables of the slice's root gate and capture gate.
     - minor, rejected for this section
     - Those enables come from the slice's ports, whose budgets the section on port budgets gives, and the slice's synthesis constraints bound the pull, skip and order inputs to the root gate's enable at 650 ps; sign-off times every enable at each gate.
     - sign-off slack and gating checks
   * - D7
     - The reference of the port budgets and the latency that the slice's timing view carries are not defined.
     - major
     - The plan now says that the slice's views carry its own tree in their arcs and that the top aims at the slices' clock pins plus the slow view's latency; the port budgets count from each domain's measured mean, as the section on port budgets gives.
     - clock-skew script (port register gap)
   * - D8
     - The offset between clk and s_axi_aclk at the block's pins is not bounded.
     - major, rejected for this section
     - The alignment that the chip must keep at the boundary is in the integration notes' section on clocks; sign-off times the crossings with both clocks from their pins.
     - sign-off slack; flat-timing script
   * - D9
     - Idle is not defined and no share of the 15% is given to the free-running tree.
     - minor
     - Idle is the workload's idle window that the idle-power script simulates, which reports the free-running tree by unit. The branch-by-branch balancing took the top's free-running tree from 3.64 mW to about 2.3 mW at idle.
     - idle-power script
   * - D10
     - Skew is read only at SS, scan shift is not mentioned, and nothing bounds the duty cycle or ageing of gated branches.
     - major, partly rejected
     - Flat timing runs both modes at SS and FF, and sign-off times both modes at every corner, so the FF balance and shift are checked though not budgeted in this section. Scan is in the specification's section on clocks, resets and test. The delay cell keeps rise and fall within about 2 ps, and sign-off checks the minimum pulse width; ageing is the grade's 4% derate, which the specification gives.
     - flat-timing script; sign-off slack and clocks checks
   * - E1
     - Below each root the branch and group delays are still rounded to the nearest buffer at the nominal 20 ps, though the delay buffer gives about 24 ps, so a branch that lacks 50 ps can end about 22 ps late, and a late group is not sped up.
     - major, rejected for this release
     - These delays go in front of groups that are earlier than the root's latest group, so an overshoot moves them towards that group and not past the latest register of the root. The routed top of spares-2 has its latest `clk` register at 562.2 ps and a skew of 44.5 ps.
     - clock-skew script (latest register, skew)
   * - E2
     - The requirement runs a trunk from the root to the partition clock ports and gates, which the AXI clock has neither of, and the plan leaves the net behind its last tap out of the trunk only because it would fail the share.
     - major
     - The plan now says that the AXI clock has no trunk in the requirements' sense, and that its spine to the column taps is held to the trunk rule by choice, without the last tap's short net.
     - trunk-share script
   * - E3
     - The plan does not give the 20 ps margin of the target over the slices, nor how far a chain may stay short of it.
     - major
     - The plan now gives the target with its margin and reason, and bounds the shortfall at one buffer (about 29 ps), within the 50 ps window of the port registers and the skew limit.
     - clock-skew script (port register gap, skew); sign-off clocks
   * - E4
     - Each group's flops take one clock, so both west column groups went to `s_axi_aclk` and a fix in the core's reset registers found no `clk` spare flop nearby.
     - major
     - The synchronizers' group now has one flop on each clock. A spare flop has no asynchronous reset, so it cannot stand in for a synchronizer stage, and the plan says so.
     - spare inventory (flops by clock net)
   * - E5
     - A spare flop taken into use is on no scan chain and has no reset, so coverage drops and the flop is unknown after reset.
     - major
     - The plan now says that a fix builds the synchronous reset into D with the group's AND gate, and either stitches the flop into a chain in metal and runs the scan-shift check again, or lists the flop as unscanned.
     - scan-shift script on the fixed netlist
   * - E6
     - Nothing bounds a spare flop's arrival against the register that a fix path captures in, and a hold gap larger than the group's two buffers can close is possible.
     - major, rejected for this release
     - Spare flops are balanced with the registers around them like any register. A fix is signed off again, which times its hold at FF, and the plan names the group's two buffers as its only delay cells.
     - sign-off slack (hold at FF) of the fixed layout
   * - E7
     - Spare flops on the free-running clock run at idle although most of their neighbours are gated, and the gated share of the top falls.
     - minor, rejected for this release
     - The spares' flops follow the clock above the enable gates of their unit. Their cost is in the measured figures of the release run: the idle-power script and the gated-flop share of the targets script.
     - idle-power script; targets script (gated flops)
   * - E8
     - The written chain rule did not match the flow: the first count is at a nominal delay, a single buffer is laid whole, and the 3 ps excess comes from one run.
     - minor
     - The plan now gives the rule as the flow applies it. The excess was read in the run route-4 and again in spares-1, and the routed clocks are measured after every layout.
     - clock-skew script; flow's clock report of the routed top
   * - E9
     - The spare inventory accepts any net on a spare flop's clock pin.
     - minor, partly rejected
     - The inventory fails on an open clock pin and lists the flops by clock net. The clock-skew script fails on any register without a clock arrival, spare flops included. It does not check the domain.
     - spare inventory; clock-skew script (unclocked registers)
   * - E10
     - The plan cites a figure of the run spares-1, which had no record.
     - minor
     - The run record of the spare layouts describes the runs spares-1 to spares-7.
     - run record of the spare layouts
