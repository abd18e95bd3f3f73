Release 1.1
===========

Release 1.1 is commit ``974ddb5``. It was built from a clean clone of main
into an empty build folder by one ``make -j 2 signoff``: both levels from
the RTL to GDS in the same checkout, the slice's views, the node's ECO stage
and GDS merge, the sign-off command on each level with ``--record``, then
flat timing, the clock report, both floorplan checks and the own checks. The
slice's ``--release`` run and ``make handoff`` followed in the same clone,
and the pictures below were drawn from the same build (``make
image-spares-slice image-spares-node image-routed-node``). No stage was
rebuilt by hand. The run started at 08:48 and ``make signoff`` ended at
11:00 (UTC, 2026-12-25). The commits after ``974ddb5`` change documents
and records only.

The clean run of ``698ee07`` (``runs/release_1.1_candidate.rst``) failed
flat timing, and the continued build of ``54c5f36``
(``runs/release_1.1_continued.rst``) passed it by 0.0 ps at FF without
being one run. Every stage before the node's ECO gave the same netlists
here as in those two runs.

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
    (MISS utilization 37.9%, listed as top_utilization)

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
  PASS  slack        setup/func/SS 0.037144 ns, up_in_hdr[21] to u_up_ingress.u_port_gate.u_icg/ENA
                     output_setup/func/SS 0.11476 ns, u_up_egress.up_out_data[20]$_DFF_P_/QN to up_out_data[20]
                     hold/func/SS 0.023297 ns, g_die_ingress[1].u_ingress.port_coll[7]$_DFF_P_/QN
                       to g_die_ingress[1].u_ingress.g_entry[3].stored_coll[7]$_DFF_P_/D
                     hold/func/TT 0.014533 ns, u_allocator.g_lookup[0].stored_slice[0]$_DFF_P_/QN
                       to u_allocator.g_lookup[0].stored_slice[1]$_DFF_P_/SI
                     hold/func/FF 0.006583 ns, g_die_egress[3].u_egress.out_chunk[0]$_DFFE_PP_/QN
                       to g_die_egress[2].u_egress.out_data[71]$_DFF_P_/SI
                     output_hold/func/FF 0.041637 ns, g_die_egress[0].u_egress.out_chunk[7]$_DFFE_PP_/QN to d0_out_hdr[7]
  PASS  clocks       port_skew/func/SS 0.035898 ns (at most 0.05); slew/func/TT 39.211 ps, spare_flop_136/CLK
  PASS  ir           drop/VDD 1.7807 %, drop/VSS 1.977 % (at most 2)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 190 of the die's 946 windows; --seed draws others
  PASS  mutants      all 27 of 30 caught (1 equivalent), control 18 of 20;
                     survivors 23, 29, 30, 94, 102
  OPEN  goals        die_area_um2 90212 (at most 80800), listed in signoff/pending
  figures: synth_cells=38408 die_area_um2=90212 cell_area_um2=9930.7 power_mw=425.47

  flat timing, func (shift gives the same hold)
  setup at SS: WNS 37.5 ps, TNS 0.0 ps
  hold: 6.6 ps at FF, 20.3 ps at SS
    g_die_egress[2].u_egress.out_data[71]$_DFF_P_/SI             324.4  330.9   6.6 (MET)
    g_die_ingress[0].u_ingress.g_entry[4].stored_coll[0]$_DFF_P_/D 330.1 337.0  6.9 (MET)
    u_config.response_value[54]$_DFF_P_/SI                       314.0  321.0   7.0 (MET)
  clock sinks at slow: all sinks 460.0 to 531.7 ps, skew 71.8 ps, latest 564.9 ps
  clock sinks at fast: all sinks 280.0 to 335.6 ps, skew 55.7 ps, latest 356.5 ps

Margins
-------

Every level's setup and hold margin is over 3 ps. The least is the node's
hold at FF, 6.6 ps at sign-off and in flat timing, on a shift path between
two die port registers, where the ECO aims every register pin at 7 ps.

The continued build of release 1.1 held the node's ports by 4.7 ps at FF in
sign-off and by 0.0 ps and 0.3 ps in flat timing. Two causes were found on
that build's database:

- The ECO's input pass left out ``rst_n`` and the scan inputs. The reset
  into ``g_die_ingress[1].u_ingress.port_valid`` held by 12.5 ps at FF in the
  ECO's own timing, against a reference register 10.5 ps later at FF than
  flat timing's (290.0 ps against 279.5 ps; sign-off's lay at 283.9 ps).
