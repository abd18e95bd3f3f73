# moosburg-rcn: BF16 in-network reduction node

`rcn_node` sums BF16 chunks of one collective from four local compute dies,
sends the partial sum to its parent node and multicasts the parent's result
back to the member dies. It is built in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). The top holds the die and upstream ports, the slot
allocator, the crossbar, the egress merge and the multicast in a strip along
the south edge. One hardened partition, `rcn_slice`, with sixteen FP32 adder
lanes and eight register files, is placed four times above it. There are 39
SRAM macros in all.

![Routed node: four slices above the top's strip](runs/rcn_node_routed.png)

The design is **not signed off yet**. `rcn_slice` gives SIGNOFF PASS
(`runs/rcn_node_signoff.rst`). `rcn_node` is routed without router markers
and repaired by a scripted ECO stage. Its whole sign-off run gives SIGNOFF
FAIL: drc finds the new grid's slice centre straps on M7 wider than the
kit's 0.64 um, and static IR drop is 2.40% against the top's 2%. Every other
check passes, setup and hold included. Flat timing across both levels meets insertion and skew
and misses setup by 2.4 ps and hold by 1.4 ps on die ports. The strip is
at 35% of its own area, not 54%. Each open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

The RTL is frozen at `958bc29` (see `doc/plan.rst`, RTL freeze).

## Targets and results

Figures name the run record in `runs/` that produced them. Memory timing,
power and IR rest on typical-only register-file views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.0 ns at SS | slice: setup +6.1 ps, hold +6.4 ps; top: setup +7.6 ps at sign-off | `runs/rcn_node_signoff.rst` |
| clock, shift mode | 10 ns | both levels pass sign-off slack | `runs/rcn_node_signoff.rst` |
| die port budgets | 400 ps outside | held by the SDC (425 ps with the 25 ps neighbour window) | sign-off `sdc`, `clocks` |
| upstream port budgets | 550 ps outside | held by the SDC (575 ps) | sign-off `sdc`, `clocks` |
| slice port budgets | from flat timing | inputs 700 ps, outputs 575 ps outside | `runs/rcn_node_signoff.rst` |
| setup and hold across both levels | no negative slack | setup -2.4 ps, hold -1.4 ps at FF on die ports (missed) | `make flat-timing`, `runs/rcn_node_signoff.rst` |
| insertion delay | at most 600 ps | 528.9 ps at SS, flat | `runs/rcn_node_signoff.rst` |
| skew across both levels | at most 100 ps | 54.1 ps at SS, 31.2 ps at FF, flat | `runs/rcn_node_signoff.rst` |
| hold buffers | under 10% of cell area | slice 2.28%, top 4.60%, node 3.04% | `make hold-buffer-area` |
| idle power | at most 15% of full load | slices 0.5%, top 5.6%, node 2.4% | `make idle-power` |
| SLVT cells | at most 32% | slice 15.4%, top 7.3%, node 13.3% | `make slvt-share` |
| utilization at RTL freeze | 54% in slices and at top | slice 53.7%; top strip 35% (missed) | `doc/plan.rst`, `runs/rcn_node_route.rst` |
| channels between slices | at most 12 um | 10.08 um | `runs/rcn_node_route.rst` |
| static IR drop | 3% (2% top, 1% slice) | slice 0.435%; top 2.40% VDD, 2.33% VSS (missed) | `runs/rcn_node_signoff.rst` |
| scan | every chain shifts | 4 slice chains, 20 node chains | `make scan-shift` |
| reset | no unknown control output | passes on RTL and both netlists | `make reset-xcheck` |
| throughput | at least 990 reduced flits per 1,000 cycles | 1000 | bench `+test=workload` |
| latency | at most 15 cycles | 13 | bench `+test=latency` |
| cells | 28,000 a slice, 15,000 at top (plan) | slice 34,747, top 37,859 at synthesis | `runs/signoff.csv` |

## Using the repository

The test command is

    make ci

It runs the reference model's tests, the sign-off checks `lock`, `design`,
`bench`, `mutants` and `coverage` of both levels, the slice flow through
global placement with its floorplan check and equivalence proof, and the
early constraint runs of both levels. `.ci/run` installs pytest and calls it.

Other targets:

| target | what it builds |
|---|---|
| `make grt-slice`, `make final-slice gds-slice views-slice` | the slice through global route, then routed, filled, streamed, and its LEF and Liberty views |
| `make grt-node`, `make final-node eco-node gds-node` | the top through global route, then routed, repaired by the ECO stage and streamed |
| `make signoff-slice`, `make signoff-node` | a whole sign-off run of a level |
| `make bench-verilator`, `make bench-poppy` | every bench run in either simulator |
| `make own-checks`, `make flat-timing` | the project's own checks of the targets that sign-off does not measure |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make model-test` | the reference model's tests |

Everything is built under `build/`. The tools that run each step, with their
versions, are listed in [tools/README.rst](tools/README.rst).

## Required tools

- `signoff`, the sign-off command installed on the machine. Only its SIGNOFF
  PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD, OpenSTA, KLayout, Verilator, Yosys and the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3.11 with pytest, and rumur for
  `make model`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, power and derived budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and protocols of both levels.
- [doc/integration.rst](doc/integration.rst): what the chip integration needs to know.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them.
- [runs/](runs/): run records, the runs table `runs/runs.csv` and the layout pictures.
