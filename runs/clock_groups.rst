Clock distribution by sink group
================================

``make clock-report`` times the node flat, with the top's final netlist and
SPEF and the slice's netlist and SPEF under each of the four instances, and
reports insertion, skew and sink slew for each sink group. It ran on 2
threads on the release build of ``abefa0e`` (the node's ECO database and the
slice it was built against)::

  make clock-report CLOCK_NODE_DIR=<node eco folder> CLOCK_SLICE_DIR=<slice folder> \
    CLOCK_REPORT_DIR=<report folder>

Each mode and corner is a session of its own and takes about 18 s. All four
pass. The clock arrives at every sink in the same way in both modes, because
shift mode only opens the gates, so the shift tables equal the functional
ones to the last digit.

Report
------

``min`` and ``max`` are the earliest and latest insertion with the derates.
``from``, ``to``, ``skew`` and ``mean`` are taken on each sink's arrival
midway between early and late, and ``slew`` is the worst at the group's clock
pins. All figures are in ps::

  clock groups: 90 drivers without parasitics, 0 of them on the clock

  clock sinks at slow, mode func (ps)
    group                      pins      min      max     from       to    skew     mean    slew
    top flops                 15984    390.8    516.2    420.6    483.5    62.9    443.1    43.0
    top egress buffer            10    410.9    487.1    440.6    458.1    17.5    450.4    27.5
    top descriptor table          2    412.6    475.5    440.1    447.4     7.3    443.7    26.4
    u_slice0 flops             4402    400.5    488.8    434.7    451.7    17.0    441.9    37.9
    u_slice0 register files      16    412.3    492.2    446.0    457.1    11.1    450.2    28.0
    u_slice1 flops             4402    400.2    488.5    434.3    451.3    17.0    441.5    37.9
    u_slice1 register files      16    412.0    491.8    445.6    456.7    11.1    449.9    28.0
    u_slice2 flops             4402    397.3    485.4    431.4    448.4    17.0    438.6    37.9
    u_slice2 register files      16    409.1    488.8    442.7    453.8    11.1    446.9    28.0
    u_slice3 flops             4402    397.3    485.4    431.3    448.3    17.0    438.5    37.9
    u_slice3 register files      16    409.1    488.7    442.6    453.7    11.1    446.9    28.0
    all sinks                 33668    390.8    516.2    420.6    483.5    62.9    441.6    43.0
  worst sink slew: 43.0 ps at g_die_ingress[1].u_ingress.g_entry[2].stored_data[74]$_DFF_P_/CLK
  clock groups func at slow: PASS

  clock sinks at fast, mode func (ps)
    group                      pins      min      max     from       to    skew     mean    slew
    top flops                 15984    230.1    309.3    247.5    290.0    42.5    262.4    26.0
    top egress buffer            10    235.5    279.8    251.8    263.5    11.6    258.1    16.4
    top descriptor table          2    239.4    273.2    255.1    257.2     2.2    256.2    15.2
    u_slice0 flops             4402    234.4    288.7    252.4    268.1    15.7    260.3    22.7
    u_slice0 register files      16    244.1    292.2    263.1    272.2     9.1    266.7    16.8
    u_slice1 flops             4402    234.2    288.4    252.1    267.9    15.7    260.1    22.7
    u_slice1 register files      16    243.8    291.9    262.9    272.0     9.1    266.4    16.8
    u_slice2 flops             4402    232.7    286.9    250.6    266.3    15.7    258.5    22.7
    u_slice2 register files      16    242.3    290.4    261.4    270.5     9.1    264.9    16.8
    u_slice3 flops             4402    232.7    286.9    250.6    266.4    15.7    258.6    22.7
    u_slice3 register files      16    242.4    290.4    261.4    270.5     9.1    265.0    16.8
    all sinks                 33668    230.1    309.3    247.5    290.0    42.5    260.8    26.0
  worst sink slew: 26.0 ps at g_die_ingress[1].u_ingress.g_entry[2].stored_data[74]$_DFF_P_/CLK
  clock groups func at fast: PASS

  clock groups shift at slow: PASS
  clock groups shift at fast: PASS
  clock report: PASS

In each slice the register files end 5.4 ps after the latest flop at SS,
where on the build of ``15761f4`` they lay inside the flops' spread. The
clock tree stage allows 30 ps. The top's memory groups still lie inside the
spread of the top's flops.

Flat timing was run on the same inputs, with the script of
``make flat-timing`` pointed at the release folders, and measures all sinks
in the same way. It passes in both modes, with 2.3 ps of setup slack at SS
and 1.3 ps of hold slack at FF in functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - flat timing
     - clock report
   * - latest insertion at SS
     - 516.2 ps
     - 516.2 ps
   * - skew at SS, FF
     - 62.9 ps, 42.5 ps
     - 62.9 ps, 42.5 ps
   * - mean arrival at SS, FF
     - 441.5 ps, 260.8 ps (flops only)
     - 441.6 ps, 260.8 ps (all sinks)

Against the build of ``15761f4``
--------------------------------

The release build has a lower die (425 x 212 um with a 73 um strip, against
391 x 234 um before), so the clock trunk is 174 um long instead of 193 um.
Its tree has one or two buffer levels fewer on every path, and the latest
insertion is 12.7 ps earlier at SS. The top's flops spread further apart,
and the skew across all sinks grows by 8.8 ps at SS and 11.3 ps at FF, well
inside the 100 ps limit. The slew at the root buffer's input was read in a
timing session of its own on the same inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``15761f4``
     - ``abefa0e``
   * - latest insertion at SS, FF
     - 528.9 ps, 317.9 ps
     - 516.2 ps, 309.3 ps
   * - skew at SS, FF
     - 54.1 ps, 31.2 ps
     - 62.9 ps, 42.5 ps
   * - skew of a slice's flops at SS
     - 24.4 ps
     - 17.0 ps
   * - mean over all sinks at SS, FF
     - 470.3 ps, 281.9 ps
     - 441.6 ps, 260.8 ps
   * - mean over the top's flops at SS, FF
     - 465.9 ps, 279.6 ps
     - 443.1 ps, 262.4 ps
   * - worst sink slew at SS
     - 44.6 ps
     - 43.0 ps
   * - slew at the root buffer's input at SS
     - 157.8 ps
     - 149.2 ps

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
  limit on clock paths. The worst slew anywhere in the tree is not at a sink
  but at the root buffer's input, 149.2 ps at SS, at the end of the 174 um
  trunk wire.
- The memories' clock pin loads come from their typical-only views, so the
  memory groups are estimates.
- Of the 90 drivers without parasitics, none is on the clock.
