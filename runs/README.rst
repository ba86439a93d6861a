Runs
====

Each row is one run of the flow that decided something. The records beside
this file give the cause and the fix. Slack is at the slow corner (SS) for setup
and the fast corner (FF) for hold, with placement parasitics, ideal clocks, 5%
derates and the locked uncertainty. Area is standard cells, taps and scan over
the L-shaped core, with the 18,673 um2 of SRAM counted in the utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - synth-1
     - 24f7d3c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,003 (61,292 cells)
     - 
     - r001
   * - place-1
     - 935b71e
     - detailed placement
     - -261.1
     - -44,689
     - -18.4
     - not run
     - not run
     - 11,342
     - 53.3%
     - r002
   * - place-2
     - b95aa7d
     - detailed placement
     - -131.8
     - -16,000
     - -18.4
     - 0
     - not run
     - 11,427
     - 53.3%
     - r003
   * - place-3
     - 6520e9c
     - detailed placement
     - -33.2
     - -181.5
     - -18.4
     - 0
     - not run
     - 10,581
     - 52.5%
     - r003
   * - route-1
     - 37e12e5
     - GDS, sign-off
     - +0.5
     - 0
     - -9.6
     - 0
     - 0
     - 11,460
     - 54.3%
     - r009
   * - route-2
     - 5476233
     - GDS of the detailed route, sign-off
     - +6.1
     - 0
     - -15.9
     - 0
     - 0
     - 11,510
     - 54.4%
     - r010
   * - route-3
     - 6dcfb18
     - repair stage, GDS, sign-off (recorded)
     - +6.1
     - 0
     - -6.4 (SS)
     - 0
     - 0
     - 11,540
     - 54.4%
     - r011
   * - route-4
     - 9435c15
     - repair rounds 2 and 3, GDS, sign-off (recorded)
     - +6.0
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 11,543
     - 54.4%
     - r012
   * - tree-2 (scratch)
     - 
     - clock tree stage (placement estimate)
     - -27.3
     - 
     - +3.2
     - 
     - 
     - 
     - 
     - r013
   * - tree-3 (scratch)
     - 
     - clock tree stage (placement estimate)
     - -14.6
     - -14.6
     - 0.0
     - 
     - 
     - 
     - 
     - r013
   * - step-1
     - 6eb0d16
     - stepping round 1 on route-4 at 857.6 ps, sign-off (not recorded)
     - +5.3
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 
     - 
     - r014
   * - route-5
     - 3ad1160
     - repair round 3, fill, GDS and sign-off (failed placement, grid, electrical, LVS and IR)
     - +13.1
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 10,942
     - 
     - r013, r015
   * - route-6
     - 76ca65d
     - repair round 4 and sign-off, stopped after slack and LVS (failed hold at FF)
     - +13.1
     - 0
     - -2.1 (FF)
     - 
     - 0
     - 
     - 
     - r015
   * - route-7
     - 08f456b
     - from an empty build to GDS, sign-off PASS and own checks (recorded)
     - +12.9
     - 0
     - +0.8 (FF)
     - 
     - 0
     - 10,944
     - 
     - r015
   * - step-2
     - d99aa7c
     - stepping round 1 on route-7 at 857.6 ps, sign-off (recorded)
     - +6.6
     - 0
     - +0.8 (FF)
     - 
     - 0
     - 10,944
     - 
     - r016
   * - route-8
     - 34c571b
     - port hold round at 10 ps, fill, GDS, sign-off stopped after slack and LVS
     - 
     - 
     - +1.6 (FF)
     - 
     - 
     - 
     - 
     - r017
   * - route-9
     - dd7864f
     - second port hold round, fill, GDS, sign-off PASS and own checks (recorded)
     - +12.9
     - 0
     - +4.7 (FF)
     - 
     - 0
     - 10,950
     - 
     - r017
   * - step-3
     - dd7864f
     - stepping round 1 on route-9 at 857.6 ps, sign-off (recorded)
     - +6.6
     - 0
     - +4.7 (FF)
     - 
     - 0
     - 10,950
     - 
     - r017
   * - rebuild-1
     - bfe7afb
     - sign-off from an empty build on another machine, failed slack (the stepping passed)
     - -2.8
     - -2.8
     - +2.4 (FF)
     - 
     - 0
     - 10,940.1
     - 
     - r018
   * - route-10
     - 809f473
     - sign-off of the reworked repair rounds, no closing round needed, SIGNOFF PASS
     - +13.0
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,949.4
     - 53.4%
     - r019
   * - step-4
     - 809f473
     - ECO round 1 on route-10 at 857.6 ps, 13 swaps, SIGNOFF PASS
     - +6.7
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,949.4
     - 53.4%
     - r019
   * - rebuild-2
     - 7a75ea1
     - sign-off from an empty build on an AMD machine, stopped in the first closing round (RSZ-0074)
     - -2.6 (judged, port round)
     - -2.6
     - +1.8 (FF)
     - 
     - 
     - 
     - 
     - r020
   * - route-11
     - e5efbbd
     - rebuild-2's stages to the port round, the closing round by upsizing, SIGNOFF PASS
     - +12.9
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,939.1
     - 53.3%
     - r020
   * - step-5
     - e5efbbd
     - ECO round 1 on route-11 at 857.6 ps, 23 swaps, SIGNOFF PASS
     - +5.1
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,939.1
     - 53.3%
     - r020
   * - framing-1
     - dfc19a6+
     - framing revision as an ECO on step-5 at 857.6 ps, 75 cells added, 2 removed, SIGNOFF PASS
     - +3.8
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,946.4
     - 53.4%
     - r021
   * - rebuild-3
     - f1362e1
     - sign-off of base, stepping and revision from an empty build on an AMD machine, SIGNOFF PASS for all three (release 1.2 and 1.3)
     - +12.9
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,939.1
     - 53.3%
     - r022
   * - route-12
     - f1362e1
     - base of rebuild-3, SIGNOFF PASS
     - +12.9
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,939.1
     - 53.3%
     - r022
   * - step-6
     - f1362e1
     - ECO round 1 on route-12 at 857.6 ps, 23 swaps, SIGNOFF PASS
     - +5.1
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,939.1
     - 53.3%
     - r022
   * - framing-2
     - f1362e1
     - framing revision on step-6 at 857.6 ps, 75 cells added, 2 removed, SIGNOFF PASS
     - +3.8
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,946.4
     - 53.4%
     - r022
   * - fast-1
     - d7a2ebf
     - speed grade on framing-2 at 833.3 ps: 22 clock delay cells, 49 SLVT swaps, 97 hold buffers, SIGNOFF PASS in a working build
     - +5.1
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 10,957.9
     - 53.4%
     - r023
   * - rebuild-4
     - 854cf77
     - base, stepping and revision of the mended RTL from an empty build on an AMD machine; base and revision SIGNOFF FAIL on the die area, the floorplan having sized a larger outline from the netlist
     - +4.1
     - 0
     - +4.7 (FF)
     - 
     - 0
     - 11,058.6
     - 
     - r024
   * - route-13
     - 854cf77
     - base of rebuild-4, SIGNOFF FAIL (goals: die area 69,876 um2), own checks pass
     - +4.1
     - 0
     - +4.7 (FF)
     - 
     - 0
     - 11,058.6
     - 
     - r024
   * - step-7
     - 854cf77
     - ECO round 1 on route-13 at 857.6 ps, 29 swaps, SIGNOFF FAIL (goals: die area)
     - +5.0
     - 0
     - +4.7 (FF)
     - 
     - 0
     - 11,058.6
     - 
     - r024
   * - framing-3
     - 854cf77
     - framing revision on the stepping of route-13, SIGNOFF FAIL (goals; frozen: removed cells named by the old netlist, one resized cell moved a row)
     - +4.3
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,066.5
     - 
     - r024
   * - rebuild-5
     - be6a5e8
     - the same with the outline fixed at RTL freeze, the stitch mend and the slew split's lookup; stopped at landing before sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 50.18% (synthesis)
     - r024
   * - rebuild-6
     - 3a431c5
     - base, stepping and revision of the mended RTL from an empty build; base and stepping SIGNOFF PASS, own clock check failed (insertion 466.8 ps over 450)
     - +12.8
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,144.4
     - 53.7%
     - r026
   * - route-14
     - 3a431c5
     - base of rebuild-6, SIGNOFF PASS ime 27 passed; own clock check failed
     - +12.8
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,144.4
     - 53.7%
     - r026
   * - step-8
     - 3a431c5
     - ECO round 1 on route-14 at 857.6 ps, 30 swaps, SIGNOFF PASS ime-step 28 passed; own clock check failed
     - +5.5
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,144.4
     - 53.7%
     - r026
   * - framing-4
     - 78881ec
     - framing revision on step-8, SIGNOFF PASS ime-framing 28 passed (frozen 7 of 7, 77 added, 2 removed, 1 resized, none moved); own clock check failed
     - +1.3
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,151.9
     - 53.7%
     - r026
   * - rebuild-7
     - d5dee9f
     - base, stepping and revision of the mended RTL from an empty build (release 1.4); all three SIGNOFF PASS, every own check passed
     - +11.4
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 11,044.5
     - 53.5%
     - r027
   * - route-15
     - d5dee9f
     - base of rebuild-7, SIGNOFF PASS ime 27 passed
     - +11.4
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 11,044.5
     - 53.5%
     - r027
   * - step-9
     - d5dee9f
     - ECO round 1 on route-15 at 857.6 ps, 28 swaps, SIGNOFF PASS ime-step 28 passed
     - +5.0
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 11,044.5
     - 53.5%
     - r027
   * - framing-5
     - d5dee9f
     - framing revision on step-9, SIGNOFF PASS ime-framing 28 passed (frozen 7 of 7, 86 added, 2 removed, 12 resized, none moved)
     - +4.7
     - 0
     - +5.0 (FF)
     - 
     - 0
     - 11,053.2
     - 53.6%
     - r027

