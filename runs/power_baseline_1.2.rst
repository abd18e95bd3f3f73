Power baseline of release 1.2
=============================

Release 1.2 is commit ``8900e25`` (``runs/release_1.2.rst``). Its sign-off
runs of ``rcn_slice`` and ``rcn_node`` computed the power of each level at
TT on the final netlist with its extracted parasitics, with the activity of
the testbench's workload run (``+test=workload``, 1 ns clock). This record
splits that power by unit, by cell role and by threshold voltage, gives the
standard-cell power and leakage at SS (0.63 V, 100 C) with the same
activity, and derives the energy per reduced flit. The register files and
RAMs have typical-only models, so their power, and every figure that
includes it, is an estimate.

All figures below are in mW unless a column says otherwise. The TT figures
are sign-off's own instance tables (``power/instances.tsv`` of
``build/signoff/rcn_slice`` and ``build/signoff/rcn_node`` of the release
build). The SS figures come from ``flow/power_corner.tcl`` on the same
layouts.

Energy per reduced flit
-----------------------

The workload run counts 1,000 reduced flits per 1,000 cycles at the upstream
port. Chunk ``k`` is summed in slice ``k[1:0]``, and with four members each
slice takes one flit a cycle and completes a chunk every four cycles
(``doc/plan.rst``, Pipeline and latency). The node therefore sends 1.0
reduced flit a cycle, and each slice makes 0.25 of them. At 1 GHz the energy
per reduced flit is the power in mW divided by 1.0 or 0.25 flits per ns,
which gives pJ.

=============================================  ========  ============  =========
level                                          power mW  flits per ns  pJ a flit
=============================================  ========  ============  =========
node, sign-off ``power_mw``                      425.47          1.00      425.5
top alone (node less four slices of 82.27 mW)     96.38          1.00       96.4
top standard cells                                41.90          1.00       41.9
node standard cells (top and four slices)        107.56          1.00      107.6
one slice, sign-off ``power_mw``                  82.27          0.25      329.1
one slice, standard cells                         16.41          0.25       65.7
=============================================  ========  ============  =========

