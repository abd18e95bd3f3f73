RCN reduction node design review
================================

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it and recomputing its budgets. Findings
R1 to R13 come from the review of the plan, and S1 to S6 from a second
review of the specification in ``interface.rst``. Each row gives the failing
case, its severity, the fix that the specification or the plan now carries
(or the reason for none) and the test or run that covers it.

Testbench runs are named by their plusargs (``+test=NAME``). A row covered
by a run in ``runs/`` stays open until that run is recorded there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Die 0 sends OPEN and, one cycle later, DATA of that collective. The
       DATA looks up the OCT before the OPEN has filled its entry, is
       dropped, and the collective hangs. The other dies have no order
       against the OPEN at all.
     - high
     - OPEN is answered with a CFG_RSP only once the entry is valid, and
       software rule 1 forbids DATA before that answer.
     - ``+test=config``, with DATA in the cycle after the answer on every
       die (accepted) and before it (dropped, counted in ERR_UNOPEN)
   * - R2
     - With ``rst_n`` low and no traffic the root gates are closed, so gated
       registers never see reset and the egress headers are unknown. After
       reset the stopped slice returns no credits, and a merge credit that
       reaches an idle slice is lost.
     - high
     - All gates are held open while any reset stage is asserted, and the
       minimum reset length counts the enable register and the gate latch.
       A slice gate stays open while either side owes the other a credit,
       and the slice credits start full at both ends.
     - four-state reset simulation, and ``+test=reset_edges`` with repeated
       idle periods and credits back at their reset value
   * - R3
     - A registered gate enable opens one cycle late, so the first flit
       after idle loads its type but keeps the old payload, and 256 stale
       bits are summed without an error.
     - high
     - The five ingress port data registers are gated by the type decode
       taken straight from the pin.
     - ``+test=reset_edges``, with single flits between idle gaps and a new
       payload each, on every ingress port
   * - R4
     - A window of 16 here and 8 at the parent makes chunk 100 share a
       parent slot with chunk 68. It is dropped there as a duplicate and
       the dies stop.
     - high
     - Software rule 4 keeps a collective's slot count at a node at most its
       slot count at the parent. No hardware can check it across two nodes,
       and ``interface.rst`` says so.
     - protocol model with a smaller parent window, which must fail, and
       with the rule kept (``make model``)
   * - R5
     - With all four contributions of a chunk in one cycle, 8 lanes reach
       the upstream port after 17 cycles and sustain half the throughput.
     - medium
     - Only 16 lanes meet the targets. The 8-lane build stays a sizing
       fallback whose latency must be derived again.
     - ``+test=latency``, with the contributions in one cycle and staggered
   * - R6
     - Four-flit ingress queues on a five-cycle credit loop give 800 flits
       per 1,000 cycles.
     - high
     - Every ingress queue holds six flits with the port register first, the
       peer's turnaround is stated in ``interface.rst``, and the slice input
       queue is sized from its own loop.
     - ``+test=workload`` with the link partners at the stated turnaround,
       against the throughput goal
   * - R7
     - A resent chunk is taken by its cleared slot as a first arrival and
       later returns a wrong sum. Overlapping windows hang both
       collectives, and an OPEN of a busy entry closes the new collective
       early.
     - high
     - Each slot keeps a two-bit generation, set by OPEN and advanced on
       completion, and a mismatched arrival is dropped and counted. OPEN is
       refused and counted for a busy entry, an open collective, an
       overlapping window or one past slot 127. An entry closes only when
       its completions have left the slices.
     - ``+test=errors``
   * - R8
     - Resetting the node alone leaves the parent with stale credits, which
       blocks the upstream link or overflows the upstream ingress queue.
     - high
     - The reset covers both ends of every link, the core side of each
       die-link adapter and the parent's port.
     - ``+test=reset_traffic``, with the link partners reset with the node
       and a full collective on every port afterwards
   * - R9
     - The top's registers, port buffers, crossbar and queue muxes need far
       more than the planned 15,000 cells and a strip far taller than
       27 um.
     - high
     - The port register is the first queue entry and the merge's own stage
       captures the slice outputs. The floorplan is sized with scan-flop
       areas, and each level's size is corrected from its first synthesis,
       unit by unit.
     - cell count of each unit at first synthesis (``runs/``), against
       ``plan.rst`` (Sizes at first synthesis)
   * - R10
     - At a die-group cut, a die's ingress and egress and a slice's two
       buses cross the strip on M2, M4 and M6 alone. A 27 um strip has too
       few tracks, and a flat macro in the cut leaves fewer still.
     - high
     - No macro stands in a die-group cut, the strip is sized as in
       ``plan.rst``, and the cuts are judged at global route.
     - global-route overflow and congestion map of the first placed top
       (``runs/``)
   * - R11
     - With bumps 50 um apart the top drops well over its 2%, and upstream
       buses on every M7 track over ``u_slice1`` and ``u_slice2`` leave no
       room for the slices' supply stubs.
     - high
     - Power bumps at a 35 um pitch for each rail, fed along the M9 straps,
       stated for integration. The upstream buses take every other M7 track
       over a slice.
     - ``signoff`` ir check at each level with the stated feed points
   * - R12
     - At FF a macro input is about 40 ps short of hold. An early macro
       clock large enough to cover it leaves too little of the skew budget
       for five trees over two levels.
     - medium
     - Macro clock pins stay within the flops' spread, and macro-input hold
       is fixed with delay cells, counted against the hold-buffer limit.
     - flat timing script (skew per sink group) and the hold-buffer area
       script
   * - R13
     - Eight adder lanes would fill a slice corridor of about 19 x 67 um to
       88%.
     - medium
     - The corridors keep only the registers that face the macros, and the
       lanes lie in the band south of the macros.
     - placed utilization map and placed timing at SS of the slice
       (``runs/``)
   * - S1
     - OPEN cannot initialize the slot generations, because no slice port
       serves it and the slice clock may be stopped.
     - high
     - An OPEN sends an initialization flit (``xin_init``, ``xin_slot`` set
       to the base, ``xin_window_log2``) to all four slices through their
       input queues. It sets generation 0 and clears the arrival bits over
       the window in one cycle. The slice gate enable includes a grant to
       the slice, so the clock runs. The OPEN is answered after all four
       initializations are sent, which orders later DATA behind them.
     - ``+test=config``, reopening a collective after the node went idle
   * - S2
     - Initial credits are lost when the two ends of a link leave reset at
       different times.
     - high
     - Both ends return their initial credits 16 cycles after their own
       release and count credits from 4 cycles after it. The two ends may
       leave reset up to 8 cycles apart in either order.
     - ``+test=reset_edges``, with the peer released first and last on
       every link
   * - S3
     - Port budgets leave out clock insertion, and the neighbours' clock
       latency is unspecified.
     - high
     - Fixed as an integration requirement. Budgets count from the node's
       mean register clock arrival, and the adapters and the parent clock
       their port registers within 25 ps of it at every corner. The SDC
       widens each budget by 25 ps and sets -25 ps minimum delays, so that
       setup and hold are signed off over that window.
     - ``signoff`` timing (port budgets, port skew) and the flat timing
       script
   * - S4
     - DATA from a die outside the member mask is summed and sets a bit that
       the mask never completes, which corrupts the sum and locks the slot.
     - high
     - The flit is dropped before any reservation or grant and counted in
       ERR_MEMBER.
     - ``+test=errors``
   * - S5
     - Dropped flits leak egress-buffer reservations until the node stops.
     - high
     - The slice gives exactly one ``ack_valid`` for each DATA flit that it
       checks, a dropped one with ``ack_complete`` 0. ``err_dup`` and
       ``err_gen`` only count.
     - ``+test=errors``, with more than 128 drops followed by an upstream
       stall and a full recovery
   * - S6
     - The strip's centre cut needs about 1,720 wires, far more than a
       die-group cut.
     - medium
     - Accepted, and worse than the case: about 3,000 wires cross the
       centre cut in the placed top. The egress-buffer macros stand out of
       it and its cell density is kept low, but the strip routes only at
       44% utilization, so the 54% target is still open (``signoff/pending``).
     - global route of the placed top (``runs/rcn_node_place.rst``)

