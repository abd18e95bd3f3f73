# moosburg-rcn: BF16 in-network reduction node

`rcn_node` sums BF16 chunks of one collective from four local compute dies,
sends the partial sum to its parent node and multicasts the parent's result
back to the member dies. It is built in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). The top holds the die and upstream ports, the slot
allocator, the crossbar, the egress merge and the multicast in a strip along
the south edge. One hardened partition, `rcn_slice`, with sixteen FP32 adder
lanes and eight register files, is placed four times above it. There are 39
SRAM macros in all. The node is 425.1 x 212.2 um (2.00:1), each slice
98.1 x 134.7 um.

![Routed node: four slices above the top's strip](runs/rcn_node_routed.png)

The design is **not signed off**. In release 1.0 `rcn_slice` gives SIGNOFF
PASS, and `rcn_node` gives SIGNOFF OPEN: all 28 of its checks pass, setup and
hold, DRC, LVS and IR drop included, and only its die-area goal is open,
because the strip of top logic stands at 35% of its own area rather than 54%.
Flat timing across both levels and every own check pass.

## Targets and results

Each figure names the run that produced it. Release 1.0 is commit
`d0c269a`, built from a clean checkout (`runs/release_1.0.rst`). Memory
timing, power and IR drop rest on typical-only register-file views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.0 ns at SS, hold at FF | slice: setup +1.4 ps, hold +6.6 ps; top: setup +21.9 ps, hold +0.2 ps | sign-off `slack` |
| clock, shift mode | 10 ns | both levels pass | sign-off `slack` |
| die port budgets | 400 ps outside | held by the SDC (425 ps with the 25 ps neighbour window) | sign-off `sdc`, `clocks` |
| upstream port budgets | 550 ps outside | held by the SDC (575 ps) | sign-off `sdc`, `clocks` |
| slice port budgets | from flat timing | inputs 700 ps, outputs 575 ps outside; the flat figures per port group are written as the slice's budget SDC | `make handoff` |
| setup and hold across both levels | no negative slack | setup +29.6 ps at SS, hold +1.5 ps at FF, both modes | `make flat-timing` |
| insertion delay | at most 600 ps | 513.0 ps at SS, 304.6 ps at FF | `make clock-report` |
| skew across both levels | at most 100 ps | 57.7 ps at SS, 37.2 ps at FF | `make clock-report` |
| hold buffers | under 10% of cell area | slice 2.26%, top 2.65%, node 2.39% | `make hold-buffer-area` |
| idle power | at most 15% of full load | slices 0.3%, top 5.1%, node 2.2% | `make idle-power` |
| SLVT cells | at most 32% | slice 9.2%, top 4.6%, node 8.0% | `make slvt-share` |
| utilization at RTL freeze | 54% in slices and at top | slice 55.2%; top 37.5% (missed) | `make check-floorplan`, `make check-floorplan-node` |
| outline | 2:1 | 425.1 x 212.2 um, 2.00:1 | `make check-floorplan-node` |
| die area (goal) | node 80,800 um2, slice 13,400 um2 | node 90,212 um2 (missed), slice 13,212 um2 | sign-off `goals` |
| channels between slices | at most 12 um | 10.08 um | `make check-floorplan-node` |
| static IR drop | 3% (2% top, 1% slice) | top 1.78% VDD, 1.98% VSS; slice 0.44%, 0.45% | sign-off `ir` |
| scan | every chain shifts | 20 node chains, longest 1,681 flops | `make scan-shift` |
| reset | no unknown control output | passes on RTL and both netlists | `make reset-xcheck` |
| throughput | at least 990 reduced flits per 1,000 cycles | 1000 | bench `+test=workload` |
| latency | at most 15 cycles | 13 | bench `+test=latency` |
| cells | 28,000 a slice, 15,000 at top (plan) | slice 34,747, top 38,408 at synthesis | `runs/signoff.csv` |

Every row comes from the release 1.0 run (`runs/release_1.0.rst`).

## Closed and open

Closed in release 1.0: DRC (the slice centre straps now keep M7's width
rule), static IR drop at the top (2.40% before, 1.98% now), flat timing
(-2.4 ps and -1.4 ps before), the 2:1 outline (1.67:1 before), the slice's
die-area goal, and the scan chain balance (longest chain 3,996 flops before).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- The strip stands at 35% of the top's own area, not 54%. Three data-flow
  arrangements at 54% and the die ports centred at 54%, 48%, 45% and 40% did
  not route. Passing the far flit picks through the inner slices took them
  off the strip's centre, but at 54% global route still left 98,363 tracks
  over capacity and both die-group cuts over their tracks, so that
  arrangement failed its gate and is not built (`runs/rcn_node_strip.rst`,
  `doc/plan.rst`, Strip, and its review in `doc/design_review.rst`, P1 to
  P24).
- The node's die area is 90,212 um2 against its 80,800 um2 goal, for the same
  reason.

Weaknesses: the node's hold slack at FF is 0.2 ps, and the slice's setup
slack at SS 1.4 ps, so a rebuild with other thread counts can miss them. The
slice's tight paths are its flit inputs into `u_input.input_flit`, whose
registers are clocked about 30 ps before the slice's mean arrival at SS, and
whose hold at FF takes delay cells. A trial build of `dac011c` with a
second setup and hold repair on the slice's global routes (margins 15 ps and
10 ps) did not widen that margin: the slice's own final report fell from
+4.0 ps to -9.4 ps on those inputs, so the repair is not in the flow.