Sign-off's ``power_mw`` is the table's total plus 3 mW for each memory macro
from ``power.macro_mw`` in the limits (24 mW in a slice, 21 mW for the
top's seven), and at the top each slice counts with the 82.27 mW of its own
run. The slice's register files give 41.86 mW in the table and 65.86 mW
with that addition, 80% of the slice's power, so the macro rows and the
first, second and fifth lines above are estimates.

The activity is the average over the whole run of 3,281 ns, which carries
3,072 reduced flits (four collectives of 768 chunks), 0.936 a cycle. The run
includes configuration, the start and the drain, so the steady full-load
power lies somewhat above these averages. Sign-off's workload energy divided
by the flits of the whole run gives an upper figure of 1,395.96 nJ / 3,072 =
454.4 pJ for the node and 269.93 nJ / 768 = 351.5 pJ for a slice.

Slice by unit
-------------

The slice's 58.27 mW at TT split by unit. Memory wrappers include the eight
register files (41.86 mW at TT, the same at SS, because only their typical
view exists).

===================  ======  ========  =========  =======  ======  ========  ==========
unit                  cells  internal  switching  leakage   total  total SS  leakage SS
===================  ======  ========  =========  =======  ======  ========  ==========
bitmap                 2757     0.255      0.109    0.004   0.367     0.331       0.031
input                  2613     0.824      0.263    0.002   1.090     0.875       0.017
adder lanes           27339     5.445      5.107    0.069  10.621     9.514       0.459
accumulate pipeline    2098     0.909      0.376    0.003   1.287     1.041       0.019
memory wrappers        1442    40.839      0.367    1.031  42.237    42.164       1.033
output                 2236     0.241      0.205    0.002   0.449     0.373       0.013
clock distribution      299     0.819      1.333    0.001   2.153     1.721       0.011
spares                  531     0.066      0.000    0.000   0.066     0.053       0.000
scan ports                8     0.000      0.000    0.000   0.001     0.000       0.000
total                214373    49.400      7.759    1.112  58.271    56.072       1.586
===================  ======  ========  =========  =======  ======  ========  ==========

The total counts 175,050 fill and tap cells, which draw nothing. The adder
lanes hold no register of their own (``rcn_slice_lane``). Their result
feeds the sum register and, through the same-slot forwarding, the operand
register of the next flit, so the operand, addend and sum registers count
with the lanes, and with them the forwarding mux and the denormal flush
ahead of the operand register. With the sum register alone as the lanes'
endpoint, every adder cell would also reach the operand register and be
split with the pipeline. The lanes would then show 4.69 mW and the pipeline
7.16 mW at TT. 1,422 cells (0.41 mW) drive endpoints of more than one unit
and are split evenly among them.

Top by unit
-----------

The top's 75.38 mW at TT. The four slices stand in the macro row with no
power of their own in this table. Clock distribution holds the tree, the
root gates of the slices and top groups (``u_gate_*``) with their enable
registers, and the logic that feeds those registers.

===========================  ======  ========  =========  =======  ======  ========  ==========
unit                          cells  internal  switching  leakage   total  total SS  leakage SS
===========================  ======  ========  =========  =======  ======  ========  ==========
die ingress                   17808     5.999      5.121    0.014  11.133     8.990       0.109
die egress                     5724     2.473      2.591    0.003   5.068     4.072       0.027
upstream ingress and egress    5520     2.248      2.274    0.014   4.536     3.774       0.097
crossbar                       8844     3.586      6.495    0.008  10.089     8.161       0.062
allocator                      4935     0.700      0.236    0.009   0.946     0.822       0.065
configuration                  2546     0.113      0.290    0.007   0.410     0.371       0.046
egress merge                   6015     0.877      1.334    0.006   2.217     1.840       0.049
multicast                      3068     1.212      0.873    0.006   2.091     1.733       0.039
descriptor table                590     0.007      0.022    0.001   0.029     0.030       0.006
reset                            54     0.018      0.000    0.000   0.018     0.015       0.001
clock distribution             1252     2.069      3.196    0.007   5.272     4.264       0.062
spares                         1226     0.078      0.000    0.000   0.078     0.063       0.001
scan ports                       56     0.004      0.013    0.000   0.017     0.014       0.001
macros                           11    32.280      0.297    0.902  33.480    33.478       0.902
total                        651333    51.663     22.743    0.978  75.384    67.627       1.469
===========================  ======  ========  =========  =======  ======  ========  ==========

The total counts 593,684 fill and tap cells. 5,981 cells (2.46 mW) are split between units, most of them between the
upstream ingress and the multicast (0.67 mW each) and among the die ingress,
the configuration and the egress merge (about 0.29 mW each).

Cell roles
----------

Both levels at TT. Clock tree buffers are the buffers and inverters reached
from ``clk`` through buffers and clock gates. Hold cells are the ``HB``
delay cells and the buffers named ``hold*`` and ``eco_hold*``. The seven
spares that the metal-only change uses count as logic, the free spares and
every tie cell as tie and spare cells.

=====================  ===========  ========  =========  ======
role                   slice cells  slice mW  top cells  top mW
=====================  ===========  ========  =========  ======
clock tree buffers             299     2.153        785   5.070
clock gates                    137     0.139        236   1.337
flops                         4402     4.649      15984  14.642
hold cells                    1548     0.345       4365   1.310
repeaters and buffers         8394     2.641      20719  16.818
logic                        23492     6.422      13952   2.648
tie and spare cells           1043     0.066       1597   0.078
macros                           8    41.857         11  33.480
total                        39323    58.271      57649  75.384
=====================  ===========  ========  =========  ======

Threshold voltage
-----------------

Standard cells by threshold, with their leakage at both corners. The SLVT
cells give most of the leakage at either corner.

=========  ===========  ========  =======  ==========  =========  ======  =======  ==========
threshold  slice cells  slice mW  leakage  leakage SS  top cells  top mW  leakage  leakage SS
=========  ===========  ========  =======  ==========  =========  ======  =======  ==========
R                20929     6.506    0.002       0.032      47449  27.507    0.007       0.099
L                12189     5.653    0.011       0.112       6558  10.121    0.012       0.123
SL                6197     4.255    0.067       0.411       3631   4.276    0.056       0.344
=========  ===========  ========  =======  ==========  =========  ======  =======  ==========

Standard cells at SS
--------------------

The standard cells of each level, without macros, at TT from sign-off and at
SS with the same activity. The node is the top and four slices.

=====  ========  ========  ==========  ==========
level  total TT  total SS  leakage TT  leakage SS
=====  ========  ========  ==========  ==========
slice    16.414    14.216      0.0810      0.5545
top      41.904    34.148      0.0758      0.5663
node    107.560    91.012      0.3998      2.7843
=====  ========  ========  ==========  ==========

Leakage grows by 6.8 times in a slice and 7.5 times at the top from TT to
SS at 100 C. The dynamic power falls with the supply, so the total at SS is
lower.

How the tables are made
-----------------------

``scripts/power_breakdown.py`` reads an instance table and the level's final
netlist, with the LEF views for the pin directions. Registers and clock
gates go to a unit by their RTL names, macros to the memory wrappers in a
slice and to the macros at the top, and free spares to the spares. Every
other cell goes to the units of the registers, macro pins and output ports
that its fan-out reaches through combinational cells. At the top, a slice's
input pins count with the crossbar (``xin_*``), the egress merge
(``red_credit``), the reset, the clock or the scan ports. The script fails
on a line that it can't read, on an instance that the netlist lacks or that
the table lacks, on a register of no known unit and on a cell that drives
nothing. Its totals equal the table's sum, and its standard-cell total equals
sign-off's ``power_mw - macro_power_mw`` at both levels (16.414 mW and
41.904 mW).

