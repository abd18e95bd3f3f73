Top route at the slices' south edge
===================================

In the work on release 1.3, the top built from the current RTL routed clean
only when synthesized with the workload's power priced. Its unpriced build
and the ingress queue change both failed the detailed route, with every
marker at the slices' south edge. This record gives the cause, the fix in the
power grid and the floorplan, and the trial builds that show it.

Builds read
-----------

The two failed tops were read from their own build folders, kept from the
release 1.3 work. Neither was rebuilt, since the flow is deterministic and
their databases, logs and marker reports were at hand. The RTL of
``28be862`` is the RTL of ``97a9461`` (the commits between change only the
ECO, synthesis options and records).

.. list-table::
   :header-rows: 1

   * - build
     - top synthesis
     - queue change
     - strip height
     - route
   * - ``d12081d``
     - unpriced
     - yes
     - 76.41 um
     - 444 markers after the routed repair
   * - ``28be862``
     - unpriced
     - no
     - 73.17 um
     - 1,674 violations at iteration 12, stopped after 31 minutes
   * - release 1.3, ``4714de1``
     - priced
     - no
     - 73.44 um
     - 0 markers

The route logs end::

  d12081d   [WARNING DRT-9910] 459 violations are left after 4 rounds; this layout does not close.
            router: 444 markers left
  28be862   [INFO DRT-9983] At work: pass 1151 of this start (iteration 12), 1674 violations before it, 63 % done

Markers by type, layer and source (``d12081d``, 444 markers; 437 of them at
y = 78 to 79.5 um, the slices' edge standing at 78.57 um)::

  144 Cut Spacing V6   VSS alone
   24 Metal Spacing M5 data net and VSS          24 Metal Spacing M6 up_in_data and VSS
   24 Metal Spacing M5 up_in_data and u_slice1   17 Metal Spacing M6 data net and u_slice0
   12 Short M7         up_in_data and VDD        43 Short M6 data nets and u_slice0 to u_slice3
    9 Short M7         up_out_data and VDD       12 Metal Spacing M7 up_in_data and VSS

In ``28be862`` 1,597 of the 1,670 markers in the last report are shorts on
M7 between four nets (``up_out_data[21]``, ``[25]``, ``[27]`` and ``[72]``),
all on the one track at x = 218.896 um, stacked from the slices' edge to the
north pins over ``u_slice2``'s west edge.

Cause
-----

Only M7 crosses a slice, since the slice's abstract closes M1 to M6 over its
outline. About 430 of the 562 upstream wires come down over the slices on
M7 and 25 to 40 through the centre channel. Each keeps its M7 track over the
slice and needs the same track free below the slice's south edge, because
there it has no layer to change track on until it is clear of the slice.

The strip's M7 straps and the slices' own did not line up. The strip's
pairs counted from the core's west edge, and each slice's from its own
origin so as to leave room for its centre straps, and at a slice pitch of
108.144 um the four slices stood at four phases of the 10.8 um strap pitch.
Every one of the 72 strip straps that ended under a slice met no slice strap
above it. A wire on a free track over a slice that met such a strap end had
to leave its track right at the edge, where the slice closes the lower layers
and the strip's top M6 pair and its V6 arrays stand. Global route left its
last overflow exactly there in every build: release 1.3's 9 edges over
capacity and ``d12081d``'s 36 lay under the slices' edge, each at the x of a
strip strap end. In ``28be862`` the four stacked nets sat on the track
beside the strip's VSS strap at 219.024 um, which ended under ``u_slice2``,
1.4 um from its west edge, with no slice strap above it.

The strip's M6 pairs counted from the south core edge at a 5.4 um pitch, so
the height of the strip decided how far the highest pair stood below the
slices. The queue change's cells made the strip 76.41 um tall, and that put
its highest pair 0.15 um under the slices' edge (2.2 um in release 1.3, 1.9
in ``28be862``). Its V6 arrays to the strip's M7 straps then stood against
the slices' edge, which gave the 144 VSS cut-spacing markers and the spacing
against VSS on M5 to M7 all along the edge, under every slice.

So the route's success turned on two chances: the strip's height, which the
netlist's area sets, and how many upstream wires the placement of their
drivers and receivers sent past a strap end. Priced synthesis gave a strip of
73.44 um, which kept the M6 pair 2.2 um clear, and a placement whose wires
the router could still take round the strap ends. Nothing in the layout made
either hold.

.. list-table::
   :header-rows: 1

   * - build
     - strip M7 straps ending under the slices
     - of them without a slice strap above
     - highest strip M6 strap below the slices' edge
   * - ``d12081d``
     - 72
     - 72
     - 0.153 um
   * - ``28be862``
     - 72
     - 72
     - 1.929 um
   * - release 1.3
     - 72
     - 72
     - 2.199 um
   * - every trial below
     - 71
     - 0
     - 2.200 um

