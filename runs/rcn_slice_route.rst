Slice route and first sign-off
==============================

This run took ``rcn_slice`` from its global route to GDS and abstract views,
and then through its first whole sign-off. The flow was rebuilt from the
floorplan with ``make final-slice gds-slice views-slice`` on 8 threads, and
it gave the same global route as ``rcn_slice_place.rst`` (WNS +21.7 ps, no
overflow). After the fast corner was cut to one SIMPLE library a threshold,
the stages from the clock tree on were run again and wrote the same
``final.def`` byte for byte. The picture ``rcn_slice_routed.png`` shows the routed slice with
the supply grid hidden. It was drawn 600 pixels wide by
``make image-routed-slice`` and reduced to 16 colours.

Route and fill
--------------

Detailed route runs on M2 to M6 on the global guides. It started from 3,674
markers in its first pass, most of them metal spacing on M2 and M4, and
ended with none after six passes. The kit has no antenna rules, so the antenna check finds
nothing and the repair step stays idle. Fill then closes every row with
``FILLER`` and ``FILLERxp5`` cells of all three thresholds, because the
placer fills a gap only with cells of its neighbours' implant. That adds
175,833 fillers, since the gaps are mostly one or two sites wide. Decap cells
are not used, because their M1 could break spacing to wires that are already
routed. The final stage extracts the routed wires and writes ``final.odb``,
``final.def``, ``final.v`` (without taps and fillers) and ``final.spef``.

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

Sign-off
--------

The layout and timing checks passed at the first try, so no fix and no ECO
stage was needed. These lines come from the whole run:

::

   PASS  slack        36 of 36 items passed, 241 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  drc          3 of 3 items passed, 723 s
           note: 13950 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  clocks       10 of 10 items passed, 763 s

The worst setup path runs from ``xin_valid`` to ``busy`` (+42.1 ps at SS)
under the 525 ps input budget, and the worst hold path is a scan shift from
``u_input.g_entry[1].entry_flit[147]`` to ``u_input.input_flit[152]``
(+8.0 ps at FF). Clock pin slew at TT is 31.7 ps against 60 ps, and the port
registers lie within 11.7 ps of the mean clock arrival against 50 ps. Clock
latency is 176.6 ps at SS with 18.9 ps of skew.

The stock DRC markers are in GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2,
V0.S.1 (the cells and their abutment), M4.S.3, M4.S.4, M4.S.5, M5.S.5 (wire
rules that the technology LEF does not give the router) and V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 (via arrays of the grid). The deck ran on 36 of the
144 windows of 10 um.

Results
-------

Setup is at SS and hold is the worst of both corners. Flow figures come from
the flow's own timing, on global routes at ``8_grt`` and on extracted wires
after that.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (``8_grt``)
     - routed and filled (``final``)
     - sign-off
   * - WNS (ps)
     - +21.7
     - +32.6
     - +42.1
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - +6.0
     - +7.4
     - +8.0
   * - overflow
     - 0
     -
     -
   * - DRC markers
     -
     - 0 (router)
     - 0 judged, 13,950 stock
   * - cell area (um2)
     - 5,037.3
     - 5,037.3
     - 5,037.3
   * - run time
     - 8 s
     - 26 s route, 7 s fill, 16 s GDS, 16 s views
     - 13 min

The whole flow from the floorplan to the filled database takes about 80 s,
and synthesis adds 30 s. Sign-off ran with 8 cores.

Not checked
-----------

The whole sign-off ended in SIGNOFF FAIL. The bench, coverage, mutants,
gatesim, power and ir checks failed because the top's testbench does not
build from the file list in ``designs/rcn_slice.json``: ``tb/rcn_tb.sv``
imports ``rcn_runs_pkg`` from ``tb/rcn_runs.sv``, which the list does not
name. The static IR drop of the slice (limit 1%, fed over its M6 supply pins)
is therefore unmeasured, and the only figure is the placement estimate of
0.66% in ``rcn_slice_place.rst``. The record check has had its figures since
this run (``runs/signoff.csv``). Flat timing with the top was not run, and
the macro paths are estimates, because the register files have typical views
only.
