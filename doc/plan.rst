RCN reduction node plan
=======================

The reduction node (``rcn_node``) serves one group of four compute dies on
the switch chiplet. It sums BF16 chunks of one collective from the four local
dies, sends the partial sum to its parent node, and multicasts the parent's
result back to the member dies. At the root of a reduction the node hands its
sums to the multicast instead. The node is built in ASAP7 for 1.0 GHz at
the SS corner.

The node has two levels. The top, ``rcn_node``, holds the ports, the queues,
the configuration and the slot allocator in a strip along the south side. One
hardened partition, ``rcn_slice``, is placed four times above the strip as
``u_slice0`` to ``u_slice3``. Chunk ``k`` of a collective is summed in
slice ``k[1:0]``, so each slice takes one flit a cycle while the node takes
four. There is one clock domain and one reset. The die-link adapters outside
the node do all clock crossings.

You find the flit format, the ports of both levels, the registers, the reset
behaviour at the ports and the top-to-slice protocol in ``interface.rst``.
Where the two documents differ, ``interface.rst`` holds. This plan gives the
structure behind the ports and derives the sizes, budgets and margins.

The slice's size is set by the parameter ``LANES``, its number of FP32 adder
lanes. It is 16. A build with 8 lanes is accepted as an area fallback, but a
flit then takes two cycles, throughput halves and the latency limit is missed
(see Pipeline and latency).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - level
     - function
   * - reset pipeline
     - top
     - registers ``rst_n`` twice, gives each slice a registered copy, and
       counts the credit holdoff and accept delays after release
   * - die ingress (x4)
     - top
     - six-flit queue whose first entry is the port register, type decode
       from the pin, credit return, wrong types dropped
   * - upstream ingress
     - top
     - six-flit queue for RESULT flits from the parent
   * - config decoder
     - top
     - CFG_WR and CFG_RD from any die in round robin, registers, descriptor
       accesses, OPEN checks and initialization flits, CFG_RSP to the
       requesting die
   * - descriptor table
     - top
     - two ``rcn_ram_256x64``, half A read at OPEN and half B read by the
       multicast
   * - slot allocator
     - top
     - the open-collective table (OCT, 8 entries), range and member checks,
       slot and generation, per-die ingress credits, slice input credits,
       egress-buffer reservations, a round-robin scheduler for each slice and
       the error counters. The one control-heavy unit
   * - ingress crossbar
     - top
     - 4x4 crossbar of slice flits, registered at its output
   * - egress merge
     - top
     - a two-entry queue for each slice, round robin, the 128-flit egress
       buffer (five ``rcn_regfile_128x64``) bypassed when empty, upstream
       credits, and root results to the multicast
   * - multicast
     - top
     - half B lookup, RESULT flits to every die in the mask in order, egress
       credits for each die
   * - die egress (x4)
     - top
     - RESULT and CFG_RSP flits in turn
   * - slice input
     - slice
     - four-entry input queue, the input register first, and ``xin_credit``
   * - arrival bitmap
     - slice
     - 4 arrival bits and a 2-bit generation for each of 128 slots, in flops.
       Read, set, member compare and completion in one cycle, back to back on
       one slot. Duplicate and generation checks. Initialization of a whole
       window in one cycle
   * - accumulate lanes
     - slice
     - 16 FP32 adder lanes. The operand comes from the store or is forwarded
       from every same-slot write still in flight
   * - accumulation store
     - slice
     - eight ``rcn_regfile_128x64``, each holding two lanes of all 128 slots
   * - round and output
     - slice
     - FP32 to BF16 with round to nearest even, output register with two
       merge credits, ``ack_valid`` and ``busy``

Each signal between the top and a slice is launched from a register at one
level and captured by a register at the other, and flow control across the
boundary is by registered credits in both directions.

Pipeline and latency
--------------------

A DATA flit moves through these stages when nothing contends. Each stage is
named by the cycle at whose end its register loads, so a flit that is on the
die's ingress pins in cycle 1 is on the upstream pins in cycle 11.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - level
     - stage
   * - 1
     - top
     - die ingress port register, the queue's first entry (the pin's type
       decode gates the data register)
   * - 2
     - top
     - queue head, OCT lookup, range and member checks, slot computation
   * - 3
     - top
     - slice scheduler grant and crossbar, registered at the crossbar output
   * - 4
     - slice
     - input register (the input queue is bypassed when empty)
   * - 5
     - slice
     - arrival bitmap read, set, member compare and completion flag, store
       read address
   * - 6
     - slice
     - store read data registered as the operand
   * - 7
     - slice
     - FP32 accumulate, a one-cycle loop with forwarding
   * - 8
     - slice
     - round to BF16 on completion, slice output register
   * - 9
     - top
     - egress merge (the egress buffer is bypassed when empty)
   * - 10
     - top
     - upstream egress port register

A flit that completes its slot is on the upstream pins 10 cycles after it was
on the die's pins, against the limit of 15. The worst case without contention
from other chunks is all four contributions of one chunk on the pins in the
same cycle. They go to one slice, which takes one flit a cycle, so the last
one waits three cycles at its queue head and reaches the upstream pins 13
cycles after it was on its die's pins, two inside the limit. With 8 lanes
every flit holds the lanes for two cycles. The fourth contribution then
starts six cycles after the first and needs one more cycle in the lanes,
which gives 10 + 6 + 1 = 17 cycles and misses the limit. The latency run
measures the 16-lane build with the contributions in one cycle and staggered.

With four members and chunks spread over the slices, each slice completes one
chunk every four cycles, so the node sends one reduced flit upstream a cycle.

Queues and credits
------------------

Each queue is as deep as the credit loop that feeds it. The loop is counted
from a flit on the sender's output to the earliest flit that the same credit
lets the sender send.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - queue
     - depth
     - loop
   * - die ingress, upstream ingress
     - 6
     - A flit on the pins in cycle 1 leaves the queue at the end of cycle 2
       at the earliest, and its credit pulse is on the pin in cycle 3. A peer
       with the turnaround of ``interface.rst`` (Credits) has the next flit
       on the pins by cycle 6, a loop of five cycles. Six entries cover it
       with one to spare
   * - slice input
     - 4
     - A flit on ``xin`` in cycle 4 is taken by the arrival check in cycle 5,
       ``xin_credit`` pulses in cycle 6, the top grants with that credit in
       cycle 7 and the next flit is on ``xin`` in cycle 8. Four credits cover
       the four-cycle loop
   * - merge queue, one for each slice
     - 2
     - A reduced flit on ``red`` in cycle 9 enters the merge queue at the end
       of that cycle and leaves it in cycle 10, ``red_credit`` pulses in
       cycle 11 and the next flit can be on ``red`` in cycle 13. Two credits
       give a slice one flit every two cycles, twice its share of the
       upstream link
   * - egress buffer
     - 128
     - see below

The scheduler reserves one egress-buffer entry for each DATA flit that it
sends to a slice. A flit that does not complete frees its entry when the
slice acknowledges it, about four cycles after the grant, and a completing
flit holds its entry until the reduced flit leaves, about seven cycles. At
full rate with four members that keeps about 3 x 4 + 7 = 19 entries reserved.
The buffer therefore fills only when the upstream link stalls, and it absorbs
about 100 cycles of stall before the reservations stop the scheduler. The
ingress queues then fill and stop their dies by credit, and no flit is lost.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - level
     - macro
     - count
     - organisation
   * - accumulation store
     - slice
     - fakeregfile_128x64 (1R1W)
     - 8 in each slice
     - 128 slots x 512 bits (16 FP32 sums)
   * - egress buffer
     - top
     - fakeregfile_128x64 (1R1W)
     - 5
     - 128 flits x 320 bits (data, header, flags)
   * - descriptor table
     - top
     - fakeram_256x64 (1RW)
     - 2
     - 256 collectives x 128 bits (half A, half B)

