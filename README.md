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

The picture is the final GDS of run route-9 (flow of commit dd7864f,
drawn by `make picture_final` with KLayout's Python module): the three SRAM
columns WA, WB and C are the bands of the west arm that only M6 (teal,
horizontal) and M7 (red, vertical) cross; the south arm holds the merge,
trackers and result buffer.
The clock tree is drawn by level in
[doc/images/ime_clock_tree.png](doc/images/ime_clock_tree.png).

**Status: the base at 1.120 GHz is signed off (run route-9, SIGNOFF
PASS, and every own check passes, the 450 ps insertion delay check
included), and so is the 1.166 GHz stepping built on it by one ECO round
(run step-3: SIGNOFF PASS of `signoff/ime_step.toml`, 13 instances
touched, every own check passes). Release 1.1 is commit 4288249,
which records those runs; its flow is that of commit dd7864f, whose
`make signoff` read SIGNOFF PASS for both and passed every own check of
both. Release 1.0 (commit
2738a1c, runs route-7 and step-2) has the same RTL, floorplan and clock
tree without the second port round and the 10 ps port margin, and reads
+0.8 ps of hold at FF where route-9 reads +4.7 ps.**

Release 1.1 adds a sixth repair round to the base's flow (record r017).
Route-7's worst hold at FF, +0.8 ps on `pix_tdata[248]`, came from the
fifth round's detailed route shortening the wire of an input port that the
round had not touched; the port hold round now keeps 10 ps on the input
port paths and runs a second time on the extraction of its own route. The
base's hold reads +18.9 / +10.3 / +4.7 ps at SS, TT and FF (route-7: +12.8
/ +6.9 / +0.8); at FF the 5 ps margin is kept but for 0.3 ps on one input,
for the same cause (see Open).

