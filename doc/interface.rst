RCN reduction node interface
============================

The reduction node (``rcn_node``) sums BF16 chunks of one collective from four
local compute dies, sends the partial sum to its parent node on the upstream
port, and multicasts the parent's result back to the member dies. This page
states what you see at the ports and in the registers of both levels, exactly
enough to verify the design from it. Sizes, floorplan and clocking are derived
in ``plan.rst``.

Flits
-----

Every link carries at most one flit a cycle, a 24-bit header and 256 bits of
data. Data element ``i`` (0 to 15) of a flit is the BF16 value in bits
``16*i+15 : 16*i``.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:20
     - type
     - flit type, table below
   * - 19:12
     - coll
     - collective, index into the 256-entry descriptor table
   * - 11:0
     - chunk
     - chunk number within the collective; register address for CFG types

.. list-table:: Flit types
   :header-rows: 1

   * - code
     - name
     - carried on
     - meaning
   * - 0
     - IDLE
     - every link
     - no flit; coll, chunk and data are don't-care, and it uses no credit
   * - 1
     - DATA
     - die ingress, upstream egress
     - one die's contribution to a chunk, or this node's partial sum
   * - 2
     - RESULT
     - upstream ingress, die egress
     - the reduced chunk going down to the member dies
   * - 3
     - CFG_WR
     - die ingress
     - register or descriptor write
   * - 4
     - CFG_RD
     - die ingress
     - register or descriptor read
   * - 5
     - CFG_RSP
     - die egress
     - answer to one CFG_WR or CFG_RD
   * - 6 to 15
     - reserved
     - none
     - dropped and counted in ERR_TYPE

A flit of a type that a port does not carry (for example RESULT on a die
ingress, or DATA on the upstream ingress) is dropped, counted in ERR_TYPE, and
its credit is returned. The node never loads a data register for an IDLE flit.

Credits
-------

Each link direction has its own credit counter at the sender. The receiver
returns one credit a cycle at most, as a one-cycle pulse on the one-bit credit
line, each time it frees a queue entry. A sender starts from zero credits
after reset and counts up as the receiver returns its initial credits. A flit
of any type other than IDLE uses one credit.

Every ingress queue of the node (four die ingress queues and the upstream
ingress queue) holds six flits, the port register being the first entry. The
node therefore returns six initial credits on each of ``d<d>_in_credit`` and
``up_in_credit``. The depth covers a credit loop of five cycles: a credit
pulse that the node drives in cycle ``t`` must be able to bring a flit onto the
node's ingress pins by cycle ``t + 3``. The node's own part of the loop is
two cycles: a flit on the ingress pins in cycle ``t`` frees its entry, at the
earliest, in time for the credit pulse in cycle ``t + 2``. A peer with that
turnaround, or a faster one, receives the full rate of one flit a cycle. A
slower peer loses throughput and nothing else.

On its egress side the node sends a flit only while it holds a credit from the
peer. It counts every credit pulse that it samples high after reset, from the
point stated under Reset. A credit pulse on the pin in cycle ``t`` can bring a
flit onto the egress pins in cycle ``t + 2``, and a peer sizes its ingress
queue for that turnaround. The node counts up to 255 credits on each egress,
so a peer's ingress queue holds at most 255 flits.

Ports of ``rcn_node``
---------------------

``d`` is 0 to 3. Every output is driven from a register. Every input is
captured by a register, with only buffers and the header type decode between
the pin and that register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``d<d>_in_hdr``
     - in
     - 24
     - ingress flit header from die ``d``
   * - ``d<d>_in_data``
     - in
     - 256
     - ingress flit data from die ``d``
   * - ``d<d>_in_credit``
     - out
     - 1
     - ingress credit to die ``d``
   * - ``d<d>_out_hdr``
     - out
     - 24
     - egress flit header to die ``d``
   * - ``d<d>_out_data``
     - out
     - 256
     - egress flit data to die ``d``
   * - ``d<d>_out_credit``
     - in
     - 1
     - egress credit from die ``d``
   * - ``up_out_hdr``
     - out
     - 24
     - partial sum header to the parent
   * - ``up_out_data``
     - out
     - 256
     - partial sum data to the parent
   * - ``up_out_credit``
     - in
     - 1
     - credit from the parent
   * - ``up_in_hdr``
     - in
     - 24
     - result header from the parent
   * - ``up_in_data``
     - in
     - 256
     - result data from the parent
   * - ``up_in_credit``
     - out
     - 1
     - credit to the parent
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs; chain ``i`` of slice ``s`` is bit ``4*s + i``, the top's chains are bits 16 to 19
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs, numbered as ``scan_in``

