Own checks
==========

The results of release 1.0 are in ``release_1.0.rst``. The record below is
of an earlier build.

The own checks measure the targets that the sign-off command does not: the
SLVT share, the hold-buffer area, idle power, the scan shift through every
chain and the four-state reset check. You run all five with
``make own-checks``, or one at a time with ``make slvt-share``,
``make hold-buffer-area``, ``make idle-power``, ``make scan-shift`` and
``make reset-xcheck``. Each check reads the final netlists of both levels,
prints its figures as it goes, and exits non-zero on a miss or on a missing
input. Its files go to ``build/checks``, and no step uses more than four
threads. The simulator and its options come from ``tools/checks.mk``.

These runs were made on commit fda7236. The slice is the final database in
``build/rcn_slice`` built from commit a757f2c. The top has no final database
yet, because its detailed route stopped on extraction faults
(``[ERROR RCX-0577] 130 faults of the layout; no parasitics are kept.``), so
every figure of the top and of the whole node is missing and those checks
fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - ``rcn_slice``
     - top and whole node
     - verdict
   * - SLVT share
     - at most 32% of cells
     - 13.1% (5,011 of 38,330 cells)
     - not measured
     - FAIL
   * - hold-buffer area
     - under 10% of cell area
     - 2.18% (109.9 of 5,037.0 um2)
     - not measured
     - FAIL
   * - idle power
     - idle at most 15% of workload
     - 0.4% (0.070 of 17.63 mW a slice, 0.281 of 70.54 mW for four)
     - not measured
     - FAIL
   * - scan shift
     - every chain shifts
     - 4 chains of 1,101, 1,101, 1,101 and 1,099 flops
     - not run
     - FAIL
   * - reset check
     - no unknown control output after reset
     - RTL and the slice's netlist, from X and from a random start
     - the top's netlist not run
     - PASS

SLVT share
----------

The script counts the logic cells of each ``final.v`` by the threshold
suffix of their master. Taps and fillers are not in ``final.v``. The whole
node counts four slices and the top. The slice's count agrees with the
flow's own report (``cells: 38330 (RVT 21774, LVT 11545, SLVT 5011 =
13.1%)``).

Hold-buffer area
----------------

Hold repair names its cells ``hold`` and a number. The script takes those
cells from ``final.v``, holds that none of the names stood in the placed
netlist ``6_dpl.v`` before repair, and sums their LEF areas against the area
of every logic cell in ``final.v``. Other buffers added after placement are
listed and not counted, such as ``92 rebuffer*, 42 remap*`` and the clock
tree in the slice. The slice has 1,464 hold cells: 562 HB1xp67, 515
HB3xp67, 151 HB2xp67, 103 BUFx2, 81 BUFx4 and 52 HB4xp67.

Idle power
----------

The bench's workload and idle runs are simulated on the final netlists,
now the top's RTL with the four routed slices. A first run of each must end
in ``BENCH PASS`` and gives the window from its figures (workload 411 to
2,411 ns, idle 117 to 2,117 ns). A second run dumps the nets of each netlist
module over that window. The script turns the dump into toggles per cycle and
time at 1 for every net, and OpenROAD gives these to every pin of the net
and reports power at TT with the final SPEF and the level's SDC.
Standard-cell power is the sum of the sequential, combinational and clock
rows, so macros and pads are left out. Glitches are not counted, since the
simulation has no delays.

Two traps of the power analysis decided the method. ``read_vcd`` annotates
only the pins that the VCD names, and with the nets dumped it annotated 597
pins (the slice's ports) of 162,093. A dump of every cell pin would be
several times the 417 MB that the nets of four slices take over the workload
window. The script therefore sets the activity net by net, and every pin of
the slice is annotated. The analysis also gives every clock pin the full rate
of its clock, whatever activity it is given, so a slice whose root gate is
shut in the idle run still showed its clock tree running. The script now
deletes the clock after the SDC has set loads and drivers, and gives each
pin its simulated rate as a density.

.. list-table:: ``u_slice0`` before and after the clock was deleted
   :header-rows: 1

   * - analysis
     - idle (mW)
     - workload (mW)
     - ratio
   * - clock kept
     - 1.054
     - 17.632
     - 6.0%
   * - clock deleted
     - 0.070
     - 17.632
     - 0.4%

The workload figure is the same in both, because the slice's clock runs in
every cycle of the workload window. In the idle run no net of a slice
toggles, because the top's root gate stops the slice clock, so the slices'
idle power is their leakage.

Scan shift
----------

The script follows each chain from ``scan_in`` to ``scan_out`` in the
netlist through buffers, inverters and slice instances, counting flops and
inversions. At the top, chain ``4*s + i`` must pass chain ``i`` of
``u_slice<s>`` and then top flops, and chains 16 to 19 must hold top flops
alone. Each chain's length must equal the sum of its figures in the stitch
logs. The slice's log gives its chains (``scan chain 0: 1101 flops``), and
the top's logs give the top flops of each chain (``scan chain 0: 580 flops
after u_slice0 scan_out[0]``). The script then simulates the netlist with
``scan_en`` at 1, shifts a 64-bit pattern into every chain, and finds the
cycle at which each pattern comes out and its polarity. SDFH has only QN, so
a chain of an odd number of flops inverts. It prints each chain's length and
parts and the longest chain, and fails on a broken chain, on a length that
differs from the logs and on a pattern that comes out late, early, with the
wrong polarity or not at all.