Each macro sits behind a wrapper (``rcn_regfile_128x64``,
``rcn_ram_256x64``), and its simulation model is in ``sim/``. Both clock pins
of a register file (``rclk``, ``wclk``) take the wrapper's clock.

Both macros read synchronously. The data is valid in the cycle after the read
enable, and a register file reads before it writes, so a read and a write of
one word in the same cycle return the old value. This is why the lanes
forward from the same-slot writes still in flight.

The macros have typical Liberty only, with 218 ps from clock to read data and
50 ps of setup and hold at every corner. Sign-off derates them by 10%, which
gives 240 ps of read delay. Their pins all lie on one vertical edge on M4.
Figures that rest on these views are estimates, namely the store's read
path, hold at the macro inputs and macro power.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock (SDC name)
     - period
     - ``scan_en``
     - clock gates
   * - func
     - ``clk`` (``core_clk``)
     - 1.0 ns
     - held 0
     - as their enables say
   * - shift
     - ``clk`` (``core_clk``)
     - 10 ns
     - held 1
     - all open

Clock uncertainty is 30 ps for setup and 8 ps for hold. Cells and nets carry
derates of 5% early and late, and the macros 10%. Setup and hold are signed
off at SS (0.63 V, 100 C) and hold also at FF. Power and IR drop are taken at
TT.

Clock gating
~~~~~~~~~~~~

Clock gating serves the idle power target. The gates are ASAP7 ICGs behind
``rcn_clock_gate``, with the test enable on ``scan_en``. The top has a root
gate for each slice, placed directly below that slice's clock pin, and one
gate for each top group: die ingress data, allocator and crossbar, egress
merge, multicast and config. All gates are held open while any reset stage is
asserted.

Each group gate takes an enable registered one cycle ahead of its work. A
slice gate's enable is the OR of a grant to that slice, a flit on its ``xin``
bus, its ``busy``, a ``red_credit`` pulse that the top will drive to it, and
any reset stage (``interface.rst``, Top to slice protocol). Inside the slice,
each pipeline stage register is gated on the stage's valid bit. In idle, only
the header type registers, the credit logic and the gate enables are
clocked.

The five ingress port data registers are the exception. A registered enable
opens one cycle late, so the first flit after idle would keep the old
payload. These registers are therefore gated by the type decode taken
straight from the pin. The decode is ready about 450 ps into the cycle and
meets the gate's enable setup with about 500 ps to spare.

Reset
~~~~~

``rst_n`` is synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. Only control state is reset: valid bits, credits, the
bitmap and generations, the OCT, counters and state machines. Data
registers, macro contents and the descriptor table are not reset.

A low ``rst_n`` passes this chain before a gated register is clocked in
reset, one edge at each step:

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - the top's two reset registers
     - 2
   * - the slice's reset register
     - 1
   * - the gate enable register
     - 1
   * - the gate latch
     - 1
   * - each register held in reset
     - 3

The sum is the minimum reset length of 8 cycles. The same chain delays the
release, and ``interface.rst`` (Reset) gives what the ports do from each
edge.

After release the node returns its initial credits 16 cycles late and counts
the peer's credits from 4 cycles after release. The two ends of a link may
leave reset up to 8 cycles apart. When the node leaves first, the peer counts
from at most 8 + 4 = 12 cycles after the node's release, 4 cycles before the
node's first credit. When the node leaves last, the peer's credits come at
least 16 - 8 = 8 cycles after the node's release, 4 cycles after the node
starts counting. Either way 4 cycles of margin remain.

Scan
~~~~

All flops become SDFH scan flops after floorplan, and the chains are
stitched by location after global placement. SDFH has only a QN output, so
a chain of an odd number of flops inverts. Each slice has four chains,
declared as ports in its RTL. On the top's ``scan_in`` and ``scan_out``,
chain ``i`` of slice ``s`` is bit ``4*s + i``, and bits 16 to 19 are chains
of top flops alone.

The longest chain sets the shift time, so the top's flops are shared among
all 20 chains. A slice chain leaves its slice at the slice's ``scan_out``
pin and passes a share of top flops before it reaches the node's
``scan_out`` port. The layout stitched at ``fe89083`` has about 1,100 flops
in each slice chain (4,402 in a slice) and 15,984 at the top. The balanced
length is (15,984 + 16 x 1,100) / 20 = 1,679.2, rounded up to 1,680 flops,
so each slice chain takes 580 top flops and each of chains 16 to 19 takes
1,676. A full load at 100 MHz then takes 16.8 us instead of 40.0 us. Each
chain's share is a band of the strip cut by x, next to its slice's
``scan_out`` pin or its own port, and is reordered by clock leaf after the
clock tree. No chain ends on a flop that a port feeds straight.

Clock distribution
------------------

``clk`` enters on M7 at the centre of the north edge. The channels have no
rows, so a plain trunk wire of 174 um runs south through the channel between
``u_slice1`` and ``u_slice2`` to the root buffer (``clk_root_buffer``,
BUFx16f) in the middle of the strip. The trunk is kept out of the tree
builder's reach, which would otherwise buffer a long wire from a port. From
the root buffer the tree builder builds one tree for the whole top, of
BUFx4 to BUFx16f cells in LVT. Each slice builds its own tree from its clock
pin. Every sink lies behind at most one root gate, so the root gates cost
insertion but not skew.

Each slice has a root gate (``u_gate_slice<s>``, ICGx2) in the top row of
the strip directly below the slice's clock pin, with its enable register in
the row below. Two slice branch buffers (``clk_slices01_buffer`` and
``clk_slices23_buffer``, BUFx12f) stand in the strip's second row, each
midway between the clock pins of two slices, so the four gates see the same
wire. The tree builder balances the top's registers against these fixed
buffers and the insertion that the slice views state.

A delay buffer (``clk_slice<s>_delay``, BUFx2 in RVT, about 33 ps at SS) is
placed ahead of each slice gate after the tree is balanced. The slice views
state an insertion about 30 ps longer at SS than the routed slice has, so
the tree clocks the slices that much ahead of the top's registers, and the
crossbar's paths into the slices would lose it. The delay buffers take most
of it back.

The top's five group gates (``u_gate_ingress``, ``u_gate_allocator``,
``u_gate_merge``, ``u_gate_multicast``, ``u_gate_config``) and the five
ingress port gates stand behind 4 to 8 buffers from the port. The tree
builder copies a gate where its registers lie apart, which gives 28 root
gates at the top. The stage gates of the queues, lookups and buses lie below
them, 208 gates at the top in all with the four slice gates. Where the tree
builder sizes a top gate to ICGx8DC, whose enable setup is about 110 ps at
SS, the gate is swapped for an ICGx5 in SLVT with about 40 ps, because the
enables of the port, entry and bus gates arrive late in the cycle. Inside a slice, the 128 slot gates of
the bitmap and the stage gates of the input, accumulate and output stages
lie in the slice's tree, which balances them.

The buffer levels of the release build of ``abefa0e`` are given below,
counted from the ``clk`` port and from a slice's clock pin.

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - gates
   * - port to the top's flops
     - 7 to 11
     - 0 to 2
   * - port to the top's register files and RAMs
     - 9 or 10
     - none
   * - port to a slice clock pin
     - 5 (root, one tree buffer, branch, delay, and one after the gate)
     - 1
   * - slice clock pin to the slice's flops
     - 3 or 4
     - 0 or 1
   * - slice clock pin to the slice's register files
     - 4
     - none