While no flit is sent, an egress header's type is IDLE, its coll and chunk are
don't-care and its data holds its last value.

Descriptor table
----------------

The descriptor table has 256 entries, one for each collective, in two halves
of 64 bits. Half A is read when a collective is opened. Half B is read by the
multicast for every RESULT flit. Both are written by CFG_WR. Bits not listed
read back as written and have no effect.

.. list-table:: Descriptor half A
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - member
     - member mask, bit ``d`` for die ``d``; must not be zero
   * - 4
     - root
     - 1: this node is the root; the reduced chunk goes to the multicast instead of upstream
   * - 20:8
     - chunks
     - chunk count, 1 to 4096
   * - 30:24
     - base
     - first slot of the collective's window in every slice, 0 to 127
   * - 34:32
     - window_log2
     - window size in slots per slice, ``window = 2**window_log2`` (1 to 128)

.. list-table:: Descriptor half B
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - multicast
     - dies that receive the RESULT flits of this collective

Registers
---------

CFG_WR and CFG_RD flits name a register by the header's chunk field (the
address) and, for the descriptor, the collective by the coll field. Write data
is data bits 63:0. Every CFG_WR and every CFG_RD is answered by exactly one
CFG_RSP on the egress of the die that sent it. The answer's header has type
CFG_RSP and the request's coll and chunk fields. Its data bits 63:0 hold the
value read, or for a write the value given below, bit 64 is 1 when the
access was carried out, and all other bits are 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x000
     - DESC_A
     - RW
     - descriptor half A of collective ``coll``; write answer data is 0
   * - 0x001
     - DESC_B
     - RW
     - descriptor half B of collective ``coll``; write answer data is 0
   * - 0x010
     - OPEN
     - W
     - opens collective ``coll`` in OCT entry ``data[2:0]``; the answer carries the OPEN status. A read answers 0 with bit 64 clear
   * - 0x011
     - OCT_VALID
     - R
     - bit ``e`` is 1 while OCT entry ``e`` holds an open collective
   * - 0x020
     - ERR_UNOPEN
     - R, W clears
     - DATA flits dropped because their collective is not open; write answer data is 0
   * - 0x021
     - ERR_RANGE
     - R, W clears
     - DATA flits dropped because their chunk is not below the chunk count; write answer data is 0
   * - 0x022
     - ERR_MEMBER
     - R, W clears
     - DATA flits dropped because their die is not in the member mask; write answer data is 0
   * - 0x023
     - ERR_DUP
     - R, W clears
     - DATA flits dropped in a slice because their die's bit was already set; write answer data is 0
   * - 0x024
     - ERR_GEN
     - R, W clears
     - DATA flits dropped in a slice because their generation differs from the slot's; write answer data is 0
   * - 0x025
     - ERR_OPEN
     - R, W clears
     - OPEN requests refused; write answer data is 0
   * - 0x026
     - ERR_TYPE
     - R, W clears
     - flits dropped for a type that their port does not carry; write answer data is 0
   * - 0x027
     - ERR_CLEAR
     - W
     - clears all seven error counters; write answer data is 0. A read changes nothing and answers 0 with bit 64 clear

The error counters are 16 bits wide, saturate at 0xFFFF, and return to 0 on any
CFG_WR to their address. A CFG_WR to ERR_CLEAR returns all seven to 0 in the
cycle in which a write to one of them would clear that one. An error that
falls in the cycle of a clear is not counted, whether the write names one
counter or ERR_CLEAR. A refused OPEN never falls in that cycle, because
configuration requests are carried out one at a time. A write to a read-only
or unused address, and a read of an unused address, changes nothing and is
answered with data 0 and bit 64 clear.

.. list-table:: OPEN status (answer data bits 2:0)
   :header-rows: 1

   * - code
     - bit 64
     - meaning
   * - 0
     - 1
     - opened
   * - 1
     - 0
     - the OCT entry is busy
   * - 2
     - 0
     - the collective is already open in another entry
   * - 3
     - 0
     - the window overlaps the window of an open collective, counting slots ``base`` to ``base + window - 1``, without wrap past 127
   * - 4
     - 0
     - ``base + window`` is over 128
   * - 5
     - 0
     - half A is not valid: ``member`` is 0, or ``chunks`` is 0 or over 4096

