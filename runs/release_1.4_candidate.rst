Release candidate 1.4
=====================

Release candidate 1.4 is commit ``e092575``, a respin of the top. It is not
released: flat timing and the clock report read 103.2 ps of skew at SS against
100 ps (see Clock). The strip's M7
straps line up with the slices' and its M6 pairs count from the slices'
edge, so that the top's route no longer depends on where the netlist's
upstream wires end (``runs/top_route_1.4.rst``). The clock trunk keeps twice
the spacing on M4 to M7, each memory has M7 pairs of its own, the ingress
queue holds its entries' data inputs still, the strip is sized for the 2:1
outline, and top spare flops take a free-running leaf within 12 um. The
slice is release 1.3's: its synthesis, layout and views have release 1.3's
SHA-256 (``runs/release_1.4_candidate.sha256``). It was built from a clean clone of
main into an empty build folder by one ``make -j 2 signoff``, which started
at 03:27 (UTC, 2026-12-26). The slice's ``--release`` run ran beside the
node's sign-off, on the slice that had passed its own, and the pictures were
drawn from the final DEF in the same clone. No stage was rebuilt by hand.
The commits after ``e092575`` change documents, records and pictures only.

Two release candidates came before it. ``5575eee`` was stopped at the
node's sign-off, whose clocks check failed on the clock slew at TT: 68 top
spare flops and 28 flops on the same leaves over 60 ps, up to 101.4 ps at
``spare_flop_129``, because every spare had joined a free-running leaf, some
90 um away. Its other 27 checks passed, with 1.65% and 1.68% of drop. The
build before it (``370c501``) was stopped when a trial read 2.29% of drop on
VSS, which the memories' M7 pairs mended (``e9bbcf4``).

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rcn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  flat timing func: FAIL (skew 103.2 ps at slow)      setup at SS: WNS 21.4 ps; hold: 5.5 ps at FF, 8.4 ps at SS
  flat timing shift: FAIL (skew 103.2 ps at slow)
  clock report: FAIL: func/slow shift/slow
  MISS utilization 39.9% (target 54% +/- 2), spare cells 0.45 points of it   (top, listed as top_utilization)
  PASS channels 9.94, 9.94, 9.94 um (at most 12.0)

The node was not run under ``--release``: nothing may be open there, so its
listed die-area goal (90,121 um2 against 80,800 um2) fails it, as in release
1.3. Each level's figures are in ``runs/signoff.csv``, written by these runs.
The power report at SS and ``make handoff`` had not finished when this
record was written, so their figures are not given here.

Clock
-----

::

  clock sinks at slow, mode func (ps), midway arrivals
  group                      pins      min      max     from       to    skew     mean    slew
  top flops                 15984    372.7    537.7    400.8    504.0   103.2    446.8    53.2
  u_slice0 flops             4402    399.6    487.3    434.0    451.0    17.0    442.4    36.4
  top spare flops             141    382.7    521.9    410.5    488.2    77.6    443.4    53.3
  all sinks                 34045    372.7    537.7    400.8    504.0   103.2    444.4    53.3
  clock groups func at slow: FAIL (top flops skew 103.2 ps, all sinks skew 103.2 ps)

