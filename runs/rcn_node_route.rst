Top clock tree, route and sign-off
==================================

This run took ``rcn_node`` from its placement through the clock tree, global
and detailed route, fill, the final database and GDS, with
``make final-node gds-node image-routed-node flat-timing`` on 6 threads.
The top was synthesized from the RTL of ``958bc29``. The slices are the
routed slice of 00:34 in ``build/rcn_slice`` (views, netlist, SPEF and GDS).
The memories have typical views only, so every slack that crosses them is an
estimate.

``rcn_node_routed.png`` shows the routed node. The upstream buses come down
on M7 over ``u_slice1`` and ``u_slice2`` into the strip.

Clock tree
----------

``clk`` enters at the centre of the north edge. The trunk runs south through
the channel between ``u_slice1`` and ``u_slice2`` as a plain wire, since the
channels have no rows, to a root buffer (BUFx16f) at the middle of the strip.
The trunk is about 180 um long, and its edge at the root buffer is 131 ps at
SS. The root drives two slice branch buffers (BUFx12f) in the strip's second
row, each midway between the clock pins of two slices, and the tree that the
tree builder adds for the top's group gates and registers. Each slice root gate
stands in the top row of the strip under its slice's clock pin, with its
enable register below it.

The tree builder balances the top's registers against the slices' insertion as
the slice views state it. The views state about 30 ps more than the routed
slice has at SS, so the first routed node clocked the slices' flops before the
top's (398 to 418 ps against 414 to 459 ps at SS), and the crossbar's paths
into the slices lost that time. A BUFx2 in front of each slice gate, put in
after the tree is built, takes it back. The builder also copies the ingress
port gates (``-clone_clock_gates``), whose enables come from the pins late in
the cycle, and without the copies the upstream port gate missed setup by 46 ps.

The memories' clock pins stay within the top flops' spread. The flow stops if
they lie more than 30 ps outside it.

Scan chains
-----------

The top's four chains were stitched by location before the tree existed, so
about 6,700 steps joined flops on different leaves. In shift those need hold
cells, and hold repair took 8,614 cells (604 um2, 6.2% of cell area). The
clock tree stage now orders each chain leaf by leaf, keeping its flops, and
hold repair then took 2,103 cells (197 um2, 2.1%).

=================  ===========  =============
chain              flops        clock leaves
=================  ===========  =============
16                 3,996        239
17                 3,996        203
18                 3,996        194
19                 3,996        154
=================  ===========  =============

Route
-----

Cause
~~~~~

