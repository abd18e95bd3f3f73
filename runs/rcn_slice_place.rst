Slice placement
===============

This run took ``rcn_slice`` from the committed slice RTL (``a498425``) through
synthesis, floorplan, power grid, scan, placement, clock tree and global route
with ``make grt-slice``, on 8 threads. The picture ``rcn_slice_placed.png``
shows the placed slice (``6_dpl``) with the supply grid hidden. It was drawn
600 pixels wide by ``make image-slice`` and reduced to 16 colours to keep it
small.

Floorplan
---------

Synthesis gave 4,703.0 um2 of cells, counting every flop at the area of its
SDFH twin, and the eight register files take 2,247.2 um2. At 54% the core
needs 12,871 um2. The slice outline must let four slices, three 10 um channels
and the 43 um strip of top logic form a 2:1 die, so an outline of width W is
2W - 28 um tall. With the 1.08 um core margin this gives a core of
87.264 x 148.230 um (outline 89.424 x 150.390 um) and a start utilization of
53.7%. The plan estimated 82 x 135 um.

The register files stand in four columns of two along the north edge, A(FN)
B(N) C(FN) D(N), with A and D flush with the core and B and C back to back.
The two corridors are 26.91 um wide. Bank ``g_macro[m]`` holds elements 2m and
2m+1, so banks 0 to 3 stand in the west pair over lanes 0 to 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
     - utilization
     - run time
   * - synthesis
     - 0 (estimate)
     -
     -
     - 34,639
     - 2.7%
     -
     - 29.9 s
   * - floorplan, grid, scan
     -
     -
     -
     -
     -
     - 53.7%
     - 2.4 s
   * - global placement
     - -4.9
     - -6.5
     -
     -
     -
     -
     - 14.1 s
   * - placement (``6_dpl``)
     - -6.5
     - -11.5
     -
     - 36,830
     - 19.6%
     - 55.5%
     - 5.2 s
   * - clock tree (``7_cts``)
     - +22.5
     - 0
     - +10.0
     - 38,338
     - 14.6%
     - 56.8%
     - 50.8 s
   * - global route (``8_grt``)
     - +21.7
     - 0
     - +6.0
     - 38,338
     - 14.6%
     - 56.8%
     - 8.0 s

Setup is timed at SS with scan flops, clock gates, 5% derates and 30 ps of
uncertainty, with ideal clocks up to placement. Hold is timed at both corners
from the clock tree on. The placement is within the 50 ps that the slice may
miss by. Its worst path runs from ``u_accumulate.operand_addend[54]`` to
``u_accumulate.operand[118]``, the accumulate loop, where an SDFHx1 drives
16 fF with a 203 ps slew:

::

   6   16.0  203.5  140.6  140.6 ^ u_accumulate.operand_addend[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
                              -6.5   slack (VIOLATED)

Repair after the tree meets it. Global route
ended with no overflow (5,345 tracks over at the first routes), M3 at 45% and
M5 at 37% of their tracks, and the fullest gcell at 98% beside the south end
of columns B and C.

The tree has a latency of 192.5 to 208.0 ps and 15.4 ps of skew by the tree
builder. Hold repair added 1,484 cells of 110.8 um2, 2.2% of the cell area.
A static drop estimate on the placed grid, with 3 mW per register file and
default activity at SS, gave 0.66% on VDD and VSS against the slice's 1%.

Threshold mix
-------------

The first placement had 39.0% SLVT cells, over the 32% that the slice may
use, and synthesis had already made 38% of its cells SLVT. Synthesis prices a
leakier twin only 4% larger by default. At 15% it made 2.7% SLVT, for 4% more
area, and placement then swapped to 19.6% where timing needed it.

Fanout limit and scan enable
----------------------------

A design-wide fanout limit of 24, set to build the scan enable into a tree,
also split the wide nets of the accumulate loop, and placement missed by
94.8 ps (TNS -17,068 ps). Timing-driven global placement already buffers
``scan_en``, since the flow times it. Without the limit the widest net of that
tree had 63 loads, so the limit is now 64 and the stage stops if any net of
the tree is wider.

.. list-table::
   :header-rows: 1

   * - leakage price
     - fanout limit
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - default (4%)
     - 24
     - -94.8
     - -17,068
     - 39.0%
   * - 15%
     - none
     - +44.0
     - 0
     - 19.7%
   * - 15%
     - 64
     - -6.5
     - -11.5
     - 19.6%

The slice RTL changed between these runs, so they compare settings, not
netlists.

Register file clocks
--------------------

Taking the register files off the clock and hanging them on the tree by hand
clocked them late. On the nearest leaf of ungated flops, which all stand by
the bitmap, the latest macro clock pin came at 789 ps. With a leaf buffer of
its own the macro came at 345 ps, and tapped above the clock gate of its
nearest flop at 239 ps, against 204 ps for the latest flop. Left on the clock
net, the tree builder gives each macro clock pin a leaf off the flops' tree,
balanced with them:

::

   clock latency at slow: flops 185.7 to 201.7 ps, macro clock pins 196.2 to 202.9 ps
   clock latency at fast: flops 105.8 to 121.0 ps, macro clock pins 115.6 to 124.8 ps

The flow keeps the tree builder's leaves and stops if a macro clock pin lies
more than the 30 ps skew limit outside the flops' range.

Checks
------

``make ci-flow`` passed: the floorplan check found no miss on ``5_gpl`` and
``6_dpl``, and the placed netlist was proved equal to the RTL with
``scan_en`` held at 0. Each check was seen to fail once on a bad input made in
the build folder:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - floorplan check
     - ``6_dpl.def`` with bank 0 turned from FN to N
     - ``MISS column A: 2 macros in MY R0 (2 in MY)``
   * - constraint that matches nothing
     - SDC naming ``xin_valdi``
     - ``get_ports xin_valdi matches nothing``
   * - unconstrained endpoint
     - SDC with a clock and no port delays
     - ``check_setup found gaps in the constraints``
   * - illegal macro
     - bank 1 moved onto bank 0
     - ``macro ...g_macro\[1\]... overlaps ...g_macro\[0\]...``
   * - unconnected supply
     - one VDD pin disconnected
     - ``1 supply pins are unconnected``
   * - scan enable tree
     - a limit of 16 loads
     - ``widest net 63 loads (at most 16)``

Open
----

Detailed route, extraction and signoff's own timing, IR and layout checks
were not run. The drop figure is an estimate by the placement tool, not
signoff's measurement with the workload. signoff's constraint check of the
slice passes but for the port budgets, which the slice's signoff
configuration must still state: inputs and outputs at ``[0.0, 0.50]`` ns,
driver ``BUFx4_ASAP7_75t_R`` and 4 fF.