The register files and RAMs stay on the clock net. The tree builder gives
each of their clock pins a leaf buffer of its own off the flops' tree,
balanced with the flops, and the clock tree stage fails if a group of memory
clock pins lies outside its level's flop spread by more than 30 ps. As built,
the top's memory groups lie inside the spread of the top's flops, and the
slices' register files end at most 5.4 ps after the slices' flops. An early
memory clock would have to lead by about 65 ps at SS to cover the memories'
hold, and that would leave only 35 ps of skew for five trees over two
levels. Hold at the memory inputs is fixed with the kit's delay cells
instead. At FF a memory input needs 50 ps of hold and 8 ps of uncertainty
and gets about 26 ps from the driving flop, so each is about 40 ps short. A
slice has 640 clocked memory inputs (64 data, 14 address and 2 enable bits
for each of eight register files) and the top 548, about 3,100 in all. Two to
three delay cells of about 0.08 um2 each come to about 0.2 um2 an input,
about 650 um2 in all, against hold-buffer limits of about 360 um2 in a slice
and 570 um2 at the top at the cell areas of the floorplan estimate.

The trunk, every clock net from ``clk`` to the slice gates, the group gates
and the tree builder's copies of the group gates, has a routing rule of twice
the spacing on M4 to M7, so that no data wire takes the track beside it. In
release 1.2 the hold repair's reroute ran an upstream data net beside the
trunk and moved every sink 19.9 ps later. A rule of twice the width as well
is written by the router as taper over its whole length, so it is not used.
Where the trunk meets a pin the router writes about a micron of it as taper,
without the rule. The ECO stage reports the wires of other nets that run
beside the trunk, closer than the rule allows, on its final database.

The top's sinks are balanced to the mean arrival at the slices' sinks. This
matters most for the crossbar output registers, which launch into the slice
input registers, and for the merge's queue registers, which capture the
slice outputs, because those paths cross trees of unequal depth.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The insertion and skew targets hold across both levels, macros included.
The plan split them between the levels as below. As built, the top takes
more insertion and the slices less, and the sum meets the target. The
figures are latest insertion and the spread of midway arrivals at SS.

.. list-table::
   :header-rows: 1

   * - segment
     - planned insertion
     - built insertion
     - planned skew
     - built skew
   * - port to the slice clock pins
     - 250 ps
     - 302.1 to 305.3 ps
     - 30 ps
     - 3.1 ps
   * - slice clock pin to the slice's sinks
     - 300 ps
     - about 187 ps
     - 50 ps
     - 22.4 ps
   * - port to every sink
     - 600 ps
     - 516.2 ps
     - 100 ps
     - 62.9 ps

``make clock-report`` measures every sink group flat across both levels at
SS and FF in both modes, and fails past 600 ps of insertion or 100 ps of
skew. On the release build of ``abefa0e`` it gave the figures below
(``runs/clock_groups.rst``). Insertion runs from the earliest early arrival
to the latest late arrival, derates included. Skew is the spread of each
sink's arrival midway between early and late. Shift mode gives the same
figures.

.. list-table::
   :header-rows: 1

   * - sink group
     - pins
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - top flops
     - 15,984
     - 390.8 to 516.2 ps
     - 62.9 ps
     - 230.1 to 309.3 ps
     - 42.5 ps
   * - top egress buffer (``u_merge``)
     - 10
     - 410.9 to 487.1 ps
     - 17.5 ps
     - 235.5 to 279.8 ps
     - 11.6 ps
   * - top descriptor table (``u_desc_table``)
     - 2
     - 412.6 to 475.5 ps
     - 7.3 ps
     - 239.4 to 273.2 ps
     - 2.2 ps
   * - ``u_slice0`` flops
     - 4,402
     - 400.5 to 488.8 ps
     - 17.0 ps
     - 234.4 to 288.7 ps
     - 15.7 ps
   * - ``u_slice0`` register files
     - 16
     - 412.3 to 492.2 ps
     - 11.1 ps
     - 244.1 to 292.2 ps
     - 9.1 ps
   * - ``u_slice1`` flops
     - 4,402
     - 400.2 to 488.5 ps
     - 17.0 ps
     - 234.2 to 288.4 ps
     - 15.7 ps
   * - ``u_slice1`` register files
     - 16
     - 412.0 to 491.8 ps
     - 11.1 ps
     - 243.8 to 291.9 ps
     - 9.1 ps
   * - ``u_slice2`` flops
     - 4,402
     - 397.3 to 485.4 ps
     - 17.0 ps
     - 232.7 to 286.9 ps
     - 15.7 ps
   * - ``u_slice2`` register files
     - 16
     - 409.1 to 488.8 ps
     - 11.1 ps
     - 242.3 to 290.4 ps
     - 9.1 ps
   * - ``u_slice3`` flops
     - 4,402
     - 397.3 to 485.4 ps
     - 17.0 ps
     - 232.7 to 286.9 ps
     - 15.7 ps
   * - ``u_slice3`` register files
     - 16
     - 409.1 to 488.7 ps
     - 11.1 ps
     - 242.4 to 290.4 ps
     - 9.1 ps
   * - all sinks
     - 33,668
     - 390.8 to 516.2 ps
     - 62.9 ps
     - 230.1 to 309.3 ps
     - 42.5 ps

At SS the midway arrivals of the top's memory groups lie within those of the
top's flops: 440.6 to 458.1 ps for the egress buffer and 440.1 to 447.4 ps
for the descriptor table against 420.6 to 483.5 ps. The slices' register
files arrive at 442.6 to 457.1 ps against 431.3 to 451.7 ps for the slices'
flops, so in each slice they end 5.4 ps after its latest flop, well inside
the clock tree stage's 30 ps. The worst sink slew is 43.0 ps at SS, at a die
ingress queue register. The worst slew in the tree is at the root buffer's
input, 149.2 ps at SS, because the trunk is one long wire. The memory groups
rest on the memories' typical-only views and are estimates.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle. The four slices stand in a row from west to
east, ``u_slice0`` to ``u_slice3``, all in orientation N, with plain channels
of 10 um between them. The top logic is a strip along the south side. Each
level is sized at 54% utilization of its own area: a slice's cells and macros
over its core, and the top's cells and macros over the strip.

The outline is sized from the first estimates below, which the first
synthesis corrects (see Sizes at first synthesis).

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
   * - scan flop (SDFHx1)
     - 0.36 um2
   * - other cell, average
     - 0.08 um2
   * - fakeregfile_128x64
     - 8.36 x 33.6 um (281 um2)
   * - fakeram_256x64
     - 16.72 x 42.0 um (702 um2)
   * - slice
     - about 5,000 flops in 28,000 cells
   * - top
     - about 14,000 flops in 22,000 cells

The slice's flops are its input queue (4 x 299 bits), the bitmap and
generations (128 x 6), about 2,600 in the pipeline registers and the
forwarding path, and the output register. Its cells take
5,000 x 0.36 + 23,000 x 0.08 = 3,640 um2 and its macros 8 x 281 = 2,250 um2,
so at 54% the slice needs about 10,900 um2.

The top's flops are the five ingress queues (5 x 6 x 280 = 8,400), the merge
queues (4 x 2 x 280 = 2,240), the crossbar output (4 x 299), the egress
registers (5 x 280) and about 800 of control. Its cells take
14,000 x 0.36 + 8,000 x 0.08 = 5,680 um2 and its macros
5 x 281 + 2 x 702 = 2,810 um2, so at 54% the strip needs about 15,700 um2.
The logic count is the least certain part. Each 1,000 cells of logic more add
about 0.4 um to the strip height, and each 1,000 flops more about 1.9 um.

