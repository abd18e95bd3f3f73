SLVT share and clock insertion since release 1.0
================================================

Two figures of the node rose between release 1.0 (``d0c269a``) and release
1.2 (``8900e25``) without a change that asked for it. The slice's SLVT share
went from 9.2% to 16.0% (``make slvt-share``), and the latest clock insertion
across both levels at SS went from 513.0 ps to 564.9 ps (``make
clock-report``, all sinks, functional mode). Both stay inside their targets
(32% and 600 ps). This record takes each rise apart by measurement.

Builds
------

Release 1.0 has no build of its own left, so it was built again from a clean
clone of ``d0c269a`` with ``make views-slice``, then ``make -j 2 THREADS=4
NODE_THREADS=4 final-slice eco-node``, then ``make clock-report slvt-share``.
The whole build took 15 minutes. It gave the release 1.0 record's figures
exactly: 513.0 ps and 57.7 ps at SS, 304.6 ps and 37.2 ps at FF, and SLVT
shares of 9.2% (slice), 4.6% (top) and 8.0% (node).

Note that ``make eco-node`` on an empty build folder failed at the slice's
views (``rcn_slice_views.sdc can't be opened``). As a prerequisite of the
node's stages the view rule took their ``SLICE_VIEWS``, so its SDC was
written into the node's abstract folder. ``make signoff`` builds the views
first and was not affected. The Makefile's own name for the slice's views
folder is now ``SLICE_VIEW_DIR``.

The release 1.2 build is the clean build that ``runs/release_1.2.rst``
records. Release 1.1's build (``974ddb5``) has the same slice netlists at every
stage, by digest, so its slice figures equal release 1.2's throughout. Every other
figure below comes from a trial build: a clone of one commit with one change,
built with ``THREADS=4`` (``NODE_THREADS=4`` for the top). The flow is
deterministic. ``8900e25`` built again at four threads gave release 1.2's
netlists and DEFs of both levels, up to the hold ECO, bit for bit.

SLVT share of the slice
-----------------------

The counts below follow ``scripts/slvt_share.py``: every logic cell of the
netlist, spare cells left out. Synthesis and the placement stages give both
releases nearly the same mix. The clock tree stage decides the difference:
in release 1.0 its timing repair took 1,905 cells out of SLVT, and in release
1.2 it put 942 more in. Routing and the final stage change no cell.

.. list-table:: SLVT cells of the slice by stage
   :header-rows: 1

   * - netlist
     - release 1.0 rebuilt
     - release 1.2
   * - ``1_synth.v``
     - 2,972 of 34,747 (8.6%)
     - 3,029 of 34,750 (8.7%)
   * - ``5_gpl.v``
     - 4,858 of 36,453 (13.3%)
     - 4,658 of 36,304 (12.8%)
   * - ``6_dpl.v``
     - 5,454 of 37,051 (14.7%)
     - 5,255 of 36,905 (14.2%)
   * - ``7_cts.v``
     - 3,549 of 38,727 (9.2%)
     - 6,197 of 38,784 (16.0%)
   * - ``final.v``
     - 3,549 of 38,727 (9.2%)
     - 6,197 of 38,784 (16.0%)

Global placement adds 1,886 SLVT cells in release 1.0 and 1,629 in release
1.2 (483 and 463 of them new ``rebuffer`` cells, the rest swaps). Detailed
placement adds the port buffers (``input*``, ``output*``) as SLVT, 595 and 596
cells, which the clock tree stage turns back to RVT and LVT in both.

The clock tree stage's setup repair (``repair_timing -setup``) resizes the
whole slice in a series of steps, which its log lists. Release 1.0 started it
at -32.9 ps on 63 endpoints and went through ten steps. The seventh, a
rebuild of logic, resized 8,707 further cells. The repair ended with 27,403
cells resized, 22,116 of them to another threshold. Release 1.2 started at
-10.1 ps on 27 endpoints, stopped after five steps, and resized 15,227 cells,
12,466 of them to another threshold.

The slice's flow differs between the releases in three things: the input
budget (700 ps in release 1.0, 690 ps since ``7b19833``), the spare cells
(``70089ae``) and the extraction of routed wires (``49a4883``), which comes
after the clock tree stage. Trial builds of the slice changed one at a time:

.. list-table:: Slice builds with one change
   :header-rows: 1

   * - build
     - input budget (ps)
     - repair start
     - steps
     - cells resized, to another threshold
     - SLVT share
   * - release 1.0 rebuilt
     - 700
     - -32.9 ps, 63 endpoints
     - 10
     - 27,403, 22,116
     - 9.2%
   * - release 1.2
     - 690
     - -10.1 ps, 27
     - 5
     - 15,227, 12,466
     - 16.0%
   * - ``8900e25``, budget 700
     - 700
     - -37.9 ps, 70
     - 9
     - 32,755, 26,368
     - 8.6%
   * - ``8900e25`` without spares
     - 690
     - -20.2 ps, 41
     - 8
     - 16,406, 13,353
     - 16.2%
   * - ``d0c269a``, budget 690
     - 690
     - the same netlists as the row above
     -
     -
     - 16.2%

The budget alone moves the share: ``8900e25`` at 700 ps gives 8.6%, and
``d0c269a`` at 690 ps gives 16.2%. The spare cells change it by 0.2 points.
The budget does not act through the input paths, though. A sweep of the
budget on ``8900e25`` gives a share that does not follow the budget:

.. list-table:: Input budget sweep on ``8900e25``
   :header-rows: 1

   * - budget (ps)
     - 675
     - 680
     - 685
     - 690
     - 695
     - 698
     - 700
     - 702
     - 705
     - 710
   * - SLVT share
     - 15.6%
     - 14.8%
     - 14.2%
     - 16.0%
     - 16.3%
     - 15.0%
     - 8.6%
     - 13.8%
     - 16.7%
     - 18.2%

The other nine budgets give 13.8% to 18.2%. Only the two builds at 700 ps
(``8900e25`` and release 1.0) kept the repair's seventh step, the rebuild of
logic, and they ended the stage with the fewest SLVT cells (3,327 and 3,549,
against 5,400 to 7,129). In the other builds that step was taken back or
never reached. Release 1.0's 9.2% was therefore the low outlier of this
flow, and release 1.2's 16.0% is typical of it.

A timing query on each stage's own database (``7_cts.odb``, the stage's
constraints, placement parasitics, SS) gave the worst setup path through
every SLVT cell of the final netlist. For a register it took the worst path
into its data pins or out of its clock pin:

.. list-table:: SLVT cells of the slice by the endpoint of their worst path
   :header-rows: 1

   * - endpoint group
     - release 1.0 cells
     - median slack (ps)
     - release 1.2 cells
     - median slack (ps)
   * - ``u_accumulate.operand``
     - 2,933
     - 56.9
     - 4,114
     - 74.7
   * - ``u_accumulate.sum``
     - 339
     - 57.2
     - 1,678
     - 74.8
   * - ``u_bitmap`` slot gates
     - 79
     - 78.9
     - 94
     - 66.7
   * - others
     - 198
     -
     - 311
     -
   * - all, with less than 25 ps
     - 38
     -
     - 45
     -

Of the 2,648 more SLVT cells in release 1.2, 2,520 lie on paths that end at
the ``operand`` and ``sum`` registers of the FP32 adder lanes, with a median
slack of 75 ps after the stage. Of the 2,122 cells
that release 1.2's clock tree stage made SLVT, 1,881 start at ``operand`` or
``operand_addend``, 120 start at an input port and 15 have less than 25 ps
of slack. The extra SLVT cells are not needed for timing. A leakage recovery
pass after the repair, or a repair held to the failing paths, would be
expected to return most of them. Neither was tried in these builds.

Clock insertion
---------------

Every figure in this part is the latest insertion over all sinks at SS in
functional mode, from ``make clock-report`` with ``CLOCK_NODE_DIR``,
``CLOCK_SLICE_DIR`` and ``CLOCK_REPORT_DIR`` pointed at copies of the final
netlists with the SPEF under test. The target reads only ``final.v`` and
``final.spef`` there. Every run passed. In release 1.2 the latest sinks are
the crossbar's bus 2 registers (``u_crossbar.g_bus[2].stored_*``), and in
release 1.0 the egress queue 3 registers (``u_merge.g_queue[3].*``). The
slices' latest sinks lie 21 ps (release 1.0) and 28 ps (release 1.2) before
it.

