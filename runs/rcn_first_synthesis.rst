First synthesis of both levels
==============================

Both levels were synthesized at SS with RVT, LVT and SLVT cells, a 1.0 ns
clock, 5% derates and 30 ps uncertainty, from the RTL of ``a498425`` (slice)
and ``9d88465`` (top). The flat netlists are those of ``make synth-slice`` and
``make synth-node``. Unit counts come from trial runs of the same RTL that keep
the hierarchy, which merge less, so their sums are a little higher.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - cells
     - flops
     - cell area
   * - ``rcn_slice``, ``LANES`` 16
     - 28,000
     - 34,639
     - 4,402
     - 6,584 um2 with its 8 register files
   * - ``rcn_slice``, ``LANES`` 8
     - 28,000
     - 26,582
     -
     -
   * - ``rcn_node``, top cells only
     - 22,000
     - 36,665
     - 15,970
     - 9,524 um2 before scan

Slice units (hierarchy kept, 37,056 cells): adder lanes 16 x 1,546, accumulate
registers with operand capture and forwarding 5,700, bitmap 2,510 (976 of
them slot clock gates), input queue 1,512, output and rounding 1,209, and
1,367 at the slice's own level.

Top units (hierarchy kept): die ingress 4 x 3,180 cells and 4 x 1,688 flops,
upstream ingress 3,180 and 1,688, allocator with its seven error counters
6,610 and 1,837, crossbar 4,792 and 1,196, merge 4,011 and 2,277, upstream
egress 623 and 289, multicast 1,447 and 563, config decoder 1,307 and 199,
die egress 4 x 890 and 4 x 290, reset, gates and descriptor table about 120
and 24.

Both levels stay under the sign-off size ceilings (1.5 times the locked
planned sizes of 56,000 and 30,000 cells). ``LANES`` stays at 16, because 8
lanes halve the throughput. Neither level was padded or cut, and the plan's
sizes are corrected in ``doc/plan.rst``.