Four slices and three 10 um channels make the die ``4w + 30`` wide, and the
2:1 outline makes it ``(4w + 30) / 2`` tall. A slice of 81.5 x 134 um holds
10,900 um2 and makes the die 356 um wide and 178 um tall. The strip then gets
178 - 134 = 44 um, and 356 x 44 um = 15,700 um2 is what the top needs. So the
first estimate is a slice of about 82 x 134 um, a strip of about 44 um and a
die of about 356 x 178 um.

The channels carry no signal, because all slice pins face the strip. The
channel between ``u_slice1`` and ``u_slice2`` carries the clock trunk and its
buffers, and the others keep the slices on one pitch. At the 12 um limit the
channels would add 6 um to the die width.

As built, a channel is the narrowest width on the 0.144 um placement grid,
from 9.9 um up, at which a slice and a channel span a whole number of the
10.8 um M7 strap pitch: 9.936 um for the 98.064 um slice, a slice pitch of
108.0 um. Every slice then stands at the same phase of the strap pitch, so
the strip's M7 straps line up with the slices' own (see Power). A slice whose
width needs more than 12 um of channel stops the floorplan.

Slice
~~~~~

The eight macros stand in four columns of two along the north edge, 67.2 um
deep, flush with the core edges so that no short row is left without taps.
The columns are mirrored in pairs so that each pair's pins face a logic
corridor: A(FN), corridor, B(N), C(FN), corridor, D(N). With 4 x 8.36 um of
macros in 81.5 um, each corridor is about 19 x 67 um, and about 10 um of
rows remain between B and C. A corridor holds only the registers that face
its macros (read operand, write data, forwarding), because eight lanes of
adders would fill it to about 88%. The adder lanes lie in the band south of
the macros, lanes 0 to 7 under the west pair and 8 to 15 under the east
pair. The bitmap, the input queue and the output register lie
along the south edge.

All 597 slice pins are on the south edge, towards the strip, with the clock
pin at its middle. On M3 and M5 at every third track they take about 37 um
of the 82 um edge.

Strip
~~~~~

The die ports lie on the south edge in port order, die 0 at the west, across
the middle 162 um. Each die has 562 pins, about 2,250 in all, on M5 at every
third track and M7 at every second. Each die's ingress and egress logic sits
above its pins, and the allocator, the crossbar, the merge and the multicast
lie in the middle of the strip. The five egress-buffer register files stand
together in the west wing, west of die 0's pins and out of the centre cut.
The descriptor RAMs stand at the ends of the strip.

The upstream pair lies on the north edge at the centre, on M7 at every second
track, with ``clk`` at its centre. Its 562 pins take about 72 um, across the
channel and over the inner parts of ``u_slice1`` and ``u_slice2``. The
upstream buses run south on M7 over those slices to the middle of the strip.
A 140 um run on M7 is about 1.8 kohm and 20 fF, about 20 ps of wire delay,
so it needs no repeater.

The strip is sized at 35% of the top's own area, 72.9 um tall, not at 54%
(50.5 um). Its height is set by the horizontal tracks that the flit buses
need across the strip's vertical cuts, on M2, M4 and M6, and the top's own
area leaves too few of them. The slice is shaped to 98.1 x 134.7 um, so that
four slices and this strip still make a 2:1 outline of 425.1 x 212.0 um.
Since release candidate 1.4 the strip takes the rows that keep the outline at 2:1, and
its cells may fill up to 37% of it, the highest density that closed below. The
ingress queue's muxes of release candidate 1.4 would have made a strip at 35% 3.2 um
taller and the outline 1.97:1. The layouts that decided the height, all with
the die ports centred:

.. list-table::
   :header-rows: 1

   * - strip
     - height
     - global route overflow (tracks)
     - detailed route
   * - 54%
     - 50.5 um
     - 70,732
     - not tried
   * - 48%
     - 56.7 um
     - 12,253
     - not tried
   * - 45%
     - 60.5 um
     - 619
     - 133,000 markers after six passes, mostly shorts on M2, M4 and M6;
       stopped
   * - 40%
     - 68.0 um
     - 1
     - about 1,000 markers after nine passes, mostly M7 shorts; stopped
   * - 37%
     - 73.7 um
     - 3
     - closed, no marker

The cut budget of the kept arrangement at the built height follows. A flit bus
is 256 data bits. A 72.9 um cut has about 1,870 tracks on M2, 1,520 on M4 and
1,140 on M6, 4,530 in all before rails and straps. The egress buffer's
register files close M2 and M4 over 33.6 um of the height where they stand in
the west wing.

.. list-table::
   :header-rows: 1
   :widths: 14 62 12 12

   * - cut
     - what must cross it
     - wires
     - share
   * - between two die groups
     - one die's ingress and egress (562), one slice's input and reduced
       flit with their headers, credits, acknowledgements and ``busy``
       (586), the multicast flit to the far dies (280)
     - about 1,430
     - 32%
   * - centre
     - four flit buses exchanged between the halves for the crossbar
       (1,024) with the headers of the lookup (about 180), two reduced flits
       to the merge in the west wing (560), the multicast flit (280), the
       configuration writes to the east descriptor RAM and the responses
       (about 200), the upstream egress flit from the merge towards the
       centre channel (280)
     - about 2,520
     - 56%

The counts that global route gave at each cut are in ``runs/rcn_node_strip.rst``.

Passes through the inner slices
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This arrangement was built at 54% (``89612d2``) and is not the one kept.
Every wire from the west half to the east half crosses the centre line,
either in the strip or in the centre channel, and the channel can only be
reached through ``u_slice1`` and ``u_slice2``, because M7 runs north-south
over the slices and M8 and M9 carry power. In this arrangement the four flit
picks that the crossbar exchanges between the halves (``far_pick`` in
``rcn_crossbar``, 1,024 wires) leave the strip and cross inside the slices:

* The slice has two pass buses of 512 bits. ``pass_south_in`` leaves as
  ``pass_east_out`` and ``pass_east_in`` leaves as ``pass_south_out``, each
  bit through one buffer. The south pins of the passes take the south edge
  east of 37.4 um, on M3 at every third track and M5 at every second, and the
  east pins the lowest 61 um of the east edge on M4 and M6 at every second
  track. Both edges take the pass nets in the same order from the south-east
  corner, so that they turn the corner without crossing, and
  ``pass_east_out[b]`` and ``pass_east_in[b]`` take neighbouring slots. The
  clock pin stays at the middle of the south edge among the passes.
* ``u_slice0`` and ``u_slice2`` are mirrored, so the east edges of
  ``u_slice1`` and ``u_slice2`` face each other across the centre channel.
  Each bridge joins ``pass_east_out[b]`` of one slice to ``pass_east_in[b]``
  of the other, one slot away. M5's tracks start 9 nm in at both levels, so a
  mirrored slice 18 nm east of the 0.144 um grid keeps its M3 and M5 pins on
  the top's tracks, and the strip takes every 32nd row from the 24th, so the
  east pins meet the channel's M4 and M6 tracks.
* The outer slices' passes are unused. Their south inputs are tied low, and
  their east pins are looped back to each other at the die's edge.
* The passes add no register, so the latency stays at 13 cycles.
* The pass buffers (1,024 in each slice) take the slice to 92.4 x 145.8 um
  (13,479 um2), past its 13,400 um2 goal.

