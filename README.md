# moosburg-rcn: BF16 in-network reduction node

`rcn_node` sums BF16 chunks of one collective from four local compute dies,
sends the partial sum to its parent node and multicasts the parent's result
back to the member dies. It is built in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). The top holds the die and upstream ports, the slot
allocator, the crossbar, the egress merge and the multicast in a strip along
the south edge. One hardened partition, `rcn_slice`, with sixteen FP32 adder
lanes and eight register files, is placed four times above it. There are 39
SRAM macros in all.

![Placed node: four slices above the top's strip](runs/rcn_node_placed.png)

The design is **not signed off yet**. `rcn_slice` gives SIGNOFF PASS (whole
run at `a757f2c`, `runs/rcn_slice_route.rst`). The top level is placed and
globally routed, but its detailed route still leaves router markers, so it
has no whole sign-off run, and flat timing across both levels is open. Each
open item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures name the run record in `runs/` that produced them. Memory timing,
power and IR rest on typical-only register-file views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.0 ns at SS | slice: setup +17.6 ps, hold +7.5 ps (sign-off, extracted) | `runs/rcn_slice_route.rst` |
| clock, shift mode | 10 ns | slice: passes sign-off slack in both modes | `runs/rcn_slice_route.rst` |
| die port budgets | 400 ps outside | held by the SDC (425 ps with the 25 ps neighbour window); sign-off `sdc` passes at both levels | CI early runs |
| upstream port budgets | 550 ps outside | held by the SDC (575 ps); sign-off `sdc` passes | CI early runs |
| insertion delay | at most 600 ps | slice alone 177 ps at SS; flat: open | `runs/rcn_slice_route.rst` |
| skew across both levels | at most 100 ps | slice alone 16.9 ps; flat: open | `runs/rcn_slice_route.rst` |
| hold buffers | under 10% of cell area | slice 2.18% of its final cell area (`make hold-buffer-area`); top open | `runs/rcn_slice_route.rst` |
| idle power | at most 15% of full load | slices 0.4% (0.281 of 70.54 mW for four, `make idle-power`); top open | `runs/own_checks.rst` |
| SLVT cells | at most 32% | slice 13.1% of its final cells (`make slvt-share`); top 3.7% after placement repair | `runs/rcn_slice_route.rst`, `runs/rcn_node_place.rst` |
| utilization at RTL freeze | 54% in slices and at top | slice 53.7% at floorplan; top strip 44% (missed, see pending) | `runs/rcn_slice_place.rst`, `runs/rcn_node_place.rst` |
| channels between slices | at most 12 um | 10.08 um | `runs/rcn_node_place.rst` |
| static IR drop | 3% (2% top, 1% slice) | slice 0.435%; top open | `runs/rcn_slice_route.rst` |
| throughput | at least 990 reduced flits per 1,000 cycles | 1000 | bench `+test=workload` |
| latency | at most 15 cycles | 13 | bench `+test=latency` |
| cells | 28,000 a slice, 15,000 at top (plan) | slice 34,631, top 36,665 at synthesis | `runs/rcn_slice_place.rst`, `runs/rcn_node_place.rst` |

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
| `make grt-node`, `make final-node gds-node` | the top through global route, then routed and streamed |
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
