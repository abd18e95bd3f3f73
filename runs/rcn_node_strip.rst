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

Outcome
-------

The strip is built at 35% (73.2 um with the RTL of ``ee9eb8a``), just under
the lowest height that closed, and the slice is shaped to 98.1 x 134.7 um so
that the node is 425.1 x 212.2 um, 2.00:1. The top's utilization and the die
area against its 80,800 um2 goal (90,212 um2) stay in ``signoff/pending``.