The budget at 54% follows, against about 2,855 usable tracks at a cut (M2
less the tracks under the rails, M4, and M6 less the tracks under the strap
pairs). The plan's first figures put every cut at 60% or less. Its review
(``design_review.rst``, P3 to P5) found the reduced flits of slices 2 and 3,
the merged flit and the descriptor halves' traffic missing at the die-group
cuts, and global route measured more again.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - cut
     - first budget
     - after review
     - global route, p1 / p2
   * - west (channel 0-1)
     - 1,570 (55%)
     - 1,570 (55%)
     - 51% / 56%
   * - dies 0-1
     - 1,700 (60%)
     - 2,180 (76%)
     - 94% / 96%
   * - centre (channel 1-2)
     - 1,550 (54%)
     - 1,730 (61%)
     - 81% / 77%
   * - dies 2-3
     - 1,700 (60%)
     - 2,170 (76%)
     - 105% / 112%
   * - east (channel 2-3)
     - 1,290 (45%)
     - 730 to 1,290 (26 to 45%)
     - 83% / 73%

The passes clear the centre of the picks, but every reduced flit still runs
to the merge in the west wing and the merged flit back, and the picks for
slices 0 and 1 leave ``u_slice1``'s pass pins on top of the cut between dies 0
and 1. The middle 162 um of a 50 um strip also cannot hold the four dies'
port logic with the allocator, the crossbar and the upstream ingress, so the
placer spreads them into the wings, fenced or not. Global route left 98,363
and 397,524 tracks over capacity and -580 ps and -523 ps of slack, so no
detailed route was started. The data-flow arrangement below, with passes,
would need the egress buffer in a cut of the strip, which then keeps about
1,580 tracks. The runs are recorded in ``runs/rcn_node_strip.rst``.

Data-flow arrangement
^^^^^^^^^^^^^^^^^^^^^

This arrangement was built at 54% and is not the one kept. Every die-to-slice
bus, the merge inputs and the multicast meet in the middle 162 um, so about
2,600 nets cross the centre cut of a 50.5 um strip. The data-flow arrangement
moves each die's pins, ingress queue and egress
under its own slice and splits the crossbar's selection by half, so that a
cut carries only the flits that can cross it in one cycle:

* Each die's 256-bit payload is registered beside its ingress in
  ``u_flit_stage``, and the allocator and the configuration decoder at the
  centre see the 24-bit headers and the 64 configuration bits only.
* Each slice selects between its own die and one flit already selected on the
  far side of each cut. Two flit buses cross the cut between the two dies of a
  half (die 0's flit going east, and the flit that ``u_slice0`` takes from the
  east), and four cross the centre (``far_pick`` in ``rcn_crossbar``).
* The egress buffer stands on the cut between ``u_slice0`` and ``u_slice1``,
  which carries two flit buses, and the descriptor RAMs at the strip's ends.
* The slice is reshaped to the same area at 91.6 x 144.5 um, which gives a
  2:1 node outline with a 50.5 um strip. That shape passed the slice's
  sign-off run, but the kept strip height needs the 98.1 x 134.7 um shape
  above.

The cut budget at 54% follows. A flit bus is 256 data bits, and the header,
control and credit wires of each die and slice come on top. A cut of
50.5 um has 1,309 tracks on M2, 1,052 on M4 and 789 on M6, 3,150 in all before
rails and straps. A register file closes M1 to M4 over 33.6 um of the
strip's height, so the egress buffer's cut keeps 437, 352 and 789.

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 11 11

   * - cut
     - what must cross it
     - wires
     - tracks
     - share
   * - west, with the egress buffer
     - two flit buses (512), die 0's header and configuration bits (91),
       ``u_slice0``'s header and status (51), ``u_slice0``'s reduced flit
       (280), the multicast flit (280), the configuration response (70)
     - 1,284
     - 1,578
     - 81%
   * - centre
     - four flit buses (1,024), four die headers (96), two dies'
       configuration bits (128), two slice headers (86), two reduced flits
       (560), the multicast flit (280), the configuration response (70)
     - 2,244
     - 3,150
     - 71%
   * - east
     - two flit buses (512), die 3's header and configuration bits (91),
       ``u_slice3``'s header and status (51), ``u_slice3``'s reduced flit
       (280), the multicast flit (280), the configuration response (70)
     - 1,284
     - 3,150
     - 41%

The budget already shows the west cut at 81% of its tracks, because the egress
buffer closes M2 and M4 there. The layouts built from it were judged at
global route by ``flow/rcn_node/cut_count.tcl``, which counts the nets whose
horizontal route guides cross each cut. All were built at 54% with the
reshaped slice:

.. list-table::
   :header-rows: 1

   * - attempt
     - west / centre / east (nets)
     - overflow (tracks)
     - worst slack on global routes
   * - die ports centred (the arrangement kept)
     - 1,426 / 2,585 / 2,262
     - 70,732
     - -642 ps
   * - data flow, each die under its slice, unfenced
     - 1,827 / 2,638 / 2,408
     - 136,810
     - -406 ps
   * - data flow, each die's ingress, egress and payload in a fence over its
       pins
     - 1,517 / 2,827 / 2,049
     - 348,153
     - -472 ps
   * - as the last, with the payload stage and the split crossbar in the RTL
     - 1,543 / 2,761 / 1,979
     - 301,902
     - -521 ps

The data-flow layouts lower no cut. The centre still carries about 2,700
nets, because the placer keeps the allocator, the crossbar's selection and
the merge queues where their many fan-ins meet, and every die's flit now
travels the length of the strip to reach the far slices. Their total wire
length is 1.81 to 1.85 m, against 1.65 m with the die ports centred at 45%.
The records are in ``runs/rcn_node_strip.rst``. The payload stage and the
split crossbar stay in the RTL, since they cost 550 cells and no cycle.

Layers
~~~~~~

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. Over a slice the top uses M7 alone, and there the upstream buses
take every other track to leave room for the supply stubs down to the slice's
M6 pins.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later functional change can be
made in metal alone. They are placed in groups, one cell of each kind side
by side in one row. The kinds cover the small logic that a fix usually
needs. The kit has no 2:1 mux, so AOI22 and OAI22 stand in for one, with an
inverter on the select.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - width (um)
     - area (um2)
   * - ``tielo``
     - TIELOx1
     - 0.162
     - 0.044
   * - ``nand2``
     - NAND2x1
     - 0.324
     - 0.087
   * - ``nor2``
     - NOR2x1
     - 0.324
     - 0.087
   * - ``inv``
     - INVx2
     - 0.216
     - 0.058
   * - ``buf``
     - BUFx2
     - 0.270
     - 0.073
   * - ``aoi22``
     - AOI22x1
     - 0.540
     - 0.146
   * - ``oai22``
     - OAI22x1
     - 0.540
     - 0.146
   * - ``flop``
     - DFFHQNx1
     - 1.080
     - 0.292
   * - ``tiehi``
     - TIEHIx1
     - 0.162
     - 0.044
   * - group
     -
     - 3.618
     - 0.977

All are RVT, so they add nothing to the SLVT share. The flop is a plain
DFFHQN and joins no scan chain. The group's low tie drives every input of
the other cells in it, including the flop's D, and their outputs stay open.

Two rules size the spares. They should take about 1% of a level's cell
area, and every logic cell should lie within 20 um of a spare of each kind,
counted along x and y as a wire runs. The groups stand on a grid that tiles
the extent of the level's rows. A point of a square tile of pitch ``p`` lies
at most ``p`` from the tile's centre. A group may stand ``p / 8`` off its
node in x and in y, to find a slot that global placement left nearly empty,
and its kinds lie up to half its width (1.8 um) from its centre. So the
reach holds while

    p + 2 (p / 8) + 1.8 <= 20 um, that is p <= 14.55 um.