Strip change
------------

The strip arrangement was reviewed again when each die's ports were to move
under its own slice (the data-flow arrangement in ``plan.rst``, Strip). The
review worked the cut budget, the outline, the allocator's round trip and the
new data paths through the changed plan. Rows T1 to T7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The west cut with the egress buffer keeps 1,574 tracks at 50.5 um, and
       the budget leaves out the west descriptor RAM's wires, the register
       files that stand wholly west of the cut, and pops and valids. About
       1,700 wires then cross it (108%), and about 2,690 the centre (86%).
       The built layouts exceed the budget at every cut.
     - high
     - The data-flow arrangement is not kept. The kept arrangement's budget
       counts every macro and status bus, and the strip is sized from the
       routed runs, not from the budget.
     - global route cut counts of every attempt (``runs/rcn_node_strip.rst``)
   * - T2
     - The strip height was not backed by a routed run.
     - medium
     - Each height from 54% down to 37% was taken to global route, and 45%,
       40% and 37% to detailed route. The strip is built at 35%, below the
       lowest height that closed.
     - ``runs/rcn_node_strip.rst``
   * - T3
     - At 45% the outline is 399.2 x 209.3 um, 1.91:1, not 2:1, and the top
       is below its 54%.
     - high
     - The slice is shaped for the built strip height (98.1 x 134.7 um), so
       the node is 425.1 x 212.0 um, 2.0:1. The top's 35% and the die area
       against its 80,800 um2 goal stay in ``signoff/pending``.
     - floorplan check (``make check-floorplan-node``)
   * - T4
     - The reshaped slice is not the same area as the slice built before.
     - low
     - Each shape is sized by the slice's own floorplan at 54% of its own
       area within the check's 2 points (53.8% at 98.1 x 134.7 um).
     - slice floorplan check
   * - T5
     - Scaling the measured drop by power density and pitch predicts 2.6% on
       the smaller die, against the top's 2%.
     - high
     - The grid feeds every register file from two M5 pairs clear of its pin
       edge, and the slice centre straps are groups within M7's width rule.
       The die stays larger than planned. What sign-off reads stands in the
       run record, and a miss stays in ``signoff/pending``.
     - ``signoff`` ir (``runs/rcn_node_signoff.rst``)
   * - T6
     - The plan placed the die ports both in the middle 162 um and under
       each slice.
     - medium
     - The Strip section states the kept arrangement with its own cut budget,
       and the data-flow arrangement as an attempt that is not built.
     - ``plan.rst``, Strip
   * - T7
     - The clock trunk length of 193 um is stale for a lower die.
     - low
     - The clocking section gives the trunk of the final build.
     - ``make clock-report`` on the final build

