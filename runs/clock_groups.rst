Clock distribution by sink group
================================

``make clock-report`` times the node flat, with the top's final netlist and
SPEF and the slice's netlist and SPEF under each of the four instances, and
reports insertion, skew and sink slew for each sink group. The figures below
are from the release 1.0 run (``runs/release_1.0.rst``), in which
``make clock-report`` ran in the clean clone on the node's ECO database of
``d0c269a`` and the slice it was built against. That record gives the
totals, and the tables are copied from the report files of the same run
(``build/rcn_node/clock/`` of the release build). You can point the target at
other folders::

  make clock-report CLOCK_NODE_DIR=<node eco folder> CLOCK_SLICE_DIR=<slice folder> \
    CLOCK_REPORT_DIR=<report folder>

Each mode and corner is a session of its own, which took about 18 s on the
build of ``abefa0e``. The release 1.0 run records no session time. All four
sessions pass. The clock arrives at every sink in the same way in both
modes, because shift mode only opens the gates, so the shift tables equal
the functional ones to the last digit.

Report
------

``min`` and ``max`` are the earliest and latest insertion with the derates.
``from``, ``to``, ``skew`` and ``mean`` are taken on each sink's arrival
midway between early and late, and ``slew`` is the worst at the group's clock
pins. All figures are in ps::

  clock groups: 90 drivers without parasitics, 0 of them on the clock

  clock sinks at slow, mode func (ps)
    group                      pins      min      max     from       to    skew     mean    slew
    top flops                 15984    394.9    513.0    424.7    482.4    57.7    445.0    42.3
    top egress buffer            10    410.1    488.5    439.9    459.4    19.5    450.7    27.6
    top descriptor table          2    412.1    476.0    439.7    447.9     8.2    443.8    26.4
    u_slice0 flops             4402    400.0    488.4    434.2    451.2    17.0    441.4    37.9
    u_slice0 register files      16    411.8    491.7    445.5    456.6    11.1    449.7    28.0
    u_slice1 flops             4402    400.4    488.8    434.6    451.6    17.0    441.8    37.9
    u_slice1 register files      16    412.2    492.2    445.9    457.0    11.1    450.2    28.0
    u_slice2 flops             4402    398.7    487.1    432.9    449.9    17.0    440.1    37.9
    u_slice2 register files      16    410.5    490.4    444.2    455.3    11.1    448.5    28.0
    u_slice3 flops             4402    397.8    486.0    431.9    448.9    17.0    439.1    37.9
    u_slice3 register files      16    409.5    489.4    443.2    454.3    11.1    447.5    28.0
    all sinks                 33668    394.9    513.0    424.7    482.4    57.7    442.7    42.3
  worst sink slew: 42.3 ps at g_die_ingress[1].u_ingress.g_entry[2].stored_data[74]$_DFF_P_/CLK
  clock groups func at slow: PASS

  clock sinks at fast, mode func (ps)
    group                      pins      min      max     from       to    skew     mean    slew
    top flops                 15984    231.0    304.6    248.5    285.6    37.2    263.6    26.0
    top egress buffer            10    235.1    280.8    251.5    264.4    13.0    258.6    16.5
    top descriptor table          2    239.9    273.2    255.6    257.2     1.6    256.4    15.1
    u_slice0 flops             4402    234.2    288.5    252.2    267.9    15.7    260.1    22.7
    u_slice0 register files      16    243.9    292.0    262.9    272.0     9.1    266.5    16.8
    u_slice1 flops             4402    234.5    288.9    252.5    268.3    15.7    260.5    22.7
    u_slice1 register files      16    244.2    292.4    263.3    272.4     9.1    266.8    16.8
    u_slice2 flops             4402    233.9    288.2    251.9    267.6    15.7    259.8    22.7
    u_slice2 register files      16    243.5    291.7    262.6    271.7     9.1    266.2    16.8
    u_slice3 flops             4402    233.1    287.4    251.1    266.8    15.7    259.0    22.7
    u_slice3 register files      16    242.8    290.9    261.9    270.9     9.1    265.4    16.8
    all sinks                 33668    231.0    304.6    248.5    285.6    37.2    261.6    26.0
  worst sink slew: 26.0 ps at u_up_ingress.port_data[245]$_DFF_P_/CLK
  clock groups func at fast: PASS

  clock groups shift at slow: PASS
  clock groups shift at fast: PASS
  clock report: PASS

