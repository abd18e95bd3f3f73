Release 1.3
===========

Release 1.3 is commit ``4714de1``, a respin of both levels for power at full
load. Both levels build from ``rtl/`` with ERR_CLEAR. The slice is
synthesized as in release 1.2, the top with the workload's switching priced,
and both recover thresholds by slack after routing (``doc/plan.rst``, Power
at full load). It was built from a clean clone of main into an empty build
folder by one ``make -j 2 signoff``: both levels to GDS, the top's ECO stage,
the sign-off command on each level with ``--record``, then flat timing, the
clock report, both floorplan checks, the own checks and the power report.
``make handoff``, the slice's ``--release`` run and the pictures followed in
the same clone. No stage was rebuilt by hand. The run started at 21:31 and ``make signoff`` ended at 23:36 (UTC, 2026-12-25). The commits after
``4714de1`` change documents, records and pictures only.

Three release candidates came before it (``runs/power_trials_1.3.rst``). The
first (``d12081d``) carried the ingress queue change and its top's route left
444 markers. The second (``28be862``) synthesized the top unpriced, and its
top's detailed route did not converge. The third (``26156fe``) reached the
top's sign-off, whose electrical check failed on one input port,
``d3_in_hdr[21]``, that the route stage's repair had joined to two OR4 gates
beside the port's buffer. The ECO stage now moves such pins behind a buffer,
which in this build took ``d3_in_hdr[21]`` again.

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rcn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  make -k handoff: every view written, read back and compared (read back gds: PASS)
  flat timing func: PASS
  flat timing shift: PASS
  clock report: PASS
  own checks: PASS
  make -j 2 signoff: exit 2, from the node floorplan check alone
    (MISS utilization 37.9% and its settings line, listed as top_utilization)

The node was not run under ``--release``: nothing may be open there, so its
listed die-area goal (90,327 um2 against 80,800 um2) fails it, as in release
1.2. The node's floorplan check misses its utilization (37.9% against 54%)
and the settings line that carries the same 35%, which ``signoff/pending``
lists as ``top_utilization``.

Each level's figures are in ``runs/signoff.csv``, written by these runs.

Power
-----

Sign-off's power check on the workload, at TT. Standard-cell power is
``power_mw`` less ``macro_power_mw``, and at the top the slices count as
macros. The register files' power rests on typical-only models and is an
estimate, and so is every total that holds it.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.2
     - slice 1.3
     - top 1.2
     - top 1.3
   * - sign-off ``power_mw``
     - 82.27
     - 81.95
     - 425.47 (node)
     - 424.79 (node)
   * - standard cells
     - 16.41
     - 16.09 (-2.0%)
     - 41.90
     - 42.64 (+1.8%)
   * - standard-cell leakage at TT
     - 0.081
     - 0.043 (-47%)
     - 0.076
     - 0.035 (-54%)
   * - standard-cell leakage at SS 100 C
     - 0.554
     - 0.316 (-43%)
     - 0.566
     - 0.313 (-45%)
   * - standard cells at SS 100 C
     - 14.22
     - 13.45
     - 34.15
     - 34.37
   * - energy per reduced flit
     - 329.1 pJ
     - 327.8 pJ
     - 425.5 pJ (node)
     - 424.8 pJ (node)
   * - standard cells per reduced flit
     - 65.7 pJ
     - 64.4 pJ
     - 41.9 pJ
     - 42.6 pJ

Each slice makes 0.25 reduced flits a cycle and the node one
(``runs/power_baseline_1.2.rst``), so at 1 GHz the energy in pJ is the power in
mW over 0.25 or 1. The SS figures are ``make power-report``'s, with the
workload's activity at TT.

The slice's standard-cell power fell by 2.0% and its leakage by 47%. Of the
0.32 mW saved, 0.24 mW came from logic cells and 0.08 mW from buffers, which
the recovery moved to higher thresholds. Flops, clock tree and hold cells
stayed as they were, since the slice's synthesis, placement, tree and routes
are release 1.2's bit for bit (its synthesis has release 1.2's SHA-256, and
its LEF release 1.1's).

The top's standard-cell power rose by 1.8%. Its leakage fell by 54%, and its
logic by 0.10 mW and its clock tree by 0.30 mW, but the rebuilt top carries
2,751 more repeaters and buffers (17.38 against 16.82 mW) and 1,182 more
hold cells (1.71 against 1.31 mW) than release 1.1's layout, which release
1.2 kept. Its flops draw 14.78 against 14.64 mW.

.. list-table:: Standard-cell power by cell role at TT (mW, ``make power-report``)
   :header-rows: 1

   * - role
     - slice 1.2
     - slice 1.3
     - top 1.2
     - top 1.3
   * - clock tree buffers
     - 2.153
     - 2.153
     - 5.070
     - 4.767
   * - clock gates
     - 0.139
     - 0.139
     - 1.337
     - 1.376
   * - flops
     - 4.649
     - 4.644
     - 14.642
     - 14.777
   * - hold cells
     - 0.345
     - 0.345
     - 1.310
     - 1.710
   * - repeaters and buffers
     - 2.641
     - 2.557
     - 16.818
     - 17.378
   * - logic
     - 6.422
     - 6.187
     - 2.648
     - 2.550
   * - tie and spare cells
     - 0.066
     - 0.066
     - 0.078
     - 0.082