`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` ran from 23:00 to
01:58 on 2026-12-21 and 22 in the working tree of commit dd7864f (its files
were committed while it ran and did not change), in the
build folder that held route-7's stages. Content hashes rebuilt the fifth
round (its database byte for byte equal to run route-8's, record r017), the
sixth, fill and GDS, then ran `signoff run signoff/ime.toml` and the base's
own checks, the stepping's round on the new base, its GDS,
`signoff run signoff/ime_step.toml` and the stepping's own checks. It read
`SIGNOFF PASS ime: 28 passed` and `SIGNOFF PASS ime-step: 29 passed`, every
own check passed on both databases, and its figures are those in
`runs/signoff.csv`. The stages up to the fourth round are those that
`make gds` built from an empty build folder at commit e65e4f1 (run
route-7, 5 h 17 min, record r015). A `make signoff` from an empty build
folder, which rebuilds both steppings (about 6 hours) before the same
checks, was not run for either release.

Run route-9 is the frozen RTL (commit 7349a0c) through the flow of commit
dd7864f: the clock tree by taps (record r013), six repair rounds on the
routed database (records r013, r015 and r017), fill and GDS. Its sign-off
(`SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, 33 minutes) and `make own_checks` ran inside that
`make signoff`. [runs/excerpts/](runs/excerpts/) holds its worst setup and
hold paths in the flow's view (`make excerpts RUN=route-9`), equal to
sign-off's.

Run step-3 is the stepping's ECO round (`eco/round1.tcl`) on route-9's
final database, in the same `make signoff` (record r017). At 857.6 ps the
base read -22.3 ps on 18 endpoints at SS; the same 13 LVT cells as in
run step-2 swapped to their SLVT twins, with no cell moved and no net
rerouted, bring it to +6.6 ps. `signoff run signoff/ime_step.toml -j 12
--record` read `SIGNOFF PASS ime-step: 29 passed`, and `make step_checks`
passed: 13 of 66,018 instances touched (0.02%, limit 4%), SRAM places and
orientations as the base's, SLVT 0.02% of cells, and the base's own checks
at 857.6 ps. `make handoff` then built the views of both steppings.

## Targets and measured results

The base column is run route-9, from its sign-off run and own checks
described above, unless a cell names another run. The stepping column is
run step-3 (record r017), from its recording sign-off run and
`make step_checks`. Runs and commits are listed in
[runs/README.rst](runs/README.rst): route-9 is the frozen RTL (commit
7349a0c) through the flow of commit dd7864f, and step-3 its ECO round,
both run by `make signoff` in the working tree of commit dd7864f.

The SRAM has a timing view at the typical corner only, which sign-off takes
at SS and FF with a 10% derate, so slack on paths into and out of the SRAMs
and their clock pins' latency are estimates; the SRAM power is the
specification's 3 mW each, so power and IR drop are estimates too.

| Target (specification) | Base, 1.120 GHz (route-9) | Stepping, 1.166 GHz (step-3) | State |
|---|---|---|---|
| Core clock setup at SS, `func` | +12.9 ps, no failing endpoint | +6.6 ps (route-9 at 857.6 ps: -22.3 ps, 18 endpoints) | met |
| Fabric clock 400 MHz, scan shift 10 ns, setup | met (`hclk` and `shift` items of sign-off) | met | met |
| Hold at SS, TT and FF, 8 ps uncertainty | +18.9 / +10.3 / +4.7 ps (worst at FF: input `pix_tdata[186]`; route-7: +12.8 / +6.9 / +0.8) | +18.9 / +10.3 / +4.7 ps | met; the 5 ps repair margin is kept at SS and TT, and at FF but for 0.3 ps on one input |
| Touched instances at most 4%, SLVT at most 25% (stepping) | none touched; SLVT 0% (`make slvt`) | 13 of 66,018 (0.02%), all LVT-to-SLVT swaps; SLVT 0.02% | met |
| Port budgets 45%, 40% and 50% from the mean clock arrival | every port constrained and met | met | met |
| Port-register skew, 5% of the period or 30 ps | 34.0 ps at SS (limit 44.6) | 34.0 ps (limit 42.9) | met |
| Clock-pin slew at TT, at most 60 ps | 34.1 ps | 34.1 ps | met |
| Clock insertion delay at SS, at most 450 ps, registers and SRAM clock pins (own check) | `clk` 325.0 to 406.7 ps (S1 368.0 to 406.7, S2 365.1 to 398.2, south arm 325.0 to 381.3), SRAM clock pins 259.9 to 292.6 ps, `hclk` 68.1 to 72.8 ps | the base's tree, frozen: the same figures | met |
| Slew, capacitance and fanout of Liberty and the SDC | met at every corner (13 of 13 items) | met | met |
| Static IR drop at most 3% per rail (estimate: SRAMs at 3 mW) | 1.77% (12.4 mV) at 113.9 mW | 1.83% (12.8 mV) at 117.0 mW | met |
| Block time and interval at most 2,390 cycles | 2,387 and 2,372 cycles (sign-off bench) | the same cycles at the shorter period | met |
| Row-change stall (reported) | 312 cycles (workload), 324 (row_change) | the same | reported |
| Starting utilization 50% over the L | 49.96% (52.54% after placement, 53.36% in the final database, `make utilization`) | as the base | met |
| Cells at most 100,000 (about 50,000 planned) | 62,173 after synthesis | as the base | met; 24% over the plan's estimate, record r001 |
| Outline: 1.6:1 L, notch 40% x 45%, die area at most 69,516 um2 | 333.5 x 208.4 um (69,515.6 um2), notch 133.1 x 93.7 um | frozen (`frozen` check) | met |
| Pins, macro orientation, strips, chains, layers M1 to M7 | as planned (`make check_floorplan_final`, sign-off `macros` and `routing`) | frozen, SRAM places equal the base's | met |
| Routing, DRC and LVS | no router marker, DRC 0, LVS 7 of 7 | DRC and LVS pass | met |
| Equivalence, crossings, structure, gate simulation | pass | pass | met |
| Bench, coverage, mutants | every bench run passes; 100% of lines, 99.2% of branches; 28 of 30 and 18 of 20 mutants | the same RTL | met |
| Scan chains, four-state outputs after reset (own checks) | 16 chains shift through the final netlist; no control output unknown in 2,000 cycles | the same, on the round's netlist | met |
| Power at the workload, TT (reported) | 113.9 mW (SRAMs 77.3 as estimated, clock 8.7, leakage 1.6) | 117.0 mW (SRAMs 78.8 as estimated, clock 9.0, leakage 1.6) | reported |

## What is closed and what is open

Closed: the specification, interface and review documents; the reference
model and its generated cases; the RTL, frozen at commit 7349a0c; the
self-checking testbench with its twelve runs, coverage and mutants, run in
CI at every landing; the constraints of `func` and `shift`; the flow from
synthesis to GDS, one script a stage with content-hash checkpoints
(synthesis, floorplan, power grid, scan flops, placement, scan stitching,
the clock tree by taps of record r013 with the designed scan enable tree,
global route with repair, detailed route, six repair rounds on the routed
database, fill, GDS); the sign-off configurations of both steppings
(`signoff/ime.toml`, `signoff/ime_step.toml`); the project's own checks,
each seen failing once on a bad input (records r007, r012 and r014); the
stepping's ECO round and its own checks (records r014, r016 and r017);
the hand-off views of both steppings (`make handoff`, built on route-9
and step-3) and the integration notes
([doc/integration.rst](doc/integration.rst)). CI in a clean clone of
commit 4288249 took 17.7 minutes and passed 7 steps of 7; it took 19.4
minutes (1,165 s) when commit 0c54e2c landed, and passed; in a clean clone of
commit c9c4f98 on this machine it took 22.3 minutes and passed 7 steps of
7 (16.5 minutes for commit e65e4f1, against about 26 before its steps ran
side by side).

The base is closed at 1.120 GHz: run route-9 reads SIGNOFF PASS and passes
every own check, the clock insertion delay of at most 450 ps among them,
which the earlier signed-off base (route-4) missed; its row has left
[signoff/pending](signoff/pending). Route-9's final database
(`build/ime/11_final.odb`, built by the flow of commit dd7864f on the
stages up to the fourth round that `make gds` built at commit e65e4f1)
is the base that the stepping starts from.

The stepping is closed at 1.166 GHz: run step-3, one ECO round of 13
SLVT swaps on route-9, reads SIGNOFF PASS for `signoff/ime_step.toml`
(recorded as the `ime-step` rows of `runs/signoff.csv`) and passes every
own check of the stepping (record r017).

Open:

- The hold margin at FF: the repair rounds keep 5 ps, and sign-off reads
  +4.7 ps on the input `pix_tdata[186]`, in both steppings (release 1.0:
  +0.8 ps on `pix_tdata[248]`). The cause is the one found in record r017:
  a round's detailed route reroutes the port nets beside its new cells
  and can make them shorter, which takes hold delay off an input path
  that the round did not touch. The sixth round's route did this to
  `pix_tdata[186]` (10.6 ps before it, its port net from 9.4 to 6.3 fF).
  Another round would meet the same risk on its own neighbours; judging
  the port paths on the shortest wire that the router could give each port
  net, or rerouting every port net before the last judging round, would
  meet it at its cause. Neither was tried.

Corrections to release 1.0's notes: record r016 put its hold miss down to
the fifth round judging its buffers before legalizing them, and record
r017 shows that was wrong; the README gave 52.54% as the final
utilization, which was the placed database's figure (route-7's final
database read 53.35% in step-2's `make step_checks`).

Weaknesses found and not closed:

- The clock plan (`flow/clock_plan.tcl`) sets the clock root below the first
  row; the fourth repair round moves it onto the row, so the fault is
  mended after the fact, not at its cause (record r015).
- The first three repair rounds and the fourth read the constraints before
  the extraction, so their port budgets count from a register chosen on
  timing without wires (about 6 ps off at FF on route-6); only the port
  rounds (5 and 6) and the stepping's round read the extraction first
  (record r015).
- The fourth round and the port rounds repeat the reading, legalizing and
  rerouting steps of `flow/repair_round.tcl`, and `flow/cts.tcl` holds three copies
  of one buffer insertion; changing either rebuilds every later stage
  (5 h 3 min from the clock tree stage in route-7), so they were left as
  they are.
- The project's clock check repeats part of sign-off's `clocks` check
  (port-register skew) besides the insertion delay that sign-off does not
  judge.
- Four mutants survive the bench; they are argued, not caught, in
  [runs/r008_mutant_survivors.rst](runs/r008_mutant_survivors.rst).
- The SRAM timing (typical view with a 10% derate) and the SRAM power (3 mW
  each) are estimates, and so is every figure that rests on them.


## Using the repository

The test command is `bash .ci/run`. It runs `make ci`, which checks the model,
that the committed cases equal freshly generated ones, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`) beside the flow
through detailed placement, then the placed constraint, macro and supply
checks beside an early sign-off run on the placed database, and the
floorplan and scan targets, and prints `N passed, N failed`. In a clean
clone of commit 4288249 with an empty HOME it took 17.7 minutes (placement
932 s beside the function checks' 219 s, while `make handoff` ran at 2
threads) and passed 7 steps of 7. It took 19.4 minutes (1,165 s) when
commit 0c54e2c landed. In a clean clone of commit
c9c4f98 on this machine it took 22.3 minutes (placement 1,160 s beside the
function checks' 244 s) with 7 steps of 7 passing, and 16.5 minutes for
commit e65e4f1 (placement 846 s) with the same placement inputs; the cause
of the slower placement was not looked into, and the aim of 20 minutes was
missed in that run.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/ime/` |
| `make cts`, `make grt`, `make drt` | scan chains and clock tree, global route with repair, detailed route |
| `make eco`, `make eco2`, `make eco3` | the three repair rounds on the routed database, each on the extraction of the database before it |
| `make eco4`, `make eco5`, `make eco6` | the electrical round (slew of long nets on the extraction, clock root on its row), and the port hold round at FF with a 10 ps margin, run twice: round 6 on the extraction of round 5's route |
| `make final`, `make gds` | fill and netlist, GDS |
| `make signoff` | both steppings from the checkout to GDS: `signoff run signoff/ime.toml` and the project's own checks on the base (`make base_signoff`), then the stepping's round, `signoff run signoff/ime_step.toml` and its checks (`make step_signoff`) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing both runs' figures to `runs/signoff.csv` |
| `make own_checks` | scan shift through every chain, four-state simulation, utilization over the L, SLVT share, clock skew and insertion delay, floorplan and scan targets on the final database |
| `make handoff` | hand-off views of the base in `build/ime/handoff/` and of the stepping in `build/ime/step/handoff/`: GDS, netlist, abstract LEF, SPEF, SDC of both modes, Liberty timing models at SS, TT and FF |
| `make report`, `make report_cts` | placed timing and utilization by region, timing after the tree |
| `make step_round1`, `make step_gds` | the stepping's ECO round on the base's final database, and its GDS, in `build/ime/step/` |
| `make step_signoff` | `signoff run signoff/ime_step.toml` at 857.6 ps, then the stepping's own checks (`make step_checks`: touched instances and SRAM places against the base, and the base's own checks on the stepping at 857.6 ps) |
| `make excerpts` | worst setup (SS) and hold (SS, TT, FF) paths of the final database on its extraction, one corner a session, in `runs/excerpts/` (`RUN`, `EXCERPT_DB` and `EXCERPT_SPEF` name another run, database and extraction; `EXCERPT_PERIOD` sets the period of `clk`) |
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