Taken off one at a time, in this order, the 51.9 ps split as follows:

.. list-table:: Latest insertion at SS, one cause taken off at a time
   :header-rows: 1

   * - step
     - top
     - extraction
     - latest (ps)
     - change (ps)
   * - release 1.2
     - ``patch/final``
     - release 1.2
     - 564.9
     -
   * - the top before its hold ECO
     - ``rcn_node/final``
     - release 1.2
     - 545.0
     - -19.9
   * - release 1.0's extraction
     - ``rcn_node/final``
     - release 1.0
     - 535.3
     - -9.7
   * - spare flops and their clock wire taken out
     - ``rcn_node/final``
     - release 1.0
     - 535.3
     - 0.0
   * - release 1.0's top before its ECO
     - ``d0c269a``, ``rcn_node/final``
     - release 1.0
     - 512.2
     - -23.1
   * - release 1.0
     - ``d0c269a``, ``eco/final``
     - release 1.0
     - 513.0
     - +0.8

Measured each on its own, the causes give:

.. list-table:: Each cause measured on its own
   :header-rows: 1

   * - cause
     - from
     - to
     - change (ps)
   * - hold ECO, release 1.2's extraction
     - ``rcn_node/final``, 545.0
     - ``eco/final``, 564.9
     - +19.9
   * - hold ECO, release 1.0's extraction
     - 535.3
     - 551.0
     - +15.7
   * - metal-only patch
     - ``eco/final``, 564.9
     - ``patch/final``, 564.9
     - 0.0
   * - release 1.0's hold ECO
     - ``d0c269a`` ``rcn_node/final``, 512.2
     - ``eco/final``, 513.0
     - +0.8
   * - extraction on release 1.2's layout
     - release 1.0's, 551.0
     - release 1.2's, 564.9
     - +13.9
   * - the vias' resistance alone (OpenROAD both times)
     - without, 551.2
     - with, 564.9
     - +13.7
   * - extraction on release 1.0's layout
     - release 1.0's, 513.0
     - release 1.2's, 523.4
     - +10.4
   * - spare flops, their wire kept
     - taken out, 564.5
     - in place, 564.9
     - +0.4
   * - spare flops and their stub wires
     - taken out, 564.5
     - in place, 564.9
     - +0.4

Hold ECO
~~~~~~~~

Before and after release 1.2's ECO the clock path to the latest sink gains
18.3 ps up to the root buffer's output and 1.7 ps in all the stages after it.
The ECO routed the net ``up_in_data[218]`` again beside the clock trunk, the
plain wire of 2.26 kOhm that runs from the port at the north edge to the root
buffer. The net's pins did not change. The trunk's
coupling went from 9.9 fF to 17.9 fF, 11.4 fF of it to ``up_in_data[218]``
(3.5 fF before). The slew at the root buffer's input rose from 124.9 ps to
150.9 ps, and the root buffer's delay from 94.9 ps to 112.7 ps, which every
sink of both levels inherits. Release 1.1's record saw the same coupling at
FF. In release 1.0 the trunk's coupling was 7.7 fF before and after its ECO.

Extraction
~~~~~~~~~~

Release 1.0 extracted the routed wires in the router's own session, on its
database, without via resistance. Release 1.2 extracts the written DEF in
OpenROAD with each cut layer given the platform's via resistance
(``flow/extract.tcl``). The release 1.0 way was repeated on release 1.2's
final databases (``read_db``, ``define_process_corner -ext_model_index 0 X``,
``extract_parasitics -ext_model_file rcx_patterns.rules``, ``write_spef``).
On release 1.0's own databases it gave release 1.0's SPEF again, with the
same values and 369 of 1.6 million slice lines renumbered, and 513.0 ps.
OpenROAD's extraction without the via resistance gave nearly the same as
the router's (551.2 ps against 551.0 ps), so the via resistance is the
whole of this step. Note that the router's extraction of the written DEF is
not the release 1.0 way: it gave 521.2 ps on release 1.0 and 561.5 ps on
release 1.2. The slice's SPEF moves the slice's sinks only. With the slice
SPEF of either way the latest sink stays at the top.

Spare cells
~~~~~~~~~~~

