Egress buffer fill
==================

The errors run begins by filling the egress buffer as far as the reservation
rule lets it while the parent holds its credits, and so checks the assertion
``buffer_depth`` in ``rtl/rcn_merge.sv`` (the buffer never holds more than
128 flits) at the worst case. The fill is a phase of the errors run and not
a run of its own, because the sign-off command takes at most twelve bench
runs and the bench has twelve. The errors run's own stalls send from die 0
alone. The run passes on the RTL as it stands, in Verilator and in the
four-state simulator. In a copy of the RTL whose reservation limit is raised
from 120 to 128, the assertion fires in both, during the fill.

The fill
--------

Four collectives, 24 to 27, are opened with all four dies as members, 64 chunks
each and a window of 16 slots in every slice, so their chunks reach every slot
of slots 0 to 63 in all four slices. Die ``d`` gives the last contribution to
collective ``24 + d``. Before the stall the other three dies send every chunk
of each collective, which leaves each slot one arrival short, and die 0
completes chunk 0 of collective 24.

The parent then holds its credits, and only the six initial credits that it
returned after reset are left for the upstream link. Dies 2 and 3 complete
chunks 0 to 1 and 0 to 2 of their collectives, and from then on each die sends
its next two chunks in two consecutive cycles, every 10 cycles. Each of these
flits completes its chunk, and the four dies want four different slices in
both cycles of a burst. The reservation count sees a grant two cycles late, so
each burst is granted whole or not at all. The node holds 8k - 1 reduced flits
after k bursts, and the last burst that it grants takes it from 119 to 127.
The next burst finds 127 reserved and is not granted. Every die's queue then
fills, and the die stops on credit.

After 260 cycles of stall the run checks that exactly six flits went upstream,
that no die has received a credit in the last 60 cycles, and that every die is
held back by credit with flits still to send. The parent then returns its
credits, every chunk drains, and each reduced flit and each RESULT is checked
against the reference model as in the other runs. The error counters read
back 0 and the open-collective table is empty at the end.

The errors run then goes on with its own stalls and drops. The fill reports
what it sees at the ports:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - check
   * - ``egress_fill_flits_taken``
     - completing flits whose credit the node returned to their die during the
       stall
     - none
   * - ``egress_fill_flits_kept``
     - ``flits_taken`` less the six sent upstream
     - 120 to 132
   * - ``egress_fill_stop_cycles``
     - the cycle of the stall in which a die last received a credit
     - at least 60 cycles before the stall ends

``flits_kept`` counts the reduced flits that the node holds and, on top of
them, the one flit that each die has taken out of its queue and that waits
for a grant. That is why its bound is 128 + 4.

Results
-------

Both simulators give the same figures on the RTL. The figures of the patched
copy are from the four-state simulator, because the Verilator build stops at
the first failure. The peak buffer count and reservation count were read by a
copy of the testbench with a probe on
``u_merge.buffer_count`` and ``u_allocator.reserved``, run in the four-state
simulator. That copy is kept outside the repository.

.. list-table::
   :header-rows: 1

   * -
     - reservation limit 120 (RTL)
     - reservation limit 128 (patched copy)
   * - ``egress_fill_flits_taken``
     - 137
     - 145
   * - ``egress_fill_flits_kept``
     - 131
     - 139
   * - ``egress_fill_stop_cycles``
     - 182
     - 192
   * - peak ``buffer_count`` (probe)
     - 127
     - 135
   * - peak ``reserved`` (probe)
     - 127
     - 135
   * - ``buffer_depth``
     - never fails
     - fails from the edge at 556.5 ns on
   * - result
     - BENCH PASS in both simulators
     - fails in both simulators

The fill takes 960 cycles. With it, ``make bench`` reports the errors run
at 0.28 s, and every run of ``BENCH_RUNS`` passed, in Verilator and in the
four-state simulator. As a run of its own, before it became the errors run's
first phase, the fill also passed in ``make bench-random-start``, with the
node started from random values.

With the limit at 128, the Verilator build stops at the first failure. It
gives the time in ps, so 557000 is the edge of 557 ns, 192 cycles into the
stall::

  [365] egress_fill: the parent holds its credits, every die sends completing flits to all four slices
  [557000] %Error: rcn_merge.sv:234: Assertion failed in rcn_tb.dut.u_merge.buffer_depth: 'assert' failed.
  %Error: .../limit128/rtl/rcn_merge.sv:234: Verilog $stop
  Aborting...

The four-state simulator reports the assertion at each of the 78 edges from
556.5 ns to 633.5 ns, while the buffer holds more than 128, and the run goes
on. The port check fails, and once the parent returns its credits the
testbench finds reduced flits sent twice and others never sent, because the
tail of the 128-entry buffer has wrapped onto entries not yet sent::

  FIGURE egress_fill_flits_kept 139
  [625] ERROR egress_fill: the node kept 139 completing flits during the stall, expected 120 to 132: 120 to 128 in the egress buffer and up to one a die waiting for a grant
  [756] ERROR up_out: coll 25 chunk 32 reduced a second time
  [757] ERROR up_out: coll 24 chunk 33 reduced a second time
  [2626] ERROR coll 24: 62 of 64 chunks reduced, 62 delivered
  [2626] errors: 9 errors
  BENCH FAIL

The patch ``tests/egress_limit/limit128.patch`` changes one line of
``rtl/rcn_allocator.sv``::

  -  localparam int RESERVE_LIMIT = EGRESS_DEPTH - 2 * SLICES;
  +  localparam int RESERVE_LIMIT = EGRESS_DEPTH;

Commands
--------

From the repository root::

  make bench
  make bench-four-state
  make BENCH_RUNS=errors bench-random-start
  build/tb/verilator/rcn_tb +test=errors +period_ns=1

``tests/egress_limit/run.sh [WORK]`` runs the errors run with the bench's
Verilator and four-state targets on the RTL as it stands. It then copies
``rtl/`` to ``WORK/limit128``, applies the patch and runs both again.
``WORK`` is ``build/egress_limit`` by default. The script exits 0 only if
both unpatched runs pass without a ``buffer_depth`` report and both patched
runs report ``u_merge.buffer_depth``. It took 96 s, most of it in the two
Verilator builds. It exits 1 when it is given a patch
that sets the limit to 112, and when the unpatched RTL has the limit at 128.
It is not part of CI.

What was not run
----------------

Sign-off's bench, mutant and coverage checks see the fill in the build of
main recorded in ``runs/main_1.4_candidate_rebuild.rst``. Only seed 1 was run, which sets the data values but not the
timing of the run. The node was only simulated as RTL with its 16-lane
slices, and no netlist was simulated.