Overflow is from the global-route estimate of ``make congestion``.

Run place-3 is ``make place`` and ``make report`` in a clean clone, as CI
runs them, at the flow's pinned thread counts (4, and 8 for placement).

Run route-1 is the frozen RTL (commit 7349a0c) through every stage of the
flow at commit 37e12e5 (fill and netlist at 84d53a2), in the working build.
Its figures are sign-off's: slack from extracted parasitics, the router
checker's DRC count, and cell area and utilization of the final database
(cells and taps over the L with the SRAMs). Its WNS is setup at SS and its
hold WNS at FF.

Run route-2 is the frozen RTL through the flow of commit 5476233 in an empty
build up to detailed routing, with fill and GDS run on the detailed route
while the repair stage had not finished. Its figures are sign-off's in the
same way. Run route-3 keeps route-2's databases up to the detailed route
(the clock tree and global route stages, rerun at commit 1c6a787, wrote
identical databases) and adds the repair stage of commit 6dcfb18, fill and
GDS. Its figures are those of ``make signoff SIGNOFF_ARGS=--record``, whose
hold WNS is the worst corner's (SS). Run route-4 keeps route-3's databases
up to its first repair round and adds the second and third rounds of commit
9435c15, fill and GDS. Its figures are those of ``make signoff
SIGNOFF_ARGS=--record``, whose hold WNS is the worst corner's (FF).

