# ime: VVC integer motion estimation engine

`ime` is the integer motion estimation engine of a VVC encoder chip, one flat
block in ASAP7 of about 66,000 instances with twelve 64x256 SRAMs. For each
32x32 luma block it searches 17x17 integer positions around a predictor from
the coarse search, and it returns the best motion vector and cost of all 51
quadtree, binary and ternary partitions down to 8x8. A cost is the SAD plus
lambda times the VVC binarization length of the MVD. Pixels arrive on a
256-bit AXI4-Stream and predictors on a 32-bit valid/ready port, results
leave on a 64-bit valid/ready port, and an AHB-Lite slave on its own clock
holds `LAMBDA`, `WINDOW_BASE` and `STATUS`. The base runs at 1.120 GHz, and
a stepping is raised to 1.166 GHz by timing ECO rounds on it. A framing
revision of the stepping adds a check of the pixel stream's framing.

![Final database of ime by unit: SRAM columns WA, WB and C in the west arm with strips S1 and S2 between them, the south arm below the notch](doc/images/ime_final_units.png)

The picture is the final database of run route-15 (`build/ime/11_final.odb`,
commit d5dee9f, release 1.4), drawn by `make picture_units` with each cell in the
colour of its unit and each logic cell in that of the register it feeds.
SRAM column WA holds window banks 0 to 3, WB banks 4 to 7 and C the current
banks. Strip S1 holds the stream intake, the rotator and most of the PE
array, S2 the current staging and alignment and a third of the PE array, and
the south arm the search control, SAD accumulation, merge, trackers, result
buffer and AHB registers. The signal metals of the final GDS, of which only
M6 and M7 cross the SRAM columns, are drawn in the
[GDS picture](doc/images/ime_final.png), and the clock tree by level in the
[clock tree picture](doc/images/ime_clock_tree.png).

## Targets and measured results

The columns are runs route-15 (base), step-9 (stepping) and framing-5
(framing revision) of run rebuild-7 (record r027): `make signoff
SIGNOFF_ARGS=--record` in a clean clone with an empty build folder, which
built all three from the checkout at commit d5dee9f and signed them off with
their own checks. These are the layouts of release 1.4, which carry the
reset and `STATUS` mends of commit aecafb6. Each figure is from those
sign-off runs and own checks unless a cell names another run. Runs and
commits are listed in the [runs list](runs/README.rst).

The SRAM has a timing view at the typical corner only, which sign-off takes
at SS and FF with a 10% derate, so slack on paths into and out of the SRAMs
and their clock pins' latency are estimates. The SRAM power is the
specification's 3 mW each, so power and IR drop are estimates too.