With the strip at 44% the clock tree, its hold cells and repair left 705 gcell
edges short at global route, and the router reported::

  [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 167%

The detailed route had 130,835 markers after three iterations and 93,627
after 17 minutes. At 38% global route had no edge short, but the router was
still at 2,760 markers after 38 minutes, 2,780 of them in the band under the
slices, where the slices' buses, their pins and the upstream buses meet. With
that band thinned, the router ended within two minutes and named the places
it could not close::

  27 at ( 190.00 73.51 ) - ( 190.58 74.85 ): more nets than tracks
  21 at ( 60.38 2.89 ) - ( 60.48 4.14 ): pins or wires hemmed in by obstructions or supply wires
  [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

Most markers lay at the pin edges of ``g_bank[0]`` and ``g_bank[1]``, and
all were end-of-line and spacing faults on M4 between the vias onto the pins
and the macros' own M4 supply rails. Each register file has 212 pins at a
0.144 um pitch on its pin edge, and the M5 tracks have a 0.048 um pitch. Those
two macros stood 8 nm off the place at which the other three reach their pins
cleanly.

Fix
~~~

Each change was judged by the markers that the router left.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - change
     - markers
     - result
   * - strip at 44%
     - 93,627
     - stopped after 17 min
   * - strip at 38%
     - 2,760
     - stopped after 38 min
   * - band of 8.64 um under the slices at 50% density
     - 1,062
     - kept
   * - egress-buffer corridors from 7.56 to 11.88 um, band of 17.28 um at 40%,
       no wider rule on clock nets
     - 708
     - kept
   * - corridors at 30% density
     - 846
     - replaced below
   * - every register file FN with a corridor of its own
     - 2,871
     - reverted
   * - strip at 35%, corridors free of cells, M5 straps cleared from the pin
       edges, band of 8.64 um over the die ports at 50%
     - 1,054
     - kept
   * - each register file on its pin track phase
     - 24
     - kept
   * - 0.2 um between back-to-back register files, no cell at the mouth of the
       centre channel
     - 0
     - kept

The strip is now 79.4 um tall, and the die is 390.5 x 234.1 um (1.67:1). The
register files' track phase is a setting, and the floorplan moves each macro
east to it.

Timing
------

Setup repair runs at placement, after the tree and on the global routes.
Hold waits for extracted wires, because the clock nets read up to 1.6 times
their placed load on the global routes and hold repair on that estimate took
4,500 cells. Repair on the extracted wires then runs up to six rounds. With
the delay cells freed in that call, its setup repair took them as buffers on
the upstream input paths, which then missed by 125 ps, so they stay barred
there.

The top is timed by the slice views, and flat timing links the slices'
netlists and SPEF (``make flat-timing``). Both are at SS for setup and FF for
hold, in functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (44%, earlier record)
     - first clean route
     - slice gates delayed
     - final
   * - WNS, TNS, top by views (ps)
     - -202.6, -17,200 (global route)
     - -24.3, -148
     - -125.0, -230
     - -37.7, -40
   * - hold WNS, top by views (ps)
     -
     - +9.1
     - +3.2
     - +7.4
   * - WNS, TNS, flat (ps)
     -
     - -19.7, -90
     - -125.8, -233
     - -39.8, -44
   * - hold WNS, flat, FF and SS (ps)
     -
     - +6.2, +25.3
     - +1.9, +22.2
     - +7.4, +22.1
   * - gcell edges short, router markers
     - 125, not routed
     - 0, 0
     - 0, 0
     - 0, 0
   * - top cell area (um2), hold cells
     -
     -
     -
     - 9,645, 264 um2 (2.7%)
   * - latest clock arrival, flat, SS (ps)
     -
     - 488.4
     - 490.8
     - 490.2
   * - skew over all sinks, flat, SS and FF (ps)
     -
     - 60.4, 39.9
     - 40.9, 29.8
     - 40.4, 30.0
   * - run time
     - 2.5 min, floorplan to global route
     - about 20 min, floorplan to final database
     - about 17 min, clock tree to final database
     - 16 min, detailed route to final database

Flat timing of the final node by sink group, with arrival midway between early
and late, and the latest late arrival::

  clock sinks at slow (ps)
    group                            pins      min      max    skew   latest
    top flops                       15984    419.8    460.2    40.4    490.2
    u_slice0 flops                   4402    434.0    451.4    17.5    486.3
    u_slice1 flops                   4402    433.8    451.3    17.5    486.2
    u_slice2 flops                   4402    432.6    450.1    17.5    484.8
    u_slice3 flops                   4402    432.1    449.6    17.5    484.3
    top egress buffer                  10    422.9    434.0    11.1    463.2
    u_slice0 register files            16    445.1    451.7     6.6    485.2
    u_slice1 register files            16    445.0    451.6     6.6    485.1
    u_slice2 register files            16    443.7    450.4     6.6    483.7
    u_slice3 register files            16    443.2    449.9     6.6    483.2
    top descriptor table                2    424.0    430.6     6.6    458.2
    all sinks                       33668    419.8    460.2    40.4    490.2
    mean flop arrival at slow: 436.3 ps
  flat timing func: FAIL (setup WNS -39.8 ps)

The shift mode passes (setup +5,395 ps, hold +7.4 ps at FF). The flat timing
script was seen to fail on a tightened limit: in shift mode with
``FLAT_MAX_SKEW=10`` it exits 1 and prints
``FAIL (skew 40.4 ps at slow, skew 30.0 ps at fast)``.

Failing paths
~~~~~~~~~~~~~

Two ends miss setup, both upstream input ports into ``u_up_ingress``::

  up_in_hdr[5] (in)                       38.9 fF, 168.2 ps slew
  rebuffer19846/Y (BUFx4_ASAP7_75t_R)     146.8 ps
  load_slew13706/Y (BUFx2_ASAP7_75t_R)     82.2 ps
  hold27092/Y (BUFx2_ASAP7_75t_R)          67.9 ps
  u_up_ingress.port_chunk[5]/CLK           407.4 ps, mean arrival 469.6 ps
                                           -39.8   slack (VIOLATED)

The port wire runs about 160 um from the north edge to the strip, the port
register is clocked 62 ps before the mean arrival, since it hangs on a copy of
the upstream port gate, and the -25 ps minimum input delay needs a hold cell
on the same path. The repair can't close it within the 575 ps outside budget.
It needs the upstream port registers clocked at the mean arrival or a
retimed budget for the upstream inputs. The crossbar, merge, multicast and
allocator paths close after the tree.

Floorplan check
---------------

``make check-floorplan-node`` holds the placed top to its floorplan and scan
targets. All items pass but two, which are the utilization target itself::

  MISS utilization 37.5% (target 54% +/- 2)
  PASS channels 10.08, 10.08, 10.08 um (at most 12.0)
  PASS fakeregfile_128x64 from the west: MY R0 MY R0 MY (MY R0 MY R0 MY)
  PASS 4 chains hold 15984 of 15984 scan flops, 0 flops without scan
  PASS no signal wire above M7 (0), supply pins on M9
  MISS settings: routing up to M7 and M7, utilization 0.35, 4 chains

On a placement with ``u_slice1`` moved 3 um east it also printed
``MISS channels 13.08, 7.08, 10.08 um (at most 12.0)``. The slice's part of
the check gave the same lines as before the top's part was added, and
``make ci-flow`` passed in a build folder of its own.

Sign-off
--------

``signoff run signoff/rcn_node.toml --only layout,timing -j 4`` ran on the
final DEF into ``build/signoff/node_route``, with the bump feed points of
``build/rcn_node/power_sources.toml`` as ``[power]`` sources
(``make power-sources-node``). drc and lvs were left out, as at any top until
the rest passes.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - verdict
     - figure
   * - placement, grid, macros, routing
     - pass
     - 4, 7, 15 and 6 items, no router marker, no open
   * - parasitics, electrical, corners, power
     - pass
     - each slice counts 82.21 mW of its own run
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - slack
     - fail
     - ``setup/func/SS: -0.071372 ns``, up_in_hdr[5] to
       u_up_ingress.port_chunk[5], 1 of 33,942 ends. Hold passes at SS and FF
   * - ir
     - fail
     - ``drop/VDD: 5.5863 %`` at u_slice3 (344.5, 156.4) and
       ``drop/VSS: 5.6301 %`` at u_slice2, against 2%

The slack item is the upstream input path above. Sign-off times it by the
top's own registers' mean arrival, which puts it 31 ps worse than the flow's
report. The drop is the top grid's: at TT the worst strip cell reads 0.6696 V
(4.3%) and the worst slice pin 0.6609 V, with 0.691 V on average. The slices
draw 82 mW each over 13,450 um2, about 6.1 W/mm2, where the plan's bump pitch
was derived for 3.5 W/mm2 over the die, and they take it from M7 straps of
0.544 um at a 10.8 um pitch. A denser M7 over the slices and wider M8 and M9
straps, or a finer bump pitch, are the next attempt. No grid change was run.

Open
----

- Setup misses by 39.8 ps flat and 37.7 ps at the top on the upstream input
  ports, as above.
- The strip is at 35% of its own area, not 54%, and the outline is 1.67:1,
  not 2:1, because the router needs the height.
- The slice views overstate the slice's insertion by about 30 ps at SS. The
  delay buffers in front of the slice gates correct it for this slice build
  only, and a new slice build needs the figure checked again.
- Static IR drop is 5.6% on both rails against the top's 2%, as above.
- drc and lvs of the node were not run, and the sign-off checks of the
  timing group that follow slack (clocks, sdc, constrained, exceptions) are
  listed below when the run ends.
