Strip height and arrangement
============================

The strip had been built at 35% of the top's own area (79.4 um) with the first
slice shape, against the 54% target, because about 3,000 horizontal wires
crossed its centre cut. These runs tried to bring it to 54% by rearranging it
from the data flow, and then found the lowest height that routes. Every run
used the slice reshaped to 91.6 x 144.5 um, the grid of ``d41d9b8`` and the
balanced scan stitch. Cut counts come from ``flow/rcn_node/cut_count.tcl`` on
the global-route database: the nets whose horizontal route guides cross the
middle of each channel line within the strip, against the horizontal tracks of
M2, M4 and M6 there, less those that a register file closes.

Data-flow arrangement at 54%
----------------------------

Each die's 562 pins were moved under its own slice (``7f87532``), the
egress buffer onto the cut between ``u_slice0`` and ``u_slice1``, and the
strip set to 54% (50.5 um, die 399.2 x 199.3 um, 2.00:1). Without fences the
placer drew every die's ingress towards the allocator and the crossbar:

::

  g_die_ingress[0].u_ingress   1688 flops  p10  218.2  med  297.6  p90  348.0
  g_die_ingress[1].u_ingress   1688 flops  p10  238.6  med  297.4  p90  339.6
  u_merge                      2276 flops  p10   28.2  med   53.8  p90  160.8

so the queues of dies 0 to 2 stood under ``u_slice2`` and ``u_slice3``. Fences
over each die's pins then held its ingress and egress there (a placement
region, made after the scan stage because that stage replaces the flops).
The merge queues in the fences, or the slices' input registers, made it
worse. The RTL's payload stage beside each ingress and the crossbar split by
half (``7c8ce9d``, ``ee9eb8a``) lowered the overflow by 13% but changed no cut
much.

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - west / centre / east (nets, share of tracks)
     - overflow (tracks)
     - worst slack, global route
     - wire length
   * - a3
     - die ports centred
     - 1,426 (90%) / 2,585 (82%) / 2,262 (72%)
     - 70,732
     - -642 ps
     - 1.67 m
   * - a1
     - data flow, unfenced
     - 1,827 / 2,638 / 2,408
     - 136,810
     - -406 ps
     - 1.77 m
   * - a1
     - data flow, fences with the slice input registers
     - 1,517 (96%) / 2,827 (90%) / 2,049 (65%)
     - 348,153
     - -472 ps
     - 1.85 m
   * - a2
     - data flow, fences with the merge queues
     - not counted
     - 454,491
     - -519 ps
     - not read
   * - a4
     - data flow, fences, payload stage and split crossbar
     - 1,543 (98%) / 2,761 (88%) / 1,979 (63%)
     - 301,902
     - -521 ps
     - 1.81 m

The west cut, where the egress buffer closes M2 and M4 over two thirds of
the strip's height, is full in every data-flow run. The centre keeps about
2,700 nets, because the allocator, the crossbar's selection and the merge
still gather there, and each die's flit now runs the length of the strip to
the far slices. The longest register-driven nets are the merge queues'
inputs (163 mm of span in a1 against 8 mm for their outputs), one reduced
flit bus from each slice to the egress buffer. Keeping the die ports centred
gives the least wire of all, so that arrangement was kept.

Strip height with the die ports centred
---------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - strip
     - west / centre / east (share of tracks)
     - overflow
     - detailed route
   * - a3
     - 54%, 50.5 um
     - 90% / 82% / 72%
     - 70,732
     - not tried
   * - a6
     - 48%, 56.7 um
     - 80% / 77% / 74%
     - 12,253
     - not tried
   * - a5
     - 45%, 60.5 um
     - 76% / 75% / 64%
     - 619
     - 67,586 to 134,990 markers over six passes, mostly shorts on M2 (25,000),
       M4 (22,000) and M6 (26,000); stopped
   * - o40
     - 40%, 68.0 um
     - 75% / 72% / 59%
     - 1
     - 1,000 markers after nine passes, 862 of them M7 shorts; stopped
   * - o37
     - 37%, 73.7 um
     - 69% / 66% / 54%
     - 3
     - no marker