Runs tree-2 and tree-3 are the second and third clock tree reworks (scratch
runs a2 and a4 of record r013) at the clock tree stage, in a scratch build
from route-4's placed database. Their slack is the stage's final placement
estimate.

Run route-5 is the flow of commit 3ad1160 from the placed database in the
working build, through its third repair round, fill and GDS. Its slack, DRC
and cell area are those of its sign-off run, which failed (record r015), and
its overflow that of global route. Run route-6 adds the fourth repair round
to route-5's third in the working build. Its figures are sign-off's, from a
run stopped after slack and LVS.

Run route-7 is the flow of commit 08f456b, which adds the fifth round, run
at commit e65e4f1 from an empty build folder in a new checkout through every
stage. Its stages up to the fourth round repeat route-5's and route-6's
figures (record r015), and its figures are those of ``signoff run
signoff/ime.toml -j 12 --record`` on its final database, whose hold WNS is
the worst corner's (FF).

Run step-1 is the stepping's first ECO round (``eco/round1.tcl``) on copies
of route-4's final database and synthesis netlist in a scratch build, with
``signoff run signoff/ime_step.toml``. Its slack is sign-off's at 857.6 ps.
Run step-2 is the same round on route-7's final database, run with ``make
step_signoff STEP_SIGNOFF_ARGS=--record`` at commit d99aa7c in the working
build that holds route-7's stages. Its figures are those of ``signoff run
signoff/ime_step.toml --record`` at 857.6 ps, whose hold WNS is the worst
corner's (FF), and its cell area is sign-off's (a swap keeps each cell's
area). Release 1.0 is commit 2738a1c, whose ``make signoff
SIGNOFF_ARGS=--record`` signed off route-7 and step-2 again in the same
build, with nothing rebuilt and figures equal to theirs (record r016). It is
not a run of its own.

