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

The picture is the final GDS of run route-4 (drawn by `scripts/gds_picture.py`, as `make picture_final` does, which draws
the signal metals with KLayout's Python module): the three SRAM columns WA, WB
and C are the bands of the west arm that only M6 (teal, horizontal) and M7
(red, vertical) cross; the south arm holds the merge, trackers and result
buffer.

**Status: SIGNOFF PASS at 1.120 GHz; the project's own insertion delay check is open.** Run route-4 (frozen RTL 7349a0c, flow of commit
9435c15) takes route-3's first repair round through a second and a third
repair round, each on the extraction of the database before it, then fill
and GDS, and `make signoff SIGNOFF_ARGS=--record` judged it (record r012):
SIGNOFF PASS, 28 checks passed, every figure of the run written to `runs/signoff.csv`. Hold, slew and setup now pass at every corner of both modes.
Still open, in [signoff/pending](signoff/pending) with its figure and cause:
the clock insertion delay of the project's own check (578.5 ps against
the 450 ps budget), since route-4's clock tree is route-3's.

The flow at HEAD builds a new clock tree (record r013): a buffer at the pin
drives a planned trunk to four taps by strip, the tree builder builds each
tap's tree over leaf clock gates cloned by cluster, the taps are matched,
and each SRAM column gets its own branch 100 ps ahead of the registers
([picture](doc/images/ime_clock_tree.png) of its cells by level). Run
route-5 (commit 3ad1160) took it through the clock tree stage, where the
project's clock check passes on the placement estimate (`clk` 356.0 to
413.3 ps, SRAM clock pins 278.6 to 286.9 ps, with 1,299 hold delay cells
against route-4's 5,242), through global route (setup +2.5 ps, hold
+5.0 ps, no overflow), detailed route (no violation) and its first repair
round. On the extraction of the first round's routed database the project's
clock check passes at SS and FF: `clk` 304.5 to 394.5 ps and SRAM clock pins
254.7 to 283.4 ps at SS, port registers within 43.3 ps of their own mean
(44.6 ps allowed). After its second round no endpoint misses setup or hold
in the flow's view of the extraction (setup +13.1 ps at SS, hold +1.2 ps at
FF). Its third repair round, fill and GDS were built, but its sign-off run
had not been made at the commit that this README describes, so `make
signoff` in a clean checkout of HEAD builds a database that has not been
signed off.

The 1.166 GHz stepping has one ECO round (`eco/round1.tcl`, run step-1,
record r014): on route-4's database it swaps 39 LVT cells of the worst paths
to SLVT, which takes setup at 857.6 ps from -29.2 to +5.3 ps at SS with hold
unchanged, and touches 0.06% of the instances. `signoff run
signoff/ime_step.toml` passed every check but `record`, since no recording
run was made, so the stepping is not signed off. It has to be run again on
route-5 once that is signed off.

## Targets and measured results