The pictures show M5 to M7 with the supply straps, at the slices' edge under
the upstream pins, and the router's markers as crosses. In
``route_edge_d12081d.png`` the slices' straps above the edge and the strip's
below it stand at different x, and the markers gather at the strip's strap
ends. ``route_edge_28be862.png`` shows the centre channel and ``u_slice2``'s
west edge, with the column of markers on the track beside the strip's VSS
strap end.

Fix
---

The floorplan sets the channels to the narrowest width on the 0.144 um grid,
from 9.9 um up, at which a slice and a channel span a whole number of M7
pitches: 9.936 um, for a slice pitch of 108.0 um, ten pitches (``4a555e1``).
It stops if that would need channels over 12 um. The power grid takes the
strip's M7 offset from the slices' pairs, adds to each slice the lone VDD
strap over its west edge that the strip has below it, and stops if any strip
strap ends under a slice without a slice strap above it. It sets the strip's
M6 phase from the slices' edge down, with the highest pair's upper edge
2.2 um below the slices whatever the strip's height. Every upstream wire
then keeps its M7 track across the edge (``route_edge_aligned_unpriced_queue.png``,
the trial built as ``d12081d`` was, and ``route_edge_aligned_unpriced.png``,
as ``28be862``).

The die is 0.432 um narrower. The strip's M7 pairs moved, and the first
routed trial read 2.29% of drop on VSS against the 2% limit, worst at the
egress buffer's register files, one of which had lost its only VSS strap.
Each memory now has M7 pairs of its own at 2.7 um (``e9bbcf4``).

Trials
------

Each trial built the top from the current RTL on release 1.3's slice, in a
folder of its own. Markers are the router's after its repair rounds. Global
route is the edge count that the router reports over capacity after the
stage's own repair.

.. list-table::
   :header-rows: 1

   * - trial
     - synthesis
     - queue change
     - other change
     - strip
     - global route over
     - first pass
     - detailed route
     - markers
     - tree buffers
   * - a
     - priced
     - yes
     -
     - 76.68 um
     - 0
     - 13,476
     - 237 s
     - 0
     - 766
   * - b
     - unpriced
     - no
     -
     - 73.17 um
     - 0
     - 12,337
     - 227 s
     - 0
     - 718
   * - c
     - priced
     - no
     -
     - 73.44 um
     - 0
     - 12,836
     - 263 s
     - 0
     - 1,243
   * - d
     - unpriced
     - yes
     -
     - 76.41 um
     - 0
     - 19,724
     - 1,005 s
     - 0
     - 1,247
   * - e
     - priced
     - yes
     - trunk rule, spares on free-running leaves
     - 76.68 um
     - 0
     - 13,865
     - 215 s
     - 0
     - 766
   * - h
     - priced
     - yes
     - as e, far spares through buffers
     - 76.68 um
     - 0
     - 12,983
     - 192 s
     - 0
     - 766
   * - n
     - priced
     - yes
     - as e with the copies of the group gates in the trunk; memory M7 pairs; strip for a 2:1 outline (36.6%)
     - 73.17 um
     - 0
     - 27,120
     - 327 s
     - 0
     - 805
   * - f
     - priced
     - no
     - no fix; spares on their nearest flop's net before the tree
     - 73.44 um
     - 9
     - 13,255
     - 237 s
     - 0
     - 1,362

Trials a to d had a trunk rule of twice the width and spacing, which the
router wrote as taper over its whole length and so did not apply. Every
variant routed to 0 markers, and none left an edge over capacity at global
route, against 9 in release 1.3 and in trial f. Trial n is the release's
arrangement. Sign-off's power, slack, electrical and ir items passed on it,
with 1.55% of drop on VDD and 1.64% on VSS, where trial e, before the memory
straps, read 1.92% and 2.29%. Trial d, built as
``d12081d`` was and with the same 76.41 um strip, took 17 minutes to route,
the longest of the trials.

Spare flops before the tree
---------------------------

A trial of release 1.1 put each top spare flop on its nearest flop's clock
net before the tree, and its detailed route kept about 1,000 markers, 957 of
them shorts on M7. Its database is gone, so where those shorts lay cannot be
read. Trial f built that arrangement again on the current flow, without the
fix above, and routed to 0 markers after 3,343 violations in its first
repair round. Whether the old shorts came from the strap ends found here was
not shown. That arrangement still puts most spares behind a gate, so it was
not taken (see ``doc/plan.rst``, Spare cells).

Tree buffers
------------

The tree builder's buffer count is not stable between builds. It came out
near 720 to 770 or near 1,245, and the two modes do not follow the queue
change: 766 and 1,247 with it, 718 and 1,243 without. The large trees met
the builder's 37.5 ps slew aim at every register (37.4 and 37.9 ps at the
worst) with about 900 leaf buffers, where the small ones stopped at about
45 ps with about 640. On trial c that cost 6.61 mW in the clock tree's
buffers against 5.60 mW on trial a. The trees are placed by the builder's own
clustering, and the flow does not hold it to either mode.

Not checked
-----------

The trials ran no DRC or LVS deck. Only trial e's drop was read by sign-off;
the fix for it was judged by the straps it puts over each memory and then by
the release build.
