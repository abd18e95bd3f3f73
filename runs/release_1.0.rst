Release 1.0
===========

Release 1.0 is commit ``d0c269a``. It was built from a clean clone of main
into an empty build folder: both levels from the RTL to GDS, the slice's views,
the ECO stage and the GDS merge of the node, the sign-off command on each
level with ``--record``, flat timing, the clock report, both floorplan checks,
the own checks and ``make handoff``. The clone was taken at ``abefa0e``. The
slice's sign-off run and ``--release`` run were made there. The node's first
sign-off run then failed equivalence and the gate-level bench
(``u_merge.buffer_tail[6]``, see below), so the clone was brought to
``d0c269a``, whose two commits change only the scan reorder of the clock tree
stage and the node stage dependencies. The node was rebuilt from its clock
tree stage on, and every node result below comes from that build. The slice's
sources are the same in both commits. Later commits change documents and
records only.

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rcn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF FAIL rcn_node (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults   (--release)

Under ``--release`` nothing may be open, so the node's open die-area goal
(90,212 um2 against 80,800 um2) fails there.

Each level's figures are in ``runs/signoff.csv``, written by these runs.

Sign-off report excerpts
------------------------

::

  rcn_node
  PASS  slack        36 of 36 items passed, 1249 s
        setup/func/SS 0.021892 ns, up_in_data[43] to u_up_ingress.port_data[43]$_DFF_P_/D
        hold/func/FF  0.000233 ns, g_die_ingress[2].u_ingress.port_data[174]$_DFF_P_/QN to
                      g_die_ingress[0].u_ingress.port_data[14]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed, 1854 s
        drop/VDD 1.781 % (at most 2), 12.5 mV at u_merge.g_bank[1].u_buffer.u_macro
        drop/VSS 1.9766 % (at most 2), 13.8 mV at u_merge.g_bank[2].u_buffer.u_macro
  PASS  drc          3 of 3 items passed, 4003 s
        note: the deck ran on 190 of the die's 946 windows; --seed draws others
  OPEN  goals        die_area_um2 90212 (at most 80800), listed in signoff/pending
  figures: synth_cells=38408 die_area_um2=90212 cell_area_um2=9852.1 power_mw=424.14
           setup_slack_ns=0.021892 hold_slack_ns=0.000233

  rcn_slice
  PASS  slack        setup/func/SS 0.001366 ns, xin_valid to busy$_SDFF_PP0_/D;
                     hold/func/FF 0.006568 ns
  PASS  ir           drop/VDD 0.44429 %, drop/VSS 0.45271 % (at most 1)
  PASS  goals        die_area_um2 13212 (at most 13400)

Own checks and flat timing
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, func and shift
     - no negative slack at SS and FF
     - setup +29.6 ps at SS, hold +1.5 ps at FF; PASS
   * - clock report, all sinks, func
     - insertion at most 600 ps, skew at most 100 ps
     - SS 513.0 ps and 57.7 ps, FF 304.6 ps and 37.2 ps, worst sink slew
       42.3 ps; PASS in both modes
   * - slice floorplan check
     - 54% of its own area, 2:1-ready outline, pins, macros, chains
     - 55.2%, every item; PASS
   * - node floorplan check
     - 54% of the top's own area, 2:1 outline, channels at most 12 um
     - 37.5% (MISS, listed as ``top_utilization``), 2.00:1 outline,
       channels 10.08 um, 20 chains hold all 15,984 top flops
   * - SLVT share
     - at most 32% of cells
     - slice 9.2%, top 4.6%, whole node 8.0%; PASS
   * - hold-buffer area
     - under 10% of cell area
     - slice 2.26%, top 2.65%, whole node 2.39%; PASS
   * - scan shift
     - every chain shifts
     - 20 chains of the node, longest 1,681 flops (3,996 before); PASS
   * - four-state reset check
     - no unknown control output after reset
     - PASS
   * - idle power
     - at most 15% of full load
     - slices 0.3%, top 5.1%, whole node 2.2%; PASS

Fixes and figures before and after
-----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - before (``15761f4``)
     - release 1.0
     - fix
   * - drc, rule M7.W.2
     - 9 markers at the 1.0 and 1.5 um slice centre straps
     - no marker
     - centre straps as groups of 0.544 um straps (``d41d9b8``)
   * - static IR drop at the top
     - 2.40% VDD, 2.33% VSS (limit 2%)
     - 1.78% VDD, 1.98% VSS; the slice 0.44% and 0.45% (limit 1%), so the sum is within 2.5% at every slice
     - M5 straps at 2.7 um, so every register file meets two pairs clear of
       its pin edge (``d41d9b8``)
   * - flat timing
     - setup -2.4 ps, hold -1.4 ps
     - setup +29.6 ps, hold +1.5 ps
     - the ECO aims the routed repair at 20 ps with the upstream inputs
       25 ps stricter, and holds input and output port registers by 8 ps
   * - longest scan chain
     - 3,996 flops
     - 1,681 flops
     - each slice chain runs on through 580 top flops (``fe89083``)
   * - outline
     - 390.5 x 234.1 um, 1.67:1, 91,416 um2
     - 425.1 x 212.2 um, 2.00:1, 90,212 um2
     - slice reshaped to 98.1 x 134.7 um for the strip height that routes
   * - slice die area
     - 13,448 um2 (goal 13,400)
     - 13,212 um2
     - core margins of two rows
   * - top utilization
     - 35%, 79.4 um strip
     - 35%, 73.2 um strip
     - three data-flow attempts at 54% and a height search
       (``runs/rcn_node_strip.rst``); still missed

The failure that the first node run found
-----------------------------------------

The first node sign-off run of the clone failed ``equiv`` (``1 of 15988
registers' next states differ from the synthesised netlist:
u_merge.buffer_tail[6]``) and ``gatesim`` (``up_out: coll 109 chunk 40
reduced a second time``). The flop's fan-in cone had gained
``u_up_ingress.g_entry[2].stored_data[51]`` at the clock tree stage. Repair
had put one buffer (``load_slew14716``) on ``buffer_tail[6]``'s functional
loads and on the scan_out port buffer of the chain that ended on it. The scan
reorder by clock leaf walked back from ``scan_out`` through that buffer and
moved its input onto the chain's new last flop. The walk now stops at a net
with other readers (``2d00111``), and the clock tree stage depends on the
scripts it sources (``d0c269a``). The own scan shift check had passed, since
the chain itself was intact.

What was not run
----------------

- The node's hold slack at FF is 0.2 ps, on a scan path between two die port
  registers, so a rebuild with other thread counts can miss it.
- The drc deck ran on 190 of the die's 946 windows, as the sign-off command
  draws them.
- The top's drop at each slice's own supply pins is not reported apart from
  the worst point: sign-off gives the worst drop of each rail (at the egress
  buffer), and the slice's 0.45% adds to at most that.