Figures come from run route-4: the frozen RTL (commit 7349a0c) through the
flow of commit 9435c15, with `make signoff` on its final database, unless a
row names another run. Runs are listed in [runs/README.rst](runs/README.rst),
run route-4 in [runs/r012_repair_rounds.rst](runs/r012_repair_rounds.rst),
route-3 in [runs/r011_repair_stage.rst](runs/r011_repair_stage.rst). The
SRAM has a timing view at the typical corner only, which sign-off takes at
SS and FF with a 10% derate, so slack on paths into and out of the SRAMs and
their clock pins' latency are estimates; the SRAM power is the
specification's 3 mW each, so power and IR drop are estimates too.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.120 GHz (892.8 ps), setup at SS, `func` | WNS +6.0 ps, no failing endpoint (SRAM paths estimated) | route-4 | met |
| Fabric clock 400 MHz (2.5 ns), setup at SS | met (every setup item of sign-off passes) | route-4 | met |
| Scan shift 10 ns, setup | met | route-4 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | +5.2 ps at SS, +10.1 at TT, +5.0 at FF, no failing endpoint (route-3: -6.4 ps at SS on 2 endpoints) | route-4 | met |
| Core clock 1.166 GHz (857.6 ps) by ECO rounds, at most 4% of instances touched, SLVT at most 25% | setup +5.3 ps at SS after round 1 (route-4 at 857.6 ps: -29.2 ps, 51 endpoints); hold +5.2 / +10.1 / +5.0 ps; 39 SLVT swaps, 0.06% of 70,796 instances; SLVT 0.06%; sign-off of `ime-step` 29 passed, `record` failed (no recording run) | step-1 on route-4 | open: not recorded |
| Port budgets 45%, 40% and 50% from the mean clock arrival | all ports constrained and met | route-4 | met |
| Port-register skew, 5% of the period or 30 ps | 29.2 ps at SS, none of 421 registers over 44.6 ps | route-4 | met |
| Clock-pin slew at TT, at most 60 ps | 48.9 ps, none of 13,497 pins over | route-4 | met |
| Clock insertion delay at SS, budget 450 ps, registers and SRAM clock pins (own check) | `clk` 373.0 to 578.5 ps (mean 442.2; S1 418.1 to 571.9, S2 406.1 to 578.5, south arm 373.0 to 493.8); SRAM clock pins 280.4 to 389.8 ps; `hclk` 67.7 to 72.5 ps. New tree at HEAD (route-5 after its first repair round): `clk` 304.5 to 394.5 ps (S1 355.7 to 394.5, S2 344.5 to 377.5, south arm 304.5 to 360.8), SRAM clock pins 254.7 to 283.4 ps, check passing at SS and FF | `make clock_skew` on route-4; `scripts/clock_skew.tcl` on route-5's first repair round | open: pending until route-5 signs off |
| Slew, capacitance and fanout of Liberty and the SDC | met at every corner (route-3: 12 pins over 320 ps at SS) | route-4 | met |
| Static IR drop at most 3% per rail, 3 mW per SRAM | VDD 2.44%, VSS 2.37% (117.67 mW, fed at the M9 pins) (estimate: SRAMs at 3 mW each) | route-4 | met |
| Block time at most 2,390 cycles | 2,387 (`bench_block_cycles`) | sign-off bench | met |
| Block interval at most 2,390 cycles | 2,372 (`bench_block_interval_cycles`), 2,372 with 12- and 100-cycle drain pauses | sign-off bench | met |
| Row-change stall (reported) | 312 cycles (workload), 324 (row_change) | sign-off bench | reported |
| Starting utilization 50% over the L | 49.96% (62,173 cells, 9,245 um2, with 18,673 um2 of SRAM); 54.42% in the final database | `make utilization` on route-4 | met |
| SLVT at most 25% of cells | 0% (LVT logic, RVT clock gates) | `make slvt` on route-4 | met |
| Cells at most 100,000 (about 50,000 planned) | 62,173 after synthesis | route-1 | met; 24% over the plan's estimate, record r001 |
| Outline: 1.6:1 L, notch 40% x 45%, die area at most 69,516 um2 | die 333.5 x 208.4 um (69,515.6 um2), notch 133.1 x 93.7 um | route-4 | met, fixed at RTL freeze |
| Pins, macro orientation, strips, chains and layers | as planned, on the placed and the final database | `make check_floorplan`, `make check_floorplan_final` on route-4 | met |
| Signal layers M1 to M7, power on M8 and M9 | as planned, no signal above M7 | sign-off routing | met |
| Routing, DRC and LVS | no router marker; DRC with no rule beyond a stock block's (the deck on 143 of 714 windows); LVS by trace | route-4 | met |
| Global-route overflow, nets over column WB | 0; 1,110 nets on 3,195 M6 tracks | route-2 (same global route in route-3 and route-4) | met |
| Equivalence, RTL against layout, crossings, structure | pass | route-4 | met |
| Gate simulation of all runs on both netlists | pass | route-4 | met |
| Bench, coverage, mutants | every bench run passes; 100% of lines, 99.2% of branches; 28 of 30 and 18 of 20 mutants | route-4 | met |
| Scan chains | 16 chains (15 on `clk` of 892 to 893 flops, 1 on `hclk` of 112) shift through the final netlist | `make scan_shift` on route-4 | met |
| No control output unknown after reset (Icarus, four states) | none in 2,000 cycles | `make four_state` | met |