| Target (specification) | Base, 1.120 GHz (route-15) | Stepping, 1.166 GHz (step-9) | Framing revision, 1.166 GHz (framing-5) | State |
|---|---|---|---|---|
| Core clock setup at SS, `func` | +11.4 ps, no failing endpoint | +5.0 ps, no failing endpoint | +4.7 ps, no failing endpoint | met |
| Fabric clock 400 MHz, scan shift 10 ns, setup | met (`hclk` and `shift` items of sign-off) | met | met | met |
| Hold at SS, TT and FF, 8 ps uncertainty | +15.8 / +9.6 / +4.8 ps | +15.8 / +9.6 / +4.8 ps | +15.8 / +9.6 / +5.0 ps | met; FF is 0.2 ps under the 5 ps repair margin in the base and the stepping |
| Touched instances at most 4%, SLVT at most 25% (stepping) | none touched; SLVT 0% (`make slvt`) | 28 of 67,223 (0.04%), all LVT-to-SLVT swaps; SLVT 0.04% | 127 of 67,223 (0.19%): 36 swaps, 86 cells added, 2 removed, 3 resized; 100 (0.15%) against the stepping; SLVT 0.05% | met |
| Port budgets 45%, 40% and 50% from the mean clock arrival | every port constrained and met | met | met, `pix_tlast` now read | met |
| Port-register skew, 5% of the period or 30 ps | 29.3 ps at SS (limit 44.6) | 29.3 ps (limit 42.9) | 29.5 ps (limit 42.9) | met |
| Clock-pin slew at TT, at most 60 ps | 34.1 ps | 34.1 ps | 44.8 ps | met |
| Clock insertion delay at SS, at most 450 ps, registers and SRAM clock pins (own check) | `clk` 324.3 to 396.8 ps (S1 344.9 to 377.8, S2 358.1 to 396.8, south arm 324.3 to 359.6), SRAM clock pins 235.7 to 296.3 ps, `hclk` 66.9 to 76.9 ps | the base's tree, frozen: the same figures | the stepping's tree, frozen; `clk` 313.2 to 397.0 ps | met |
| Slew, capacitance and fanout of Liberty and the SDC | met at every corner (13 of 13 items) | met | met | met |
| Static IR drop at most 3% per rail (estimate: SRAMs at 3 mW) | 1.82% (12.8 mV) at 114.4 mW | 1.89% (13.2 mV) at 117.4 mW | 1.89% (13.2 mV) at 117.4 mW | met |
| Block time and interval at most 2,390 cycles | 2,387 and 2,372 cycles (sign-off bench) | the same cycles at the shorter period | 2,387 and 2,372 cycles | met |
| Row-change stall (reported) | 312 cycles (workload), 324 (row_change) | the same | the same | reported |
| Starting utilization 50% over the L | 50.18% (52.79% after placement, 53.53% in the final database, `make utilization`) | as the base | 53.55% in the final database | met |
| Cells at most 100,000 (about 50,000 planned) | 63,720 after synthesis | as the base | 63,562 after synthesis of the patched RTL | met; 27% over the plan's estimate, record r001 |
| Outline: 1.6:1 L, notch 40% x 45%, die area at most 69,516 um2 | 333.5 x 208.4 um (69,515.6 um2), notch 133.1 x 93.7 um | frozen (`frozen` check) | frozen (`frozen` check) | met |
| Pins, macro orientation, strips, chains, layers M1 to M7 | as planned (`make check_floorplan_final`, sign-off `macros` and `routing`) | frozen, SRAM places equal the base's | frozen, SRAM places equal the base's | met |
| Routing, DRC and LVS | no router marker, DRC 0, LVS 7 of 7 | no router marker, DRC 0, LVS 7 of 7 | no router marker, DRC 0, LVS 7 of 7 | met |
| Equivalence, crossings, structure, gate simulation | pass | pass | pass against the patched netlist and RTL | met |
| Bench, coverage, mutants | every bench run passes; 100% of lines, 99.26% of branches; 28 of 30 and 18 of 20 mutants | the same RTL and figures | every bench run passes on the patched RTL; 100% / 99.27%; 28 of 30 and 18 of 20 mutants | met |
| Scan chains, four-state outputs after reset (own checks) | 16 chains shift through the final netlist; no control output unknown in 2,000 cycles | the same, on the round's netlist | chains 2, 7, 10, 15 one flop longer, as the ECO states; bit 3 known after reset | met |
| Power at the workload, TT (reported) | 114.4 mW (SRAMs 77.3 as estimated, clock 8.7, leakage 1.6) | 117.4 mW (SRAMs 78.9 as estimated, clock 9.0, leakage 1.6) | 117.4 mW (the same split) | reported |

## Status

Release 1.4 (the base, the stepping and the framing revision) is commit
d5dee9f. Its `make signoff SIGNOFF_ARGS=--record`, run in a clean clone
with an empty build folder on an AMD EPYC machine with 15 cores (run
rebuild-7, record r027), built all three from the checkout and read

    SIGNOFF PASS ime: 27 passed
    SIGNOFF PASS ime-step: 28 passed
    SIGNOFF PASS ime-framing: 28 passed

with every own check passing on all three, and `make handoff` then built
the hand-off views of all three in the same folder. The build took commits
e810cc5 and d5dee9f on its way (the record gives the stage that each one
restarted), and the stepping's sign-off was run again alone after the
out-of-memory killer stopped it beside the other two.

Release 1.4 carries the RTL mends of commit aecafb6: the RTL drops a row
start left at the pixel or predictor port over a core reset, and `STATUS`
shows a finished block as pending until it is counted, in `rtl/` and in the
framing revision's RTL patch. The bench has a check for each of the three
faults that fails on the earlier RTL and passes on the mended one (records
r024 and r025). Release 1.3 (the framing revision) and release 1.2 (the
base and the stepping) are commit f1362e1, release 1.1 is commit 4288249
and release 1.0 is commit 2738a1c.