In release 1.3 all sinks lay at 427.7 to 489.5 ps (61.8 ps) with the latest
insertion 522.2 ps. The slices now arrive about 16 ps earlier, and the top's
flops spread 27 ps earlier and 14.5 ps later. The top's sign-off reads the
latest top sinks at the upstream queue's entry 1
(``u_up_ingress.g_entry[1].stored_data``, 504 ps) and the earliest at die 3's
port registers (400.8 ps). At the tree stage the top's flops lay at 406.1 to
468.6 ps, so the spread grew after the tree, in routing or the ECO, in a
strip that is denser than release 1.3's. The latest registers sit behind two
gates in series, the multicast's group gate and their entry gate, each with
its leaf buffer after it (OpenROAD on the final database and SPEF, SS, the
capture clock's arrival in ps from its edge)::

  clk (in)                                                  32.4
  clk_root_buffer to clkbuf_leaf_7_clk_root (5 buffers)     257.7
  u_gate_multicast.u_gate.u_icg/GCLK (ICGx5, SLVT)          305.8
  clkbuf_leaf_1__017645_/Y (BUFx12f)                        358.8
  u_up_ingress.g_entry[1].u_entry_gate.u_icg/GCLK           410.5
  clkbuf_leaf_2__017638_/Y (BUFx12f)                        468.0
  u_up_ingress.g_entry[1].stored_data[16]/CLK               470.1

The repair of that branch, by a stronger or nearer gate and leaf or by
delaying the early port registers, was not made in this session. The skew
at FF passes.

Route
-----

::

  global route after its repair: no gcell edge over capacity (9 in release 1.3)
  detailed route: 30,971 violations after the first pass, 0 markers in 762 s (776 s in release 1.3)
  router: 0 markers left
  router: 0 markers left after the repair                      (ECO stage)
  straps: 71 strip M7 straps end at the slices' south edge, 0 without a slice strap above
  clock trunk: 30 nets; on M4:M7 3 data nets run beside them for 1.0 um   (ECO stage, final database)
    0.73 um: _020577_ beside clknet_leaf_5_clk_root on M6 at (130.94, 50.37)
    0.16 um: _016383_ beside clknet_leaf_5_clk_root on M6 at (130.88, 50.50)
    0.10 um: net22258 beside clknet_leaf_11_clk_root on M4 at (193.35, 32.83)

The three pieces beside the trunk lie where the router wrote the trunk as
taper at a pin, without its rule. On release 1.3's final database the same
query finds 280 data nets beside the trunk for 602 um.

Power
-----

Sign-off's power check on the workload, at TT. Standard-cell power is
``power_mw`` less ``macro_power_mw``, and at the top the slices count as
macros. The register files' power rests on typical-only models and is an
estimate, and so is every total that holds it. The slice's figures are
release 1.3's.

.. list-table:: Top standard-cell power by cell role at TT (mW)
   :header-rows: 1

   * - role
     - release 1.3
     - release 1.4
   * - clock tree buffers
     - 4.767 (780)
     - 5.211 (812)
   * - clock gates
     - 1.376 (216)
     - 1.401 (225)
   * - flops
     - 14.777
     - 14.375
   * - hold cells
     - 1.710 (5,547)
     - 1.541 (5,125)
   * - repeaters and buffers
     - 17.378 (23,470)
     - 17.189 (22,695)
   * - logic
     - 2.550 (14,091)
     - 2.810 (20,303)
   * - tie and spare cells
     - 0.082
     - 0.106
   * - standard cells
     - 42.64
     - 42.63
   * - standard-cell leakage
     - 0.035
     - 0.037

The top's standard-cell power equals release 1.3's to 0.01 mW. Its flops,
hold cells and repeaters draw 0.76 mW less and its logic 0.26 mW more, for
6,200 more cells of the queue change, and its clock tree 0.44 mW more. Its
leakage is 0.037 against 0.035 mW, from the same cells, and so higher than
release 1.3's. The node reads 424.82 mW in sign-off's ``power_mw`` (424.79
in release 1.3).

The queue change was judged on trial tops of the same flow. At placement the
flow's estimate, with each trial's own sign-off activity, read 53.7 mW of
standard cells with the change and 54.2 mW without (trials a and c of
``runs/top_route_1.4.rst``). After routing, threshold recovery and the ECO,
sign-off's power check read 41.67 mW with it and 42.84 mW without, on a strip
at 35% whose outline is 1.97:1. At the 2:1 outline the strip fills 36.6%, and
trial n read 42.94 mW, with 1.5 mW more in repeaters and 0.5 mW more in hold
cells than trial a. The target of 2.5 mW below release 1.3 (40.14 mW) was
missed, and ``signoff/pending`` lists it with the best figure.

Sign-off report excerpts
------------------------

::

  rcn_node
  PASS  slack        setup/func/SS 0.023435 ns, up_in_hdr[23] to u_up_ingress.port_class[0]
                     hold/func/FF 0.007347 ns, hold/shift/FF 0.007347 ns
  PASS  electrical   13 of 13 items passed
  PASS  clocks       port_skew/func/SS 0.046731 ns (at most 0.05); slew/func/TT 37.88 ps (at most 60), 0 of 16125 pins over
  PASS  ir           drop/VDD 1.6519 %, drop/VSS 1.6821 % (at most 2)
  PASS  routing      6 of 6 items passed; nets with a non-default rule were held to the LEF's spacing
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      27 of 30 caught (1 proved equivalent), 18 of 20; survivors 23, 29, 30, 94, 102
  OPEN  goals        die_area_um2 90120 (at most 80800), listed in signoff/pending
  figures: synth_cells=42927 placed_cells=66784 cell_area_um2=10870.9 die_area_um2=90120 power_mw=424.82

  rcn_slice (release 1.3's slice)
  PASS  slack        setup/func/SS 0.020912 ns, hold/func/FF 0.007717 ns
  PASS  ir           drop/VDD 0.44429 %, drop/VSS 0.45286 % (at most 1)
  PASS  goals        die_area_um2 13212 (at most 13400)

Own checks and flat timing
--------------------------

::

  slvt share: rcn_slice        2040    38784    5.3%  pass
  slvt share: rcn_node          547    65515    0.8%  pass
  slvt share: whole node       8707   220651    3.9%  pass
  hold buffer area: rcn_slice        110.1     5054.8   2.18%  pass
  hold buffer area: rcn_node         342.9    10733.2   3.19%  pass
  hold buffer area: whole node       783.4    30952.5   2.53%  pass
  scan shift: rcn_node PASS (20 chains, 33592 flops, longest 1681)
  reset xcheck: PASS
  PASS utilization 55.6% (target 54% +/- 2), spare cells 0.45 points of it          (slice)
  MISS utilization 39.9% (target 54% +/- 2), spare cells 0.45 points of it          (top)
  idle power: four slices          0.188       68.594    0.3%  pass
  idle power: rcn_node top         2.279       43.984    5.2%  pass
  idle power: whole node           2.468      112.578    2.2%  pass
  spare report: rcn_node: spare flops on a clock that no gate stops from its port clk: 50 of 141  FAIL
  spare report: FAIL, every logic cell within reach of a free spare of each kind
  own checks: FAIL: spare-report                       (listed as spare_flop_clocks)
  flat timing: setup at SS: WNS 21.4 ps, TNS 0.0 ps; hold: 5.5 ps at FF, 8.4 ps at SS
  flat timing: FAIL on skew 103.2 ps at slow, both modes

Mutation draws
--------------

Both draws were read in full (``mutants.csv``, 51 rows for the node and 52
for the slice). The node's draw equals release 1.3's row for row in number,
draw, verdict, run and change, so the queue change's lines drew no mutant.
Its survivors are 23, 29, 30, 94 and 102, which ``make mutant-proofs`` answers
as before (README, Closed and open). The slice's draw has release 1.3's
mutants and verdicts, and two of its caught mutants (11 and 107) were caught
by the root run in place of the reset_random run. No new survivor appeared.

Before and after
----------------


.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release candidate 1.4
   * - top's detailed route
     - 0 markers, 776 s, 9 global route edges over
     - 0 markers, 762 s, none over
   * - top setup at SS, hold at FF (sign-off)
     - +25.2 ps, +6.8 ps
     - +23.4 ps, +7.3 ps
   * - flat setup at SS, hold at FF
     - +19.8 ps, +6.9 ps
     - +21.4 ps, +5.5 ps
   * - latest insertion at SS
     - 522.2 ps
     - 537.7 ps (missed)
   * - skew across both levels at SS
     - 61.8 ps
     - 103.2 ps (missed)
   * - top standard-cell power, leakage (TT)
     - 42.64 mW, 0.035 mW
     - 42.63 mW, 0.037 mW
   * - slice standard-cell power, leakage (TT)
     - 16.09 mW, 0.043 mW
     - the same slice
   * - SLVT share, slice, top, node
     - 5.3%, 0.9%, 4.0%
     - 5.3%, 0.8%, 3.9%
   * - hold cells, share of cell area, slice, top
     - 2.18%, 4.13%
     - 2.18%, 3.19%
   * - cells at synthesis, top
     - 38,997
     - 42,927
   * - placed cells, cell area, top
     - 61,692, 10,266.8 um2
     - 66,784, 10,870.9 um2
   * - die, node
     - 425.1 x 212.5 um, 90,327 um2
     - 424.7 x 212.2 um, 90,121 um2
   * - static IR drop, top (VDD, VSS)
     - 1.78%, 1.97%
     - 1.65%, 1.68%
   * - data nets beside the clock trunk (final database)
     - 280, for 602 um
     - 3, for 1.0 um
   * - top spare flops on a free-running clock
     - 11 of 137
     - 50 of 141 at the tree stage

Pictures
--------

The routed node (``runs/rcn_node_routed_1.4_candidate.png``) and the
slices' south edge under the upstream pins (``runs/rcn_node_edge.png``, M5
to M7 with the supply straps) were drawn from this build's final DEF. The
slice's pictures are release 1.3's, whose layout it is.

What was not checked
--------------------

- Glitch power: sign-off's activity comes from a run without cell delays.
- The power at SS holds the TT activity and the one extraction of the kit.
- The routing check of sign-off holds the trunk's nets to the LEF's spacing,
  not to their rule. The trunk report of the ECO stage counts the wires
  closer than the rule, and only on M4 to M7.
- ``make lvs`` of the flow is not run. Sign-off's LVS traces the GDS's metal
  to the cells' pins.
