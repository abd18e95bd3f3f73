RCN reduction node integration notes
====================================

The switch chiplet carries four reduction nodes (``rcn_node``), one for each
group of four compute dies. A node connects to the die-link adapters of its
four dies on its south edge and to its parent node over an upstream port
pair on its north edge, all with the same credit-based flits. Inside, four
copies of the hardened slice ``rcn_slice`` stand in a row above a strip of
top logic. This guide tells you how to place, clock, reset, power, test and
program a node. The flits, ports and registers are specified in
``interface.rst``, and the structure and budgets behind them in ``plan.rst``.

The node is **not signed off yet**. Release 1.3 (``4714de1``) is a respin of
both levels for power, built from the current RTL with ERR_CLEAR. It gives
``rcn_slice`` SIGNOFF PASS, also under ``--release``, and ``rcn_node`` SIGNOFF
OPEN on its die-area goal alone, from one clean ``make signoff``
(``runs/release_1.3.rst``). The open items are listed in ``signoff/pending``.
Main builds release candidate 1.4 (``e092575``, ``runs/release_1.4_candidate.rst``),
which is not released: its top respins the strip's straps, the clock trunk's
routing rule, the ingress queue and the spare flops' clocks, but flat timing
and the clock report read 103.2 ps of skew at SS against 100 ps. Its die is
424.656 x 212.220 um with 9.936 um channels, so every pin lies 0.24 to
0.26 um west of release 1.3's. This guide stays with release 1.3.
Release 1.3 keeps the outline's 2:1 form, the slices' outline and pins, the
grid and the chains of release 1.2, and its strip is 0.27 um taller. The
power, IR, timing and clock figures of the Power section and of the
release record come from the release 1.3 run. Figures of the other sections
name the run that gave them, release 1.2 where they were not measured again.

Outline and pins
----------------

The node is a rectangle with its origin at the south-west corner. The four
slices stand in a row in orientation N, ``u_slice0`` at the west, and the top
logic fills the strip below them. The sizes and places below are those of the
final DEF of the release 1.2 build.

.. list-table::
   :header-rows: 1

   * - item
     - size or place (um)
   * - die
     - 425.088 x 212.220
   * - slice ``u_slice<s>``
     - 98.064 x 134.730, west edges at 1.296, 109.440, 217.584 and 325.728,
       south edge at 75.330
   * - channel between two slices
     - 10.080
   * - strip of top logic
     - the full width, from the south edge up to the slices at 75.330, with
       placement rows from 2.160 (73.170 tall)

Signals use M1 to M7 inside the node, and M8 and M9 carry its power mesh
over the whole die, so no chip-level wire may cross the node on M1 to M9.
Every signal pin is on the south or north edge. The die ports alternate
between M5 and M7, the upstream ports and ``clk`` are on M7, and the scan
ports and ``rst_n`` are on M5.

The table below is generated from a final DEF by ``scripts/pin_map.py``. It
was written from the build of ``abefa0e``, and the final DEF of release 1.2
gives the same table. It lists each port's edge, layers and span along the
edge (x on the north and south edges). The four die ports stand together
across the middle of the south edge in port order from the west, with the
scan ports on both sides of them, and the upstream pair stands on both sides
of ``clk`` at the middle of the north edge. If you rebuild the node, write
the table again from its final DEF with::

  python3 scripts/pin_map.py build/rcn_node/eco/final.def doc/pin_map.rst --run <commit>

.. include:: pin_map.rst

Clock
-----

``clk`` is the only clock. It enters at the centre of the north edge and
the node's own tree reaches every register and memory clock pin (see
``plan.rst``, Clock distribution). The node has no asynchronous input and
does no clock crossing. The die-link adapters do all crossings, so their
node-side registers must run on the node's ``clk``.

Every port budget counts from the node's mean register clock arrival, not
from the ``clk`` pin. You must clock the port registers of every die-link
adapter and of the parent node within 25 ps of that mean arrival, at every
corner. The outside of a budget is then yours for clock-to-output, wire and
setup: 400 ps at a die port and 550 ps at the upstream pair. The node's
constraints widen each budget by the 25 ps window (425 ps and 575 ps) and
set minimum delays of -25 ps, so that setup and hold are signed off over the
whole window.