By unit, the slice's adder lanes fell from 10.62 to 10.31 mW and every other
unit stayed within 0.01 mW. At the top the die egress rose from 5.07 to
6.05 mW and the die ingress from 11.13 to 11.29 mW, the crossbar fell from
10.09 to 9.96 mW and the clock distribution from 5.27 to 4.91 mW. The whole
tables are in ``build/power`` of the build.

Threshold recovery
------------------

::

  rcn_slice, flow/finish.tcl on the routed slice (flow's worst setup 11.6 ps)
  cells: 39315 (RVT 20929, LVT 12189, SLVT 6197 = 15.8%)
  threshold recovery: SL to L, 5628 candidates above 25 ps, 4157 swapped, 1471 kept back, worst setup 11.7 ps
  threshold recovery: L to R, 15162 candidates above 25 ps, 6044 swapped, 9118 kept back, worst setup 11.8 ps
  cells: 39315 (RVT 26973, LVT 10302, SLVT 2040 = 5.2%)

  rcn_node, flow/rcn_node/eco.tcl after the ECO's repairs
  cells: 61696 (RVT 50371, LVT 6403, SLVT 4922 = 8.0%)
  threshold recovery: SL to L, 4513 candidates above 25 ps, 4364 swapped, 149 kept back, worst setup 25.1 ps
  threshold recovery: L to R, 8803 candidates above 25 ps, 7029 swapped, 1774 kept back, worst setup 25.0 ps
  cells: 61696 (RVT 57400, LVT 3738, SLVT 558 = 0.9%)

The figures of the top's lines are from its ECO log in this build
(``build/rcn_node/eco/eco.log``).

Sign-off report excerpts
------------------------

::

  rcn_node
  PASS  slack        setup/func/SS 0.025212 ns, u_allocator.ack_complete_seen[2] to u_allocator.reserved[7]
                     hold/func/FF 0.0068 ns, hold/func/SS 0.014753 ns, hold/func/TT 0.0135 ns
  PASS  electrical   13 of 13 items passed
  PASS  clocks       port_skew/func/SS 0.025778 ns (at most 0.05); slew/func/TT 45.966 ps (at most 60)
  PASS  ir           drop/VDD 1.7816 %, drop/VSS 1.9749 % (at most 2)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed; survivors 23, 29, 30, 94, 102 as in release 1.2
  OPEN  goals        die_area_um2 90327 (at most 80800), listed in signoff/pending
  figures: synth_cells=38997 die_area_um2=90327 power_mw=424.79

  rcn_slice
  PASS  slack        setup/func/SS 0.020912 ns, xin_valid to u_input.queue_count[1]
                     hold/func/FF 0.007717 ns
  PASS  ir           drop/VDD 0.44429 %, drop/VSS 0.45286 % (at most 1)
  PASS  goals        die_area_um2 13212 (at most 13400)
  figures: synth_cells=34750 cell_area_um2=5112.5 power_mw=81.948

  flat timing, func (shift gives the same hold)
  setup at SS: WNS 19.8 ps, TNS 0.0 ps
  hold: 6.9 ps at FF, 14.8 ps at SS
  clock sinks at slow: all sinks 427.7 to 489.5 ps, skew 61.8 ps, latest 522.2 ps
  clock sinks at fast: all sinks 255.5 to 295.5 ps, skew 40.0 ps, latest 314.4 ps

Own checks and flat timing
--------------------------

::

  slvt share: rcn_slice        2040    38784    5.3%  pass
  slvt share: rcn_node          551    60459    0.9%  pass
  slvt share: whole node       8711   215595    4.0%  pass
  hold buffer area: rcn_slice        110.1     5054.8   2.18%  pass
  hold buffer area: rcn_node         418.3    10133.0   4.13%  pass
  hold buffer area: whole node       858.8    30352.4   2.83%  pass
  scan shift: rcn_node PASS (20 chains, 33592 flops, longest 1681)
  reset xcheck: PASS
  idle power: four slices          0.188       68.594    0.3%  pass
  idle power: rcn_node top         2.151       44.021    4.9%  pass
  idle power: whole node           2.339      112.615    2.1%  pass
  spare report: rcn_slice: spare area 57.6 um2, 1.14% of cell area (planned 0.7 to 1.6%)  pass
  spare report: rcn_node: spare area 133.8 um2, 1.32% of cell area (planned 0.7 to 1.6%)  pass
  spare report: PASS, every logic cell within reach of a free spare of each kind
  PASS utilization 55.6% (target 54% +/- 2), spare cells 0.45 points of it          (slice)
  MISS utilization 37.9% (target 54% +/- 2), spare cells 0.43 points of it          (top)
  PASS channels 10.08, 10.08, 10.08 um (at most 12.0)
  own checks: PASS

The idle-power check runs its own workload and idle simulations on the final
netlists, so its full-load figures (17.1 mW a slice, 44.0 mW for the top)
differ from sign-off's.

Mutation draws
--------------

Both draws were read in full (``mutants.csv``, 51 rows for the node and 52
for the slice). Release 1.3 has release 1.2's RTL, and each draw equals
release 1.2's row for row, in number, draw, verdict, run and change. The
slice's caught 30 of 30 (two proved equivalent) and 20 of 20. The node's
caught 27 of 30 (one proved equivalent) and 18 of 20, and its survivors are
23, 29, 30, 94 and 102, which ``make mutant-proofs`` answers as in release
1.2 (README, Closed and open). No new survivor appeared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - slice setup at SS, hold at FF (sign-off)
     - +20.7 ps, +6.3 ps
     - +20.9 ps, +7.7 ps
   * - top setup at SS, hold at FF (sign-off)
     - +37.2 ps, +6.6 ps
     - +25.2 ps, +6.8 ps
   * - flat setup at SS, hold at FF
     - +37.3 ps, +6.6 ps
     - +19.8 ps, +6.9 ps
   * - latest insertion at SS, FF
     - 564.9 ps, 356.5 ps
     - 522.2 ps, 314.4 ps
   * - skew across both levels at SS, FF
     - 71.8 ps, 55.7 ps
     - 61.8 ps, 40.0 ps
   * - SLVT share, slice, top, node
     - 16.0%, 6.4%, 13.4%
     - 5.3%, 0.9%, 4.0%
   * - hold cells, share of cell area, slice, top
     - 2.18%, 2.75%
     - 2.18%, 4.13%
   * - cells at synthesis, slice, top
     - 34,750, 38,535
     - 34,750, 38,997
   * - placed cells, slice, top
     - 39,315, 57,638
     - 39,315, 61,692
   * - cell area, slice, top
     - 5,112.5 um2, 9,930.7 um2
     - 5,112.5 um2, 10,266.8 um2
   * - die area, slice, node
     - 13,212 um2, 90,212 um2
     - 13,212 um2, 90,327 um2
   * - static IR drop, top, slice (worst rail)
     - 1.98%, 0.45%
     - 1.97%, 0.45%
   * - idle power against full load
     - slices 0.5%, top 5.2%, node 2.3%
     - slices 0.3%, top 4.9%, node 2.1%

The top's strip is 73.44 um tall against 73.17 um, since the priced
synthesis is larger, and the die 425.1 x 212.5 um. Setup at the top fell to
+25.2 ps, which the ECO's aim of 20 ps above the flow's view and the
recovery's floor of 25 ps hold. The latest insertion fell by 42.7 ps.
Its parts were not taken apart for this build as ``runs/power_rises.rst``
does for release 1.2.

Pictures
--------

The routed top (``runs/rcn_node_routed.png``) and slice
(``runs/rcn_slice_routed.png``), and the spare cells of both
(``runs/rcn_node_spares.png``, ``runs/rcn_slice_spares.png``), come from this
build.

Mean arrivals
-------------

Release 1.3's mean clock arrivals, which ``doc/integration.rst`` gives to
the adapters, were read from a rebuild of ``4714de1`` on 2026-12-26: a clean
clone into an empty build folder, ``make -j 2 eco-node views-slice
final-slice`` and then ``make clock-report``. Its final DEFs and the slice's
views have the SHA-256 of ``runs/release_1.3.sha256``, so it is release
1.3's layout. The clock report, mode func (ps)::

  clock sinks at slow, mode func (ps)
  group                      pins      min      max     from       to    skew     mean    slew
  top flops                 15984    397.8    522.2    427.7    489.5    61.8    453.4    63.9
  all sinks                 34041    397.8    522.2    427.7    489.5    61.8    454.9    63.9
  clock sinks at fast, mode func (ps)
  top flops                 15984    239.2    314.4    255.5    295.5    40.0    272.7    36.9
  all sinks                 34041    239.2    314.4    255.5    295.5    40.0    273.0    36.9

Sign-off's ``clocks`` check of the node on the same layout (``--only
clocks``) gives the mean over the top's registers at each corner, from its
port-skew items::

  port_skew func SS: 0.025778 ns, g_die_ingress[3].u_ingress.port_data[182]$_DFF_P_/CLK at 0.4276, mean 0.4534
  port_skew func TT: 0.019674 ns, g_die_ingress[3].u_ingress.port_data[182]$_DFF_P_/CLK at 0.3165, mean 0.3361
  port_skew func FF: 0.01723 ns, g_die_ingress[3].u_ingress.port_data[182]$_DFF_P_/CLK at 0.2555, mean 0.2727

Its ``slack`` check on the same layout read setup +25.2 ps and hold +6.8
ps, as the release run did. No other check was run on the rebuild.

What was not checked
--------------------

- Glitch power: sign-off's activity comes from a run without cell delays.
- The power at SS holds the TT activity and the one extraction of the kit.
- The top's standard-cell power target was missed in every build. The cause
  of the route failures of the unpriced top was not found.
- ``make lvs`` of the flow is not run. Sign-off's LVS traces the GDS's metal
  to the cells' pins.