The area rule gives ``p = sqrt(row area / groups)``, with groups = 1% of the
cell area over 0.977 um2, and the smaller of the two pitches is taken. A
node whose rows near it lie only in a hold strip or a pin corridor takes its
group there, since some logic cells end up there too, and a node over a
macro takes none.

.. list-table::
   :header-rows: 1

   * - level
     - cell area at placement
     - groups at 1%
     - row area
     - pitch from area
     - pitch used
     - grid
     - groups placed
   * - ``rcn_slice``
     - 4,829 um2
     - 49
     - 10,056 um2
     - 14.33 um
     - 14.33 um
     - 7 x 9
     - 59
   * - ``rcn_node`` top
     - 8,689 um2
     - 89
     - 26,917 um2
     - 17.39 um
     - 14.55 um
     - 29 x 5
     - 137

In the slice the grid covers the adder bands, the macro corridors and the
south edge, and four of its 63 nodes lie over the register files. In the top
it covers the whole strip, wings included. The slice gets more groups than the area
rule asks for, because nodes beside the register files still find rows
within half a pitch. The top's strip is at 35%, so its cells are spread over
more rows than 1% of their area can cover at 20 um, and the reach sets its
count. The figures come from the global placement logs of the build that
introduced the spares, and ``make spare-report`` measures the final layouts.

The spares add about 0.45 points to the slice's utilization, which the
floorplan check counts with the rest (55.7% of the 54% +/- 2 allowed, in
that build). The outline of either level does not change, since it is sized
from the synthesized netlist.

Logic spares and ties keep dont_touch, so that timing repair neither removes
nor resizes them. The flops must stay free of it, because the tree builder
stops on a dont_touch sink (ODB-0370). They are judged with the other
registers of their level for insertion and skew.

In the slice every spare flop hangs on the ``clk`` net before the tree is
built, which the slice's ungated flops share, and the tree builder clocks it
like any other register. The top's spare flops are placed with their clock
pins open, and the clock tree stage joins each to the leaf net of the
nearest top flop whose clock passes no gate, once the tree stands, where
such a flop lies within 12 um, and else to the leaf of its nearest top flop.
A spare flop behind a gate clocks only while that gate is open, so a
metal-only change cannot use it on every path. About 670 of the top's flops
clock free-running, mostly in the middle of the strip. Joining every spare
to one of them left stubs of up to 90 um at the strip's ends, and sign-off
then read 68 spare flops and 28 flops on the same leaves over its 60 ps clock
slew at TT, up to 101 ps. A buffer of its own for each far spare kept the
slew on the leaves but made the farthest spares the latest sinks at global
route (578 ps), and its long wire stays slow. Within 12 um, 50 of the 141
top spares find a free-running leaf, and the other 91 clock behind a gate.
A free-running clock at the strip's ends would need branches of the tree of
their own. The spare report traces each spare flop's clock up the final
layout to ``clk`` and fails on one behind a gate, and that miss is listed.
A slice's spares hang on the slice's ``clk``, which its root gate at the top
drives.

A first trial put all 137 top spare flops on ``clk`` before the tree. Across
the strip they changed the top's tree, whose spread over the top's flops grew
from 37 ps (the same build without top spares) to 68 ps, and the flat skew of
the top's flops reached 118.7 ps at SS against the 100 ps limit (57.7 ps in
release 1.0). A second trial gave each the clock net of its nearest flop
before the tree, and its detailed route kept about 1,000 markers, 957 of them
shorts on M7, for 44 minutes, so it was stopped. Built again on the flow of
release 1.3, without the strap fix, that arrangement routed clean, so the
cause of those shorts is not known (``runs/top_route_1.4.rst``).

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps. The M5 straps cross
the macros' M4 supply pins, and the slice's supply pins are on M6. The top
grid has the same rails and straps in the strip, M7 straps over the strip and
over each slice, and an M8 and M9 mesh over the whole die. M8 and M9 carry no
signal, so the mesh is dense: straps of 1.6 um on a 5.6 um pitch for each
rail pair, which puts a third of each layer under each rail.

For IR analysis each macro draws 3 mW at full load, 117 mW for the 39
macros. That is 1.85 W/mm2 over the 0.063 mm2 die, and 2.2 W/mm2 over a
slice. The plan assumed about 3.5 W/mm2 over the die with the cells. The
standard-cell power comes from the workload run at sign-off, and there each
slice draws 82 mW, about 6.1 W/mm2 over its outline, and the whole node
423 mW.

The drops of the two levels add, so the 3% limit for each rail is split. The
top gets 2%, because it carries the whole node's current from the bumps to
the slice pins. The slice gets 1% for spreading its current from its pins.

The top's share sets the bump pitch and the mesh. A strap-fed mesh in this
kit has been seen to drop 1.3% at 1.6 W/mm2 with each rail's bumps 50 um
apart (the sign-off command's help, "closing: tool traps between a stock flow
and sign-off", section "asap7, at 20,000 cells and more"). A static drop
scales with the power density and with the square of the pitch. The plan
takes power bumps at a 35 um pitch for each rail, VSS offset from VDD by half
a pitch both ways, about 50 bumps for each rail over the node, as
``integration.rst`` states for the chip. Each bump has a 15 um pad and feeds
every M9 strap of its rail under the pad, at three points 5 um apart along
the strap.

With M8 and M9 straps of 1.6 um on a 17.5 um pitch the top dropped 5.6% on
both rails. Sign-off's drop analysis draws each slice's whole current where
the slice's M6 straps cross its vertical centre line, so the worst drop was
at the slice centres. A VDD strap of 1.0 um therefore runs along each slice's
centre line between two VSS straps of 1.5 um, and the regular M7 pairs over
the slice leave room for them. On the final database sign-off reads 2.40%
on VDD and 2.33% on VSS, worst at the egress buffer's register files, whose
M5 straps stop short of their pin edge for the router. That miss is listed
in ``signoff/pending`` (``runs/rcn_node_signoff.rst``). The centre straps as
built are wider than the kit's 0.64 um limit on M7, which sign-off's drc
finds, so they must become groups of straps of 0.544 um.

Straps at the slices' edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only M7 crosses a slice, since the slice's abstract closes M1 to M6 over its
outline, so each upstream wire that comes down over a slice needs its M7
track free below the slice's south edge too. The strip's M7 pairs therefore
take their phase from the slices' pairs, each slice gets the lone VDD strap
over its west edge that the strip has below it, and the power grid stage
stops if any strip strap ends under a slice without a slice strap above it.
The strip's M6 pairs count from the slices' edge down, so that the highest
pair's upper edge stands 2.2 um below the slices whatever the strip's height.
Before release candidate 1.4 neither held. Every strip strap under a slice ended without
one above it, and a strip 76.41 um tall put an M6 pair 0.15 um under the
slices. The top then routed clean or not by the placement of the upstream
wires' ends (``runs/top_route_1.4.rst``).

With the strip's pairs on the slices' phase, the egress buffer's register
files ``g_bank[1]`` and ``g_bank[2]`` lost their only VDD and VSS straps, and a
trial read 2.29% of drop on VSS. Each memory therefore has M7 pairs of its own
at 2.7 um over it and its halo, which puts two or three straps of each supply
over every register file.

Power at full load
~~~~~~~~~~~~~~~~~~

Release 1.2's power at full load is taken apart in
``runs/power_baseline_1.2.rst``. Of the slice's 16.41 mW of standard-cell
power, the adder lanes take 10.6 mW with the registers that they load, flops
4.6 mW, the clock tree 2.2 mW and hold cells 0.35 mW. SLVT cells are 16% of
the slice and give 83% of its standard-cell leakage (0.081 mW). Of the top's
41.90 mW, repeaters and buffers take 16.8 mW and flops 14.6 mW. Most of the
repeaters' power is on long data wires, and 2.19 mW of it is in the 1,636
buffers that carry each die's port register to all five entries of its
ingress queue, though at full load the flit leaves from the port register and
no entry loads it.

Each measure was judged on a trial layout with sign-off's power check or with
the flow's own estimate on release 1.2's workload activity, before release
1.3 was built. Gains are of standard-cell power at TT.

.. list-table::
   :header-rows: 1

   * - measure
     - gain
     - cost
     - decision
   * - Threshold recovery after routing: each cell whose worst path, and the
       paths through its drivers and loads, keep 25 ps of setup at SS goes
       from SLVT to LVT and from LVT to RVT (``flow/vt_recovery.tcl``)
     - slice 0.40 mW, leakage 0.081 to 0.035 mW, on release 1.2's routed slice
     - no slack below 25 ps or the level's worst slack, no new routing
     - both levels
   * - Hold the ingress queue entries' data inputs still unless the entry is
       the tail (``rcn_ingress``)
     - top 2.8 to 4.0 mW, routed trial against the same trial without it;
       with threshold recovery and the ECO, 1.17 mW on a strip at 35%
       (41.67 against 42.84 mW) and 0.5 mW in the flow's estimate at
       placement; none at the 2:1 outline
     - about 6,400 mux cells, 6% of the top's cell area, no change in any
       cycle; at 35% the strip grows 3.2 um and the outline to 1.97:1; at
       the 2:1 outline the strip fills 36.6% and takes 1.5 mW more in
       repeaters and 0.5 mW more in hold cells
     - taken in release candidate 1.4, at the 2:1 outline, once the strip's straps
       lined up with the slices' (``runs/top_route_1.4.rst``)
   * - Synthesis priced by the workload's power (weight 1)
     - slice 1.1 mW by synthesis's estimate; top none seen (its trial read
       43.01 mW against 41.90 mW)
     - slice: 2.8% more cell area, so its outline misses its die-area goal at
       54%, or it fills 57% of release 1.2's outline
     - top only, because every top synthesized with it routed clean and both
       release candidates without it did not
   * - Clock tree leaves at 55 ps slew in place of 37.5 ps
     - slice 0.29 mW at the tree; top 0.7 mW more
     - slice insertion 14 ps longer, above release 1.2's flat insertion
     - not taken
   * - Sizing recovery before routing (``repair_timing -recover_power``)
     - slice 0.22 mW at the tree
     - slice setup 7.4 to 1.8 ps at the tree
     - not taken
   * - Hold repaired at the register files' read
     - none: the slice's hold cells stand on its input register (572) and
       on scan paths, not on the 512-bit read
     -
     - not taken