The node's mean arrivals are these, from ``make clock-report`` of release
1.3 (``4714de1``), in mode func. ``runs/release_1.3.rst`` records the latest
insertion and skew of that report, and the means are taken from the report
itself (the rows of all sinks and of the top flops). The node's own sign-off
counts from the mean over the top's registers, and flat timing from the mean
over all registers. The clock report does not run at TT. The clocks check of
the node's sign-off on the same layout gives 336.1 ps at TT for the mean over
the top's registers.

.. list-table::
   :header-rows: 1

   * - corner
     - mean over all registers
     - mean over the top's registers
     - latest insertion
   * - SS (0.63 V, 100 C)
     - 454.9 ps
     - 453.4 ps
     - 522.2 ps
   * - FF
     - 273.0 ps
     - 272.7 ps
     - 314.4 ps

The means move with every respin of the tree (release 1.2's lay 27 to 42 ps
later), so take them from the clock report of the build that you integrate.

Reset
-----

``rst_n`` is synchronous and active low, and the node has no reset
synchronizer. Deliver it synchronous to ``clk`` at the node's pin, and hold
it low for at least 8 cycles, which clears the node's reset pipeline and
leaves every register at least three edges in reset. Its budget is that of
a die input, 400 ps outside the node and 425 ps with the 25 ps window (see
Clock). It feeds the ingress capture terms ahead of any register, so you
must not give it a false or multicycle path.

Data registers, the memories and the descriptor table are not reset, so
software must write the descriptors again after every reset (see
Software).

The reset must reach both ends of every link. The core side of each
die-link adapter and the parent's port reset with the node, and a node must
not be reset alone. The two ends of a link may leave reset up to 8 cycles
apart, in either order. The node keeps its credits and ingress closed until
16 cycles after its release (edge R + 16), then returns its six initial
credits on each ingress in the six cycles that follow, and counts the
peer's credits from edge R + 4. Each peer must keep the same two rules:

- it returns its initial credits no earlier than 16 cycles after its own
  release, and
- it counts the node's credit pulses from 4 cycles after its own release.

With 8 cycles of release skew, either order leaves 4 cycles of margin before
a credit could be missed (``plan.rst``, Reset).

Links
-----

Every ingress queue of the node holds six flits, and the node returns six
initial credits on each of ``d<d>_in_credit`` and ``up_in_credit``. A peer
that answers a credit pulse in cycle ``t`` with a flit on the node's pins by
cycle ``t + 3`` gets the full rate of one flit a cycle. A slower peer loses
throughput and nothing else. On its egress ports the node sends only with
the peer's credits. A credit pulse on the pin in cycle ``t`` can bring a
flit onto the egress pins in cycle ``t + 2``, so size each adapter's ingress
queue for that turnaround. The node counts up to 255 credits on each egress,
so an adapter's ingress queue holds at most 255 flits. The parent is another
node, whose ingress queues hold six flits.

Power
-----

The node's grid ends in an M8 and M9 mesh over the whole die, with straps of
1.6 um on a 5.6 um pitch for each rail pair. Sign-off's IR check takes
power bumps at a 35 um pitch for each rail, with VSS offset from VDD by half
a pitch both ways. Each bump has a 15 um pad that feeds every M9 strap of
its rail under it, at three points 5 um apart along the strap.

.. list-table::
   :header-rows: 1

   * - rail
     - first bump (x, y)
     - bumps over the node
     - feed points
   * - VDD
     - 8.75, 8.75 um
     - 72 (12 x 6)
     - 540
   * - VSS
     - 26.25, 26.25 um
     - 72 (12 x 6)
     - 486

The feed points are written by the power grid stage, whose log in the
release 1.2 build gives the counts above, and copied into the node's sign-off
configuration by ``flow/rcn_node/power_sources.py``. If the chip gives a
coarser pitch or feeds the mesh elsewhere, you must run the IR check again,
because the top's share of the drop rests on this pitch.

The static drop inside the node is at most 3% of the supply for each rail,
2% at the top and 1% in a slice, because the drops of the two levels add.
The drop from the package to the bumps is outside this budget. The IR check
takes each of the 39 memories at 3 mW. In release 1.3 the top drops 1.78% on
VDD and 1.97% on VSS, and a slice 0.44% and 0.45%, so the two levels add up
to at most 2.42%.

For the chiplet's power budget, take the node at 424.8 mW at TT on the
sustained workload, 424.8 pJ for each reduced flit at one flit a cycle. Each
slice counts there with the 81.95 mW of its own sign-off run (327.8 pJ for
each of its 0.25 reduced flits a cycle), of which 16.09 mW are standard
cells and 65.86 mW its register files. The top's standard cells draw
42.64 mW. Standard-cell leakage is 0.043 mW in a slice and 0.035 mW at the
top at TT, and 0.316 mW and 0.313 mW at SS and 100 C with the same activity.
With only IDLE flits the node draws 2.1% of its full-load standard-cell
power. These figures are recorded in ``runs/release_1.3.rst``. All of them
rest on the memory estimates (see Estimates).