After release 1.4 the bench gained two checks of the fill slots that a
search grants, and neither the RTL nor the layouts changed (record r028).
Every run checks the edge at which each block's results appear, which
catches an eleventh slot, and the run `workload` compares its block time
and interval with the schedule, which catches fewer than ten. At commit
b38a6fa the sign-off groups `lock`, `design`, `bench`, `coverage` and
`mutants` pass for the base and the framing revision with the figures of
the table. Gate simulation has not run the new checks, because the
netlists were not rebuilt.

The speed grade at 1.200 GHz (run fast-1,
record r023) was built on the framing revision of commit 033d48b, whose
RTL lacks the mends; its files (`eco/fast.mk`, `eco/fast/`,
`signoff/ime_fast.toml`) stay in the tree and run at that commit, outside
`make signoff`, `make handoff` and CI.

Open:

- The framing revision's repair round lets the resizer grow start cells
  that do not fit in their places, and legalization puts them back (run
  framing-5: two cells, -39.3 ps read after the edit, +3.5 ps after repair,
  -28.77 ps after legalizing). Its closing round won the loss back with
  SLVT cells of the same footprint (commit d5dee9f), but the repair round
  itself does not hold such cells.
- The framing repair round's buffering of new loads on flop-driven slow
  nets and the slew split's lookup of bracketed names have met their cases
  only in rebuild-4, which did not reach a passing sign-off.
- Builds on two machines part after the clock tree (record r020): global
  route read -64.8 ps on the Intel machine of route-7 and -73.2 ps on the
  AMD machine. The releases were built on the AMD machine only; the step of
  the clock tree stage's repair that differs was not traced, and no second
  build from an empty folder was made on another machine with this flow.
- Rounds 1 to 3 still use `repair_timing -setup` after starting the
  incremental route and could meet RSZ-0074 on another build, as the first
  closing round did in run rebuild-2; its cause in the resizer was not found
  (record r020). The closing round mends setup by upsizing instead.
- The closing rounds stop at no negative slack and do not hold the repair
  margins (5 ps hold, 3 ps setup): release 1.4's base and stepping read
  +4.8 ps hold at FF.
- The SLVT cells that the framing revision's closing round chose were not
  given back where slack allows (SLVT share 0.05%).
- CI took 8.8 to 12.9 minutes on the AMD machine and 16.5 to 22.3 on the Intel one.

Weaknesses found and not closed:

- The clock plan sets the clock root below the first row, and the second
  repair round moves it onto the row after the fact (record r015).
- `flow/cts.tcl` holds three copies of one buffer insertion. Changing it
  rebuilds every later stage, so it was left.
- The project's clock check repeats the port-register skew of sign-off's
  `clocks` check besides the insertion delay that sign-off does not judge.
- Four mutants survive the bench, argued but not caught in
  [record r008](runs/r008_mutant_survivors.rst).
- The SRAM timing (typical view, 10% derate) and power (3 mW each) are
  estimates, and so is every figure that rests on them.
- The revision's judging runs the flow's scripts from copies beside a
  settings file that adds the SLVT views.
- The revision's repair round repeats six lines of the shared slew split's
  report reading (`eco/framing/repair.tcl`, a scan for repeated code).
- A source that presents new work too early after a core reset, or that
  withdraws an item held over the reset without the low time that "ime
  interface", section "Core reset alone", states, loses its first beat or
  predictor with no sign at the ports.
- The speed grade's scripts (commit 033d48b) repeat lines of others (a scan
  for repeated code): the
  framing edit's fill removal (`eco/fast/clock.tcl`), the reading of
  `scripts/path_excerpts.tcl` and the latency of `scripts/clock_skew.tcl`
  (`eco/fast/measure.tcl`), the stepping round's swap pass
  (`eco/fast/swap.tcl`), and one delay-cell insertion in both
  `eco/fast/clock.tcl` and the trial of `eco/fast/leaves.tcl`. They were left
  so that the framing revision's and the stepping's stage inputs stay as
  released.
- The speed grade's leakage recovery gives back little (run fast-1: 3 of
  75 SLVT cells, 0.1 uW at SS): the SLVT cells sit on paths with a few picoseconds
  of slack.

## Building and signing off

