# ime: VVC integer motion estimation engine

`ime` is the integer motion estimation engine of a VVC encoder chip, one flat
block in ASAP7 with twelve 64x256 SRAMs. For each 32x32 luma block it runs a
full search of 17x17 integer positions around a predictor from the coarse
search, and it returns the best motion vector and cost of all 51 quadtree,
binary and ternary partitions down to 8x8. Costs are SAD plus lambda times the
VVC binarization length of the MVD. Pixels arrive on a 256-bit AXI4-Stream,
predictors on a 32-bit valid/ready port, results leave on a 64-bit valid/ready
port, and an AHB-Lite slave on its own clock holds `LAMBDA`, `WINDOW_BASE` and
`STATUS`. The design is to be signed off at 1.120 GHz and raised to 1.166 GHz
by timing ECO rounds.

![Final layout of ime: signal metals M2 to M7 of the GDS, with the M6 buses (teal) crossing the SRAM columns of the west arm, M7 (red) over the current alignment strip S2, and the notch in the north-east](doc/images/ime_final.png)

The picture is the final GDS of run route-2 (drawn by `scripts/gds_picture.py`, as `make picture_final` does, which draws
the signal metals with KLayout's Python module): the three SRAM columns WA, WB
and C are the bands of the west arm that only M6 (teal, horizontal) and M7
(red, vertical) cross; the south arm holds the merge, trackers and result
buffer.

**Status: not signed off.** Run route-2 (frozen RTL 7349a0c, flow of commit
5476233) rebuilt every stage from an empty build and signed off its detailed
route, before the repair stage on the routed database, with
`signoff run` (record r010). Setup meets at 892.8 ps and every check passes
but hold at FF (-15.9 ps on 40 endpoints), the slew limit (114 pins), the
clock checks (port-register skew 49.5 ps on 6 registers, clock-pin slew
72.8 ps on 14 pins). Static IR drop now meets its limit (VDD 2.45%, VSS
2.39%; 4.22% and 4.39% in run route-1) with the M8 pitch halved. Each stands in
[signoff/pending](signoff/pending) with its figure and cause. The repair
stage (`make eco`) repairs hold on the same extraction (+5.0 ps with 238
buffers) and the slew misses, but its detailed routing had not finished at
this landing, so no repaired database has been signed off.

## Targets and measured results

Figures come from run route-2: the frozen RTL (commit 7349a0c) through the
flow of commit 5476233 in an empty build up to detailed routing, the fill
and GDS stages run on the detailed route (the repair stage had not finished),
and `signoff run` on that final database with a copy of
`signoff/ime.toml` that differs only in the paths of the database and the
GDS, unless a row names another run. Runs are listed in
[runs/README.rst](runs/README.rst), and run route-2 in
[runs/r010_second_full_pass.rst](runs/r010_second_full_pass.rst).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.120 GHz (892.8 ps), setup at SS, `func` | WNS +6.1 ps, no failing endpoint | route-2 | met |
| Fabric clock 400 MHz (2.5 ns), setup at SS | met (every setup item of sign-off passes) | route-2 | met |
| Scan shift 10 ns, setup | met | route-2 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | -15.9 ps at FF on 40 of 30,236 endpoints, in both modes; met at SS and TT | route-2 | open: pending, repair stage not finished |
| Core clock 1.166 GHz (857.6 ps) by ECO rounds | not run | | open |
| Port budgets 45%, 40% and 50% from the mean clock arrival | all ports constrained and met | route-2 | met |
| Port-register skew, 5% of the period or 30 ps | 49.5 ps at SS on 6 of 421 registers, limit 44.6 ps (56.4 ps on 7 in route-1) | route-2 | open: pending |
| Clock-pin slew at TT, at most 60 ps | 72.8 ps, 14 of 13,497 pins over (89.9 ps on 54 in route-1) | route-2 | open: pending |
| Clock insertion delay at SS, budget 450 ps (own check) | `clk` 373.2 to 579.3 ps (mean 442.0, global skew 206.1 ps); `hclk` 67.3 to 72.2 ps | `make clock_skew` on route-2 | open: pending |
| Slew, capacitance and fanout of Liberty and the SDC | slew 382 ps against 320 ps on 114 pins at SS; capacitance met | route-2 | open: pending, repair stage not finished |
| Static IR drop at most 3% per rail, 3 mW per SRAM | VDD 2.45%, VSS 2.39% (118 mW, fed at the M9 pins) | route-2 | met |
| Block time at most 2,390 cycles | 2,387 (`bench_block_cycles`) | sign-off bench | met |
| Block interval at most 2,390 cycles | 2,372 (`bench_block_interval_cycles`), 2,372 with 12- and 100-cycle drain pauses | sign-off bench | met |
| Row-change stall (reported) | 312 cycles (workload), 324 (row_change) | sign-off bench | reported |
| Starting utilization 50% over the L | 49.96% (62,173 cells, 9,245 um2, with 18,673 um2 of SRAM); 54.37% in the final database | `make utilization` on route-2 | met |
| SLVT at most 25% of cells | 0% (LVT logic, RVT clock gates) | `make slvt` on route-2 | met |
| Cells, planned about 50,000 | 62,173 after synthesis (limit 150,000) | route-1 | 24% over the estimate, record r001 |
| Outline: 1.6:1 L, notch 40% x 45% | die 333.5 x 208.4 um, notch 133.1 x 93.7 um | route-1 | met, fixed at RTL freeze |
| Pins, macro orientation, strips, chains and layers | as planned, on the placed and the final database | `make check_floorplan`, `make check_floorplan_final` on route-2 | met |
| Signal layers M1 to M7, power on M8 and M9 | as planned, no signal above M7 | sign-off routing | met |
| Routing, DRC and LVS | no router marker, DRC with no rule beyond a stock block's, LVS by trace | route-2 | met |
| Global-route overflow, nets over column WB | 0; 1,110 nets on 3,195 M6 tracks | route-2 | met |
| Equivalence, RTL against layout, crossings, structure | pass | route-2 | met |
| Gate simulation of all runs on both netlists | pass | route-2 | met |
| Bench, coverage, mutants | every bench run passes; 100% of lines, 99.2% of branches; 28 of 30 and 18 of 20 mutants | route-2 | met |
| Scan chains | 16 chains (15 on `clk` of 892 to 893 flops, 1 on `hclk` of 112) shift through the final netlist | `make scan_shift` on route-2 | met |
| No control output unknown after reset (Icarus, four states) | none in 2,000 cycles | `make four_state` | met |

## What is closed and what is open

Closed: the specification, interface and review documents (with the second
review's cases R14 to R19); the reference model and its generated cases; the
RTL, frozen at commit 7349a0c as declared in the specification; the
self-checking testbench with its twelve runs; the constraints for `func` and
`shift`; the flow from synthesis to GDS, one script a stage with content-hash
checkpoints (synthesis, floorplan, power grid, scan flops, placement, scan
stitching, clock tree with leaf-buffer placement and port-register balance,
global route with two repair passes, detailed route, extraction and repair
on the routed database, fill, GDS); static IR drop (run route-2); the sign-off
configuration with crossings, inserted scan ports, allowed constant and unread
ports and the power workload; the project's own checks (scan shift, four-state
simulation, utilization, SLVT share, clock skew and insertion delay, floorplan
and scan targets on the final database), each seen failing once on a bad
input (runs/r007). Coverage and mutants run in CI at every landing. The
repair stage on the routed database has not yet completed a run: in
route-2 its detailed routing was converging (1,559 violations at the start,
1,292 at 30% of the second pass) when it was stopped to free the cores for
sign-off.

Open, each with its figure in [signoff/pending](signoff/pending): hold at
FF, pin slew, port-register skew and clock-pin slew of run route-2, the clock
insertion delay (own check), and the record of sign-off figures, since
route-2 was judged from a scratch configuration on the detailed route before
the repair stage, whose detailed routing had not finished. The 1.166 GHz stepping and its ECO
rounds have not started. The four mutants that survive are argued in
[runs/r008_mutant_survivors.rst](runs/r008_mutant_survivors.rst), and the
weaknesses found and not closed are in the review table of
[doc/design_review.rst](doc/design_review.rst).

## Using the repository

The test command is `bash .ci/run`. It runs `make ci`, which checks the model,
that the committed cases equal freshly generated ones, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through
detailed placement, the placed constraint, macro and supply checks, an early
sign-off run on the placed database, and the floorplan and scan targets. It
took about 25 minutes on 15 cores in a clean clone and prints
`N passed, N failed`.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/ime/` |
| `make cts`, `make grt`, `make drt`, `make final`, `make gds` | scan chains and clock tree, global route with repair, detailed route, fill and netlist, GDS |
| `make signoff` | everything from the checkout to GDS, then `signoff run signoff/ime.toml` and the project's own checks (`make own_checks`) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to `runs/signoff.csv` |
| `make own_checks` | scan shift through every chain, four-state simulation, utilization over the L, SLVT share, clock skew and insertion delay, floorplan and scan targets on the final database |
| `make handoff` | hand-off views in `build/ime/handoff/`: GDS, netlist, abstract LEF, SPEF, SDC of both modes, Liberty timing models at SS, TT and FF |
| `make report`, `make report_cts` | placed timing and utilization by region, timing after the tree |
| `make check`, `make check_floorplan` | constraint, macro, supply, floorplan and scan checks of the placed database |
| `make congestion`, `make ir`, `make picture` | global-route estimate, IR estimate, layout picture of the placed database |
| `python3 model/gen_cases.py tests/cases` | regenerates the bench's cases |

Each stage reruns only when the content of its inputs changes. The block is
flat, so timing across a hierarchy does not apply.

Tools the project needs, as installed on the build machine: `signoff` 1.6d
(the sign-off command), Yosys 0.69, OpenROAD 26Q2 with OpenSTA, KLayout with
its Python module, Verilator 5.046, Icarus Verilog, Python 3.11, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`),
whose GDS stream merge (`util/def2stream.py`) the GDS stage calls. The
documents are in `doc/`: the specification, the interface, integration notes
and the design review.