When several reasons apply, the lowest code is given. A refused OPEN changes
nothing but ERR_OPEN.

Opening and closing a collective
--------------------------------

A collective is open while an entry of the open-collective table (OCT, eight
entries) holds it. An accepted OPEN copies descriptor half A into the entry,
sets the generation of each of the window's slots in all four slices to 0 and
clears their arrival bits, and only then answers. The entry closes itself when
``chunks`` reduced flits of the collective have left the slices, which is
counted when the egress merge takes each of them. From then on its DATA flits
are dropped as unopened, and the entry and window can be opened again once
every member has received every RESULT flit of the collective.

The entry becomes valid in the cycle in which its initialization flits are
sent to the slices. A DATA flit of the collective looked up before that cycle
is dropped as unopened, so an initialization never clears an arrival bit that
a flit of the same collective has already set.

Software keeps four rules, which the testbench obeys:

1. No member die sends DATA of a collective before it has received the answer
   to that collective's OPEN. (The answer goes to the die that sent the OPEN;
   software passes it on to the other members.)
2. Each member die sends the chunks of one collective in increasing order.
3. A die sends chunk ``k`` only after it has received the RESULT of chunk
   ``k - 4*window``.
4. A collective's slot count at a node (``4*window``) is at most its slot count
   at the parent.

The generation and duplicate checks drop a flit whose slot holds another
generation or already has its die's bit. Any other break of rule 2 or 3 is
taken into the slot that its chunk maps to. No hardware can check rule 4,
which spans two nodes. Rule 3 also needs descriptor half B to name every
member, or a member that receives no RESULT flits waits for ever.

Reduction
---------

A DATA flit of collective ``c`` and chunk ``k`` from die ``d`` is checked in
this order. The first check that fails drops the flit and increments its
counter. Every dropped flit returns its ingress credit.

.. list-table::
   :header-rows: 1

   * - check
     - counter
   * - ``c`` is open in some OCT entry
     - ERR_UNOPEN
   * - ``k < chunks``
     - ERR_RANGE
   * - die ``d`` is in the entry's member mask
     - ERR_MEMBER
   * - the flit's generation equals the slot's
     - ERR_GEN
   * - die ``d``'s arrival bit of the slot is clear
     - ERR_DUP

Chunk ``k`` goes to slice ``k[1:0]``, to slot
``base + ((k >> 2) & (window - 1))``, with generation
``(k >> (2 + window_log2)) & 3``. The first accepted arrival at a slot
stores its converted value. Each later one is added to the slot's sum. When
the slot's arrival bits equal the member mask the slot completes. Its bits
clear and its generation advances by one (modulo 4) in the same cycle, the
sum is rounded to BF16, and the reduced flit is sent upstream with type DATA
and the collective's coll and chunk, or for a root collective handed to the
multicast as a RESULT flit.

The contributions to one slot are added in the order in which the slice
accepts them, and that order depends on arbitration. The reduced value of
element ``i`` is therefore defined as follows, for some order of the member
contributions that is the same for all 16 elements of the flit:

1. Each BF16 input is converted to FP32 exactly. A denormal input becomes zero
   of the same sign.
2. The first value is taken as it is. Each next value is added by IEEE 754
   binary32 addition with round to nearest even. A denormal sum becomes zero of
   the same sign. Exact cancellation gives +0.
3. The FP32 sum is rounded to BF16 with round to nearest even. A result too
   large for BF16 becomes infinity of its sign.
4. Any NaN among the inputs, or the sum of infinities of opposite signs, gives
   the quiet NaN 0x7FC00000 in FP32 and 0x7FC0 in BF16. Infinities otherwise
   follow IEEE 754.

A testbench accepts a reduced flit that equals the result of any order of the
members. With a single member the result is the input, with denormals flushed
and every NaN made 0x7FC0.

Multicast
---------