Pass change
-----------

The plan was reviewed again before the strip was built at 54% with the far
picks passed through the inner slices (``plan.rst``, Strip, Passes through
the inner slices). The review had the requirements and the changed plan
only, and worked the cut budget, the latency, the four identical slice
instances, scan, reset, the slice's budgets and flat timing through concrete
cases. Rows P1 to P24 are its findings. The arrangement failed its gate at
global route (p1 and p2 in ``runs/rcn_node_strip.rst``) and is not kept, so
a finding that only a routed layout could settle stays unchecked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A straight wire between the facing east edges of ``u_slice1`` and the mirrored
       ``u_slice2`` joins the same port on both sides, ``pass_east_out`` to
       ``pass_east_out``, since both copies share one abstract.
     - high
     - ``pass_east_out[b]`` and ``pass_east_in[b]`` take neighbouring slots on the
       east edge, so each bridge jogs one slot in the channel. The plan says
       so.
     - slice floorplan check (pass pins in the same order on both edges); global
       route of p1 and p2
   * - P2
     - At every third track on M3 and M5 the 1,024 south pass pins need 63 um, more
       than the 54 um east of the own pins, and the clock pin at the middle of
       the edge falls among them.
     - medium
     - M3 takes every third track and M5 every second (1,024 pins from 37.4 um). The
       clock pin stays at the middle of the edge in a 1 um gap among the
       passes, because with the clock among the own pins the slice's insertion
       rose and its flit inputs missed setup by 9 ps.
     - slice floorplan log and check of the pass build
   * - P3
     - The cut between dies 0 and 1 carries the reduced flits of slices 2 and 3, the
       merged flit and descriptor half B's traffic, which the budget left out:
       about 2,180 wires, 76% of the usable tracks.
     - high
     - None within the arrangement. Global route confirmed it: 2,668 nets (94%) in p1
       and 2,711 (96%) in p2. The arrangement is not kept.
     - cut counts of p1 and p2 (``runs/rcn_node_strip.rst``)
   * - P4
     - With ``u_slice2`` mirrored its own pins stand east of the cut between dies 2
       and 3, so its crossbar flit or die 2's payload, its reduced flit and
       descriptor half A's traffic cross it: about 2,170 wires, 76%.
     - high
     - None within the arrangement. Global route gave 2,970 nets (105%) in p1 and
       3,185 (112%) in p2.
     - cut counts of p1 and p2
   * - P5
     - The centre also carries two dies' headers and configuration bits, about 1,730
       wires, 61%.
     - medium
     - None. Global route gave 2,301 nets (81%) in p1 and 2,180 (77%) in p2.
     - cut counts of p1 and p2
   * - P6
     - The Strip text still places the merge in the middle of the strip, while the
       budget has it in the west wing. The west cut stays near 55%, the east
       cut between 26% and 45%.
     - low
     - The budget's merge position is the built one (west wing). Global route gave
       1,508 (51%) at the west cut and 2,354 (83%) at the east cut in p1,
       where the allocator and the ingress queues of dies 2 and 3 drifted
       east.
     - cut counts and placement spread of p1
   * - P7
     - The usable tracks leave out the second M2 track that a rail blocks, the M4 via
       stacks of the M5 straps and the cells' own use of M2, and the 60% line
       leaves no room for undercounting, while earlier budgets ran 15 to 30%
       low.
     - medium
     - The cut count now leaves out every track under a rail or strap where it meets
       the cut (2,825 to 2,954 usable tracks at 49.7 um). Via stacks and M2
       pin use are not deducted.
     - ``flow/rcn_node/cut_count.tcl``
   * - P8
     - The middle 162 um of a 50.5 um strip cannot hold the four dies' ingress and
       egress with the allocator, crossbar and upstream ingress at a routable
       density (82 to 86%).
     - high
     - Confirmed. Unfenced (p1), the ingress queues of dies 2 and 3 stood 50 to 100
       um east of their pins and the allocator at the east end. Fenced at 60%
       (p2), every die's port logic stood over its pins, but the allocator,
       the multicast and the upstream ingress gathered in the east wing and
       the overflow rose fourfold.
     - placement spread of p1 and p2
   * - P9
     - Under ``u_slice1``'s pass pins the 1,024 pass nets, the escapes of dies 0 and
       1 and the upstream buses take about half the vertical tracks, and M7 in
       the middle 72 um is full.
     - medium
     - None. The congestion map of p1 shows the overflow under ``u_slice2`` and over
       dies 2 and 3.
     - congestion map of p1 (``runs/rcn_node_strip_pass.png``)
   * - P10
     - The slice's lanes 8 to 15 and the store's buses share the lower east band with
       the passes, and the slice was signed off at 54% only without them.
     - medium
     - The slice with passes (92.4 x 145.8 um) routed with no marker, and its flow
       reports setup +17.5 ps and hold +9.4 ps. Its sign-off was not run,
       because the node arrangement failed its gate.
     - slice build of the pass arrangement (flow reports only)
   * - P11
     - The channels hold no rows, so a bridge or loop can get no repeater, and the M7
       clock trunk crosses about 500 M6 bridges, a coupling that sign-off does
       not analyse.
     - medium
     - Not analysed, since the arrangement is not kept.
     - none
   * - P12
     - A pass adds no register, so the latency stays at 13 cycles. A register added
       later would keep the latency within 15 cycles but lengthen the slice's
       input credit loop past its four entries and miss the throughput.
     - low
     - No register was added.
     - bench ``+test=latency`` (13 cycles) and ``+test=workload`` (1,000 flits per
       1,000 cycles) on the pass RTL
   * - P13
     - The outer slices' passes cost the top 1,024 tie inputs and carry 2,048 buffers
       that never switch.
     - low
     - Accepted for the attempt. The tied inputs give STA a warning that constant
       pins may switch a model's gates together.
     - node placement log of p2
   * - P14
     - A mirrored slice lands its M3 and M5 pins on the top's tracks only if the two
       layers' offsets allow it, and its east pins only on a 0.192 um grid of
       heights.
     - high
     - M5's tracks start 9 nm in at both levels, a mirrored slice stands 18 nm east
       of the 0.144 um grid, and the strip takes every 32nd row from the 24th.
       The floorplan stops on any slice pin off the top's tracks.
     - node floorplan of p1 and p2 (no pin off track)
   * - P15
     - One hardened block serves all four instances only with jogged bridges.
     - low
     - Built so (P1).
     - as P1
   * - P16
     - Passes hold no flop, but mirroring moves the scan pins of two slices, so the
       top's chains are cut and stitched again.
     - low
     - The stitch cuts its bands by the slices' scan pin positions as placed. The
       scan flush was not run, since the arrangement is not kept.
     - none for this arrangement
   * - P17
     - Reset is untouched, and the slice bench must drive the pass ports.
     - low
     - The node bench drives them through the top. Every bench run passes on the pass
       RTL.
     - ``make bench`` on the pass RTL (12 runs pass)
   * - P18
     - The pass budgets do not chain: two passes and a bridge in series need about
       1,150 ps against 970 ps.
     - high
     - Not resolved. Global route timing of p1 confirms it: die 0's payload to the
       crossbar register of slice 2 missed by 580 ps, 426 ps of it in
       ``u_slice2``'s pass driving the strip wire.
     - global route timing of p1
   * - P19
     - Without a hold allowance at the pass outputs the slice's hold repair would add
       delay cells to many of the 1,024 bits.
     - medium
     - The outside holds 20 ps at each pass output, and the slice's repair left two
       of 1,024 pass bits on hold cells.
     - slice build of the pass arrangement
   * - P20
     - A pass has no port register, and whether sign-off accepts a combinational
       feedthrough is unknown. Port buffering would put two more cells on each
       bit.
     - medium
     - Synthesis gives each pass one buffer, and the port buffering holds the pass
       nets out. Sign-off was not run on the pass slice.
     - slice synthesis netlist and placement log
   * - P21
     - The pass buffers take the slice past its 13,400 um2 goal.
     - low
     - Confirmed: 92.4 x 145.8 um, 13,479 um2. Not listed, since the arrangement is
       not kept.
     - slice floorplan log
   * - P22
     - The passes draw 2 to 4% of a slice's power in its pass region, and the smaller
       die would raise the top's drop.
     - medium
     - Not analysed.
     - none
   * - P23
     - The routed 35% layout needed 683 ps to bring a crossbar flit to a slice pin,
       so about 310 um of pass path is unlikely to close in the grant cycle.
     - high
     - Confirmed at global route (P18).
     - global route timing of p1
   * - P24
     - The shortest pass bits may miss hold at FF by 15 to 35 ps between the ingress
       and allocator gates.
     - medium
     - Not analysed, since no layout with passes was routed.
     - none