- The ECO's routing laid neighbouring port wires again. The clock port's
  wire gained 8 fF of coupling from ``up_in_data[218]``, which moved every
  clock arrival about 13 ps later at FF, and the wire of
  ``up_in_data[237]`` lost 9 fF, so its register, which held by 31.4 ps at
  FF before the ECO, held by 10.8 ps after it in the ECO's timing, 4.7 ps at
  sign-off and 0.3 ps in flat timing. The placement and the wire lengths of
  both nets were unchanged; only their neighbours' wires moved.

``974ddb5`` brings the reset and scan inputs into the input pass (scan_en
free while it runs), and runs the input, register and output hold finders a
second time on a fresh extraction after the routed repair. In this run the
first round put in 579 delay cells, the closing round 41 more (27 input
port registers, two register pins, twelve output ports), and the router
left no marker. An ad hoc flat query on this run's netlists and parasitics
(``read_spef -path`` as ``make flat-timing`` does, not part of the make
flow) gave the least hold at FF from each group of inputs: ``rst_n``
12.1 ps, upstream inputs 10.4 ps, die inputs 11.5 ps, scan inputs 15.1 ps.

Spare cells
-----------

``make spare-report`` on this run's layouts::

  spare report: rcn_slice: 38784 logic cells, 5054.8 um2
  spare report: rcn_slice: kind    count  farthest um   limit 20.0 um
                           nand2 59 17.3, nor2 59 17.0, inv 59 16.6, buf 59 16.5, aoi22 59 16.2,
                           oai22 59 16.8, flop 59 17.6, tielo 59 17.3, tiehi 59 18.4   all pass
  spare report: rcn_slice: spare area 57.6 um2, 1.14% of cell area (planned 0.7 to 1.6%)  pass
  spare report: rcn_node: 56405 logic cells, 9796.9 um2
                           nand2 137 15.4, nor2 137 15.1, inv 137 14.8, buf 137 14.8, aoi22 137 14.8,
                           oai22 137 14.9, flop 137 14.9, tielo 137 15.7, tiehi 137 14.7   all pass
  spare report: rcn_node: spare area 133.8 um2, 1.37% of cell area (planned 0.7 to 1.6%)  pass
  spare report: whole node: 373 of each kind, 1.21% of cell area
  spare report: PASS

.. image:: rcn_slice_spares.png
   :alt: Routed slice with its spare groups marked in green

.. image:: rcn_node_spares.png
   :alt: Routed node with the top's spare groups marked in green

Mutation draws
--------------

Both draws were read in full (``mutants.csv`` of each level, 52 and 51
rows). The slice's caught all 30 of its general mutants (2 and 22 judged
equivalent) and all 20 control mutants. The node's caught 27 of 30 (24
equivalent) and 18 of 20. Mutant 22 (``rcn_node.sv:287``) is caught by bench
``+test=latency``. The survivors 23, 29, 30, 94 and 102 are those that ``make
mutant-proofs`` proves out of reach at the node's ports; the sign-off command
does not read the proofs. No new survivor appeared. ``make mutant-proofs``
passed on a clone of ``974ddb5`` the same day (it is run by neither ``make
signoff`` nor CI).

Own checks and flat timing
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, func and shift
     - no negative slack at SS and FF
     - setup +37.5 ps at SS, hold +6.6 ps at FF and +20.3 ps at SS; PASS
   * - clock report, all sinks
     - insertion at most 600 ps, skew at most 100 ps
     - SS 564.9 ps and 71.8 ps, FF 356.5 ps and 55.7 ps; PASS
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
     - slice 2.18%, top 2.75%, whole node 2.37%; PASS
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
     - continued build (``54c5f36``)
     - release 1.1 (``974ddb5``)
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
     - +37.9 ps
     - +37.1 ps
   * - node hold at FF, sign-off
     - +0.2 ps
     - +4.7 ps
     - +6.6 ps
   * - node hold at SS, sign-off
     - not recorded
     - +15.3 ps
     - +23.3 ps
   * - flat timing setup at SS
     - +29.6 ps
     - +38.2 ps
     - +37.5 ps
   * - flat timing hold at FF
     - +1.5 ps
     - 0.0 ps (met)
     - +6.6 ps
   * - insertion and skew at SS
     - 513.0 ps, 57.7 ps
     - 564.3 ps, 72.1 ps
     - 564.9 ps, 71.8 ps
   * - spare cells
     - none
     - 373 groups, 1.21% of cell area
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

- The node's ``--release`` run, which its listed die-area goal fails.
- The drc deck ran on 190 of the node's 946 windows and 36 of the slice's
  140, as the sign-off command draws them.
- The port hold figures per input group come from an ad hoc query, not from
  a check of the flow; ``make flat-timing`` reports the worst endpoints only.