A RESULT flit from the upstream ingress, or a local root result, looks up
descriptor half B of its collective and is sent unchanged to the egress of
every die in the multicast mask. Each die receives the RESULT flits in the
order in which the multicast took them. The multicast keeps a flit until every
die in the mask has taken it, and each die takes it as soon as that die has an
egress credit, so a die without credits holds back the RESULT flits of all
dies. Upstream RESULT flits and local root results are taken in turn when both
wait. On each die egress, RESULT flits and CFG_RSP flits are sent in turn when
both wait.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same-slot DATA flits back to back from different dies
     - both are accepted in consecutive cycles and summed in arrival order, with no stall
   * - two dies want one slice in one cycle
     - round robin among the dies; the other waits at its queue head, and the order of the contributions is free. The flits of one die reach a slice in the order that the die sent them
   * - four slices complete in one cycle
     - the egress merge takes one a cycle in round robin; the order of reduced flits upstream is free
   * - the egress buffer (128 flits) fills
     - the scheduler sends no further DATA flit to any slice once 120 entries are reserved. Up to eight flits granted in the two cycles before the count sees them keep their entries, so the buffer never holds more than 128. The ingress queues then fill and stop their dies by credit, and nothing is lost
   * - the multicast waits on one die's credit
     - RESULT flits of every die wait; upstream RESULT flits queue in the upstream ingress queue and stop the parent by credit
   * - CFG_WR to a descriptor while it is read
     - accesses to one half are carried out one at a time. A RESULT flit sees half B either before or after a write; which one is free. An open collective keeps the half A that it was opened with
   * - CFG_WR to DESC_A while an OPEN of that collective is pending
     - the configuration requests are carried out one at a time, in round robin among the dies and in arrival order from one die; the OPEN copies half A as it stands when it is carried out
   * - configuration requests from several dies
     - carried out one at a time, in round robin among the dies
   * - a CFG_RSP waits for its die's egress credit
     - the configuration requests of every die wait until that die returns a credit
   * - an OPEN's initialization flit and DATA flits want one slice
     - the order between them is free; an initialization takes no egress buffer reservation and does not wait for one
   * - DATA for a collective that is not open
     - dropped, counted in ERR_UNOPEN
   * - DATA from a die that is not a member
     - dropped, counted in ERR_MEMBER; the slot is not touched
   * - a duplicate arrival
     - dropped in the slice, counted in ERR_DUP; the slot is not touched
   * - a window overrun (chunk ``k`` sent before the RESULT of ``k - 4*window``)
     - dropped in the slice as a generation mismatch (ERR_GEN) while its slot still holds chunk ``k - 4*window``, and taken as chunk ``k`` once chunk ``k - 4*window`` has completed

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. Let edge A be the first
edge at which it is sampled low, and edge R the first edge after that at which
it is sampled high. It must be held low for at least 8 cycles; that covers the
two reset registers at the top, the slices' own reset register, the clock gate
enable register and the gate latch, with every clock gate held open, and
leaves each register at least three clock edges in reset.

The reset clears all control state: queue valid bits, credit counters, arrival
bits and generations, the OCT, the error counters and every state machine.
Data registers, SRAM contents and the descriptor table are not reset, so
software writes the descriptors after reset.

.. list-table::
   :header-rows: 1

   * - from
     - until
     - ports
   * - edge A + 3
     - edge R + 16
     - every credit output is 0 and every egress header is IDLE
   * - edge A
     - edge R + 16
     - every ingress flit is ignored and returns no credit
   * - edge R + 4
     - 
     - the node counts egress credit pulses from the dies and the parent
   * - edge R + 16
     - 
     - the node returns its six initial credits on each ingress, one pulse a cycle, in the six cycles that follow edge R + 16

The reset must reach both ends of every link: the core side of each
die-link adapter and the parent's port are reset with the node. The two ends
may leave reset up to 8 cycles apart in either order. A peer must not return
its initial credits earlier than 16 cycles after its own release, and must
count the node's credits from 4 cycles after its release. Both rules keep
every initial credit from being lost when the releases are skewed.

The first access after reset is the first flit a die sends with its first
credit, which is taken normally.

Ports of ``rcn_slice``
----------------------

