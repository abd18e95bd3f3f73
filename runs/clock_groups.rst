Clock distribution by sink group
================================

``make clock-report`` times the node flat, with the top's final netlist and
SPEF and the slice's netlist and SPEF under each of the four instances, and
reports insertion, skew and sink slew for each sink group. It ran on 2
threads on the databases built at ``15761f4`` (the node's ECO database and
the slice it was built against), with the report script at ``1f134cd``::

  make clock-report CLOCK_NODE_DIR=<node eco folder> CLOCK_SLICE_DIR=<slice folder> \
    CLOCK_REPORT_DIR=<report folder>

Each mode and corner is a session of its own and takes about 20 s. All four
pass. The clock arrives at every sink in the same way in both modes, because
shift mode only opens the gates, so the shift tables equal the functional
ones to the last digit.

Report
------

``min`` and ``max`` are the earliest and latest insertion with the derates.
``from``, ``to``, ``skew`` and ``mean`` are taken on each sink's arrival
midway between early and late, and ``slew`` is the worst at the group's clock
pins. All figures are in ps::

  clock sinks at slow, mode func (ps)
    group                      pins      min      max     from       to    skew     mean    slew
    top flops                 15984    411.3    528.9    442.5    496.6    54.1    465.9    44.6
    top egress buffer            10    427.4    498.5    457.0    467.2    10.1    460.7    27.5
    top descriptor table          2    429.0    499.7    459.0    470.1    11.1    464.5    26.6
    u_slice0 flops             4402    428.1    523.5    463.4    487.8    24.4    474.5    42.9
    u_slice0 register files      16    434.7    514.5    468.4    479.3    10.9    475.2    27.2
    ...
    u_slice3 flops             4402    427.1    522.3    462.3    486.7    24.4    473.5    42.9
    u_slice3 register files      16    433.7    513.4    467.3    478.2    10.9    474.1    27.2
    all sinks                 33668    411.3    528.9    442.5    496.6    54.1    470.3    44.6
  worst sink slew: 44.6 ps at g_die_egress[0].u_egress.out_data[224]$_DFF_P_/CLK
  clock groups func at slow: PASS

  clock sinks at fast, mode func (ps)
    top flops                 15984    248.7    317.6    266.5    297.7    31.2    279.6    26.7
    ...
    all sinks                 33668    248.7    317.9    266.5    297.7    31.2    281.9    27.8
  worst sink slew: 27.8 ps at u_slice0/u_accumulate.sum[297]$_DFF_P_/CLK
  clock groups func at fast: PASS

Every group of every slice is listed in ``doc/plan.rst`` (Clock
distribution). The same inputs gave the same figures in the flat timing run
of that build, which measures all sinks in the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - flat timing
     - clock report
   * - latest insertion at SS
     - 528.9 ps
     - 528.9 ps
   * - skew at SS, FF
     - 54.1 ps, 31.2 ps
     - 54.1 ps, 31.2 ps
   * - mean arrival at SS, FF
     - 470.3 ps, 281.9 ps (flops only)
     - 470.3 ps, 281.9 ps (all sinks)

Failures on bad inputs
----------------------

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

- The report has not run on a fresh build of both levels, only on the build
  of ``15761f4``.
- Sink slew is reported and not judged, because the constraints set no slew
  limit on clock paths. The worst slew anywhere in the tree is not at a sink
  but at the root buffer's input, 157.8 ps at SS, at the end of the 193 um
  trunk wire.
- The memories' clock pin loads come from their typical-only views, so the
  memory groups are estimates.
- Of the 103 drivers without parasitics, none is on the clock. They are tie
  cells and unused outputs of ``u_merge.g_bank[4]``.
