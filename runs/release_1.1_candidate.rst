Release 1.1 candidate run
=========================

This run of commit ``698ee07`` was meant as release 1.1, and is not
released, because flat timing fails. It was built from a clean clone of main
into an empty build folder by one ``make -j 2 signoff``: both levels from
the RTL to GDS in the same checkout, the slice's views, the node's ECO stage
and GDS merge, the sign-off command on each level with ``--record``, then
flat timing, the clock report, both floorplan checks and the own checks. The
slice's ``--release`` run and ``make handoff`` were started in the same clone
after it and are not part of this record. No stage was rebuilt by hand. The pictures below were drawn from that build
(``make image-spares-slice image-spares-node image-routed-node``). A first clean
run of ``90d1d0a`` failed the node's hold at SS (see Margins), and was
stopped. The commit of this record changes documents and records only.

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  flat timing func: FAIL (setup WNS -2.0 ps, hold -4.7 ps at FF)
  flat timing shift: FAIL (hold -4.7 ps at FF)
  make -k flat-timing clock-report check-floorplan check-floorplan-node own-checks: exit 2
    (flat timing, and the node floorplan check on its listed utilization)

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
  PASS  mutants      all 30 of 30 caught (2 others proved equivalent), control 20 of 20
  PASS  goals        die_area_um2 13212 (at most 13400)
  figures: synth_cells=34750 die_area_um2=13212 cell_area_um2=5112.5 power_mw=82.271

  rcn_node
  PASS  slack        setup/func/SS 0.038225 ns, up_in_hdr[21] to u_up_ingress.port_class[1]$_DFFE_PP_/D
                     output_setup/func/SS 0.0515 ns, u_up_egress.up_out_data[39]$_DFF_P_/QN to up_out_data[39]
                     hold/func/SS 0.013772 ns, d1_in_data[54] to g_die_ingress[1].u_ingress.port_data[54]$_DFF_P_/D
                     hold/func/TT 0.006583 ns, up_in_data[203] to u_up_ingress.port_data[203]$_DFF_P_/D
                     hold/func/FF 0.000875 ns, up_in_data[203] to u_up_ingress.port_data[203]$_DFF_P_/D
  PASS  clocks       slew/func/TT 38.74 ps (at most 60), spare_flop_136/CLK
  PASS  ir           drop/VDD 1.7807 %, drop/VSS 1.977 % (at most 2)
  PASS  drc          3 of 3 items passed, 3737 s
        note: the deck ran on 190 of the die's 946 windows; --seed draws others
  PASS  mutants      all 27 of 30 caught (1 equivalent), control 18 of 20;
                     survivors 23, 29, 30, 94, 102
  OPEN  goals        die_area_um2 90212 (at most 80800), listed in signoff/pending
  figures: synth_cells=38408 die_area_um2=90212 cell_area_um2=9895.2 power_mw=425.31

  flat timing, func
  setup at SS: WNS -2.0 ps, TNS -2.0 ps     up_out_data[39] (output)
  hold: -4.7 ps at FF, 2.4 ps at SS         u_up_ingress.port_data[203]$_DFF_P_/D
        -3.6 ps u_up_ingress.port_data[123], -3.6 ps g_die_ingress[1].u_ingress.port_data[113],
        -3.4 ps u_up_ingress.port_data[71], -3.3 ps u_up_ingress.port_data[38]
  clock sinks at slow: top flops 442.1 to 514.0 ps, skew 71.9 ps, latest 545.6 ps

Margins
-------