The sign-off mutation draws of the clean release 1.0 runs, whose RTL and
bench are those of `1fcf5dc`, left mutants that no test caught, four in the
slice's draw and six in the node's (lines as of `1fcf5dc`):

- Answered by the vector rows added since. Each was applied by hand and
  fails bench `+test=vectors`, and every bench run passes without it. All four
  are from the slice's draw: `lost_mask[10]` (lane 8) and `lost_mask[18]`
  (lane 9) of the alignment, the pair-group zero test at
  `rcn_fp32_add.sv:193` (lane 7) and `exp_a[5]` in the zero test (lane 1).
- Out of reach of any test, in the node's draw: `a[10]` in the NaN test at
  `rcn_fp32_add.sv:34`, because the running sum is -0 or an adder result and
  the adder's only NaN is 7FC00000, and the padded-pair test at
  `rcn_fp32_add.sv:187`, because with a BF16 addend the near path's
  difference there is at least 2^16. A SAT proof of the adder in Yosys, run
  by `make mutant-proofs` (tests/formal), shows both.
- Answered since, in the node's draw. `xin_valid[2]` in `slice_work_next`
  (`rcn_node.sv:287`) delays a lone flit into an idle slice 2 by a cycle, and
  bench `+test=latency` now fails on it (the run checks the planned 10 cycles
  into every slice). The other three change nothing at the node's ports, and
  `make mutant-proofs` proves that by induction in Yosys: `busy` stuck at 1
  (`rcn_slice.sv:190`) only adds clock edges that change no register and open
  no gate; the bitmap slot write without `!rst_n`
  (`rcn_slice_bitmap.sv:91`) is equal at every check once OPEN has
  initialised the slot, which the proof assumes as the top's protocol rather
  than proving it; and `!sum_complete` stuck at 1 in `sum_write`
  (`rcn_slice_accumulate.sv:53`) never brings a completed sum into an
  operand. Each proof has a companion run that must find a counterexample.
  The sign-off command does not read these proofs, so its draw still lists
  them as survivors.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then flat timing, the clock report, the floorplan checks and the own checks |
| `make own-checks`, `make flat-timing`, `make clock-report` | the project's own checks of the targets that sign-off does not measure; the clock report gives insertion and skew by sink group |
| `make check-floorplan`, `make check-floorplan-node` | each level's floorplan against its utilization, keep-out, pin, macro, scan and layer targets |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make model-test` | the reference model's tests |

Everything is built under `build/`. The tools that run each step, with their
versions, are listed in [tools/README.rst](tools/README.rst).

## Hand-off views

`make handoff` writes every view that chip integration receives into
`build/handoff/`, from the final databases of both levels, and reads each one
back with the open tools:

| level | views |
|---|---|
| `rcn_node` | flat GDS with the slices and fill, LEF abstract with its M9 supply pins, Liberty at SS, TT and FF, final netlist with the slices as instances, SPEF (the kit has one set of extraction rules), SDC of each mode |
| `rcn_slice` | LEF, Liberty at SS, TT and FF, final netlist, SPEF, and its budgets from flat timing as an SDC of each mode |

It also times the node from its own Liberty against flat timing's port paths
(`runs/handoff_views.rst`). How to use the views is in
[doc/integration.rst](doc/integration.rst).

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
- [doc/integration.rst](doc/integration.rst): what the chip integration needs to know, with the pin map in [doc/pin_map.rst](doc/pin_map.rst).
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them.
- [runs/](runs/): run records, the runs table `runs/runs.csv` and the layout pictures.

## Releases

| release | commit | signed off | record |
|---|---|---|---|
| 1.0 | `d0c269a` | no: `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, which fails under `--release` | [runs/release_1.0.rst](runs/release_1.0.rst) |
