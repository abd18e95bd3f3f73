Release 1.1, continued build of ``54c5f36``
===========================================

This run was first recorded as release 1.1. Release 1.1 is now the clean run
of ``974ddb5`` (``runs/release_1.1.rst``), and this record stays as it was
made. Commit ``54c5f36``'s build is that of the clean run of
``698ee07`` (``runs/release_1.1_candidate.rst``), which started from a clean
clone into an empty build folder and failed only flat timing. A clone of
``54c5f36`` took a copy of that build folder, and one ``make -j 2 signoff``
continued it. The source stamps found ``flow/rcn_node/eco.tcl`` alone
changed, so make redid the node's ECO stage and GDS merge, the sign-off
command on both levels with ``--record``, flat timing, the clock report, both
floorplan checks and the own checks. Everything before the ECO, the whole
slice included, is the clean run's. No stage was rebuilt by hand. The
slice's ``--release`` run and ``make handoff`` followed in the same clone.
This is not the single run from an empty build folder that a release asks
for, and it is recorded as it was done.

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
  make -k flat-timing clock-report check-floorplan check-floorplan-node own-checks: exit 2,
    from the node floorplan check alone (utilization 37.9%, listed as top_utilization)

The node was not run under ``--release``: nothing may be open there, so its
listed die-area goal (90,212 um2 against 80,800 um2) fails it, as in release
1.0. The node's floorplan check misses only its utilization (37.9% against
54%), which ``signoff/pending`` lists as ``top_utilization``.

Each level's figures are in ``runs/signoff.csv``, written by these runs.

Sign-off report excerpts
------------------------

::

  rcn_slice
  PASS  slack        setup/func/SS 0.020715 ns, xin_valid to u_input.queue_count[1]$_SDFF_PP0_/D
                     hold/func/FF 0.006289 ns, xin_slot[2] to u_input.input_flit[292]$_DFF_P_/D
  PASS  ir           drop/VDD 0.44429 %, drop/VSS 0.45286 % (at most 1)
  PASS  goals        die_area_um2 13212 (at most 13400)
  figures: synth_cells=34750 die_area_um2=13212 cell_area_um2=5112.5 power_mw=82.271

  rcn_node
  PASS  slack        setup/func/SS 0.037864 ns, up_in_hdr[21] to u_up_ingress.u_port_gate.u_icg/ENA
                     output_setup/func/SS 0.11414 ns, u_up_egress.up_out_data[20]$_DFF_P_/QN to up_out_data[20]
                     hold/func/SS 0.015328 ns, up_in_data[237] to u_up_ingress.port_data[237]$_DFF_P_/D
                     hold/func/TT 0.010038 ns, up_in_data[237] to u_up_ingress.port_data[237]$_DFF_P_/D
                     hold/func/FF 0.004736 ns, up_in_data[237] to u_up_ingress.port_data[237]$_DFF_P_/D
  PASS  clocks       port_skew/func/SS 0.035893 ns (at most 0.05); slew/func/TT 38.739 ps, spare_flop_136/CLK
  PASS  ir           drop/VDD 1.7807 %, drop/VSS 1.977 % (at most 2)
  PASS  drc          note: the deck ran on 190 of the die's 946 windows; --seed draws others
  OPEN  goals        die_area_um2 90212 (at most 80800), listed in signoff/pending
  figures: synth_cells=38408 die_area_um2=90212 cell_area_um2=9927.3 power_mw=425.45

  flat timing, func
  setup at SS: WNS 38.2 ps, TNS 0.0 ps
  hold: 0.0 ps at FF, 7.9 ps at SS
    g_die_ingress[1].u_ingress.port_valid$_DFF_P_/D    326.9  326.9    0.0 (MET)   from rst_n
    u_up_ingress.port_data[237]$_DFF_P_/D              347.2  347.5    0.3 (MET)
    g_die_ingress[0].u_ingress.port_chunk[4]$_DFF_P_/SI 335.9 337.8    1.9 (MET)
  clock sinks at slow: all sinks 459.5 to 531.6 ps, skew 72.1 ps, latest 564.3 ps
  clock sinks at fast: all sinks 279.3 to 335.1 ps, skew 55.8 ps, latest 355.9 ps

What changed since the candidate run
------------------------------------

The candidate run held the node's port inputs by 0.9 ps at FF in sign-off,
and flat timing missed them by 4.7 ps of hold and ``up_out_data[39]`` by
2.0 ps of setup. Each timer picks its own reference register for the port
budgets near the mean clock arrival: the flow among the top's flops as it
reads them, sign-off among the top's flops as it reads them, and flat timing
among the flops of both levels. The ECO's input-port hold now aims 15 ps
higher at FF and 30 ps higher at SS than its 8 ps target, and its setup
repair sees the upstream outputs with 45 ps more outside delay
(``54c5f36``). It put in 575 delay cells, 415 of them before input port
registers, and its own report read 6.3 ps of hold and 36.3 ps of setup,
with no pin under 3 ps at FF or SS.

