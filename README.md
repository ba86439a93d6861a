# ime: VVC integer motion estimation engine

`ime` is the integer motion estimation engine of a VVC encoder chip, one flat
block in ASAP7 with twelve 64x256 SRAMs. For each 32x32 luma block it runs a
full search of 17x17 integer positions around a predictor from the coarse
search, and it returns the best motion vector and cost of all 51 quadtree,
binary and ternary partitions down to 8x8. Costs are SAD plus lambda times the
VVC binarization length of the MVD. Pixels arrive on a 256-bit AXI4-Stream,
predictors on a 32-bit valid/ready port, results leave on a 64-bit valid/ready
port, and an AHB-Lite slave on its own clock holds `LAMBDA`, `WINDOW_BASE` and
`STATUS`. The design is signed off at 1.120 GHz and raised to 1.166 GHz by
timing ECO rounds.

![Placed ime: SRAM columns WA, WB and C in the west arm, the merge, trackers and result buffer in the south arm, the notch in the north-east](doc/images/ime_placed.png)

The picture is the placed database of run place-3 (`make picture` after `make place` in a clean clone of commit 6520e9c): SRAMs in
dark grey, registers coloured by unit (rotator and PE array in S1, current
alignment in S2, merge in orange and the result buffer in purple in the south
arm), other cells in light grey, the notch in beige.

**Status: not signed off.** The design is placed, not routed. No `signoff run`
has been made on a routed database, so no item of the full sign-off passes yet.

## Targets and measured results

Figures come from the commit that holds this README unless a row names another
commit. Runs are listed in [runs/README.rst](runs/README.rst).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.120 GHz (892.8 ps), func, SS, setup | WNS -33.2 ps, TNS -181.5 ps at placement | place-3 | open: placement estimate, no clock tree |
| Core clock 1.166 GHz (857.6 ps) after ECO | not run | | open |
| Fabric clock 400 MHz (2.5 ns) | WNS +711 ps at placement | place-3 | open: not signed off |
| Shift mode, 10 ns | WNS +4,236 ps at placement | place-3 | open: chains not stitched |
| Hold at FF, 8 ps uncertainty | -18.4 ps on SRAM write-data pins | place-3 | open: no hold repair yet |
| Block time at most 2,390 cycles | 2,387 (`bench_block_cycles`) | signoff bench | met on RTL |
| Block interval at most 2,390 cycles | 2,372 (`bench_block_interval_cycles`) | signoff bench | met on RTL |
| Row-change stall (reported) | 312 cycles (workload), 324 (row_change) | signoff bench | reported |
| Starting utilization 50% over the L | 49.9% from the netlist, 52.5% placed | place-3 | met |
| SLVT at most 25% of cells | 0% (LVT logic, RVT clock gates) | synth, place-3 | met |
| Cells, planned about 50,000 | 60,584 after synthesis (limit 150,000) | place-3 | 21% over the estimate, record r001 |
| Outline: 1.6:1 L, notch 40% x 45% | 333.1 x 208.2 um, notch 133.1 x 93.4 um | place-3 | met |
| Pins: west, notch faces, south | as planned, west pins on M6 | `make check_floorplan` | met |
| Signal layers M1 to M7, power M8 and M9 | as planned | `make check_floorplan` | met |
| Static IR drop at most 3% per rail | 2.73% VDD, 3.91% VSS (estimate at SS, 53 mW, SRAM power not added) | `make ir` on place-3 | open: VSS over the limit in the estimate; default activity, every M9 strap a source |
| Global-route overflow | 0 (M6 22.8% used) | `make congestion` on place-3 | met at placement |
| Bench, coverage, mutants | pass | `signoff run --only lock,design,bench,coverage,mutants` | met |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its generated cases; the full RTL; the self-checking testbench with
its twelve runs, coverage and mutants; the constraints for `func` and `shift`;
the flow through detailed placement with the L outline, SRAM columns, pins,
power grid and scan flop swap; placed setup within 34 ps of the base period.

Open: routing,
GDS, the full `signoff run` in both modes, the project's own scan-shift and
four-state simulations, the SLVT and skew scripts, RTL freeze, and the
stepping's ECO rounds. Scan stitching and a first clock tree with timing and
hold repair run (`make stitch cts report_cts`, record r006), but the tree's
367 ps of skew is far from the limit and the stage is not yet part of any
reference run. The block is flat, so flat timing across a hierarchy
does not apply. Weaknesses found and not closed are listed in
[runs/r004_mutants.rst](runs/r004_mutants.rst) (unreachable mutants) and in
the review table of [doc/design_review.rst](doc/design_review.rst).

## Using the repository

The test command is `bash .ci/run`. It runs `make ci`, which checks the model,
that the committed cases equal freshly generated ones, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through
detailed placement, the placed constraint, macro and supply checks, an early
sign-off run on the placed database, and the floorplan and scan targets. It
took 25 minutes on 15 cores in a clean clone and prints `N passed, N failed`.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/ime/` |
| `make report` | placed timing by mode and corner, utilization by region |
| `make check`, `make check_floorplan` | constraint, macro, supply, floorplan and scan checks |
| `make congestion`, `make ir`, `make picture` | global-route estimate, IR estimate, layout picture |
| `python3 model/gen_cases.py tests/cases` | regenerates the bench's cases |

Each stage reruns only when the content of its inputs changes.

Tools the project needs, as installed on the build machine: `signoff` 1.6d
(the sign-off command), Yosys 0.69, OpenROAD 26Q2 with OpenSTA, Verilator
5.046, Python 3.11, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME` (`/opt/orfs/flow`). The documents are in `doc/`: the
specification, the interface, integration notes and the design review.
