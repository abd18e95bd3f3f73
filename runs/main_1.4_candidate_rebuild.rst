Release candidate 1.4 rebuilt with the 8-lane and buffer-depth changes
=======================================================================

Main at ``6ca6ac6`` carries, since release candidate 1.4 (``e092575``), the
8-lane slice's pipeline hold (``723bb0a``), the egress buffer's depth
assertion with the bench's buffer fill (``7e8092d``, ``b863ed3``), the
slice's latency test and documents. The pipeline change lies inside the
``LANES = 8`` branches, which neither level builds, and an assertion is not
synthesized, so neither change should reach a netlist. This build shows it
and runs sign-off again on both levels, since sign-off runs the bench,
mutants and coverage on the new RTL. It is not a release: the top's skew is
the candidate's.

It was built from a clean clone of ``6ca6ac6`` into an empty build folder by
one ``make -j 2 signoff``, which started at 13:22 and ended at 14:49 (UTC,
2026-12-26), then ``make -k handoff``, the slice's ``--release`` run beside
it, and the pictures. No stage was rebuilt by hand.

Netlists
--------

A fresh synthesis of both levels from ``eddec43``, whose RTL is the
candidate's, and one from the new RTL (each in its own folder, with the
release's thread counts) gave byte-identical netlists, and this build's own
synthesis gave the same files::

  6fa50ab98c972d5a081588ffcaac790f6182957ec134cf6c74f77f47b0ac63a6  build/rcn_slice/1_synth.v
  99999d63ed4c2fff7fea5e9091c1ba24512e463d43c33eb84fe4706863c08b23  build/rcn_node/1_synth.v

Identical files are equal, so no ECO or new layout is needed. Sign-off's
``equiv`` and ``rtl`` checks then proved each level's final netlist equal to
the new RTL.

The slice's final DEF and its LEF and Liberty views have the SHA-256 of
``runs/release_1.4_candidate.sha256`` (release 1.3's). The top's final DEF
does not: ``a2a6b04a...`` against ``8f98a202...`` recorded for the
candidate. Every figure that sign-off records for the top equals the
candidate's (setup, hold, cell area, wire length, power, endpoints, die
area), and the clock report, flat timing and own checks give the
candidate's figures to the tenth of a picosecond. A second build of the top
from the same netlist, from the floorplan to the ECO stage in a folder of
its own, repeated this build's DEF of every stage bit for bit. The
candidate's build folder is not kept, so where its DEF differs was not
found. This build's files are the ones of record for main::

  a2a6b04a642b7456c7a6d17b94a834d3acc995da3602444c405b536d83a457ed  build/rcn_node/eco/final.def

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail die_area_um2: 90120 (at most 80800) [open: listed]
  flat timing func: FAIL (skew 103.2 ps at slow)      setup at SS: WNS 21.4 ps; hold: 5.5 ps at FF, 8.4 ps at SS
  flat timing shift: FAIL (skew 103.2 ps at slow)
  clock report: FAIL: func/slow shift/slow
  MISS utilization 39.9% (target 54% +/- 2), spare cells 0.45 points of it   (top, listed as top_utilization)
  PASS channels 9.94, 9.94, 9.94 um (at most 12.0)
  own checks: FAIL: spare-report   (50 of 141 top spare flops free-running, listed as spare_flop_clocks)

The top's sign-off reads setup +23.4 ps and hold +7.3 ps, the slice's
+20.9 and +7.7 ps, as for the candidate. slvt-share, hold-buffer-area,
scan-shift (20 chains, longest 1,681 flops), reset-xcheck and idle-power
(whole node 2.2% of full load) pass.

Bench
-----

Sign-off's ``bench`` check passed 15 of 15 items at both levels, and its
``mutants`` and ``coverage`` checks passed, on the RTL with the errors run's
buffer fill (``runs/egress_fill.rst``). The fill's figures were recorded in
``runs/signoff.csv``::

  bench_egress_fill_flits_taken=137 bench_egress_fill_flits_kept=131 bench_egress_fill_stop_cycles=182

The slice's unit tests, which build both lane counts, passed 16 of 16, and
``make mutant-proofs`` gave every proof its expected verdict once the merge
proofs left out the new assertion (``2ce7021``, after this build's commit,
which changes a proof script only).

Clock
-----

::

  clock sinks at slow, mode func (ps)
  group                      pins      min      max     from       to    skew     mean    slew
  top flops                 15984    372.7    537.7    400.8    504.0   103.2    446.8    53.2
  u_slice0 flops             4402    399.6    487.3    434.0    451.0    17.0    442.4    36.4
  clock groups func at slow: FAIL (top flops skew 103.2 ps, all sinks skew 103.2 ps)

The spread of the top's flops is the candidate's
(``runs/release_1.4_candidate.rst``, Clock) and stays listed as
``clock_skew``.

Hand-off and the slice's release run
------------------------------------

::

  SIGNOFF PASS rcn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  read back layout: PASS
  read back rcn_node timing: PASS
  read back rcn_slice timing: PASS
  read back gds: PASS
  handoff: views in build/handoff, read back and compared

``make -k handoff`` wrote every view and read each one back. Its comparison
of the node's views with flat timing at the ports (func, view slack less
flat slack, ps) lies within +8.2 and -8.7 ps at every port group but the
upstream inputs, where setup at SS reads up to 24.6 ps less in the views
(``up_in_data[13]``), on the safe side. The node was not run under
``--release``: its listed die-area goal fails it, as for release 1.3 and the
candidate.

Pictures
--------

The routed top and the zoom on the slices' south edge, drawn from this
build's final DEF by ``make image-routed-node image-edge-node``, match
``runs/rcn_node_routed_1.4_candidate.png`` and ``runs/rcn_node_edge.png``
pixel for pixel (ImageMagick ``compare -metric AE``: 0 pixels differ), so
they are not committed again.

What was not run
----------------

- The power report at SS ran (top standard cells 34.40 mW at SS with the
  workload's activity), but its breakdown was not compared with the
  candidate's, for which it had not been run.
- ``make lvs`` of the flow is not run. Sign-off's LVS traces the GDS's metal
  to the cells' pins.
- No netlist of the 8-lane slice was built or simulated: neither level
  builds it.