Sign-off now holds the node by 4.7 ps at FF, 10.0 ps at TT and 15.3 ps at
SS, all three on ``up_in_data[237]`` into ``u_up_ingress.port_data[237]``,
and meets setup by 37.9 ps. Flat timing passes both modes, but holds by
0.0 ps at FF (rounded; the path meets) from ``rst_n`` into
``g_die_ingress[1].u_ingress.port_valid``, by 0.3 ps on
``up_in_data[237]`` and by 1.9 ps on a scan input. These stay under 3 ps.
Flat timing picks its reference register among the flops of both levels, and
the ECO, which times the top with the slice views, can aim higher at the
ports only by fixed allowances. ``rst_n`` is left out of the ECO's input pass.
The fix is to time the ECO's port paths against flat timing's reference
register, and to bring ``rst_n`` into that pass.

The margins before the candidate run, the extraction fix and the slice's new
input budget are described in ``runs/release_1.1_candidate.rst``.

Spare cells
-----------

The ECO adds no spare and moves none, so the spares are those of the
candidate run: 59 groups in each slice and 137 in the top, 1.14% and 1.37%
of the cell area, every kind within 18.4 um of any logic cell in the slice
and 15.7 um in the top (``runs/release_1.1_candidate.rst``).

.. image:: rcn_slice_spares.png
   :alt: Routed slice with its spare groups marked in green

.. image:: rcn_node_spares.png
   :alt: Routed node with the top's spare groups marked in green

The pictures were drawn from the candidate run's build (``make
image-spares-slice image-spares-node``). The ECO of this release changes
only delay cells and wires, so the spares stand where they show.

Mutation draws
--------------

Both draws were read in full. The slice's caught all 30 of its general
mutants (mutants 2 and 22 of its draw judged equivalent) and all 20 control
mutants. The node's caught 27 of 30 (mutant 24 equivalent) and 18 of 20.
Mutant 22 (``rcn_node.sv:287``) is caught by bench ``+test=latency``. The
survivors 23, 29, 30, 94 and 102 are those that ``make mutant-proofs`` proves
out of reach at the node's ports, and the sign-off command does not read the
proofs. No new survivor appeared. ``make mutant-proofs`` is run by neither
``make signoff`` nor CI. It passed on ``4de779f``, whose RTL and proofs equal
this release's.

Own checks and flat timing
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, func and shift
     - no negative slack at SS and FF
     - setup +38.2 ps at SS, hold 0.0 ps at FF (met) and 7.9 ps at SS; PASS
   * - clock report, all sinks
     - insertion at most 600 ps, skew at most 100 ps
     - SS 564.3 ps and 72.1 ps, FF 355.9 ps and 55.8 ps; PASS
   * - slice floorplan check
     - 54% of its own area, pins, macros, chains
     - 55.6%, every item; PASS
   * - node floorplan check
     - 54% of the top's own area, 2:1 outline, channels at most 12 um
     - 37.9% (MISS, listed as ``top_utilization``), 2.00:1, 10.08 um,
       20 chains hold all 15,984 top flops, 137 spare flops off the chains
   * - SLVT share
     - at most 32% of cells
     - slice 16.0%, top 6.4%, whole node 13.4%; PASS
   * - hold-buffer area
     - under 10% of cell area
     - slice 2.18%, top 2.72%, whole node 2.36%; PASS
   * - scan shift
     - every chain shifts
     - 20 chains of the node, longest 1,681 flops, no spare flop with scan;
       PASS
   * - four-state reset check
     - no unknown control output after reset
     - PASS
   * - idle power
     - at most 15% of full load
     - slices 0.5%, top 5.2%, whole node 2.3%; PASS
   * - spare report
     - every kind within 20 um, 0.7% to 1.6% of cell area
     - slice 18.4 um, 1.14%; top 15.7 um, 1.37%; whole node 1.21%; PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (``d0c269a``)
     - candidate (``698ee07``)
     - release 1.1 (``54c5f36``)
   * - slice setup at SS, sign-off
     - +1.4 ps
     - +20.7 ps
     - +20.7 ps
   * - slice hold at FF, sign-off
     - +6.6 ps
     - +6.3 ps
     - +6.3 ps
   * - node setup at SS, sign-off
     - +21.9 ps
     - +38.2 ps
     - +37.9 ps
   * - node hold at FF, sign-off
     - +0.2 ps
     - +0.9 ps
     - +4.7 ps
   * - flat timing setup at SS
     - +29.6 ps
     - -2.0 ps
     - +38.2 ps
   * - flat timing hold at FF
     - +1.5 ps
     - -4.7 ps
     - 0.0 ps (met)
   * - insertion and skew at SS
     - 513.0 ps, 57.7 ps
     - 545.6 ps, 71.9 ps
     - 564.3 ps, 72.1 ps
   * - spare cells
     - none
     - 373 groups, 1.22% of cell area
     - the same
   * - node draw survivors without an answer
     - 4
     - 0
     - 0
   * - node die area
     - 90,212 um2
     - 90,212 um2
     - 90,212 um2

What was not run
----------------

- The build was continued from the clean run of ``698ee07`` at the node's
  ECO stage, not run once from an empty build folder.
- Flat timing holds by less than 3 ps at FF on three paths (0.0, 0.3 and
  1.9 ps), listed above with their cause.
- The drc deck ran on 190 of the node's 946 windows and 36 of the slice's
  140, as the sign-off command draws them.
- ``make mutant-proofs`` was not run on this commit (it passed on
  ``4de779f``, with the same RTL and proofs).
- The pictures were drawn from the candidate run's build, before this ECO.