The slice met setup by 1.4 ps in release 1.0, on ``xin_valid`` into
``busy``. Its input registers were not clocked early: the 298
``u_input.input_flit`` registers sat 3.6 ps before the slice's mean arrival.
A slice timed alone launches an input at its reference register's late clock
arrival and captures at the early one, with no common-path credit, so it
reads about 19 ps less slack than flat timing, and its 700 ps input budget
lay 13.8 ps above the latest input that flat timing of release 1.0 measured
(686.2 ps after the slice's mean). The inputs now take 690 ps outside
(``7b19833``, ``doc/plan.rst``, Timing budgets).

The node held by 0.2 ps at FF. Two things made that margin. The routed
repair and the ECO aimed hold at 0 ps, and the flow's own extraction, with
the technology LEF's cut layers at no resistance, read a gated clock net of
the top about 14 ps faster than sign-off. On the first build with the new
ECO, the ECO saw +11.6 ps on ``g_die_ingress[0].u_ingress.g_entry[3].stored_class[0]``
and sign-off -2.5 ps. The routed stages now extract their DEF in OpenROAD with
the vias' resistance, which gave -2.56 ps on that path (``49a4883``), and the
ECO gives every register pin under 7 ps at FF, in both modes, delay cells
where its setup allows, and lists any pin left under 3 ps (``7b19833``).

The first clean run, of ``90d1d0a``, then failed the node's hold at SS and
TT: nine upstream inputs missed by up to 10.5 ps at SS, where the ECO had
read 17 ps to spare. The port budgets count from a reference register that
each timer picks near the mean clock arrival. Sign-off picked
``g_die_egress[0].u_egress.out_data[209]``, clocked 27 ps earlier at SS than
the flow's pick, ``u_multicast.lookup_data[12]``. The ECO now holds input
ports at SS too, aiming 30 ps higher there (``698ee07``). In this run the ECO
put in 140 delay cells and read 6.6 ps of hold and 37.7 ps of setup, with no
pin under 3 ps at FF or SS.

Sign-off then read the node's hold at FF as 0.9 ps, on ``up_in_data[203]``
into ``u_up_ingress.port_data[203]``. Its five worst FF hold paths, from 0.9
to 2.2 ps, all run from input ports (upstream and die ports) into their port
registers, and all of them count from sign-off's reference register
``g_die_ingress[2].u_ingress.g_entry[3].stored_data[247]``. The same shift
that cost 27 ps at SS costs about 6 ps at FF, and the ECO's 8 ps target at FF
had no allowance for it. These port paths are the exception to the 3 ps margin at
FF, and the README of ``b119b03`` listed them. Flat timing, which picks its reference among
the flops of both levels, fails them by up to 4.7 ps. Sign-off's report gives only its five worst
paths, so the number of port registers under 3 ps was not counted. The fix is
to time the ECO's port hold against sign-off's choice of reference register.
Sign-off reads hold at 6.6 ps at TT and 13.8 ps at SS, and the same figures
in shift mode.

Spare cells
-----------

Both levels carry spares (``70089ae``, ``doc/plan.rst``, Spare cells). The
top's spare flops are placed with their clock pins open and join the leaf net
of their nearest flop after the tree. Two trials came first: with all of them
on ``clk`` before the tree, the flat skew of the top's flops was 118.7 ps
against 100 ps, and with each on its nearest flop's net before the tree, the
node's detailed route kept about 1,000 markers for 44 minutes and was
stopped. The cause of that second failure was not found.

The spare report of this run (``make spare-report``, the latest figures at
each level)::

  spare report: rcn_slice: 38784 logic cells, 5054.8 um2
  spare report: rcn_slice: flop       59         17.6      (59.8, 118.7)  pass
  spare report: rcn_slice: tiehi      59         18.4      (59.8, 118.4)  pass
  spare report: rcn_slice: spare area 57.6 um2, 1.14% of cell area (planned 0.7 to 1.6%)  pass
  spare report: rcn_node: 55925 logic cells, 9761.3 um2
  spare report: rcn_node: tielo     137         15.7       (46.2, 16.6)  pass
  spare report: rcn_node: spare area 133.8 um2, 1.37% of cell area (planned 0.7 to 1.6%)  pass
  spare report: whole node: 373 nand2, 373 nor2, 373 inv, 373 buf, 373 aoi22, 373 oai22, 373 flop,
                373 tielo, 373 tiehi, 1.22% of cell area
  spare report: PASS

Every kind reaches every logic cell within 20 um at both levels. The scan
shift check counted 59 spare flops in the slice and 137 in the top, none of
them with scan, and both floorplan checks counted them off the chains. The
slice stands at 55.6% in its floorplan check (0.45 points of it spares), and
both outlines are unchanged. Structure, constrained, equivalence, the RTL
check and the gate-level bench passed at both levels with the spares in.
The spare report was seen to fail on the release 1.0 layouts, which have no
spares (every kind 0, 0.00% of cell area, ``spare report: FAIL``).

The top's spare flops joined the leaf nets of their nearest flops, and the
clock report measures them with the top's flops (417.1 to 545.4 ps at SS).
The top's tree spread over its own flops grew from 57.7 ps in release 1.0
to 71.9 ps at SS in this run, within the 100 ps limit. Whether the spares
caused that was not isolated.

.. image:: rcn_slice_spares.png
   :alt: Routed slice with its spare groups marked in green

.. image:: rcn_node_spares.png
   :alt: Routed node with the top's spare groups marked in green

Mutation draws
--------------

Both draws of this run were read in full. The slice's caught all 30 of its
general mutants (2 more judged equivalent) and all 20 control mutants. The
node's caught 27 of 30 (mutant 24 equivalent) and 18 of 20. Its survivors are
23, 29, 30, 94 and 102, the ones that ``make mutant-proofs`` proves out of
reach at the ports, since the sign-off command does not read the proofs.
Mutant 22 is caught by bench ``+test=latency``. No new survivor appeared.
``make mutant-proofs`` is not run by ``make signoff`` or CI; it passed on
``4de779f`` (adder proofs 4 s, control proofs about 11 minutes).

Own checks and flat timing
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, func and shift
     - no negative slack at SS and FF
     - setup -2.0 ps at SS, hold -4.7 ps at FF; FAIL
   * - clock report, all sinks
     - insertion at most 600 ps, skew at most 100 ps
     - SS 545.6 ps and 71.9 ps, FF 342.4 ps and 57.1 ps; PASS
   * - slice floorplan check
     - 54% of its own area, pins, macros, chains
     - 55.6%, every item; PASS
   * - node floorplan check
     - 54% of the top's own area, 2:1 outline, channels at most 12 um
     - 37.9% (MISS, listed as ``top_utilization``), 2.00:1, 10.08 um,
       20 chains hold all 15,984 top flops
   * - SLVT share
     - at most 32% of cells
     - slice 16.0%, top 6.5%, whole node 13.5%; PASS
   * - hold-buffer area
     - under 10% of cell area
     - slice 2.18%, top 2.40%, whole node 2.25%; PASS
   * - scan shift
     - every chain shifts
     - 20 chains of the node, longest 1,681 flops; PASS
   * - four-state reset check
     - no unknown control output after reset
     - PASS
   * - idle power
     - at most 15% of full load
     - slices 0.5%, top 5.2%, whole node 2.3%; PASS
   * - spare report
     - every kind within 20 um, 0.7% to 1.6% of cell area
     - slice 18.4 um, 1.14%; top 15.7 um, 1.37%; PASS

The SLVT share of the slice rose from 9.2% to 16.0%. Its cause was not
looked into.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (``d0c269a``)
     - this run (``698ee07``)
   * - slice setup at SS, sign-off
     - +1.4 ps
     - +20.7 ps
   * - slice hold at FF, sign-off
     - +6.6 ps
     - +6.3 ps
   * - node setup at SS, sign-off
     - +21.9 ps
     - +38.2 ps
   * - node hold at FF, sign-off
     - +0.2 ps
     - +0.9 ps (port inputs, listed)
   * - flat timing setup at SS
     - +29.6 ps
     - -2.0 ps
   * - flat timing hold at FF
     - +1.5 ps
     - -4.7 ps
   * - insertion and skew at SS
     - 513.0 ps, 57.7 ps
     - 545.6 ps, 71.9 ps
   * - spare cells
     - none
     - 373 groups, 1.22% of the node's cell area
   * - node draw survivors without an answer
     - 4
     - 0
   * - node die area
     - 90,212 um2
     - 90,212 um2

What was not run
----------------

- Flat timing fails in both modes, so this run is not a release. The
  README of ``b119b03`` listed the cause and the fix.
- The node's hold at FF in its own sign-off is 0.9 ps on port inputs, under
  the 3 ps margin. Sign-off's report gives only its five worst paths, so the
  number of port registers under 3 ps was not counted.
- ``make handoff`` and the slice's ``--release`` run were started after this
  record's run, and are not recorded here.
- The drc deck ran on 190 of the node's 946 windows and 36 of the slice's
  140, as the sign-off command draws them.
- ``make mutant-proofs`` was not run on this commit.