The slice is hardened once and placed four times. Every signal between the top
and a slice is launched from a register at one level and captured by a
register at the other. ``clk`` of a slice is the output of its root clock gate
at the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated clock from the slice's root clock gate
   * - ``rst_n``
     - in
     - 1
     - the slice's registered copy of the reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four scan chains
   * - ``xin_valid``
     - in
     - 1
     - a slice flit is on the ``xin_*`` bus this cycle
   * - ``xin_init``
     - in
     - 1
     - the flit is an initialization for an OPEN, not a DATA flit
   * - ``xin_slot``
     - in
     - 7
     - slot; for an initialization the window's base
   * - ``xin_window_log2``
     - in
     - 3
     - for an initialization, the window size, ``2**xin_window_log2`` slots
   * - ``xin_gen``
     - in
     - 2
     - the flit's generation
   * - ``xin_die``
     - in
     - 2
     - source die
   * - ``xin_mask``
     - in
     - 4
     - member mask of the collective
   * - ``xin_oct``
     - in
     - 3
     - OCT entry of the collective
   * - ``xin_coll``
     - in
     - 8
     - collective
   * - ``xin_chunk``
     - in
     - 12
     - chunk
   * - ``xin_data``
     - in
     - 256
     - sixteen BF16 elements
   * - ``xin_credit``
     - out
     - 1
     - one pulse for each slice input entry freed
   * - ``red_valid``
     - out
     - 1
     - a reduced flit is on the ``red_*`` bus this cycle
   * - ``red_oct``
     - out
     - 3
     - OCT entry of the reduced flit
   * - ``red_coll``
     - out
     - 8
     - collective
   * - ``red_chunk``
     - out
     - 12
     - chunk
   * - ``red_data``
     - out
     - 256
     - sixteen BF16 elements, rounded
   * - ``red_credit``
     - in
     - 1
     - one pulse for each reduced flit that the merge has taken from its queue
   * - ``ack_valid``
     - out
     - 1
     - one pulse for every DATA flit that the slice has checked, dropped ones included
   * - ``ack_complete``
     - out
     - 1
     - with ``ack_valid``: the flit completed its slot
   * - ``err_dup``
     - out
     - 1
     - with ``ack_valid``: the flit was dropped as a duplicate
   * - ``err_gen``
     - out
     - 1
     - with ``ack_valid``: the flit was dropped for its generation
   * - ``busy``
     - out
     - 1
     - the slice needs its clock in the next cycle

Top to slice protocol
~~~~~~~~~~~~~~~~~~~~~

The top holds four slice input credits for each slice after reset and sends a
flit only with a credit. The slice takes a flit into its input queue (four
entries, the input register first) in the cycle that ``xin_valid`` is high, and
pulses ``xin_credit`` once when the flit leaves the queue for the arrival
check. The slice takes a flit from the cycle that ends at the first edge at
which it samples ``rst_n`` high. The slice holds two merge credits after
reset, sends a reduced flit only with a credit, and the merge pulses
``red_credit`` once when it takes the flit from its two-entry queue for that
slice. These internal credits start
full, so neither side returns initial credits.

An initialization flit (``xin_init`` high) uses a slice input credit and is
ordered with the DATA flits through the input queue. For every slot from
``xin_slot`` to ``xin_slot + 2**xin_window_log2 - 1`` it sets the generation to
0 and clears the arrival bits, in one cycle. It gives no ``ack_valid``. The top
answers an OPEN once it has sent the initialization to all four slices, which
orders every later DATA flit of the collective behind it.

For each DATA flit the slice gives exactly one ``ack_valid`` pulse, in the
cycle after its arrival check. ``ack_complete`` is 1 when the flit completed
its slot and 0 otherwise, so a dropped flit acknowledges with
``ack_complete`` 0 and one of ``err_dup`` or ``err_gen`` set. The top reserves
one egress buffer entry for each DATA flit that it sends to a slice, frees it
on ``ack_valid`` with ``ack_complete`` 0, and otherwise frees it when the
reduced flit leaves the node or is taken by the multicast.

When its output register is full and no merge credit is held, the slice stalls
its whole pipeline.

``busy`` is a register. It is 1 in cycle ``t`` whenever the slice holds a flit
in any stage, or any of its output pulses (``xin_credit``, ``red_valid``,
``ack_valid``) is high, in cycle ``t + 1``. The top's gate enable for the
slice, registered one cycle ahead of the edge that it passes, is the OR of a
grant to that slice, a flit on that slice's ``xin`` bus, the slice's ``busy``,
a ``red_credit`` pulse that the top will drive to the slice, and any reset
stage. So the slice's clock runs whenever the slice has work, an input to
capture or a pulse to end.

Latency and throughput
----------------------

Without contention, a DATA flit that completes its slot reaches the upstream
egress pins at most 15 cycles after it was on the die's ingress pins (10
cycles as planned in ``plan.rst``). With all four dies sending at one flit a
cycle to collectives whose chunks spread over the slices, and the parent
returning credits at the stated turnaround, the node sends at least 990
reduced flits upstream per 1,000 cycles in steady state.