## What is closed and what is open

Closed: the specification, interface and review documents (with the second
review's cases R14 to R19); the reference model and its generated cases; the
RTL, frozen at commit 7349a0c as declared in the specification; the
self-checking testbench with its twelve runs; the constraints for `func` and
`shift`; the flow from synthesis to GDS, one script a stage with content-hash
checkpoints (synthesis, floorplan, power grid, scan flops, placement, scan
stitching, clock tree with leaf-buffer placement and port-register balance,
global route with two repair passes, detailed route, three repair rounds on
the routed database, each on the extraction of the one before, the first
with a clock repair, fill, GDS); the hand-off views (`make handoff`); setup,
hold, slew, port-register skew, clock-pin slew and static IR drop (run
route-4); the sign-off configuration with crossings, inserted scan ports,
allowed constant and unread ports and the power workload; the project's own
checks (scan shift, four-state simulation, utilization, SLVT share, clock
skew and insertion delay by strip, floorplan and scan targets on the final
database), each seen failing once on a bad input (runs/r007; the clock skew
check's SRAM and strip report on route-3's clock tree stage, record r012).
Coverage and mutants run in CI at every landing. The sign-off figures of
route-4 stand in `runs/signoff.csv`.

Open: the clock insertion delay (own check), with its figure and cause in
[signoff/pending](signoff/pending). The flow at HEAD (the tree by taps of
record r013, the scan enable tree, one repair-round script) has been run
through global route (run route-5) and not yet through detailed routing and
sign-off. The 1.166 GHz stepping is not signed off. The four mutants that survive
are argued in [runs/r008_mutant_survivors.rst](runs/r008_mutant_survivors.rst),
and the weaknesses found and not closed are in the review table of
[doc/design_review.rst](doc/design_review.rst).

## Using the repository

The test command is `bash .ci/run`. It runs `make ci`, which checks the model,
that the committed cases equal freshly generated ones, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`) beside the flow
through detailed placement, then the placed constraint, macro and supply
checks beside an early sign-off run on the placed database, and the
floorplan and scan targets. It took about 17 minutes (placement 882 s beside the function checks' 199 s) in a clean clone of commit 1dcb4e4 on 15 cores
and prints `N passed, N failed`.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/ime/` |
| `make cts`, `make grt`, `make drt` | scan chains and clock tree, global route with repair, detailed route |
| `make eco`, `make eco2`, `make eco3` | the three repair rounds on the routed database, each on the extraction of the database before it |
| `make final`, `make gds` | fill and netlist, GDS |
| `make signoff` | everything from the checkout to GDS, then `signoff run signoff/ime.toml` and the project's own checks (`make own_checks`) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to `runs/signoff.csv` |
| `make own_checks` | scan shift through every chain, four-state simulation, utilization over the L, SLVT share, clock skew and insertion delay, floorplan and scan targets on the final database |
| `make handoff` | hand-off views in `build/ime/handoff/`: GDS, netlist, abstract LEF, SPEF, SDC of both modes, Liberty timing models at SS, TT and FF |
| `make report`, `make report_cts` | placed timing and utilization by region, timing after the tree |
| `make step_round1`, `make step_gds` | the stepping's ECO round on the base's final database, and its GDS, in `build/ime/step/` |
| `make step_signoff` | `signoff run signoff/ime_step.toml` at 857.6 ps, then the stepping's own checks (`make step_checks`: touched instances, SRAM places, SLVT share) |
| `make picture_clock` | the clock tree of `clk` by level over its sinks, `doc/images/ime_clock_tree.png` |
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