Scan
----

The node has 20 scan chains of SDFH flops, shifted at 100 MHz. Hold
``scan_en`` at 1 to shift, which also opens every clock gate, and at 0 in
functional mode. Chain ``i`` of slice ``s`` is bit ``4*s + i`` of ``scan_in``
and ``scan_out``, and bits 16 to 19 are chains of top flops alone. SDFH has
only a QN output, so a chain of an odd number of flops inverts.

Each slice chain runs on through a share of the top's flops to its port, so
every chain holds about 1,680 flops. The lengths below are those stitched in
the release 1.2 build, as the global placement logs of both levels and the
reorder after the clock tree report them, and the scan shift check of the
release 1.2 run shifted each chain through at that length. The scan shift
check (``make scan-shift``) prints each chain's length, parts and polarity.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - slice flops
     - top flops
     - length
   * - ``4*s`` to ``4*s + 2`` (each slice ``s``)
     - 1,101
     - 580
     - 1,681
   * - ``4*s + 3`` (each slice ``s``)
     - 1,099
     - 580
     - 1,679
   * - 16 to 19
     - none
     - 1,676
     - 1,676

A full load then takes 1,681 cycles, 16.8 us at 100 MHz.

Software
--------

Software on the member dies configures the node with CFG_WR flits, opens a
collective with an OPEN write, and then sends DATA. It must keep four rules
(``interface.rst``, Opening and closing a collective):

1. No member die sends DATA of a collective before it has received the
   answer to that collective's OPEN. The answer goes only to the die that
   sent the OPEN, and that die must pass it on to the other members.
2. Each member die sends the chunks of one collective in increasing order.
3. A die sends chunk ``k`` only after it has received the RESULT of chunk
   ``k - 4*window``.
4. A collective's slot count at a node (``4*window``) is at most its slot
   count at the parent.

The generation and duplicate checks drop a flit whose slot holds another
generation or already has its die's bit, and count it in ERR_GEN or ERR_DUP.
Any other break of rule 2 or 3 is taken into the slot that its chunk maps
to. No hardware checks rule 4, which spans two nodes, and a break of it
hangs the reduction at the parent.
Descriptor half B must name every member, or a member that receives no
RESULT flits waits for ever under rule 3. An open collective closes itself
once ``chunks`` reduced flits have left the slices, and its OCT entry and
window may be opened again once every member has received every RESULT
flit of the collective.

Read the error counters (``interface.rst``, Registers) to find every flit
that the node dropped, and with them the breaks of the rules that its checks
catch. After a reset, write both
descriptor halves of every collective again before its OPEN.

Slice abstracts and budgets
---------------------------

The slice is delivered as a LEF abstract and a Liberty view at each of SS,
TT and FF, written from its routed database. Its 597 signal pins are on the
south edge, facing the strip, with ``clk`` at the middle. Use the views to
time the top without the slice's netlist. For timing across both levels,
link the slice's final netlist and read its SPEF under each instance, as
``make flat-timing`` and ``make clock-report`` do.

The slice's ports are budgeted from flat timing against the slice's mean
clock arrival. Its inputs get 690 ps outside, a figure set from flat timing
of release 1.0 (``plan.rst``, Timing budgets), and its outputs get 575 ps,
the 25 ps window included. In release 1.2 the latest input, a crossbar input
of ``u_slice0``, arrives 674.7 ps after that slice's mean arrival in the
flat port report of ``make handoff``, the top's own clock spread included,
so the input budget holds with 15.3 ps to spare. ``make flat-timing`` puts
the same input 667.3 ps after the node's mean arrival. The slice budgets
that ``make handoff`` writes come from its own flat port report, so in
release 1.2 they give the crossbar inputs 675 ps. Every signal between the
top and a slice is launched from a register at one level and captured by a
register at the other.

Take these points into account when you time with the views:

- The views carry the slice's derates in their setup and hold constraints
  but not in their clock-to-output arcs, and no clock uncertainty. Apply
  your uncertainty once, at the top.
