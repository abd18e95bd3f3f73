Hand-off views
==============

``make handoff`` writes every hand-off view of both levels from their final
databases into ``build/handoff``, reads each one back with the open tools and
times the node's Liberty against flat timing at its ports. By default it
takes the node's ECO database and the slice's final database, and builds
them through their own rules if needed. You can point it at other database
folders, which are then taken as they stand::

  make handoff HANDOFF_NODE=build/snap/rcn_node/eco HANDOFF_SLICE=build/snap/rcn_slice \
    HANDOFF_OUT=build/handoff_snap

The figures below come from that command at ``e799959``, on saved copies of
the last complete databases (the node's ECO database and the slice it was
built against). It took 11 minutes on two threads. The live databases were
not run.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rcn_node/rcn_node.gds``
     - the node's GDS with the slice GDS as its four instances and the
       filler cells (the stream of ``make gds-node``)
   * - ``rcn_node/rcn_node.lef``
     - abstract of the node
   * - ``rcn_node/rcn_node_{slow,typical,fast}.lib``
     - timing view of the node, one corner a session
   * - ``rcn_node/rcn_node.v``
     - final netlist with the slices as instances of ``rcn_slice``
   * - ``rcn_node/rcn_node.spef``
     - parasitics of the top
   * - ``rcn_node/rcn_node_{func,shift}.sdc``
     - the node's constraints of each mode
   * - ``rcn_slice/rcn_slice.lef``, ``rcn_slice_{slow,typical,fast}.lib``
     - the slice's abstract and timing views
   * - ``rcn_slice/rcn_slice.v``, ``rcn_slice.spef``
     - the slice's final netlist and parasitics
   * - ``rcn_slice/rcn_slice_budgets_{func,shift}.sdc``
     - the slice's constraints with the port budgets that flat timing gave

The kit has one set of extraction rules, which the flow's final stages and
sign-off both use, so each level has one SPEF for all corners.

The node's timing views are written from the functional SDC less its
``set_driving_cell`` lines, with ``scan_en`` left free so that the scan ports
keep their arcs. The views carry the derates in their setup and hold
constraints but not in their clock-to-output arcs, so the chip applies its
own derates to those arcs.

Node abstract
-------------

``write_abstract_lef -bloat_occupied_layers`` gives the supply pins on M9
directly, so nothing is added by script. Every layer from M1 to M9 is closed
over the outline.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
   * - upstream pair and ``clk``
     - north
     - M7
     - 563
   * - die ports, scan and reset
     - south
     - M5
     - 1,166
   * - die ports
     - south
     - M7
     - 1,124
   * - ``VDD``
     - whole outline
     - M9
     - 69 straps
   * - ``VSS``
     - whole outline
     - M9
     - 70 straps

The slice abstract has 299 pins on M5 and 298 on M3 along its south edge,
and 28 straps of each supply on M6.

Slice budgets
-------------

The budgets come from a flat session of their own
(``flow/handoff/flat_ports.tcl``), linked as ``make flat-timing`` links it.
``flow/flat_timing.tcl`` reports one figure for each side of a slice in the
functional mode only, while the budgets need each port group of the slice
SDC in both modes. Each slice pin is timed at the driver of its net, and
each figure counts from that slice's own mean flop arrival (474.5 ps at SS
and 286.6 ps at FF for ``u_slice0``). The SDC takes the worst of the four
slices: an input's latest and earliest arrival, and at an output the period
less the setup uncertainty less the required time. In the functional mode
the flit inputs arrive 668.0 ps after ``u_slice0``'s mean, and flat timing
puts them 672.2 ps after the mean over all flops. Both are the same 1,142.5
ps after the clock edge.

.. list-table:: Functional budgets (ps after the mean flop arrival)
   :header-rows: 1

   * - group
     - side
     - slice SDC, max
     - flat, max
     - flat, min
   * - ``flit_in``
     - in
     - 700
     - 668
     - 25
   * - ``xin_credit``
     - out
     - 575
     - 432
     - 29
   * - ``flit_out``
     - out
     - 575
     - 561
     - -19
   * - ``red_credit``
     - in
     - 700
     - 486
     - 39
   * - ``status``
     - out
     - 575
     - 512
     - 35
   * - ``reset``
     - in
     - 525
     - 456
     - 45
   * - ``scan_in``
     - in
     - 525
     - 572
     - -19
   * - ``scan_out``
     - out
     - 525
     - 590
     - 17

The slice SDC's minimum is -25 ps everywhere. In the shift mode every group
keeps these figures but the scan ports, which take 4,172 ps in and 4,190 ps
out against the slice SDC's 4,025. The scan ports are the only group where
flat timing leaves the slice less time than its own SDC assumes, by 47 ps
at the input and 65 ps at the output. Their flat paths meet timing. The
slice read back under the budget SDCs gives a worst setup slack of +31.2 ps
at SS in the functional mode.

Node Liberty against flat timing
--------------------------------

