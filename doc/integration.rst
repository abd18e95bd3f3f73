RCN reduction node integration notes
====================================

The switch chiplet carries four reduction nodes (``rcn_node``), one for each
group of four compute dies. Each node connects to the die-link adapters of
its four dies and to its parent node over an upstream port pair, all with
the same credit-based flits. The ports, registers and protocols are in
``interface.rst``, and the structure, floorplan and budgets behind them in
``plan.rst``. This page states what the chip must provide around a node and
what you receive from the block.

Placement
---------

The node is a 2:1 rectangle of about 356 x 178 um (a first estimate, see
``plan.rst``). Its four die ports lie on the south edge in port order, die 0
at the west, across the middle 160 um or so. The upstream pair lies on the
north edge at the centre, with ``clk`` at its centre. Place each node so
that its south edge faces its dies' adapters and its north edge faces the
route to the parent.

The node uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
chip-level signal should cross it.

Clock
-----

``clk`` is the only clock. It enters at the centre of the north edge, and
the node's own tree reaches every register and macro clock pin within the
insertion and skew targets of ``plan.rst`` (Targets). The node has no
asynchronous input and does no clock crossing. The die-link adapters do all
crossings, so the clock at their node-side registers must be the node's
``clk``.

The port budgets count from the node's mean register clock arrival, not from
the ``clk`` pin. The chip must clock the port registers of every die-link
adapter and of the parent node within 25 ps of that mean arrival, at every
corner. The outside of a port budget is then yours for clock-to-Q, wire and
setup: 400 ps at a die port and 550 ps at the upstream pair. The node's mean
arrival at each corner comes from its flat timing run (to be measured) and
is to be delivered with the hand-off views.

Reset
-----

``rst_n`` is synchronous and active low, and the node has no reset
synchronizer. Deliver it synchronous to ``clk`` at the node's pin, held low
for at least 8 cycles (``interface.rst``, Reset).

The reset must reach both ends of every link. The core side of each
die-link adapter and the parent's port reset with the node, and a node must
not be reset alone. The two ends of a link may leave reset up to 8 cycles
apart, in either order. Each peer must keep two rules of its own:

- it returns its initial credits no earlier than 16 cycles after its own
  release, and
- it counts the node's credit pulses from 4 cycles after its own release.

Data registers, the macros and the descriptor table are not reset, so
software must write the descriptors again after every reset.

Links
-----

Every ingress queue of the node holds six flits, and the node returns six
initial credits on each of ``d<d>_in_credit`` and ``up_in_credit``. A peer
that answers a credit pulse in cycle ``t`` with a flit on the node's pins by
cycle ``t + 3`` gets the full rate of one flit a cycle. A slower peer loses
throughput and nothing else.

On its egress ports the node sends only with the peer's credits. The parent
is another node, whose die ingress queue holds six flits. An adapter sizes
its own ingress queue from the node's egress turnaround, which
``interface.rst`` does not state yet.

The throughput goal of ``plan.rst`` assumes that all four dies and the
parent keep the turnaround above.

Software
--------

Software on the member dies must keep the four rules of ``interface.rst``
(Opening and closing a collective). Two of them need more than one die to
agree. The answer to an OPEN goes only to the die that sent it, and that die
must pass it on before any other member sends DATA. A collective's slot
count at a node must be at most its slot count at the parent. No hardware
checks this second rule across nodes, and a break of it hangs the reduction
at the parent.

The error counters of ``interface.rst`` (Registers) show breaks of the other
rules and any flit that the node dropped.

Power
-----

The node's grid is an M8 and M9 mesh over the whole block. It assumes power
bumps at a 35 um pitch for each rail, fed along the M9 straps under each
bump, about 50 bumps for each rail over one node. Sign-off takes its IR drop
with these feed points. If the chip gives a coarser pitch or feeds the mesh
elsewhere, the IR check must be run again, because the top's share of the
drop rests on this pitch.

The static drop inside the node is at most 3% for each rail, 2% at the top
and 1% in a slice. The drop from the package to the bumps is outside this
budget. For IR each of the 39 macros is taken at 3 mW. The standard-cell
power comes from the sustained workload at sign-off (to be measured).

Scan
----

The node has 20 scan chains of SDFH flops. Chain ``i`` of slice ``s`` is
bit ``4*s + i`` of ``scan_in`` and ``scan_out``, and the top's own chains
are bits 16 to 19. Hold ``scan_en`` at 1 to shift, which also opens every
clock gate, and at 0 in functional mode. Shift runs at 100 MHz.

SDFH has only a QN output, so the chains invert. The length and polarity of
each chain come from the stitch after global placement and are recorded
with the scan shift simulation (to be measured). At the first estimate a
top chain holds about 3,500 flops and a slice chain about 1,250, so the
top's chains set the shift time.

Hand-off views
--------------

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
sign-off on each, and ``make views`` writes the hand-off views from that
build. All of them are written under ``build/``, and the Makefile names each
file.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - flat layout of the node with its four slices
   * - LEF
     - abstract of ``rcn_node``, with its pins and obstructions
   * - Liberty
     - timing model of ``rcn_node``, one for each corner (SS, TT, FF)
   * - netlist
     - final netlist of both levels, with scan
   * - SPEF
     - extracted parasitics of both levels, one for each corner
   * - SDC
     - constraints of each mode (func, shift)

The slice abstracts and the slice port budgets are delivered with them, and
``plan.rst`` gives the clock distribution.

Estimates
---------

These figures are estimates until the run named beside them replaces them.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
     - replaced by
   * - outline and pin spans
     - first estimates of cell counts and areas
     - first synthesis and floorplan of each level (``runs/``)
   * - macro read delay, setup and hold
     - typical-only macro Liberty, derated by 10%
     - nothing in this kit, so these stay estimates
   * - macro power
     - 3 mW for each macro
     - nothing in this kit, so this stays an estimate
   * - standard-cell power and idle power
     - the sustained workload and idle runs
     - sign-off power and the idle power script
   * - IR drop
     - the assumed bump pitch and feed points
     - sign-off ir at each level
   * - insertion, skew and mean clock arrival
     - the clock budget of ``plan.rst``
     - flat timing across both levels
   * - scan chain lengths
     - the flop estimate
     - the stitch and the scan shift simulation