- The views state a clock insertion about 30 ps longer at SS than the
  routed slice has. This figure was measured on the first routed node
  (``runs/rcn_node_route.rst``). No report of the release 1.2 build gives
  it, and it was not measured again on that build. The top's tree makes up
  for it with a delay buffer ahead of each slice's root gate (``plan.rst``,
  Clock distribution), so a top timed on the views sees the slices'
  registers about 30 ps later than flat timing does. Flat timing is the
  reference for paths between the levels.
- Flat timing in the release 1.2 run (``runs/release_1.2.rst``) meets setup
  with 37.3 ps to spare at SS and hold with 6.6 ps at FF in functional mode,
  and shift mode passes as well, with the same hold path. Its report puts
  the setup path in the top, from ``u_allocator.lookup_valid[3]`` to the
  enable of the clock gate of entry 4 in ``g_die_ingress[1]`` (the cloned
  gate ``clone_1_g_die_ingress_1__u_ingress_g_entry_4__u_entry_gate_u_icg``).
  The hold path runs from ``g_die_egress[3].u_egress.out_chunk[0]`` to the
  scan input of ``g_die_egress[2].u_egress.out_data[71]``. Flat timing counts
  the port budgets from the mean over all registers, while the top's own
  sign-off counts from the top's registers.

Hand-off views
--------------

``make handoff`` writes the hand-off views under ``build/handoff/`` from the
final databases of both levels, reads every view back, and compares the
node's Liberty view with flat timing at its ports. ``make signoff`` rebuilds
both levels from a clean checkout before the sign-off run. In release 1.2
every view was written and read back, and every read-back check passed, the
GDS included (the hand-off log of the release 1.2 build).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - flat layout of the node with its four slices and fill
   * - LEF
     - abstract of ``rcn_node`` and of ``rcn_slice``
   * - Liberty
     - timing model of ``rcn_node`` and of ``rcn_slice`` at SS, TT and FF
   * - netlist
     - final netlist of each level, with scan
   * - SPEF
     - extracted parasitics of each level, one file, since the kit has one
       set of extraction rules
   * - SDC
     - constraints of ``rcn_node`` in each mode (func, shift), and the
       budgets of ``rcn_slice`` from flat timing in each mode

The comparison in the hand-off log of the release 1.2 build shows where the
node's views differ from flat timing. They promise up to 17.1 ps more setup
slack at SS than flat timing gives at an input (``scan_in[11]``, and 16.8 ps
at ``d1_in_hdr[20]``), and up to 8.7 ps more hold slack at FF at an output.
Elsewhere they give less slack, by up to 20.4 ps in setup and 10.4 ps in
hold. Time the node flat where a port keeps less margin than that.

The node's SDC sources the sign-off command's own helper
(``/opt/signoff/sdc.tcl``) and takes the clock of its port budgets from
``at_mean_arrival``, which adds a reference pin at the mean register clock
arrival once the tree is built. If you time the node without that helper,
you must give the port delays that reference yourself. Either name a
register clock pin at the mean arrival with ``-reference_pin``, or shift
the budgets by the mean arrival of the corner (see Clock, or the clock
report). The mean arrival is added to every input delay and subtracted from
every output delay, maximum and minimum alike.

Spare cells
-----------

Both levels carry spare cells for changes in metal alone. Each slice has its
own, spread over its adder bands, its macro corridors and its south edge, and
the top has its own over the whole strip, wings included. They stand in
groups of one cell of each kind, so that from any logic cell a spare of every
kind lies within 20 um, counted along x and y. ``plan.rst`` (Spare cells)
derives the kinds, the count and the spacing.

Every spare is named ``spare_<kind>_<n>``, where ``n`` numbers the group and
the kinds are ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``, ``oai22``,
``flop``, ``tielo`` and ``tiehi``. Group ``n``'s low tie drives the net
``spare_tie_<n>``, which ties every input of the other cells in the group,
the flop's D included. The outputs are open. Logic spares, ties and the tie
nets are dont_touch, so your ECO script must clear that on the cells and
nets that it changes. The spare flops are not dont_touch, because the tree
builder has clocked them, and no spare flop is on a scan chain. A slice's
spare flops are on the slice's own clock, which the top's slice gate
(``u_gate_slice<s>``) enables while the slice has work. A top spare flop is
joined to the clock leaf of its nearest flop once the tree is built. In
release 1.2 an ad hoc query of the final netlist found that leaf behind a
clock gate for 125 of the 137 (71 different gates, most of them port, entry and
data gates of the die ports). Such a flop clocks only while its gate is
enabled, so check the gate's enable against your change, and move CLK to an
ungated leaf where the change needs a free-running register. The gate of
each spare flop can be found by walking from its CLK net up through the
clock buffers to the first ``ICG`` cell.