``flow/power_corner.tcl`` reads the LEFs, the final DEF and SPEF, one
corner's Liberty and sign-off's activity file, and writes an instance table
in sign-off's columns. It loads the ports with BUFx4 drivers and 4 fF as the
sign-off configuration does. Run at TT, it gives sign-off's tables of both
levels instance by instance, with no difference at any instance. The
analysis drops the activity of a net driven by a macro output with a
clocked arc. At first this left the nets behind the slices' outputs
without activity and the top's standard cells 1.08 mW (2.6%) below
sign-off. ``power.mk`` therefore gives the run copies of the
macro views with those arcs read as combinational, and the script fails
where fewer than 99% of the connected pins carry the workload's activity.

Commands
--------

The runs were made before ``power.mk`` was included by the Makefile, from a
make file outside the repository that included both, run from the
repository root. The Makefile of that commit named the top's ECO database as
its final layout, so the release build's patched top was given explicitly,
and ``STAMPS`` kept the source stamps out of the release build::

  make -f <wrapper> power-report BUILD=<release 1.2 build> \
    POWER_NODE_LAYOUT=<release 1.2 build>/rcn_node/patch \
    STAMPS=<scratch>/stamps POWER_DIR=<scratch>/rel12

  make -f <wrapper> power-report ... POWER_CORNER=TT POWER_DIR=<scratch>/rel12_tt

The first run took 8 minutes on four threads, most of it in the top's
corner run. The second is the TT comparison above.

Not checked
-----------

- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The SS run keeps the TT activity and the TT extraction, because sign-off
  extracts one set of parasitics for every corner. The memories keep their
  typical view, and the slice's slow view carries no power, so the top's SS
  figures hold no slice power.
- FF was not run.
- The steady full-load power was not measured apart from the whole run.