In each slice the register files end 5.4 ps after the latest flop at SS,
where on the build of ``15761f4`` they lay inside the flops' spread. The
clock tree stage allows 30 ps. The top's memory groups still lie inside the
spread of the top's flops.

Flat timing (``make flat-timing``) ran on the same inputs in the release 1.0
run and measures all sinks in the same way. It passes in both modes, with
29.6 ps of setup slack at SS and 1.5 ps of hold slack at FF in functional
mode (``runs/release_1.0.rst``). The comparison below takes the flat figures
from its report in the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - flat timing
     - clock report
   * - latest insertion at SS
     - 513.0 ps
     - 513.0 ps
   * - skew at SS, FF
     - 57.7 ps, 37.2 ps
     - 57.7 ps, 37.2 ps
   * - mean arrival at SS, FF
     - 442.7 ps, 261.6 ps (flops only)
     - 442.7 ps, 261.6 ps (all sinks)

Against the build of ``15761f4``
--------------------------------

The release 1.0 build has a lower die (425 x 212 um with a 73 um strip,
against 391 x 234 um before). On the build of ``abefa0e``, which has the same
outline, the clock trunk was 174 um long instead of 193 um and the tree had
one or two buffer levels fewer on every path. The release 1.0 run does not
report the trunk or the buffer levels. In the release 1.0 run the latest
insertion is 15.9 ps earlier at SS than on ``15761f4``. The top's flops spread
further apart, and the skew across all sinks grows by 3.6 ps at SS and
6.0 ps at FF, well inside the 100 ps limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``15761f4``
     - release 1.0
   * - latest insertion at SS, FF
     - 528.9 ps, 317.9 ps
     - 513.0 ps, 304.6 ps
   * - skew at SS, FF
     - 54.1 ps, 31.2 ps
     - 57.7 ps, 37.2 ps
   * - skew of a slice's flops at SS
     - 24.4 ps
     - 17.0 ps
   * - mean over all sinks at SS, FF
     - 470.3 ps, 281.9 ps
     - 442.7 ps, 261.6 ps
   * - mean over the top's flops at SS, FF
     - 465.9 ps, 279.6 ps
     - 445.0 ps, 263.6 ps
   * - worst sink slew at SS
     - 44.6 ps
     - 42.3 ps
   * - slew at the root buffer's input at SS
     - 157.8 ps
     - not measured in the release 1.0 run (149.2 ps on the build of
       ``abefa0e``, read in a timing session of its own)

Failures on bad inputs
----------------------

These runs used the inputs of the build at ``15761f4``.
With ``CLOCK_MAX_INSERTION=100`` every session failed and the target exited
with an error::

  clock groups func at slow: FAIL (top flops insertion 528.9 ps, top egress buffer insertion 498.5 ps, ...
  clock report: FAIL: func/slow func/fast shift/slow shift/fast
  make: *** [clock.mk:19: clock-report] Error 1

A session given a slice SPEF cut down to its first net stopped before any
table, because the slices' tree had no parasitics::

  clock groups: 156887 drivers without parasitics, 1356 of them on the clock
  Error: clock_groups.tcl, 56 clock drivers without parasitics, first ones: u_slice0/clkbuf_0_clk/Y, ...

An empty SPEF stopped every session at ``read_spef``.

Open
----

- Sink slew is reported and not judged, because the constraints set no slew
  limit on clock paths. On the build of ``abefa0e`` the worst slew anywhere
  in the tree was not at a sink but at the root buffer's input, 149.2 ps at
  SS, at the end of the 174 um trunk wire. The release 1.0 run did not
  measure it.
- The memories' clock pin loads come from their typical-only views, so the
  memory groups are estimates.
- Of the 90 drivers without parasitics, none is on the clock.
