Release 1.2
===========

Release 1.2 is commit ``8900e25``. It adds the register ERR_CLEAR (0x027),
which clears all seven error counters with one write (``interface.rst``,
Registers), as a metal-only change of release 1.1's routed top. It was built
from a clean clone of main into an empty build folder by one ``make -j 2
signoff``: release 1.1's slice and top from ``rtl/release_1.1`` with the rest
of ``rtl/``, the top's hold ECO, the patch stage, the synthesis of the new
RTL, both GDS merges, the sign-off command on each level with ``--record``,
then flat timing, the clock report, both floorplan checks, the change report
and the own checks. The slice's ``--release`` run, ``make handoff`` and the
pictures followed in the same clone. No stage was rebuilt by hand. The run
started at 13:28 and ``make signoff`` ended at 15:28 (UTC, 2026-12-25).
The commits after ``8900e25`` change documents, records and pictures only.

Verdicts
--------

::

  SIGNOFF PASS rcn_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rcn_node (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rcn_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
  make -k handoff: every view written, read back and compared (read back gds: PASS)
  flat timing func: PASS
  flat timing shift: PASS
  clock report: PASS
  own checks: PASS
  make -j 2 signoff: exit 2, from the node floorplan check alone
    (MISS utilization 37.9% and its settings line, listed as top_utilization)

The node was not run under ``--release``: nothing may be open there, so its
listed die-area goal (90,212 um2 against 80,800 um2) fails it, as in release
1.1. The node's floorplan check misses its utilization (37.9% against 54%)
and the settings line that carries the same 35%, which ``signoff/pending``
lists as ``top_utilization``, as in release 1.1.

Each level's figures are in ``runs/signoff.csv``, written by these runs.

The base
--------

``make check-base`` compared the rebuilt base with the digests of the
release 1.1 build (``runs/release_1.1.sha256``): the top's final DEF
(``05010d72...``) and the slice's DEF, LEF and three Liberty views are equal,
bit for bit. The top's synthesis from ``rtl/release_1.1`` in this run has
the same SHA-256 as release 1.1's (``58dd1da7...``, compared ad hoc), as a
trial synthesis with the files moved had shown before the run, so every
stage up to the hold ECO repeated release 1.1.
The check was seen to fail on a slice DEF with one byte added.

The change
----------

The new RTL's synthesis (``build/rcn_node/patch/1_synth.v``, 38,535 cells
against 38,408 for release 1.1's RTL) was compared with the base by reading
the RTL change and the base netlist. The registers whose next state changes
are the 112 bits of the seven counters and ``u_config.response_done``. The
base already carries every term that the change needs:

.. list-table::
   :header-rows: 1

   * - term
     - base net
     - driver
   * - access state
     - ``_18862_``
     - ``_39980_`` (AND3), from ``u_config.state``
   * - write flag
     - ``_18850_``
     - ``_39968_`` (INV), from ``u_config.request_write``
   * - address bits 11 to 3 equal to the counters'
     - ``_30883_``
     - ``_53322_`` (AND3), from ``u_config.request_address``
   * - not both of address bits 1 and 0
     - ``_33633_``
     - ``_56069_`` (OR2)
   * - address bit 2, inverted
     - ``_12560_``
     - ``u_config.request_address[2]`` (QN)
   * - reset, active high and active low
     - ``net976``, ``net977``, ``net7080``
     - buffers of ``u_reset.reset_n``
   * - each counter's clear
     - B pins of ``_56072_``, ``_56124_``, ``_56167_``, ``_56273_``,
       ``_56319_``, ``_56373_`` (AO32) and of ``_56224_`` (OA21)
     - the gates that join each counter's clear with the reset
   * - the answer's done bit
     - ``_37320_``
     - ``_59671_`` (OR3), into ``u_config.response_done``

The patch stage (``flow/rcn_node/patch.tcl``) checks each of these drivers
before it edits anything, and stops on a different base (seen once, with a
wrong cell named for ``_18862_``). It took the nearest free spare of each
kind by query:

.. list-table::
   :header-rows: 1

   * - spare
     - at (um)
     - drives
   * - ``spare_oai22_58``
     - 126.144, 38.340
     - ``eco_clear_or_reset``, the reset or a write to ERR_CLEAR, into the B
       pins of the six AO32 gates
   * - ``spare_inv_58``
     - 125.118, 38.340
     - ``eco_dup_keep``, its inverse, into the OA21's B pin
   * - ``spare_oai22_59``
     - 141.102, 38.070
     - ``eco_done_next``, into ``u_config.response_done/D``
   * - ``spare_inv_59``
     - 139.590, 38.340
     - ``eco_done_next_n``, the base's done bit inverted
   * - ``spare_nand2_59``
     - 138.726, 38.610
     - ``eco_clear_address_n``, low for address 0x027
   * - ``spare_nor2_58``
     - 124.794, 38.340
     - ``eco_clear_low``, address bits 2 to 0 all ones
   * - ``spare_nand2_58``
     - 124.470, 38.070
     - ``eco_clear_access_n``, low for a write in the access state

By kind: two NAND2, one NOR2, two INV and two OAI22. No spare flop was used.
The stage cleared dont_touch on these seven spares and on their tie nets
(``spare_tie_58``, ``spare_tie_59``), moved 14 load pins, and routed 18 nets
again after destroying their wires: the seven new ones and the eleven whose
pins changed. The router left no marker. The stage took 160 s, of which the
incremental global route took 2.5 s and the detailed route 6.5 s, the rest
being the reads, the extraction and the timing reports.

``make patch-report`` (the patched DEF against the base's)::

  patch report: 7 nets added: eco_clear_access_n eco_clear_address_n eco_clear_low eco_clear_or_reset
                eco_done_next eco_done_next_n eco_dup_keep
  patch report: 0 nets removed:
  patch report: 11 nets whose pins changed: _12560_ _18850_ _18862_ _30883_ _33633_ _37320_ net7080
                net976 net977 spare_tie_58 spare_tie_59
  patch report: 57 nets routed again with the same pins: _02507_ _02511_ ... clknet_leaf_1__17645_
                clknet_leaf_32_clk_root clknet_leaf_3__17632_ ...
  patch report: shapes added or removed by layer: M1 133, V1 133, M2 868, V2 426, M3 678, V3 231, M4 453,
                V4 177, M5 291, V5 76, M6 117, V6 38, M7 22
  patch report: special nets (supplies) unchanged
  patch report: longest changed net: net7080, 58.0 um of wire

The change costs the masks of M1 to M7 and V1 to V6, 13 in all. M8, M9, V7,
V8 and every base layer are unchanged. The longest net whose pins changed is
``net7080`` (the active-low reset, 37 pins, 58.0 um, routed whole), and the
longest new net is ``eco_clear_access_n`` (25.6 um, by an ad hoc reading of
the patched DEF with the report's own functions). Most of the changed shapes
belong to the 57 neighbours that the router routed again although their
pins did not change, three clock leaf nets among them. Three trials on the
same base, outside the make flow, did not keep them in place: dont_touch on
every other net routed the same 57 again, ``detailed_route -no_timing``
routed 64, and ``-no_timing -skip_antennas -first_nets`` with the touched
nets routed 117, each with shapes on M1 to M7.

Timing of the changed paths, from the stage's own extraction, the worst path
through each spare:

.. list-table::
   :header-rows: 1

   * - through
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - ``spare_nand2_58``
     - 158.0
     - 260.5
     - 580.2
     - 110.9
   * - ``spare_nor2_58``
     - 127.8
     - 248.3
     - 563.0
     - 117.5
   * - ``spare_nand2_59``
     - 84.6
     - 248.3
     - 541.0
     - 117.5
   * - ``spare_oai22_58``
     - 84.6
     - 293.5
     - 541.0
     - 141.0
   * - ``spare_inv_58``
     - 189.4
     - 366.1
     - 591.6
     - 168.6
   * - ``spare_inv_59``
     - 74.6
     - 197.4
     - 501.7
     - 83.4
   * - ``spare_oai22_59``
     - 74.6
     - 197.4
     - 501.7
     - 83.4

With scan_en free, which adds the shift mode's paths, the least hold is the
same (83.4 ps at FF). In shift mode the counters and the answer register
take their scan inputs, so the changed paths carry no shift data. No repair
was needed.

.. image:: rcn_node_patch.png
   :alt: Patched top with the used spares and their nets marked

.. image:: rcn_node_patch_zoom.png
   :alt: The patched area near groups 58 and 59 with the nets of the change

Sign-off report excerpts
------------------------

::

  rcn_node
  PASS  frozen       11 of 11 items passed: ports, base_layers, placement, pins, pin_order, outline,
                     clock_tree, layer/M8, layer/M9, layer/V7, layer/V8, 0 changes each
        figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 75
  PASS  equiv        15988 of 15988 registers' next states proved equal to the synthesised netlist
  PASS  rtl          15988 of 15988 registers' next states proved equal to the RTL
  PASS  gatesim      24 of 24 items passed (each run on the new synthesis and on the patched netlist)
  PASS  slack        setup/func/SS 0.037217 ns, up_in_hdr[21] to u_up_ingress.u_port_gate.u_icg/ENA
                     hold/func/SS 0.023291 ns, hold/func/TT 0.014552 ns
                     hold/func/FF 0.006583 ns, g_die_egress[3].u_egress.out_chunk[0]$_DFFE_PP_/QN
                       to g_die_egress[2].u_egress.out_data[71]$_DFF_P_/SI
  PASS  clocks       port_skew/func/SS 0.03591 ns (at most 0.05); slew/func/TT 39.211 ps
  PASS  ir           drop/VDD 1.7807 %, drop/VSS 1.977 % (at most 2)
  PASS  drc          3 of 3 items passed
  PASS  mutants      27 of 30 caught (1 equivalent), control 18 of 20; survivors 23, 29, 30, 94, 102
  OPEN  goals        die_area_um2 90212 (at most 80800), listed in signoff/pending
  figures: synth_cells=38535 die_area_um2=90212 power_mw=425.47

  rcn_slice
  PASS  slack        setup/func/SS 0.020715 ns, hold/func/FF 0.006289 ns
  PASS  mutants      30 of 30 caught (2 equivalent), control 20 of 20
  PASS  goals        die_area_um2 13212 (at most 13400)

  flat timing, func (shift gives the same hold)
  setup at SS: WNS 37.3 ps, TNS 0.0 ps
  hold: 6.6 ps at FF, 20.3 ps at SS
  clock sinks at slow: all sinks 460.0 to 531.7 ps, skew 71.8 ps, latest 564.9 ps
  clock sinks at fast: all sinks 280.0 to 335.6 ps, skew 55.7 ps, latest 356.5 ps

The frozen configuration keeps ports, base layers, placement, pins, pin
order, outline and clock tree, and the layers M8, M9, V7 and V8. Its
``except`` list is empty. The seven spares neither move nor change their
master, so no kept item changes for them, and a trial with them listed
under ``except`` failed: "7 frozen.except names that match no change". A
second trial that also kept ``netlist`` listed exactly eight more changed
cells besides the spares: the six AO32 gates, the OA21 and
``u_config.response_done``, whose inputs the patch moved.

Spare cells
-----------

``make spare-report`` on the patched top:

::

  spare report: rcn_slice: every kind 59, used 0, farthest logic cell 16.2 to 18.4 um   all pass
  spare report: rcn_slice: spare area 57.6 um2, 1.14% of cell area (planned 0.7 to 1.6%)  pass
  spare report: rcn_node: kind    count  used  farthest um   from the cell at  free um  limit 20.0 um
  spare report: rcn_node: nand2     137     2         15.4       (46.2, 16.6)     21.8  pass
  spare report: rcn_node: nor2      137     1         15.1       (46.2, 16.6)     15.1  pass
  spare report: rcn_node: inv       137     2         14.8      (190.3, 46.0)     21.4  pass
  spare report: rcn_node: oai22     137     2         14.9      (191.4, 46.0)     21.5  pass
  spare report: rcn_node: buf, aoi22, flop, tielo, tiehi 137 each, used 0, 14.7 to 15.7 um   pass
  spare report: rcn_node: spare area 133.8 um2, 1.37% of cell area (planned 0.7 to 1.6%)  pass
  spare-report: beyond reach of a free nand2: rcn_node: 35 logic cells over 20.0 um, farthest
    rebuffer6659 at (131.9, 38.7), 21.8 um; used nand2 spares: spare_nand2_58, spare_nand2_59
  spare-report: beyond reach of a free inv: rcn_node: 36 logic cells over 20.0 um, farthest
    rebuffer8101 at (132.4, 38.7), 21.4 um; used inv spares: spare_inv_58, spare_inv_59
  spare-report: beyond reach of a free oai22: rcn_node: 27 logic cells over 20.0 um, farthest
    _42446_ at (133.7, 39.0), 21.5 um; used oai22 spares: spare_oai22_58, spare_oai22_59
  spare report: whole node: used 2 nand2, 1 nor2, 2 inv, 2 oai22
  spare report: PASS, 3 kinds with logic cells beyond reach of a free spare
    (rcn_node nand2, rcn_node inv, rcn_node oai22)

Taking seven spares leaves some logic cells around groups 58 and 59, near
(132, 39) um, beyond 20 um of a free spare of the kinds used. The report
lists them and does not fail on them, since every cell still lies within
20 um of a spare of each kind, used ones included.

Mutation draws
--------------

Both draws were read in full (``mutants.csv``, 51 rows for the node and
52 for the slice). The node's caught 27 of 30 (one judged equivalent, number 24) and 18
of 20, and its survivors are 23, 29, 30, 94 and 102, the same places and
changes as in release 1.1. ``make mutant-proofs``, which answers them,
passed on a clone of ``8900e25`` (6.5 minutes, run apart from ``make
signoff`` and CI). The slice's
caught all 30 (two equivalent) and all 20. No mutant of either draw lies in
the new lines of ``rcn_config.sv``. The draw's two ``rcn_config`` mutants
(lines 134 and 256) are caught. Five mutants of the new logic, made by hand
in copies outside the repository (a read that clears, ERR_OPEN left out of
the clear, no bit 64 on the answer, a clear in any state, a clear one state
late), each fail the errors run, by 2 to 6 errors.

Own checks and flat timing
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, func and shift
     - no negative slack at SS and FF
     - setup +37.3 ps at SS, hold +6.6 ps at FF and +20.3 ps at SS; PASS
   * - clock report, all sinks
     - insertion at most 600 ps, skew at most 100 ps
     - SS 564.9 ps and 71.8 ps, FF 356.5 ps and 55.7 ps; PASS
   * - slice floorplan check
     - 54% of its own area, pins, macros, chains
     - every item; PASS
   * - node floorplan check
     - 54% of the top's own area, 2:1 outline, channels at most 12 um
     - 37.9% (MISS, listed as ``top_utilization``), 10.08 um channels,
       20 chains hold all 15,984 top flops, 137 spare flops off the chains
   * - base layout
     - release 1.1's digests
     - top DEF, slice DEF, LEF and Liberty equal; PASS
   * - SLVT share
     - at most 32% of cells
     - slice 16.0%, top 6.4%, whole node 13.4%; PASS
   * - hold-buffer area
     - under 10% of cell area
     - slice 2.18%, top 2.75%, whole node 2.37%; PASS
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
     - slice 18.4 um, 1.14%; top 15.7 um, 1.37%, and up to 21.8 um from a
       free spare near groups 58 and 59 (listed); PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (``974ddb5``)
     - release 1.2 (``8900e25``)
   * - registers
     - ERR_UNOPEN to ERR_TYPE
     - and ERR_CLEAR (0x027)
   * - top layout
     - routed and repaired by the hold ECO
     - the same cells in the same places, seven spares joined, 75 nets
       routed again
   * - node setup at SS, sign-off
     - +37.1 ps
     - +37.2 ps
   * - node hold at FF, SS and TT, sign-off
     - +6.6, +23.3, +14.5 ps
     - +6.6, +23.3, +14.6 ps
   * - slice setup and hold, sign-off
     - +20.7 ps, +6.3 ps
     - +20.7 ps, +6.3 ps (the same slice)
   * - flat timing setup at SS, hold at FF
     - +37.5 ps, +6.6 ps
     - +37.3 ps, +6.6 ps
   * - insertion and skew at SS
     - 564.9 ps, 71.8 ps
     - 564.9 ps, 71.8 ps
   * - IR drop, node
     - 1.78% VDD, 1.98% VSS
     - 1.78% VDD, 1.98% VSS
   * - node power at TT (workload)
     - 425.47 mW
     - 425.47 mW
   * - free top spares
     - 137 of each kind
     - 135 NAND2, 136 NOR2, 135 INV, 135 OAI22, 137 of the other kinds
   * - frozen check
     - not applicable
     - PASS, 75 nets routed again, no cell changed

What was not checked
--------------------

- The changed masks were not held to fewer layers. Holding the neighbours'
  wires as special wires while the changed nets are routed, and splicing
  the result into the patched DEF, was not tried.
- The slice's GDS differs from release 1.1's in bytes, since the merge
  writes the time into it. ``strmcmp`` (KLayout) found no difference in its
  layout, by an ad hoc run outside the make flow.