The slice's hold cells follow its input ports' minimum delay of -25 ps, a
budget of the slice's interface. Moving it would change the interface's
timing for 0.35 mW, so it stays. No register of the slice was found that switches at
full load for a result that nobody reads: the accumulate pipeline's wide
registers are loaded once a flit, and the queue entries and forwarding
copies are gated. The threshold recovery and the queue entries' data keep
every microarchitectural state and cycle, so no review was needed. The
trials are recorded in ``runs/power_trials_1.3.rst``.

Timing budgets
--------------

At SS, 1,000 ps less 30 ps of uncertainty leaves 970 ps. The 5% late derate
turns that into 970 / 1.05 = 924 ps of path delay before derate, and a scan
flop's clock-to-Q and setup take about 75 ps of it. A register-to-register path
therefore has about 850 ps for logic and wire.

Port budgets count from the node's mean register clock arrival. The
die-link adapters and the parent must clock their port registers within
25 ps of that arrival at every corner. The SDC widens each budget by those
25 ps (die ports 425 ps, upstream 575 ps) and sets minimum delays of
-25 ps, so that setup and hold are signed off over the whole window.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - register to register
     - about 850 ps of logic and wire
   * - die port to its register, register to die port
     - 1,000 - 425 - 30 = 545 ps, about 520 ps after derate, for buffers
       and the type decode
   * - upstream port to its register, register to upstream port
     - 1,000 - 575 - 30 = 395 ps, about 375 ps after derate, for buffers
       and the 150 um run on M7
   * - crossbar register to slice input register, slice output register to
       merge queue
     - one cycle. The slice ports started with half the cycle on each side
       against the mean arrival (525 ps with the 25 ps window). Flat timing
       of the first routed node gave the top up to 683 ps after the mean
       arrival at a slice input, and the slice's outputs settled by 371 ps,
       so the slice took 700 ps outside on its inputs and 575 ps on its
       outputs, window included (``runs/rcn_node_signoff.rst``). Flat timing
       of release 1.0 brought the latest input 686.2 ps after the slice's
       own mean arrival, with the top's clock spread already in it, so the
       inputs now take 690 ps. See the note below on the slice timed alone.
   * - store read into the operand register
     - 240 ps from clock to data, so about 650 ps remain for wire and the
       operand register's setup
   * - accumulate loop
     - one cycle: 2:1 operand mux, FP32 add with normalization and rounding,
       register

A slice timed alone reads its input paths about 19 ps more pessimistically
than flat timing does. Its input delay counts from the reference register's
late clock arrival, and the capturing register is timed at its early
arrival, so the 5% derates on both clock paths add up with no common-path
credit. In release 1.0 the path from ``xin_valid`` to ``busy`` met setup by
1.4 ps in the slice's own sign-off and by 34.4 ps in flat timing, of which
13.8 ps came from the budget above the measured arrival. The capturing
registers themselves are clocked within 4 ps of the slice's mean (the 298
``u_input.input_flit`` registers at 171.1 ps against 174.7 ps at SS).

Each port is registered at the block edge, with only buffers and the header
type decode between pin and register. With the -25 ps minimum delay an input
can change 25 ps before the mean clock arrival, so hold buffers go in where a
port path is shorter than that window plus the hold uncertainty.

The -25 ps counts from a reference register that each timer picks near its
own mean clock arrival: the flow and the node's sign-off among the top's
flops, flat timing among the flops of both levels. On the release 1.1
database the three references lay at 290.0, 283.9 and 279.5 ps at FF, so
flat timing reads every input port path 10.5 ps shorter than the flow does.
The node's ECO stage therefore aims input port registers (the reset and the
scan inputs included) at 8 ps of hold plus 15 ps at FF and 30 ps at SS, and
register pins at 7 ps at FF. Its routing lays neighbouring wires again and
changes their coupling, which on that database moved every clock arrival
13 ps later at FF and took 20 ps of hold from one upstream input, so the
ECO runs its hold finders a second time on a fresh extraction of the
repaired wires (``flow/rcn_node/eco.tcl``).

The accumulate loop is the hardest path. Its adder is split into near and far
paths with leading-zero anticipation, and SLVT cells go only where the loop
needs them. If placed timing cannot close the loop within 5% of the period,
the fallback is a two-cycle loop with the scheduler spacing same-slot flits
by one cycle. That changes the architecture and is reviewed before it is
taken.

Targets
-------

