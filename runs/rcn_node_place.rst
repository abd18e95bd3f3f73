Top placement and global route
==============================

This run took ``rcn_node`` with four abstracts of ``rcn_slice`` from the RTL
of ``5de9547`` through synthesis, floorplan, power grid, scan, placement,
setup repair and global route with ``make grt-node images-node``, on 4
threads. The slice views are those that the slice's flow writes from its
routed database (89.424 x 150.390 um). Timing rests on these views and on the
typical-only memory views, so every slack below is an estimate.

``rcn_node_placed.png`` shows the placed top with the supply grid hidden.
``rcn_node_congestion.png`` marks every gcell edge that global route left
short of tracks, with the strip sized at 54% above and at 44% below.

Floorplan
---------

Synthesis gave 36,665 cells, 15,970 of them flops. Counting every flop at
the area of its SDFH twin, the top's own cells take 7,907 um2 and its seven
memories 2,809 um2. Four slices and three 10.08 um channels make the core
388.0 um wide. At 54% the strip needs 19,846 um2, which is 51.3 um of height,
and the die is 390.5 x 206.0 um (1.90:1).

The die ports span the middle 161.9 um of the south edge, the upstream pair
72.1 um of the north edge with ``clk`` at its centre. The egress buffer
stands in the west wing beside die 0's pins, descriptor half B at the west
end and half A at the east end. The channels hold no rows. The supply mesh is
fed at 198 points a rail on the M9 straps, three under each bump of a 35 um
grid, which ``pdn`` writes to ``build/rcn_node/power_sources.toml`` for
sign-off.

Cause
-----

At 54% global route left 41,116 gcell edges over capacity, all but 112 of
them on the horizontal layers::

  M2   782860  420162  53.67%   5 / 0 / 12910
  M4   837320  527795  63.03%   5 / 0 / 13851
  M6   619506  391496  63.19%   4 / 0 / 14243
  [INFO GRT-9011] Tightest area (101.5, 101.5) (103.7, 103.7) um: 402% of
  what detailed routing can fill; 26.4% of the die is above 100%.

The congestion map shows the overflow across the middle 130 um of the strip
and in the last corridor of the egress buffer. The slices close M1 to M6, so
every horizontal wire of the top must cross the strip, and the router pushed
the rest over the slices, where there is no horizontal track at all. Counted
from the route segments, about 3,000 horizontal wires cross the centre cut,
against about 3,200 tracks on M2, M4 and M6 in 51.3 um before the supply grid
takes its share. The plan's count of 1,720 wires covers the flit buses alone.
The local nets of the crossbar and the queue heads bring it to about 3,000.

Fixes
-----

Each row changed one thing against the row before. These runs used an earlier
netlist and a placed slice abstract (150.12 um tall), so their figures compare
only with each other.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - change
     - overflow
     - result
   * - first floorplan: soft blockages over the channels, half B at the east
       end, strip at 54%
     - 71,394
     - upstream port buffers stacked up the centre channel and their wires
       ran across the slices
   * - channel rows removed, half B moved beside the egress buffer
     - 57,832
     - kept
   * - egress buffer in die 1's group beside the centre cut, die ports
       spread over 245 um to clear the cuts
     - 149,411
     - the buffer closed M2 and M4 where the centre traffic runs; reverted
   * - low-density zone over the centre cut widened from 13 to 43 um (40%)
     - 52,314
     - kept
   * - die ports spread over 191 um instead of 162 um (strip at 50%)
     - 26,946
     - 6% better than 28,635 at 162 um; not kept, since it moves the
       ingress logic away from the crossbar
   * - strip at 50%, 45% and 44%, the last with a corridor's width between
       the egress buffer and die 0's pins
     - 28,635, 1,709, 18
     - kept at 44%

Result
------

The committed floorplan sizes the strip at 44%. Setup repair runs on the
placed design before the route, since the shared placement stage repairs
slew, load and fanout only.

.. list-table::
   :header-rows: 1

   * - figure
     - strip at 54%
     - strip at 44%
   * - strip height, die
     - 51.3 um, 390.5 x 206.0 um
     - 62.9 um, 390.5 x 217.6 um
   * - outline
     - 1.90:1
     - 1.79:1
   * - strip utilization after placement
     - 60.5%
     - 49.4%
   * - cells after repair (SLVT)
     - 47,130 (4.4%)
     - 47,604 (3.7%)
   * - overflow M2, M4, M6
     - 12,910, 13,851, 14,243
     - 33, 57, 35
   * - overflow M3, M5, M7
     - 44, 35, 33
     - 0, 0, 0
   * - WNS, TNS at placement
     - -241.1 ps, -26.8 ns
     - -223.7 ps, -34.1 ns
   * - WNS, TNS after setup repair
     - +34.0 ps, 0
     - +36.4 ps, 0
   * - WNS, TNS on the global routes
     - -509.8 ps, -151.0 ns
     - -202.6 ps, -17.2 ns
   * - run time, floorplan to routes
     - 2.1 min
     - 2.5 min

Timing is at SS in functional mode with ``scan_en`` held low. On the global
routes of the 44% strip the failing ends belong to these units:

.. list-table::
   :header-rows: 1

   * - unit
     - failing ends
     - worst (ps)
     - worst path
   * - ``u_allocator``
     - 98
     - -202.6
     - die 0 queue entry to the OCT lookup
   * - ``u_multicast``
     - 105
     - -164.8
     - merge queue count to the lookup data
   * - ``u_merge``
     - 55
     - -147.2
     - merge queue count to egress-buffer write data
   * - ``u_slice0``
     - 7
     - -130.2
     - crossbar output to ``xin_data``
   * - ``u_desc_table``
     - 8
     - -112.1
     - merge queue count to the half B address
   * - ``u_up_egress``, ports
     - 40
     - -103.4
     - merge to ``up_out_data`` and its pins

Open
----

- The strip is sized at 44%, not at the 54% target, and the outline is
  1.79:1, not 2:1. A 2:1 outline at this strip area needs slices of about
  94.7 x 142.0 um and a strip of 59.5 um, which has not been routed.
- 125 gcell edges remain over capacity, at the last corridor of the egress
  buffer. The router warns that 18% of the die asks for more than detailed
  routing can fill; detailed routing has not been run.
- Setup meets at placement, but the global routes lose 240 ps on the merge,
  multicast and allocator paths against the limit of -50 ps.
- Hold, the clock tree, IR drop and the floorplan check of the top have not
  been run.
