Node power grid, upstream inputs and sign-off
=============================================

These runs took ``rcn_node`` from the first routed node of
``runs/rcn_node_route.rst`` to a routed and repaired database with a whole
sign-off run, on the slice rebuilt with new port budgets. The flow is at
``034acf1`` and the RTL at ``958bc29``. Each node build ran
``make final-node gds-node`` on 6 threads, and the final database is the ECO
stage's (``make eco-node``, ``build/rcn_node/eco``).

Power grid
----------

Cause
~~~~~

Sign-off read 5.59% on VDD and 5.63% on VSS against the top's 2%, worst at
the slice centres. Two things made it. The M8 and M9 straps of 1.6 um on a
17.5 um pitch put under a tenth of each layer under each rail, at 0.4 ohm a
square. Sign-off's analysis also draws each slice's whole current (117 mA)
where the slice's 28 M6 straps of each rail cross its vertical centre line,
so the current runs sideways along M6 to the nearest M7 strap, up to 5 um
away. The node's own analysis of the same layout, run in the layout tool,
spreads the slice's current and read 1.9% at the slices.

Fix
~~~

Each grid was judged by the static drop that OpenROAD's analysis gave on the
first routed node's instance powers (423 mW), with the sign-off's layer
resistances and the bump feed points as the only sources.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - committed: M8 and M9 1.6 um at 17.5 um, three points a bump
     - 5.57%
     - 5.6% (sign-off)
   * - M8 and M9 1.6 um at 5.6 um, every strap under a 15 um pad fed, a
       1.5 um VDD strap on each slice's centre line between VSS straps
     - 1.21%
     - 1.68%
   * - as above with a 1.0 um VDD centre strap (kept)
     - 1.28%
     - 1.60%
   * - M8 and M9 2.0 um at 6.4 um
     - 1.46%
     - 1.58%

M8 and M9 take at most 2.0 um in the kit, and a spacing under 1.0 um broke
the rule for long wires. On the ECO database sign-off reads 2.40% on VDD and
2.33% on VSS. The worst points are now the egress buffer's register files
(``u_merge.g_bank[0]`` at 35.7, 19.1 um), whose M5 straps stop short of
their pin edge so that the router reaches the pins, not the slices. Denser
M5 straps over the top's register files are the next step. They were not
built, because they change the strip's routing.

Upstream inputs
---------------

Cause
~~~~~

Each upstream input crosses a slice on M7 for about 160 um without rows.
With the 575 ps outside budget, the 30 ps uncertainty and the clock's
derate spread, the path from the pin to its register has about 300 ps at
SS, and hold at FF needs about 70 ps of it. The repairs filled the path from
the wrong side. The placement left chains of up to six buffers at the
strip's edge, the tree builder sized the port gates to ICGx8DC with about
110 ps of enable setup, and hold repair on the estimated wires added delay
cells that the extracted wires did not need, since they time the port wires
about 30 ps slower. On the first routed node the worst path was::

  up_in_hdr[5] (in)                       45.4 ps
  rebuffer19846/Y (BUFx4_ASAP7_75t_R)    146.8 ps
  load_slew13706/Y (BUFx2_ASAP7_75t_R)    82.2 ps
  hold27092/Y (BUFx2_ASAP7_75t_R)         67.9 ps
  slack -37.7 ps, and +86.6 ps of hold at FF

Fix
~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - build
     - WNS at SS
     - result
   * - first routed node
     - -37.7 ps
     - sign-off -71.4 ps
   * - new grid, port gates delayed where their registers run early
     - -6.1 ps
     - the gates were already at the mean, so none was delayed
   * - chains replaced by one buffer under each port, port gates to ICGx5
       in SLVT
     - -9.7 ps
     - up to four delay cells on each failing path
   * - repairs see the upstream budget 40 ps later, rebudgeted slice
     - -47.4 ps
     - the routed repair added 845 buffers and 965 delay cells
   * - margin off, hold before routing sees the upstream inputs 40 ps
       later, every ICGx*DC gate to ICGx5
     - -60.9 ps
     - wire-length buffers and delay cells on the upstream paths
   * - ECO stage on that database (kept)
     - +16.4 ps
     - hold +7.0 ps, no router marker, sign-off setup +7.6 ps

The ECO stage (``flow/rcn_node/eco.tcl``) takes every upstream path short of
35 ps at SS, removes the buffers between its input buffer and its register,
and puts back only the delay cells that its hold at FF asks for, at about
12 ps each. On 107 paths it removed 515 buffers and put in 359 delay cells.
It then routes the touched nets again and repairs setup on the extracted
wires for two rounds, without hold or limit repair. The hold area is 424.5
um2, 4.33% of the top's cell area.

A variant that also removed the buffers ahead of the input buffer, aimed
for 45 ps and tightened every port budget by 10 ps in the last repair met
flat timing (+6.9 ps, hold +0.9 ps at FF), but left the upstream inputs at
+15 ps in the flow's timing, which is about 15 ps short at sign-off. It was
not taken.

Slice port budgets
------------------

Flat timing of the first routed node gave these latest arrivals at the slice
pins, after the mean flop arrival of 436.3 ps at SS:

.. list-table::
   :header-rows: 1

   * - slice
     - inputs (ps)
     - outputs (ps)
   * - ``u_slice0``
     - 682.8
     - 366.2
   * - ``u_slice1``
     - 514.0
     - 359.8
   * - ``u_slice2``
     - 447.2
     - 371.0
   * - ``u_slice3``
     - 609.7
     - 361.4

The slice's inputs now take 700 ps outside and its outputs 575 ps, each with
the 25 ps window, in place of 525 ps on both sides. The rebuilt slice gives
SIGNOFF PASS (``build/signoff/rcn_slice``, figures recorded in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - rebuilt
   * - setup, hold at SS and FF
     - +17.6 ps, +7.5 ps
     - +6.1 ps, +6.4 ps
   * - cells at synthesis
     - 34,631
     - 34,747
   * - clock latency, skew
     - 177 ps, 16.9 ps
     - 183.8 ps, 24.3 ps
   * - IR drop
     - 0.435%
     - 0.435%
   * - wire length
     - 243,193 um
     - 232,914 um

Flat timing
-----------

``make flat-timing`` on the ECO database and the rebuilt slice::

  setup at SS: WNS -2.4 ps, TNS -3.2 ps
  hold: -1.4 ps at FF, 19.8 ps at SS
    top flops                       15984    442.5    496.6    54.1    528.9
    u_slice0 flops                   4402    463.4    487.8    24.4    523.5
    all sinks                       33668    442.5    496.6    54.1    528.9
  flat timing func: FAIL (setup WNS -2.4 ps, hold -1.4 ps at FF)

Shift mode passes setup (+5,397.6 ps) and misses hold by the same 1.4 ps on
the same die output ports.

Insertion (528.9 ps) and skew (54.1 ps at SS, 31.2 ps at FF) meet their
targets. The setup miss is from ``rst_n`` to two die port registers and the
hold miss on die output ports of ``d1``. Flat timing counts port budgets
from the mean over every flop, the slices' included, which lie a few ps
later than the top's, while sign-off of the top counts from the top's flops
alone and passes both. The slices' inputs keep at least 22.8 ps and their
outputs at least 116 ps of setup slack.

Own checks
----------

``make own-checks`` on the ECO database passed every check.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - ``rcn_slice``
     - top
     - whole node
   * - SLVT share
     - at most 32%
     - 15.4%
     - 7.3%
     - 13.3%
   * - hold-buffer area
     - under 10%
     - 2.28%
     - 4.60%
     - 3.04%
   * - idle power
     - at most 15%
     - 0.5% (four slices)
     - 5.6%
     - 2.4% (2.790 of 113.958 mW)
   * - scan shift
     - every chain shifts
     - 4 chains
     - 20 chains, 33,592 flops, longest 3,996
     - pass
   * - reset check
     - no unknown control output
     - pass
     - pass
     - pass, both netlists from X and from a random start

Sign-off
--------

``signoff run signoff/rcn_node.toml -j 12 --record`` ran on the ECO database
into ``build/signoff/rcn_node``, before the drc row joined the pending list. Its
verdict is ``SIGNOFF FAIL rcn_node (not signed off): 27 passed; failed: drc;
open: ir``, and its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - check
     - verdict
     - figure
   * - lock, size, structure, design, crossings, equiv, rtl
     - pass
     - 37,859 cells at synthesis
   * - bench, coverage, mutants, gatesim
     - pass
     - 15, 3, 2 and 24 items
   * - placement, grid, macros, routing, lvs
     - pass
     - no router marker
   * - parasitics, electrical, corners, power
     - pass
     - 424.2 mW
   * - slack
     - pass
     - setup +7.6 ps at SS, hold +7.5 ps, both modes, every corner
   * - clocks, sdc, constrained, exceptions
     - pass
     - 10, 20, 19 and 3 items
   * - ir
     - open
     - ``drop/VDD: 2.3973 %`` and ``drop/VSS: 2.3296 %`` at
       ``u_merge.g_bank[0]``, against 2%
   * - drc
     - fail
     - ``rule/M7.W.2: 9 of 'Max. horizontal width of M7 : 640nm'`` at
       (143.96, 155.31) and near it, in 192 of the die's 960 windows
   * - antenna
     - N/A
     - the kit has no antenna rules

The DRC failure is the slice centre straps of the new grid: the VDD strap of
1.0 um and the VSS straps of 1.5 um are wider than M7 allows (0.64 um). They
are to become groups of straps of 0.544 um, which needs the power grid stage
and every stage after it again, and a new sign-off run. That was not done
in this session. The drc of the first routed node, whose M7 straps were all
0.544 um, passed.

Open
----

- drc fails on the M7 width of the slice centre straps (9 markers), as above.
- Static IR drop at the top is 2.40% on VDD and 2.33% on VSS against 2%.
- Flat timing misses setup by 2.4 ps and hold by 1.4 ps on die ports.
- The strip is at 35% of its own area and the outline 1.67:1, as before.
- The slice view's insertion was checked only through flat timing: the slice
  flops now lie within the top flops' spread (463 to 488 ps against 443 to
  497 ps at SS), with the delay buffers in front of the slice gates kept.