Run route-8 is route-7's stages up to the fourth round with the fifth round
of commit 34c571b (a 10 ps margin on the port paths), fill and GDS, in the
working build. Its sign-off run was stopped after the ``slack`` and ``lvs``
checks, and its hold WNS is that run's worst (FF). Run route-9 adds the
sixth round of commit dd7864f to route-8's fifth (rebuilt, byte for byte
equal), with fill and GDS, built and judged by ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working tree of that commit.
Its figures are those of ``signoff run signoff/ime.toml`` in that run. Run
step-3 is the stepping's round on route-9 in the same ``make signoff``,
whose figures are those of ``signoff run signoff/ime_step.toml`` at
857.6 ps. Release 1.1 is commit 4288249, which holds route-9's and step-3's
results on the flow of commit dd7864f.

Run rebuild-1 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in a
fresh clone of commit bfe7afb, whose flow is that of commit dd7864f, with
``build/`` linked to an empty folder. It was made on another machine of this
workplace, not in this checkout's build folder, and took 3 h 53 min. Its
figures are those of its ``signoff run signoff/ime.toml``, read from that
build's logs and not rerun here. Its TNS is the slack of its one failing
endpoint, and its DRC count is that of the ``drc`` check, which passed.

Runs route-10 and step-4 are ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit 1fb2072, whose flow is that of commit 809f473, on this
checkout's machine (Intel Xeon Processor at 2.00 GHz, 15 cores). Its build
folder held copies of route-7's stages up to the detailed route, which the
content hashes accepted and which the repeat study of record r018 found
equal to a rebuild here. The repair rounds, fill, GDS, both sign-off runs and
the own checks were built in it from 06:46 to 10:49 on 2026-12-22.