The detailed route closes where the busiest cut's nets take about two
thirds of its tracks. Global route reported almost no overflow at 45%,
because its tracks include those that cell pins and rails take on M2 and
that the router then cannot use.

Passes through the inner slices at 54%
--------------------------------------

The four flit picks that the crossbar exchanges between the halves were taken
out of the strip and passed through ``u_slice1`` and ``u_slice2`` (``89612d2``,
``doc/plan.rst``, Strip). Each slice carried two 512-bit buffered passes from
its south edge to its east edge, ``u_slice0`` and ``u_slice2`` stood mirrored,
and the strip was 49.68 um tall (54.6%), die 402.6 x 199.8 um (80,444 um2,
2.02:1). The slice with passes was 92.4 x 145.8 um (13,479 um2). It routed
with no marker, and its flow reported setup +17.5 ps and hold +9.4 ps once
its clock pin stood at the middle of the edge and it repaired again on its
global routes; with the clock pin among its own pins, its insertion rose and
its flit inputs missed setup by 9 ps. Its sign-off was not run.

Cut counts are from ``flow/rcn_node/cut_count.tcl``, which now adds a cut
between the pins of each two neighbouring dies and leaves out every track
under a rail or strap where it meets the cut. The released 35% layout, counted
the same way on its global route, is the reference:

.. list-table::
   :header-rows: 1

   * - run
     - west / dies 0-1 / centre / dies 2-3 / east (share of usable tracks)
     - overflow (tracks)
     - worst slack, global route
     - wire length
   * - release 1.0, 35% (closed)
     - 76% / 71% / 73% / 71% / 59%
     - 0
     - +27.1 ps after repair
     - 1.38 m
   * - p1, passes, unfenced
     - 51% / 94% / 81% / 105% / 83%
     - 98,363
     - -580 ps
     - 1.62 m
   * - p2, passes, each die's port logic fenced over its pins
     - 56% / 96% / 77% / 112% / 73%
     - 397,524
     - -523 ps
     - 1.82 m

The passes took the picks off the centre, but both die-group cuts are over
their tracks. The reduced flits of slices 2 and 3 and the merged flit still
run to and from the merge in the west wing, mirroring puts ``u_slice2``'s own
pins east of the cut between dies 2 and 3, and the picks for slices 0 and 1
leave ``u_slice1``'s pass pins on top of the cut between dies 0 and 1.
Unfenced, the placer drew the ingress queues of dies 2 and 3 under
``u_slice3`` (median x of 327 um against pins at 200 to 281 um) and the
allocator to the east end (366 um). Fenced, every die's port logic stood over
its pins, but the allocator, the multicast and the upstream ingress gathered
in the east wing and the overflow rose fourfold. The worst global-route path
in p1 runs from die 0's payload register through both passes to the crossbar
register of slice 2 (-580 ps), 426 ps of it in ``u_slice2``'s pass driving
the strip wire to that register.

.. figure:: rcn_node_strip_pass_p1.png

   Global route of p1: gcells over capacity (white) under ``u_slice2`` and
   over dies 2 and 3.

.. figure:: rcn_node_strip_pass_p2.png

   Global route of p2, with the die fences.

Neither run met the gate (no overflow, every cut within about 10% of a
budget of at most 60%, and timing within about 5% of the period), so no
detailed route was started. The review of the budget (``doc/design_review.rst``,
P1 to P24) had already put both die-group cuts at about 76% before the runs.
Main builds the released arrangement again (the commit after ``89612d2``).

Outcome
-------

The strip is built at 35% (73.2 um with the RTL of ``ee9eb8a``), just under
the lowest height that closed, and the slice is shaped to 98.1 x 134.7 um so
that the node is 425.1 x 212.2 um, 2.00:1. The passes through the inner
slices did not bring 54% within reach. The top's utilization and the die
area against its 80,800 um2 goal (90,212 um2) stay in ``signoff/pending``.
