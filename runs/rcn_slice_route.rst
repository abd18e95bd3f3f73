Slice route and first sign-off
==============================

These runs took ``rcn_slice`` from its global route to GDS and abstract
views, and then through its first whole sign-off. You rebuild them with
``make final-slice gds-slice views-slice`` on 8 threads. The picture
``rcn_slice_routed.png`` shows the routed slice with the supply grid hidden.
It was drawn 600 pixels wide by ``make image-routed-slice`` and reduced to
16 colours.

Route and fill
--------------

Detailed route runs on M2 to M6 on the global guides. The first route
started from 3,674 markers in its first pass, most of them metal spacing on
M2 and M4, and ended with none after six passes. The kit has no antenna
rules, so the antenna check finds nothing and the repair step stays idle.
Fill then closes every row with ``FILLER`` and ``FILLERxp5`` cells of all
three thresholds, because the placer fills a gap only with cells of its
neighbours' implant. That adds about 176,000 fillers, since the gaps are
mostly one or two sites wide. Decap cells are not used, because their M1
could break spacing to wires that are already routed. The final stage
extracts the routed wires and writes ``final.odb``, ``final.def``,
``final.v`` (without taps and fillers) and ``final.spef``.

KLayout merges ``final.def`` with the cell layouts of the three thresholds,
using the layer map of the platform's technology file, and keeps every cell as
an instance. The register files have no layout in the kit and stay empty
cells. Pins are written on datatype 251 with their labels on datatype 2, which
is the ASAP7 map, and sign-off reads both.

The views are written by ``make views-slice`` into ``build/rcn_slice/views``:
``rcn_slice.lef`` with M1 to M6 closed over the outline and the supply pins on
the M6 straps, and ``rcn_slice_slow.lib``, ``rcn_slice_typical.lib`` and
``rcn_slice_fast.lib``. Each Liberty view comes from a session with one corner
loaded, the extracted SPEF and the slice SDC less its ``set_driving_cell``
line. Note that the views keep the SDC's 5% derates in their setup and hold
constraints, but not in their clock-to-output arcs, and carry no clock
uncertainty. The top therefore applies its own derates and uncertainty once.

Static drop in column B
-----------------------

The first layout passed every layout, timing and deck check. Once the bench
built, the ir check failed on VDD:

::

   FAIL  ir           1 of 2 items passed, 1330 s
           fail drop/VDD: 1.0044 % (at most 1), 7.03 mV at u_accumulate.u_store.g_macro[3].u_regfile.u_macro (40.532, 132.624)

The register files draw their current through their horizontal M4 supply bars
from the M5 straps that cross them. At a 5.4 um strap pitch an 8.36 um
register file meets one or two VDD straps, depending on where it stands. The
two register files of column B (``g_macro[2]`` and ``g_macro[3]``, x from
36.352 to 44.712 um) met one, at x = 39.312 um, and their far bar ends were
5 um from it. The other columns met two, and VSS met two everywhere. No single
strap offset gives every column two VDD straps, so the M5 pitch was halved to
2.7 um. Every register file now meets three straps of each supply, and both
rails drop 0.435% (3.04 mV). The extra straps take about 9% of the M5
tracks, and global route still ended with no overflow.

The grid change left the placement as it was but gave the timing repair after
the clock tree another result, with less setup margin at the input ports. The
worst setup path still runs from ``xin_valid`` to ``busy`` under the 525 ps
input budget.

Results
-------

Setup is at SS and hold is the worst of both corners. Flow figures come from
the flow's own timing, on global routes at ``8_grt`` and on extracted wires
after that. Sign-off figures are from the whole runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 5.4 um M5, ``8_grt``
     - 5.4 um M5, final
     - 5.4 um M5, sign-off
     - 2.7 um M5, ``8_grt``
     - 2.7 um M5, final
     - 2.7 um M5, sign-off
   * - WNS (ps)
     - +21.7
     - +32.6
     - +42.1
     - +12.0
     - +17.7
     - +17.6
   * - TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - +6.0
     - +7.4
     - +8.0
     - +4.6
     - +5.6
     - +7.5
   * - overflow
     - 0
     -
     -
     - 0
     -
     -
   * - DRC markers
     -
     - 0 (router)
     - 0 judged, 13,950 stock
     -
     - 0 (router)
     - 0 judged, 21,561 stock
   * - IR drop VDD
     -
     -
     - 1.004%
     -
     -
     - 0.435%
   * - cell area (um2)
     - 5,037.3
     - 5,037.3
     - 5,037.3
     - 5,037.0
     - 5,037.0
     - 5,037.0

Detailed route takes 26 s, fill 7 s, the GDS merge 16 s and the three views
16 s. From the power grid to the views and the picture, the flow took 139 s,
and synthesis adds 30 s. A whole sign-off took 12 minutes with the bench
failing at its build, and 23 minutes with it running, on 8 cores.

The stock DRC markers are in GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2,
V0.S.1 (the cells and their abutment), M4.S.3, M4.S.4, M4.S.5, M5.S.5 (wire
rules that the technology LEF does not give the router) and V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 (via arrays of the grid). The denser M5 straps
raised the via array markers from 10,446 to 17,924. The deck runs on 36 of
the 144 windows of 10 um.

Sign-off
--------

The last whole run on the 2.7 um grid gave SIGNOFF PASS with 27 checks
passed. Clock pin slew at TT is 31.1 ps against 60 ps, the port registers lie
within 10.8 ps of the mean clock arrival against 50 ps, and the clock latency
is 177.2 ps at SS with 16.9 ps of skew. Power with the workload is 82.2 mW at
TT. Its figures are recorded in ``runs/signoff.csv``.

The runs before it failed for reasons outside the layout. The bench did not
build while ``designs/rcn_slice.json`` lacked the bench's run package, nor
while ``signoff/rcn_slice.toml`` lacked the model of ``fakeram_256x64``,
which the top's bench instantiates. The configuration now names that model.
The run before the last caught 76.7% of the mutants against 85%, and the
bench has gained tests since.

Open
----

Flat timing with the top was not run. Hold inside a block can read a few
picoseconds worse in flat timing than alone, and the slice keeps 7.5 ps at
FF. Paths through the register files and the drop at them are estimates,
because their views are typical only and their power is the 3 mW of the
plan.