Floorplan and clock change of release candidate 1.4
-------------------------------------------------------

The change that lines the strip's M7 straps up with the slices', sets the
channels from the strap pitch, gives the clock trunk a spacing rule and
clocks the top's spare flops from free-running leaves was reviewed before its
release build. The review had the requirements, the plan and the change, and
worked the channel sizing, the straps at each slice edge, the trunk's nets,
the spare flops' clock arrivals and the supply drop through the trial
builds' files. Rows C1 to C8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The slice width is a multiple of 0.432 um. Only 5 of its 25 residues
       modulo 10.8 um give a channel of 12 um or less. One step wider than
       today's 98.064 um needs 20.304 um channels, and the floorplan built
       such a die, which only the floorplan check failed later.
     - medium
     - The floorplan stops when the channel would exceed 12 um and names the
       width. A slice that changes width must keep a legal residue. The
       slice's own report of the 2:1 shape still assumes 10.08 um channels,
       which moves its figure by 0.2 um and nothing else.
     - floorplan log of release candidate 1.4 (channels 9.936 um), ``make
       check-floorplan-node``
   * - C2
     - The trunk rule matched the group gates by name, not the tree builder's
       13 copies of them, so 17 of the 43 nets above those gates had no
       rule. On trial e's final database 190 data nets ran beside the 43
       nets for 314 um, all but 1 um of it beside those 17.
     - medium
     - The rule covers the copies too. The upstream port gates are not
       group gates and stay outside it.
     - trunk report of release candidate 1.4's ECO stage
   * - C3
     - The trunk report's count is not acted on, and it counts only wires
       closer than the rule allows, so it shows that the rule held rather
       than what coupling is left. On M2 and M3, where the trunk reaches its
       pins, it counts nets without their length.
     - low
     - None in the flow. The release record gives the report's line and the
       clock report's insertion, which is what a neighbour on the trunk
       moved in release 1.2.
     - ``runs/release_1.4_candidate.rst``
   * - C4
     - Spare flops that took a buffer of their own became the latest sinks:
       528 ps at SS at placement, and one at 578 ps after global route,
       where the top's flops ended at 533 ps.
     - high
     - The buffers were dropped. Joined directly, trial e clocked the spares
       at 425.5 to 478.1 ps and the top's flops at 423.7 to 496.1 ps, but the
       first release candidate (``5575eee``) then failed sign-off's clock
       slew on 68 spares and 28 flops of their leaves, up to 101 ps against
       60 ps. A spare now takes a free-running leaf only within 12 um, and
       else its nearest flop's leaf, so 91 of 141 stay behind a gate
       (listed).
     - sign-off's clocks item and ``make clock-report`` on release candidate 1.4
   * - C5
     - In the buffered trial the buffers' inputs ended on upper tree nets, 26
       of them on one net whose leaves also clock a descriptor macro.
     - medium
     - Gone with the buffers (C4).
     - as C4
   * - C6
     - The strip's M7 pairs moved at the node's worst drop. The register file
       ``g_bank[2]`` lost its only VSS strap, where release 1.3 read 1.97% on
       VSS against the 2% limit. Trial e then read 2.29%.
     - medium
     - Each memory has M7 pairs of its own at 2.7 um, two or three of each
       supply over every register file.
     - sign-off's ir item on release candidate 1.4
   * - C7
     - The spare report's clock trace ended at any port and passed inverters,
       so a spare on an input buffer's net would read as free-running. At the
       node a slice's spares clock behind that slice's root gate.
     - low
     - The trace ends at ``clk`` with an even count of inverters. The
       slice's spares are judged at the slice's clock pin, and their root
       gate is listed among the weaknesses.
     - spare report on release 1.3 (fails, 11 of 137) and on the release
       build
   * - C8
     - The always-on spare clocks cost power in idle and at full load, about
       0.27 mW with the buffers.
     - low
     - The buffers were dropped, and free-running stubs are at most 12 um.
       What remains is counted in sign-off's power check.
     - sign-off's power item on release candidate 1.4