Sign-off is the installed ``signoff`` command, run on each level with the
locked limits in ``signoff/rcn_node.limits.toml`` and
``signoff/rcn_slice.limits.toml``. The project's own scripts cover what it
does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - limit
     - measured by
   * - clocks, uncertainty and derates
     - as in Clocks, resets and modes, at SS and FF
     - sign-off timing at each level, both modes
   * - die port delays
     - 400 ps in and out
     - sign-off timing (port budgets, port skew)
   * - upstream port delays
     - 550 ps in and out
     - sign-off timing (port budgets, port skew)
   * - shift port delays
     - 40% of the period
     - sign-off timing, shift mode
   * - port drivers and loads
     - BUFx4_ASAP7_75t_R driver, 4 fF load
     - sign-off timing
   * - slice port budgets
     - 690 ps outside on inputs, 575 ps on outputs, from flat timing
     - flat timing script
   * - setup and hold across both levels
     - no negative slack with extracted parasitics
     - flat timing script
   * - insertion delay
     - at most 600 ps from the clock port to every flop and macro clock pin
     - flat timing script, per sink group
   * - skew
     - at most 100 ps across both levels, macros included
     - flat timing script, per sink group
   * - hold buffers
     - under 10% of cell area
     - hold-buffer area script
   * - idle power
     - standard-cell power with only IDLE flits at most 15% of that of the
       sustained workload
     - idle power script on the idle and workload runs
   * - SLVT share
     - at most 32% of cells, LVT free
     - SLVT share script
   * - utilization at RTL freeze
     - 54% of each level's own area
     - floorplan check script
   * - channels between slices
     - at most 12 um
     - floorplan check script
   * - routing layers
     - slices M1 to M6, top M1 to M7, M8 and M9 for power
     - sign-off routing, floorplan check script
   * - static IR drop
     - 3% for each rail, split between the levels as in Power
     - sign-off ir at each level
   * - throughput
     - at least 990 reduced flits upstream per 1,000 cycles
     - sign-off goal on the workload run's figure
   * - latency
     - at most 15 cycles from the last contributing flit on a die's pins to
       the reduced flit on the upstream pins
     - the testbench's latency run, which asserts it
   * - size
     - synthesized cells at most 1.5 times the cells setting of the locked
       limits
     - sign-off size at each level
   * - scan
     - each chain shifts
     - scan shift simulation through all chains
   * - reset
     - no control output unknown after reset
     - four-state reset simulation
   * - sign-off
     - SIGNOFF PASS at both levels
     - ``make signoff``

Sizes at first synthesis
------------------------

The first synthesis of each level at SS, with ``LANES`` at 16, is recorded in
``runs/rcn_first_synthesis.rst``. Unit counts come from runs that keep the
hierarchy, so they add up to a little more than the flat netlists.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - synthesized flops
   * - ``rcn_slice`` (one copy)
     - 28,000
     - 34,639
     - 4,402
   * - ``rcn_node`` (top cells only)
     - 22,000
     - 36,665
     - 15,970

.. list-table::
   :header-rows: 1

   * - unit
     - planned flops
     - synthesized flops
     - synthesized cells
   * - die ingress (x4)
     - 6,720
     - 6,752
     - 12,720
   * - upstream ingress
     - 1,680
     - 1,688
     - 3,180
   * - ingress crossbar
     - 1,196
     - 1,196
     - 4,792
   * - egress merge and upstream egress
     - 2,520
     - 2,566
     - 4,634
   * - die egress (x4)
     - 1,120
     - 1,160
     - 3,560
   * - slot allocator, config decoder, multicast, reset
     - about 800
     - 2,623
     - 9,484
   * - slice input
     - 1,196
     - not counted
     - 1,512
   * - arrival bitmap and slot gates
     - 768
     - not counted
     - 2,510
   * - adder lanes (16)
     - about 2,600 with the registers below
     - not counted
     - 24,736
   * - accumulate registers, operand capture, forwarding
     - (with the lanes)
     - not counted
     - 5,700
   * - round and output
     - about 300
     - not counted
     - 1,209

The slice is 24% above its plan. The adder lanes take two thirds of it, about
1,550 cells each, so ``LANES`` stays at 16: 8 lanes would give 26,582 cells,
nearer the plan, but halve the throughput and miss the latency limit. The top
is 67% above its plan. Its flops match the plan except in the allocator group,
where the stage-2 lookup registers (about 1,200) and a second multicast
register were left out of the estimate, and its logic is the wide queue-head,
crossbar and merge multiplexers. The floorplan is sized from these figures in
``runs/rcn_slice_place.rst`` and ``runs/rcn_node_place.rst``: the slice is
89.4 x 150.4 um, and the strip, which cannot route at 54%, is 62.9 um tall at
44%.

RTL freeze
----------

The RTL is frozen at commit ``958bc29``. Both levels have been taken from it
through layout and sign-off, and the bench, the mutants and coverage pass on
it. After freeze an RTL change needs a reason from a report, a review or a
failing test, and it is recorded with that reason.

The areas at freeze come from each level's floorplan stage, with every flop
counted at the area of its scan twin. The outline that 54% of each level's
own area gives is the goal for die area.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - macro area (um2)
     - own area (um2)
     - core at 54% (um2)
     - outline at 54%
   * - ``rcn_slice``
     - 4,703.0
     - 2,247.2 (8 register files)
     - 6,950.2
     - 12,871
     - 89.4 x 149.7 um (13,382 um2) at the built core width, against
       89.424 x 150.390 um built
   * - ``rcn_node`` top
     - 7,967.7
     - 2,809.0 (5 register files, 2 RAMs)
     - 10,776.7
     - 19,957 in the strip
     - 390.5 x 206.2 um (80,507 um2) with the four slices as built, against
       390.528 x 234.090 um built

At 54% the strip is 51.4 um tall. It is built at 79.4 um (35%), because the
router could not close it lower (see ``runs/rcn_node_route.rst``). That miss
is listed in ``signoff/pending``.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Two RTL changes followed the freeze, both asked for by the route records'
count of about 3,000 wires across the strip's centre cut
(``runs/rcn_node_route.rst``). Neither changes a port's behaviour in any
cycle, and the bench, mutants, coverage and the equivalence proof pass on
them.

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``7c8ce9d``
     - Each die's 256-bit payload is registered beside its ingress in
       ``u_flit_stage``. The allocator keeps the headers, and the
       configuration decoder reads the 64 configuration bits only.
   * - ``ee9eb8a``
     - The crossbar selects each slice's flit in steps by half
       (``far_pick``), kept through synthesis, so that each cut carries only
       the flits that cross it (550 cells more).

The slice's own area is unchanged by them, and the top's grew by 9.1 um2 to
10,785.8 um2. The slice was then reshaped twice for the strip (``plan.rst``,
Strip), each time at 54% of its own area.

Release 1.2 adds one register, ERR_CLEAR (0x027), to the specification.
Software cleared the seven error counters one CFG_WR at a time, which took
seven round trips, and a flit dropped between two of those clears was lost
from the totals of the step that software was closing. A CFG_WR to ERR_CLEAR
clears all seven in the cycle in which a write to one counter clears it
(``interface.rst``, Registers). The change is made in ``rcn_config`` and
``rcn_pkg`` and is a metal-only change of release 1.1's layout.

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.2
     - ERR_CLEAR: a write in the access state to 0x027 clears every error
       counter and is answered with bit 64 set. A read of 0x027 answers as an
       unused address.

Base RTL of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only release keeps the layout of the release before it, so that
layout must still build from the RTL that it was made from. Release 1.2 did
this at ``8900e25``: each file changed since release 1.1 kept its release 1.1
text in ``rtl/release_1.1`` under its own name, the layout flow of both levels
read ``rtl/`` with those files taken from there, and ``make check-base``
compared the rebuilt top's DEF and the slice's DEF, LEF and Liberty with the
digests of the release 1.1 build. Release 1.3 is a full respin, so both levels
build from ``rtl/`` alone, and ``runs/release_1.3.sha256`` holds its digests
for the next metal-only release (``integration.rst``, Metal-only changes).
