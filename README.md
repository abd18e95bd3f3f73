# moosburg-rcn: BF16 in-network reduction node

`rcn_node` sums BF16 chunks of one collective from four local compute dies,
sends the partial sum to its parent node and multicasts the parent's result
back to the member dies. It is built in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C). The top holds the die and upstream ports, the slot
allocator, the crossbar, the egress merge and the multicast in a strip along
the south edge. One hardened partition, `rcn_slice`, with sixteen FP32 adder
lanes and eight register files, is placed four times above it. There are 39
SRAM macros in all. In release 1.3 the node is 425.1 x 212.5 um (2.00:1), each slice
98.1 x 134.7 um, and in release candidate 1.4 424.7 x 212.2 um (2.00:1).

![Routed node: four slices above the top's strip](runs/rcn_node_routed.png)

The design is **not signed off**, and release 1.3 is the current hand-off.
Main builds release candidate 1.4, which respins the top. Its strip's
supply straps now line up with the slices' at their south edge, where every
failed route of the top had stopped, so the top routes clean whether it is
synthesized with the workload priced or not and with or without the ingress
queue change. The clock trunk keeps data wires off its tracks, the ingress
queue holds its entries' data inputs still, and the strip is sized to keep
the outline at 2:1. In release candidate 1.4 `rcn_slice`, release 1.3's slice
bit for bit, gives SIGNOFF PASS, and `rcn_node` gives SIGNOFF OPEN on its
die-area goal alone, but flat timing and the clock report read 103.2 ps of
skew at SS against 100 ps, so it is not released. Main has since taken
the 8-lane slice's pipeline fix and the egress buffer's depth assertion,
which change neither netlist, and its build (`6ca6ac6`) gives the
candidate's verdicts and figures. Standard-cell power at full
load is 2.0% below release 1.2 in the slice and 1.7% above it at the top,
against the 10% fall asked for, and both misses are listed.

## Targets and results

Each figure names the run that produced it. Release 1.3 is commit
`4714de1`, built by one `make signoff` from a clean clone into an empty
build folder (`runs/release_1.3.rst`), and every row below comes from that
run. Memory timing, power and IR drop rest on
typical-only register-file views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.0 ns at SS, hold at FF | slice: setup +20.9 ps, hold +7.7 ps; top: setup +25.2 ps, hold +6.8 ps | sign-off `slack` |
| clock, shift mode | 10 ns | both levels pass | sign-off `slack` |
| die port budgets | 400 ps outside | held by the SDC (425 ps with the 25 ps neighbour window) | sign-off `sdc`, `clocks` |
| upstream port budgets | 550 ps outside | held by the SDC (575 ps) | sign-off `sdc`, `clocks` |
| slice port budgets | from flat timing | inputs 690 ps, outputs 575 ps outside | `make flat-timing` |
| setup and hold across both levels | no negative slack; release 1.3: at least +15 ps setup and +3 ps hold | setup +19.8 ps at SS, hold +6.9 ps at FF, both modes | `make flat-timing` |
| insertion delay | at most 600 ps, and no more than release 1.2's 564.9 ps | 522.2 ps at SS, 314.4 ps at FF | `make clock-report` |
| skew across both levels | at most 100 ps | 61.8 ps at SS, 40.0 ps at FF | `make clock-report` |
| standard-cell power at full load | 10% below release 1.2 (slice 14.77 mW, top 37.71 mW) | slice 16.09 mW (-2.0%, missed); top 42.64 mW (+1.8%) (missed) | sign-off `power`, `power_mw` less `macro_power_mw` |
| standard-cell leakage | 30% below release 1.2 (slice 0.081 mW, top 0.076 mW) | slice 0.043 mW (-47%); top 0.035 mW (-54%) at TT | `make power-report` |
| power at full load | (recorded) | slice 81.95 mW, 327.8 pJ a reduced flit (0.25 a cycle); node 424.8 mW, 424.8 pJ a reduced flit (1 a cycle) | sign-off `power` |
| hold buffers | under 10% of cell area | slice 2.18%, top 4.13%, node 2.83% | `make hold-buffer-area` |
| idle power | at most 15% of full load | slices 0.3%, top 4.9%, node 2.1% | `make idle-power` |
| SLVT cells | at most 32% | slice 5.3%, top 0.9%, node 4.0% | `make slvt-share` |
| spare cells | a spare of every kind within 20 um of any logic cell, about 1% of cell area | 59 groups in each slice and 137 in the top, 1.14% and 1.32% of cell area; farthest logic cell 18.4 um (slice) and 16.2 um (top); none used | `make spare-report` |
| utilization at RTL freeze | 54% in slices and at top | slice 55.6%; top 37.9% (missed) | `make check-floorplan`, `make check-floorplan-node` |
| outline | 2:1 | 425.1 x 212.5 um, 2.00:1 | `make check-floorplan-node` |
| die area (goal) | node 80,800 um2, slice 13,400 um2 | node 90,327 um2 (missed), slice 13,212 um2 | sign-off `goals` |
| channels between slices | at most 12 um | 10.08 um | `make check-floorplan-node` |
| static IR drop | 3% (2% top, 1% slice) | top 1.78% VDD, 1.97% VSS; slice 0.44%, 0.45% | sign-off `ir` |
| scan | every chain shifts | 20 node chains, longest 1,681 flops | `make scan-shift` |
| reset | no unknown control output | passes on RTL and both netlists | `make reset-xcheck` |
| throughput | at least 990 reduced flits per 1,000 cycles | 1000 | bench `+test=workload` |
| latency | at most 15 cycles | 13 | bench `+test=latency` |
| cells | 28,000 a slice, 15,000 at top (plan) | slice 34,750, top 38,997 at synthesis | `runs/signoff.csv` |

## Closed and open

Closed on main since release candidate 1.4, in the build of `6ca6ac6`
(`runs/main_1.4_candidate_rebuild.rst`):

- With 8 lanes the slice held every stage on alternate cycles, so a lone
  flit took 8 or 9 cycles from `xin` to `red`. It now holds the pipeline
  only while the lanes add an operand's low half, and a lone flit takes 6
  (5 with 16 lanes). A slice unit test at both lane counts checks eight
  arrivals in both phases, and fails on the old RTL. The slice's unit tests
  now run in `make ci`.
- The egress buffer's depth assertion (`buffer_depth` in `rtl/rcn_merge.sv`)
  is back. The errors run first fills the buffer from all four dies while
  the parent holds its credits, to 127 flits, and with the reservation limit
  raised to 128 the assertion fires (`runs/egress_fill.rst`,
  `tests/egress_limit/run.sh`). The fill is a phase of the errors run,
  because sign-off takes at most twelve bench runs.
- A fresh synthesis of both levels is byte-identical to that of the
  candidate's RTL, so neither change reaches a layout. Sign-off ran again on
  both levels with the same verdicts.
- The interface and integration notes: configuration order, what the
  generation and duplicate checks drop, the egress turnaround and credit
  count, `rst_n`'s budget, and the mean arrivals of release 1.3, read from a
  rebuild of `4714de1` that matches its SHA-256 (`runs/release_1.3.rst`,
  Mean arrivals).
- Release 1.2's metal-only patch stage is kept under `eco/release_1.2/`
  (see Releases).

Closed on main since release 1.3, in release candidate 1.4 (`runs/release_1.4_candidate.rst`):

- The cause of the top's route failures at the slices' south edge
  (`runs/top_route_1.4.rst`). Every strip M7 strap that ended under a slice
  met no slice strap above it, so an upstream wire on a free track over a
  slice could meet a strap end at the edge, where only M7 is open, and the
  strip's M6 pitch, counted from the south edge, put an M6 pair 0.15 um under
  the slices in the taller strip of the queue change. The channels are now
  9.936 um, so that the slices stand a whole number of strap pitches apart,
  the strip's pairs take the slices' phase, the M6 pairs count from the
  slices' edge, and the power grid stage stops on any strap end that a slice
  strap does not continue. Seven trial tops with the fix, priced and
  unpriced, with and without the queue change, routed to 0 markers with no
  global route edge over capacity.
- The clock trunk, from `clk` to the slice and group gates and the tree
  builder's copies of them, has twice the spacing on M4 to M7. On the final
  database 3 data nets run beside it for 1.0 um, where the router wrote it
  as taper at a pin, against 280 nets for 602 um in release 1.3; the ECO
  stage reports this on every build.
- The ingress queue's data inputs are held still unless the entry is the
  tail. Judged at placement and after routing, it gives 1.17 mW on a strip
  at 35%, and none at the 2:1 outline, where the strip must be denser
  (`doc/plan.rst`, Power at full load).
- The strip is sized for the 2:1 outline, with its cells at 36.6%. At 35%
  the queue change would have made the outline 1.97:1.
- Each memory has M7 pairs of its own, and the top's drop fell to 1.65% on
  VDD and 1.68% on VSS (1.78% and 1.97% in release 1.3).
- The spare report traces each spare flop's clock to `clk`, and the tree
  builder's buffer count is explained: it takes one of two modes, about 750
  or about 1,245 buffers, which do not follow the queue change
  (`runs/top_route_1.4.rst`).
- The floorplan and clock change was reviewed (`doc/design_review.rst`, C1
  to C8).

Closed in release 1.3:

- Release 1.2's power is taken apart by unit, cell role and threshold at
  TT and SS, with the energy per reduced flit (`runs/power_baseline_1.2.rst`,
  `make power-report`).
- The slice's SLVT rise from 9.2% to 16.0% and the insertion rise from 513.0
  to 564.9 ps are explained by measurement, with release 1.0 rebuilt
  (`runs/power_rises.rst`). The SLVT share follows the clock tree stage's
  setup repair, and only the 700 ps input budget of release 1.0 kept that
  repair's logic rebuild. The insertion split into the hold ECO's rerouting
  of an upstream data net beside the clock trunk (19.9 ps), the vias'
  resistance in extraction (9.7 ps) and the tree's own build (23.1 ps).
- Thresholds are recovered after routing on both levels
  (`flow/vt_recovery.tcl`): the slice's SLVT share falls from 15.8% to
  5.2% and the top's to 0.9%, with no setup path below 25 ps or the level's
  worst slack. Standard-cell leakage falls by 47% in the slice and
  54% at the top.
- The measures were chosen from the breakdown before the build
  (`doc/plan.rst`, Power at full load) and judged on trial layouts
  (`runs/power_trials_1.3.rst`).

Closed in release 1.2:

- ERR_CLEAR (0x027): one CFG_WR clears all seven error counters. It is in
  `doc/interface.rst`, the reference model and its tests, the RTL and the
  bench's errors run, which fails on release 1.1's RTL and passes on the new
  RTL (`doc/plan.rst`, Changes after freeze).
- The change is made in metal alone on release 1.1's routed top by a
  scripted patch stage with seven spare cells (`flow/rcn_node/patch.tcl` at `8900e25`,
  `doc/integration.rst`, Metal-only changes). The base rebuilds from
  `rtl/release_1.1` and equals release 1.1's layout by digest (`make
  check-base`). Sign-off proves the patched top equal to the new RTL and its
  synthesis, and its `frozen` check finds no change in the base layers,
  placement, pins, clock tree, M8 and M9 (`runs/release_1.2.rst`).

Closed in release 1.1:

- The slice's setup margin, from 1.4 ps to 20.7 ps. Its inputs were
  budgeted 13.8 ps above the latest input that flat timing measured, and a
  slice timed alone reads its inputs about 19 ps more pessimistically than
  flat timing. The inputs now take 690 ps outside (`doc/plan.rst`, Timing
  budgets).
- The node's hold margin at FF, from 0.2 ps to 6.6 ps, and flat timing's
  from 1.5 ps to 6.6 ps. The router's own extraction left the vias'
  resistance out and read a gated clock net of the top 14 ps faster at FF
  than sign-off, so OpenROAD now extracts each routed DEF with the vias'
  resistance, as sign-off does (`tools/README.rst`). The ECO stage gives
  every register pin under 7 ps at FF delay cells, and holds input ports,
  the reset and scan inputs included, with allowances for the reference
  registers that sign-off and flat timing pick for the port budgets. It runs
  its hold finders a second time on a fresh extraction after the routed
  repair, because its routing changes the coupling of the port wires
  (`runs/release_1.1.rst`, Margins).
- One `make signoff` from a clean clone into an empty build folder, with no
  stage rebuilt by hand (`runs/release_1.1.rst`).
- Spare cells in both levels, 59 groups in each slice and 137 in the top,
  with their own check (`doc/plan.rst` and `doc/integration.rst`, Spare
  cells).
- The node draw's four open mutation survivors (see below).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- In release candidate 1.4 the top's flops arrive at 400.8 to 504.0 ps at SS,
  103.2 ps of skew across both levels against 100 ps, and the latest
  insertion is 537.7 ps against release 1.3's 522.2 ps. The latest sinks are
  the upstream queue's entry 1, the earliest die 3's port registers. The tree
  stage read 406 to 469 ps before routing. The cause of the wider spread
  after routing is not yet found, so the candidate is not released. The
  build of `6ca6ac6` reads the same figures.

- Standard-cell power at full load is 2.0% below release 1.2 in the slice
  (16.09 mW) and 1.7% above it at the top (42.63 mW), against a 10% fall.
  Threshold recovery and the ingress queue change are kept. Power-priced
  synthesis gave the slice 7.0% but grew it out of its die-area goal, wider
  clock slews cost insertion, sizing recovery before routing cost setup, and
  the queue change's 1.17 mW is lost to the denser strip that the 2:1
  outline needs (`runs/power_trials_1.3.rst`, `runs/release_1.4_candidate.rst`).
- 91 of the top's 141 spare flops clock behind a gate. Free-running leaves
  lie mostly in the middle of the strip, and stubs to them of up to 90 um
  failed sign-off's clock slew in the first release candidate.
- The strip stands at 36.6% of the top's own area, not 54%. Three data-flow
  arrangements at 54% and the die ports centred at 54%, 48%, 45% and 40% did
  not route. Passing the far flit picks through the inner slices took them
  off the strip's centre, but at 54% global route still left 98,363 tracks
  over capacity and both die-group cuts over their tracks, so that
  arrangement failed its gate and is not built (`runs/rcn_node_strip.rst`,
  `doc/plan.rst`, Strip, and its review in `doc/design_review.rst`, P1 to
  P24).
- The node's die area is 90,121 um2 against its 80,800 um2 goal, for
  the same reason.

No margin under 3 ps remains in release candidate 1.4; the least is 5.5 ps,
flat timing's hold at FF (7.3 ps in the top's sign-off).

Weaknesses:

- The top's final DEF of the build of `6ca6ac6` has another SHA-256 than
  the one recorded for the candidate, from the same synthesized netlist,
  although every figure of sign-off, flat timing and the clock report is the
  same. A second build repeated this build's DEF at every stage. The
  candidate's build folder was not kept, so the difference was not located.
- The top's standard-cell leakage is 0.037 mW at TT against release 1.3's
  0.035 mW, from the queue change's 6,200 mux cells.
- The trunk's rule is not kept where the router writes it as taper at a pin,
  about a micron each, and there 3 data nets run beside it for 1.0 um. The
  sign-off command's routing check holds the trunk to the LEF's spacing only.
- The tree builder's buffer count is not held: with the same flow it came out
  near 750 or near 1,245, about 1 mW apart at the tree.
- A slice's spare flops clock behind the slice's root gate at the top, which
  opens while the slice has work.
- At the 2:1 outline the strip's detailed route starts from about 31,000
  violations, against about 13,000 at 35%, and took 12.7 minutes.
- The route stage's repair can join logic to an input port beside its
  buffer. The ECO stage now moves such pins behind a buffer (one port,
  `d3_in_hdr[21]`, in release 1.3's build).
- Threshold recovery leaves flops and every cell on a clock net at their
  threshold, and its target of 25 ps of setup at SS is the flow's view,
  about 5 to 9 ps below sign-off's.
- Port budgets count from a reference register near the mean clock arrival,
  and each timer picks its own: flat timing among the flops of both levels,
  the node's sign-off and the flow among the top's flops. In release 1.1 they
  lay at 279.5, 283.9 and 290.0 ps at FF. The ECO does not time its port
  paths against flat timing's register; it aims higher by fixed allowances
  instead.
- The proof of survivor 94 assumes the top's protocol (OPEN initialises a
  slot before any DATA reaches it) instead of proving it at the top, and the
  test that catches survivor 22 checks the planned 10-cycle latency, which is
  stricter than the 15 cycles of the interface.
- The ECO's port allowances (15 ps at FF, 30 ps at SS, 45 ps on the upstream
  outputs) were set from two runs. Between the rounds of the routed repair,
  the router still extracts with its own engine.
- The top's insertion at SS rose from 513.0 ps to 564.9 ps, against 600 ps,
  and the slice's SLVT share from 9.2% to 16.0%. Extraction now counts the
  vias' resistance. Release 1.3 separated both rises (see above).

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
  bench `+test=latency` now fails on it. The other three change nothing at
  the node's ports, and `make mutant-proofs` proves that by induction in
  Yosys. `busy` stuck at 1 (`rcn_slice.sv:190`) only adds clock edges that
  change no register and open no gate. The bitmap slot write without
  `!rst_n` (`rcn_slice_bitmap.sv:91`) is equal at every check once OPEN has
  initialised the slot. `!sum_complete` stuck at 1 in `sum_write`
  (`rcn_slice_accumulate.sv:53`) never brings a completed sum into an
  operand. Each proof has a companion run that must find a counterexample.

The draws of the release 1.2 run were read in full. The slice's caught all
30 and all 20 control mutants. The node's caught 27 of 30 (one judged
equivalent) and 18 of 20, and its survivors are 23, 29, 30, 94 and 102,
which the proofs above answer, since the sign-off command does not read
them. No new survivor appeared, and no mutant of either draw lies in the
ERR_CLEAR lines; five made by hand there each fail the errors run.

## Using the repository

The test command is

    make ci

It runs the reference model's tests, the slice's unit tests at 16 and 8
lanes (lint, FP32 adder and rounding, smoke, and a lone flit's latency), the
sign-off checks `lock`, `design`,
`bench`, `mutants` and `coverage` of both levels, the slice flow through
global placement with its floorplan check and equivalence proof, and the
early constraint runs of both levels. `.ci/run` installs pytest and calls it.

Other targets:

| target | what it builds |
|---|---|
| `make grt-slice`, `make final-slice gds-slice views-slice` | the slice through global route, then routed, filled, streamed, and its LEF and Liberty views |
| `make grt-node`, `make final-node eco-node gds-node` | the top through global route, then routed, repaired by the ECO stage with its threshold recovery, and streamed |
| `make power-report` | after sign-off: each level's power by unit, cell role and threshold at TT, and the same at SS with the workload's activity |
| `make signoff-slice`, `make signoff-node` | a whole sign-off run of a level |
| `make bench-verilator`, `make bench-four-state`, `make bench-random-start` | every bench run two-state, four-state, or four-state with the node started from random values |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then flat timing, the clock report, the floorplan checks, the own checks and the power report |
| `make own-checks`, `make flat-timing`, `make clock-report` | the project's own checks of the targets that sign-off does not measure; the clock report gives insertion and skew by sink group |
| `make check-floorplan`, `make check-floorplan-node` | each level's floorplan against its utilization, keep-out, pin, macro, scan and layer targets |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make model-test` | the reference model's tests |
| `make unit-slice` | the slice's unit tests at both lane counts |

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
| 1.1 candidate | `698ee07` | no, not released: `rcn_slice` SIGNOFF PASS, `rcn_node` SIGNOFF OPEN on its die-area goal, flat timing fails | [runs/release_1.1_candidate.rst](runs/release_1.1_candidate.rst) |
| 1.1 continued | `54c5f36` | no, superseded: the candidate's build continued from the ECO stage; `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, flat hold 0.0 ps | [runs/release_1.1_continued.rst](runs/release_1.1_continued.rst) |
| 1.1 | `974ddb5` | no: `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, from one clean `make signoff` | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | `8900e25` | no: ERR_CLEAR as a metal-only change of 1.1's top; `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, frozen PASS, from one clean `make signoff` | [runs/release_1.2.rst](runs/release_1.2.rst) |
| 1.3 | `4714de1` | no: both levels respun for power; `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, from one clean `make signoff` | [runs/release_1.3.rst](runs/release_1.3.rst) |
| 1.4 candidate | `e092575` | no, not released: the top respun with its straps lined up with the slices'; `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, flat timing and the clock report fail on 103.2 ps of skew | [runs/release_1.4_candidate.rst](runs/release_1.4_candidate.rst) |
| main | `6ca6ac6` | no, not a release: the candidate with the 8-lane fix and the buffer-depth assertion, which reach neither netlist; `rcn_slice` SIGNOFF PASS (also under `--release`), `rcn_node` SIGNOFF OPEN on its die-area goal, flat timing and the clock report fail on 103.2 ps of skew | [runs/main_1.4_candidate_rebuild.rst](runs/main_1.4_candidate_rebuild.rst) |

Each release builds from its own commit: clone the repository, check out
the commit, make `build` an empty folder and run `make signoff`. Release 1.2
(`8900e25`) builds release 1.1's layout from `rtl/release_1.1` and patches
its top in metal, and its sign-off compares the patched top with release
1.1's by its `[frozen]` table. That patch stage, its change report and the
base RTL (`patch.mk`, `flow/rcn_node/patch.tcl`, `scripts/patch_report.py`
and `rtl/release_1.1/`) are kept as they stood under `eco/release_1.2/`.
Neither the build nor CI reads them. They run at `8900e25`, from a checkout
of that commit, where they stand at those paths. Release 1.3 and later build
both levels from `rtl/` alone. To build release 1.3 again, check out `4714de1` in a clean
clone, link `build` to an empty folder and run `make signoff`, then `make
handoff`.