You need the tools installed on the build machine: the `signoff` command
1.6d, Yosys 0.69, OpenROAD 26Q2 with OpenSTA, KLayout with its Python
module, Verilator 5.046, Icarus Verilog, Python 3.11, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`), whose
`util/def2stream.py` the GDS stage calls.

The project's sign-off is the machine's `signoff` command (`signoff help`),
configured in `signoff/` for the base (`ime.toml`), the stepping
(`ime_step.toml`) and the framing revision (`ime_framing.toml`), and only
its SIGNOFF PASS counts as signed off. The own checks cover the targets that
the command does not measure. `make gds` builds the base from the checkout,
`make signoff` rebuilds and judges all three, and `make handoff` then writes
their views. `make ci` (or `bash .ci/run`) runs the checks of every landing
and prints `N passed, N failed`. In a clean clone of commit aa5fe21 with an
empty HOME it passed 11 steps of 11 in 12.9 minutes on the AMD machine,
beside a build's detailed route and a sign-off run.

| Command | Result |
|---|---|
| `make place` | synthesis to detailed placement, checkpoints in `build/ime/` |
| `make cts`, `make grt`, `make drt` | scan chains and clock tree, global route with repair, detailed route |
| `make eco`, `make eco2`, `make eco3`, `make closed` | the repair rounds on the routed database, each on the extraction of the database before and each ending with its own result judged at SS, TT and FF in both modes: slew, hold and setup with the clock repair, the same with nets split by load cluster and the clock root on its row, hold on the input port paths at FF with a 10 ps margin, then closing rounds until no slack is negative (or the build stops and names the endpoints) |
| `make final`, `make gds` | fill and netlist, GDS |
| `make ci` | model and cases, sign-off `lock`, `design`, `bench`, `coverage` and `mutants` beside the flow through detailed placement, placed constraint, macro and supply checks beside an early sign-off run, floorplan and scan targets |
| `make signoff` | base, stepping and framing revision from the checkout to GDS one stage at a time, then `signoff run` of `signoff/ime.toml`, `ime_step.toml` and `ime_framing.toml` with the own checks of each, side by side (`make base_signoff`, `make step_signoff`, `make framing_signoff`) |
| `make framing_gds`, `make framing_checks` | the framing revision as an ECO on the stepping (`eco/framing/`), in `build/ime/framing/`, and its own checks |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing both runs' figures to `runs/signoff.csv` |
| `make own_checks` | scan shift through every chain, four-state simulation, utilization over the L, SLVT share, clock skew and insertion delay, floorplan and scan targets on the final database, and each port's hold at FF on sign-off's extraction (after the sign-off run) |
| `make handoff` | hand-off views of the base in `build/ime/handoff/`, of the stepping in `build/ime/step/handoff/`, and of the framing revision in `build/ime/framing/handoff/`: GDS, netlist, abstract LEF, SPEF, SDC of both modes, Liberty timing models at SS, TT and FF |
| `make step_round1`, `make step_gds` | the stepping's ECO round on the base's final database, and its GDS, in `build/ime/step/` |
| `make step_signoff` | `signoff run signoff/ime_step.toml` at 857.6 ps, then `make step_checks`: touched instances and SRAM places against the base, and the base's own checks at 857.6 ps |
| `make report`, `make report_cts` | placed timing and utilization by region, timing after the tree |
| `make excerpts` | worst setup and hold paths of the final database on its extraction, in `runs/excerpts/` (`RUN`, `EXCERPT_DB`, `EXCERPT_SPEF` and `EXCERPT_PERIOD` name another run, database, extraction and period) |
| `make picture_units` | the final database by unit, `doc/images/ime_final_units.png` (`PICTURE_DB` names another database) |
| `make picture_final`, `make picture_clock` | signal metals of the final GDS, `doc/images/ime_final.png`, and the clock tree by level, `doc/images/ime_clock_tree.png` |
| `make check`, `make check_floorplan` | constraint, macro, supply, floorplan and scan checks of the placed database |
| `make congestion`, `make ir`, `make picture` | global-route estimate, IR estimate, layout picture of the placed database |
| `python3 model/gen_cases.py tests/cases` | regenerates the bench's cases |

Each stage reruns only when the content of its inputs changes. The block is
flat, so timing across a hierarchy does not apply. The documents in `doc/`
are the specification, the interface, the integration notes and the design
review.