All four slice chains came out after exactly their length, inverted.

The top's chains were tried on a clock tree netlist, which is not a
sign-off input, so the top stays unchecked. The previous layout's
``4_scan.odb`` was taken through global placement, detailed placement and
the clock tree twice, with the flow of ``ee9eb8a`` and with the stitch of
``fe89083``. Each ``7_cts.v`` was shifted with its taps taken out, with
the slice's final netlist of that layout and with the script of its own
commit. All 20 chains came out after exactly their length in both runs.
With ``fe89083`` each slice chain holds its 1,101 or 1,099 slice flops and
then 580 top flops, and chains 16 to 19 hold 1,676 each. The script of
``280d04a`` needs a top figure for every chain in the top's logs, so it
fails on a layout stitched before ``fe89083``.

.. list-table:: The node's chains before and after the top's flops were shared
   :header-rows: 1

   * - figure
     - ``ee9eb8a``
     - ``fe89083``
   * - longest chain (shift cycles of a full load)
     - 3,996 (chains 16 to 19)
     - 1,681 (chains 0 to 2 of each slice)
   * - shortest chain
     - 1,099
     - 1,676
   * - steps between clock leaves in the top's parts
     - 950
     - 1,403
   * - scan wire, Manhattan distance between cell centres along the chains
     - 72.2 mm
     - 65.4 mm
   * - hold cells after the tree, share of the top's cell area
     - 2.22% (2,518 in the last repair)
     - 2.59% (2,830 in the last repair)

The leaf steps grow because a band of 580 flops covers parts of several
leaves, and each leaf is now split among more chains. The hold cells grow
with them. The two runs also built different trees (1,184 and 688 clock
buffers) from the same placement, so neither the hold nor the setup figures
measure the stitch alone.

The floorplan check ``flow/check_floorplan.tcl`` still traces chains 16 to
19 alone and misses on the shared stitch (``MISS 4 chains hold 6704 of
15984 scan flops``). It passes that line on the stitch of ``ee9eb8a``.

Reset check
-----------

The testbench ``tests/reset_xcheck_tb.sv`` starts with every input unknown
for three cycles, applies the minimum reset of 8 cycles with the peers in
reset, and sends idle flits whose data stays unknown. It then configures and
opens one collective of four chunks for die 0 and reduces them, one chunk in
each slice. From edge A + 3 on, every credit output and the type field of
every egress header must be known in every cycle. The slices' ``xin_credit``,
``red_valid``, ``ack_valid`` and ``busy`` are checked from edge A + 8, the
minimum reset length, since the interface states no earlier point for them.
At the end, each ingress must have returned exactly its six initial credits
and one for every flit taken.

The check runs the RTL and the top's RTL with the slice's final netlist, each
from X and from a random two-state start of ``rcn_node``. All four runs
passed with no unknown control output in 78 cycles from edge A + 3. The run
with both final netlists starts once the top's netlist exists.

Failures on bad inputs
----------------------

Each check was run once on an input made wrong on purpose in
``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SLVT share
     - the slice's netlist with every RVT cell made SLVT
     - FAIL, slice 69.9%
   * - hold-buffer area
     - the slice's netlist with its 4,392 AO32x1 cells named as hold cells
     - FAIL, slice 12.35%
   * - scan shift
     - chain 1 of the slice skips one flop
     - FAIL, the trace finds two scan stops after 9 flops, and the pattern
       comes out after 1,100 cycles, true, against 1,101, inverted
   * - scan shift
     - the top's ``7_cts.v`` of ``fe89083`` with the SI pin of the 300th top
       flop of chain 5 left open, in ``build/scanwork/bad``
     - FAIL, the trace finds no scan stop after 1,400 flops of chain 5, and
       its pattern never comes out
   * - reset check
     - ``rcn_ingress.sv`` without the reset of its owed credit count
     - FAIL in all four runs: from X every port credit is unknown from
       A + 10, and from a random start ports 1 to 4 return 12 or 13 credits
       against 6
   * - idle power
     - a model of the RTL clock gate that never closes
     - FAIL, the workload and idle runs end in ``BENCH FAIL`` (104 and 116
       errors), so no power is taken

A second idle power run held the four slice root gates open in a copy of
``rcn_node.sv``. The slices then draw 1.054 mW each in the idle run, 6.0% of
their workload power, and the check passes, because the stage gates inside
each slice stop its registers' clocks. A figure above 15% on a bad input was
therefore not seen for this check.

Not run
-------

Every figure of the top and of the whole node waits for the top's final
database, and the checks fail until it is there. The steps for the top were
tried on its clock tree netlist ``7_cts.v`` with the taps taken out, which is
not a sign-off input. The bench's idle and workload runs passed on both
levels' netlists, the reset check passed on both netlists from X and from a
random start, and the power analysis of the top linked the slices as their
abstracts, annotated 208,766 of 208,771 pins and counted the slices as
macros. The reset check has not run
on both final netlists together, and idle power has not run on the top's
netlist. Macro power is left out of the idle power target by definition, and
the register files' power rests on their typical-only models.