The top's 137 spare flops join the leaf nets of their nearest flops after the
tree is built, and each slice's 59 spare flops hang on the slice's tree. With
the flops taken out of copies of both netlists, and their stub wires
(29.9 fF of ground capacitance in the top's SPEF and 32.8 fF in the slice's)
taken out of copies of both SPEFs, the
latest insertion falls by 0.4 ps. On the top before its ECO it does not
change. Their loads are not the cause.

The tree's own build
~~~~~~~~~~~~~~~~~~~~

23.1 ps remain between the two releases' tops before their ECOs, with the
same extraction and without the spares' loads. The tree stage's own reports
differ:

.. list-table:: The top's clock tree stage (``7_cts.log``) and the routed tree
   :header-rows: 1

   * - build
     - clock buffers
     - levels
     - leaf buffers
     - wire (um)
     - largest slew at a register (ps)
     - latest before the ECO, release 1.0's extraction (ps)
   * - release 1.0 rebuilt
     - 1,169
     - 12
     - 868
     - 57,301
     - 37.6
     - 512.2
   * - ``d0c269a``, slice budget 690
     - 1,339
     - 12
     - 1,004
     - 59,027
     - 37.2
     - 511.0
   * - release 1.2
     - 776
     - 11
     - 680
     - 53,646
     - 44.9
     - 535.3
   * - ``8900e25`` without spares
     - 768
     - 11
     - 675
     - 53,115
     - 44.8
     - 518.0
   * - ``8900e25`` without spares, slice budget 700
     - 822
     - 12
     - 706
     - 52,507
     - 45.2
     - 536.2

Both builds of release 1.0's flow give a denser tree (1,169 and 1,339
buffers, 37 ps at the registers) and 511 to 512 ps. All three builds of
release 1.2's flow give a sparser tree (768 to 822 buffers, 45 ps at the
registers) and 518 to 536 ps. Up to the tree stage, the last row has the
same inputs as release 1.0 except the slice's timing views: its floorplan and scan DEFs and the
slice's LEF equal release 1.0's, and the top first differs at global
placement. The views differ because they are written from the slice's SPEF,
which now has the via resistance. So the new extraction also reaches the
top's tree, through the slice's views. The clock insertion that the views
state moved by less than 2 ps. Which of their arcs leads the placement and
the tree builder to the sparser tree was not found.

On release 1.2's tree the crossbar's bus gate
(``u_crossbar.g_bus[2].u_bus_gate``) drives 34 fF at 82 ps of slew into one
BUFx8 leaf buffer of 28 registers, and the trunk branch to it runs through a
BUFx4 at 69 ps of slew. Release 1.0's tree reaches the same registers through
a copy of the gate and three buffer levels, 48 ps earlier.

The spare cells change the top's placement, and with it the tree. The build
without spares came 17.3 ps earlier than release 1.2, but a change of the
slice's budget moved the same flow by 18.2 ps the other way. A single
rebuild cannot tell such a change from the flow's own spread.

Commands
--------

You can repeat each clock figure with::

  make clock-report CLOCK_NODE_DIR=<folder with final.v and final.spef of the top> \
    CLOCK_SLICE_DIR=<folder with final.v and final.spef of the slice> \
    CLOCK_REPORT_DIR=<report folder>

and each share with ``make slvt-share``, or by counting the ``_SL`` cells of a
stage netlist without ``spare_*``. The clock path to a sink came from a
session that reads the inputs as ``flow/clock_groups.tcl`` does and runs
``report_checks -from <clock pin> -format full_clock_expanded``. The SPEF
copies without the spares' stubs dropped every resistor chain from a spare
flop's clock pin back to its branch point, with its capacitance and
coupling. These steps and the trial builds were run outside the make flow,
and their scripts are not kept in the repository.

What was not measured
---------------------

- The SLVT cells of the adder lanes were not recovered in these builds.
  Release 1.3 recovers thresholds after routing (``runs/release_1.3.rst``).
- The slice's tree was not taken apart. Its sinks lie 21 ps or more before
  the latest sink in both releases, so they do not set the figure.
- The top's shift mode and FF corner were reported by every run but are not
  decomposed here. At FF the latest insertion went from 304.6 ps to 356.5 ps.
- Which arcs of the slice's views change the top's tree was not isolated.
  A top built from release 1.2's flow with release 1.0's slice views was not
  tried.