Each corner's view is linked alone in a top of the same ports and timed
under the node's own SDC. At every port the script compares what the view
and flat timing give on the node's side of the pin: the required time at an
input and the arrival at an output, late at SS and early at FF. This does
not depend on the outside delays. The table gives the view's slack less the
flat slack, so a positive figure means that the view promises more than the
layout holds.

.. list-table:: Functional mode, view less flat slack (ps)
   :header-rows: 1

   * - group
     - ports
     - setup at SS
     - hold at FF
   * - die inputs
     - 1,124
     - -6.3 to +9.5
     - -7.5 to +0.7
   * - die outputs
     - 1,124
     - -11.5 to -10.9
     - +6.2 to +6.6
   * - upstream inputs
     - 281
     - -6.4 to +3.4
     - -3.8 to +1.8
   * - upstream outputs
     - 281
     - -11.3 to -10.6
     - +6.2 to +6.6
   * - ``rst_n``
     - 1
     - +9.5
     - -7.5
   * - scan inputs
     - 20
     - +6.2 to +10.3
     - -8.1 to -4.9
   * - scan outputs
     - 20
     - -13.6 to -11.2
     - +6.4 to +7.6

The shift mode gives the same figures, since the view is written once.
``scan_en`` is held by case analysis in flat timing and is not compared.

Every output sees the view's clock 6 to 14 ps later than flat timing at both
corners, and the inputs' capture moves the same way. The view's ``clk`` pin
presents the 190 um trunk from the north edge to the root buffer as a lumped
28.2 fF, and the SDC's driving cell at ``clk`` is slower into a lumped load
than into the resistive wire that flat timing sees. The offset is pessimistic
for setup at the outputs and for hold at the inputs, and up to 10.3 ps
optimistic for setup at the inputs (``scan_in[11]``) and 6.6 ps for hold at
the outputs. This cause was not confirmed by a run without the driving cell
at ``clk``. A chip that drives ``clk`` from its own tree sees a different
offset.

Read-back
---------

``make handoff-read-back`` reads every view back and fails on any error or
missing file. OpenROAD reads both abstracts and the node's DEF against the
slice abstract (2,855 ports, 4 slices, no unwired slice pin). OpenSTA reads
each Liberty alone, links each netlist, and reads its SPEF and its SDC of
each mode. Only drivers that drive nothing lack parasitics (71 in the top,
8 in the slice). KLayout finds ``rcn_node`` as the only top cell, both
outlines equal to their abstracts and four placed slices.

Each of the project's scripts was seen to fail on a bad input: the read-back
on views whose typical and fast Liberty held another cell's name, the budget
script on a report without its end line and on a garbled row, and the
comparison on port tables of different ports.

Open
----

- The node's hand-off SDCs source the sign-off helper (``/opt/signoff/sdc.tcl``)
  for ``at_mean_arrival``, so the chip needs that helper or its own
  reference for the port budgets.
- The scan port budgets of the slice SDC are short of flat timing, as above.
- The typical views are written and read back but not compared, since flat
  timing has no typical corner.
- The figures above come from the saved databases of ``15761f4``.

Release 1.0
-----------

``make handoff`` ran on the release build (``runs/release_1.0.rst``) and
passed: every view was written and read back. The node's SDC reads back with
32.4 ps of setup slack at SS in func mode, and the slice budget SDC with
14.9 ps. The node's Liberty against flat timing, view slack less flat slack
in ps, func mode (shift gives the same):

::

  group      ports  setup at SS: most over     most under         hold at FF: most over   most under
  die_in      1124     +8.5 d0_in_data[68]     -5.4 d0_in_data[102]   +0.9 d1_in_data[110]   -7.0 d0_in_data[68]
  die_out     1124    -10.1 d1_out_data[199]  -10.7 d0_out_data[52]   +6.0 d1_out_hdr[5]     +5.7 d3_out_data[21]
  reset          1     +8.4 rst_n              +8.4 rst_n             -7.0 rst_n             -7.0 rst_n
  scan_in       20     +8.7 scan_in[11]        +5.3 scan_in[10]       -4.5 scan_in[10]       -7.3 scan_in[11]
  scan_out      20    -10.2 scan_out[10]      -10.5 scan_out[5]       +5.9 scan_out[3]       +5.8 scan_out[7]
  up_in        281     +4.1 up_in_data[216]    -6.4 up_in_data[244]   +1.7 up_in_data[161]   -3.5 up_in_data[216]
  up_out       281     -9.8 up_out_data[123]  -10.5 up_out_data[73]   +6.0 up_out_data[77]   +5.8 up_out_hdr[21]

The view is optimistic by at most 8.7 ps on setup (``scan_in[11]``) and
6.0 ps on hold (``d1_out_hdr[5]``). The outputs see the view's clock about
10 ps late, as on the saved databases, which the lumped clock-pin load of the
view explains in part. That cause is not confirmed.