Run rebuild-2 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7a75ea1 with ``build/`` linked to an empty folder, on an AMD EPYC
machine with 15 cores, from 14:09 to 16:18 on 2026-12-22, when its first
closing round stopped. Its figures are the judgement of the port round's
result (``10_eco3.verdict``), which the closing round read. Runs route-11
and step-5 continue that build folder with commit e5efbbd by ``make -k -j2
base_signoff step_signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` in a clean
clone, from 17:13 to 18:19: make kept rebuild-2's stages up to the port
round by their content hashes and built the closing round, fill, GDS, the
stepping's round and both sign-off runs. Their figures are those sign-off
runs'. Run framing-1 is the framing revision built on step-5 in the same
folder by ``make framing_gds`` at commit dfc19a6 with the repair round's
slew repair (commit after it), and signed off by the command of ``make
framing_signoff``; record r021.

Run rebuild-3 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f1362e1 with ``build/`` linked to an empty folder, on the AMD EPYC
machine with 15 cores, from 20:36 on 2026-12-22 to 00:14 on 2026-12-23. It
built the base (route-12), the stepping (step-6) and the framing revision
(framing-2) from the checkout, one stage at a time, and signed off all
three with their own checks; make ended with status 0. The figures of the
three rows are those of the three sign-off runs (record r022).

Run rebuild-4 is ``make -k`` of the three GDS targets in a fresh clone of
commit aecafb6 with ``build/`` linked to an empty folder, restarted after
the framing revision's edit and repair round stopped (commits 1f0ba5a,
8022caa and 854cf77), then ``make base_signoff``, ``make framing_signoff``
and ``make step_signoff`` with ``SIGNOFF_ARGS=--record``, on the AMD EPYC
machine with 15 cores on 2026-12-23. Its rows give the sign-off figures;
the die area failed, so ``runs/signoff.csv`` keeps release 1.3's figures.
Run rebuild-5 is the same build of commit be6a5e8 (record r024).

Run rebuild-6 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 3a75133 with ``build/`` linked to an empty folder, on the AMD EPYC
machine with 15 cores, from 22:20 on 2026-12-23. It took commit c2b485c
from the clock tree stage on and commit 3a431c5 (bench and documents)
during detailed routing, and the framing revision was rebuilt with commit
78881ec by ``make framing_signoff SIGNOFF_ARGS=--record``. The rows of
route-14, step-8 and framing-4 give those sign-off runs' figures and the
utilization of the own check; ``runs/signoff.csv`` keeps release 1.3's
figures (record r026).

Run rebuild-7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 8871bfb with ``build/`` linked to an empty folder, on the AMD EPYC
machine with 15 cores, from 04:28 on 2026-12-24. It took commit e810cc5
from global placement on and commit d5dee9f from the framing revision's
closing round on, and the stepping's sign-off was run again alone by
``make step_signoff SIGNOFF_ARGS=--record``. The rows of route-15, step-9
and framing-5 give those sign-off runs' figures and the utilization of the
own check, and ``runs/signoff.csv`` holds their figures (record r027).

Run fast-1 is the speed grade at 833.3 ps, built by ``make fast_gds`` with
``FAST_START`` naming a copy of framing-2's final database, in the working
build folder of run rebuild-3 (commits 13a50fd and d7a2ebf), on the same AMD
machine, and signed off by ``make fast_signoff`` (record r023); the figures
of its row are those of that sign-off run, and the utilization that of its
own check. It was not built from an empty folder.


CI runs
=======

CI is ``make ci`` in a clean clone, with the steps of the sign-off function
checks and of the flow through placement run side by side. Before they ran
side by side it took about 26 minutes.

=========  ==========  ===========  ================================================
Commit     Time        Steps        Notes
=========  ==========  ===========  ================================================
e65e4f1    16.5 min    7 of 7       placement 846 s
c9c4f98    22.3 min    7 of 7       on this machine, placement 1,160 s beside the
                                    function checks' 244 s
0c54e2c    19.4 min    passed       1,165 s, when the commit landed
4288249    17.7 min    7 of 7       empty HOME, placement 932 s beside the function
                                    checks' 219 s, while ``make handoff`` ran at 2
                                    threads
dfc19a6    10.6 min    8 of 8       AMD machine, empty HOME, beside a detailed route
5a3ad12    9.6 min     8 of 8       AMD machine, empty HOME, placement 496 s
4d9643d    8.8 min     12 of 12     AMD machine, empty HOME, placement 461 s,
                                    beside ``make handoff_fast``
b805765    11.5 min    11 of 11     AMD machine, empty HOME, placement 581 s,
                                    beside a repair round
37b59cf    10.7 min    11 of 11     AMD machine, empty HOME, placement 550 s,
                                    the frozen outline, beside a clock tree stage
aa5fe21    12.9 min    11 of 11     AMD machine, empty HOME, placement 667 s,
                                    beside a detailed route and a sign-off run
3a431c5    11.7 min    11 of 11     AMD machine, empty HOME, placement 620 s,
                                    beside a detailed route
eb3e152    9.8 min     11 of 11     AMD machine, empty HOME, placement 507 s,
                                    beside a sign-off run
e810cc5    11.6 min    11 of 11     AMD machine, empty HOME, placement 598 s,
                                    beside a clock tree stage
=========  ==========  ===========  ================================================

The runs at commits e65e4f1 and c9c4f98 had the same placement inputs. The
cause of the slower placement was not looked into, and the aim of 20 minutes
was missed in the run at c9c4f98.