A spare whose output has no net is free. To find the free spare of a kind
nearest to a point, query the database, for example for a NAND2 near
(120.0, 40.0) um::

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round(120.0 * $dbu)}]
  set y [expr {round(40.0 * $dbu)}]
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match spare_nand2_* [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  $nearest setDoNotTouch 0
  [[$nearest findITerm A] getNet] setDoNotTouch 0

Then connect the spare's pins to the nets of the change, and route those
nets again. A flop's output pin is ``QN``, and a tie's ``L`` or ``H``.

``make spare-report`` counts the spares of each level on its final layout,
gives their share of the cell area and the farthest any logic cell lies from
a spare of each kind, and fails where that is over 20 um. The figures below
come from release 1.3, the clean run of ``4714de1`` (``runs/release_1.3.rst``).
A slice's row is for one slice, and the whole node holds four slices and the
top. No spare is used.

.. list-table::
   :header-rows: 1

   * - level
     - spares of each kind
     - spare cells
     - share of cell area
     - farthest logic cell from a spare
   * - ``rcn_slice``
     - 59
     - 531
     - 1.14%
     - 18.4 um
   * - ``rcn_node`` top
     - 137
     - 1,233
     - 1.32%
     - 16.2 um
   * - whole node
     - 373
     - 3,357
     - 1.20%
     -

Metal-only changes
------------------

Release 1.3 is a full respin: both levels are built from the current RTL,
ERR_CLEAR included, and every mask changed. Release 1.2 made ERR_CLEAR as a
metal-only change of release 1.1's top, and its patch stage is the worked
example for the next such change. It is ``flow/rcn_node/patch.tcl`` with
``patch.mk`` and ``scripts/patch_report.py`` at commit ``8900e25``, with
``plan.rst`` (Base RTL of a metal-only change) and ``runs/release_1.2.rst``
of that commit. That stage took seven spares, moved 14 load pins, routed the
18 touched nets again and left every cell in place. The router also routed
57 neighbouring nets again, so the change cost the masks of M1 to M7 and V1
to V6.

To make a metal-only change on release 1.3's layout:

#. Keep the layout building from release 1.3's RTL. Copy the release 1.3
   text of each RTL file that you change into ``rtl/release_1.3`` under its
   own name, and have both levels' layout read those files, as the Makefile
   of ``8900e25`` does with ``base_rtl``. The bench, the mutants and the RTL
   check read ``rtl/``.
#. Check the base. ``runs/release_1.3.sha256`` holds the digests of
   release 1.3's top DEF (``build/rcn_node/eco/final.def``) and of the
   slice's DEF, LEF and Liberty views, and ``sha256sum --check`` on it must
   pass on the rebuilt base, as ``make check-base`` did for release 1.1.
#. Synthesize the new RTL beside the base, find the registers whose next
   state changes and the base nets that already carry what the change needs.
#. Bring back the patch stage of ``8900e25`` with its base set to the ECO
   stage's folder (``build/rcn_node/eco``), and write the edits: list each
   base net that you tap with its driver, so that the stage stops on another
   base, move the loads with ``move_pin``, join spares with ``use_spare``,
   and route only the touched nets again. Use a spare flop only after
   checking the gate of its clock leaf (Spare cells).
#. Give the top's sign-off configuration the new synthesis, the patched DEF
   and GDS, and a ``[frozen]`` table whose ``start`` is release 1.3's DEF,
   with the layers that the change leaves alone, then run ``make signoff``.
   The change report lists the nets and layers that changed, and ``make
   spare-report`` every logic cell left beyond 20 um of a free spare.

A change inside a slice needs a patch stage of its own on the slice's routed
database, with its views written again. No such stage exists yet. All the
spares of release 1.3 are free (see Spare cells).

Estimates
---------

The kit's memories (``fakeregfile_128x64`` and ``fakeram_256x64``) have a
typical Liberty view only and no layout. Every figure that rests on them is
an estimate and stays one in this kit.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - memory read delay, setup and hold at SS and FF
     - the typical view, derated by 10% each way
   * - insertion and skew of the memory clock groups
     - the typical view's clock pin load
   * - memory power and its share of IR drop
     - 3 mW for each memory at full load
   * - the memories' place in the GDS
     - empty cells of their LEF outline
