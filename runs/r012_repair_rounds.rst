Repair rounds on the extraction, and a first clock tree rework
==============================================================

Run route-4 takes run route-3's first repair round (record r011) through two
more repair rounds, each on the extraction of the database before it, and
signs off the result with ``make signoff SIGNOFF_ARGS=--record``. The frozen
RTL (commit 7349a0c) runs through the flow of commit 9435c15 at the pinned
thread counts. Placement, clock tree, detailed route and the first repair
round are route-3's databases: the first round's script is the one that
route-3 ran (the content-hash stamps of every stage up to ``10_eco`` matched),
so only the new rounds, fill and GDS ran. In the same session a clock tree
rework was tried at the clock tree stage and is recorded below; it was not
taken further.

Changes against route-3
-----------------------

- The repair stage at commit 63ac4f6 (tie cells, delay cells for hold only)
  was never routed. Its changes moved into a second round instead, so that
  route-3's first round stands: ``make eco2`` (``flow/repair_round.tcl``)
  reads the extraction of the first round's database
  (``flow/extract_db.tcl``, the platform's rules and via resistances, as
  sign-off extracts), gives each tie load a tie cell of its own, repairs slew
  without the delay cells HB1 to HB4 and hold with them (margin 5 ps), then
  setup (margin 0).
- ``make eco3`` (``flow/repair_hold.tcl``) repairs hold alone on the
  extraction of the second round's database, after the second round's
  detailed route left one path at -1.0 ps (below).
- Fill reads the third round's database.

Second round
------------

Its own view of the extraction matched sign-off's (hold -3.4 ps at FF, the
route-3 scan path)::

  extracted  setup SS 6.1 ps (TNS 0.0), hold FF -3.4 ps (TNS -3.4)
  4 tie cells added
  [INFO RSZ-0034] Found 8 slew violations.
  [INFO RSZ-0039] Resized 5 instances.
  [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
  [INFO RSZ-0032] Inserted 25 hold buffers.
  repaired   setup SS 6.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  repaired   hold SS 5.1 ps
  38 cells added or resized
  71 nets rerouted

Detailed routing took 1 h 11 min on 14 threads (peak 37.9 GB): 528
violations after the first pass, 297, 294, then none. Sign-off's timing
checks alone (``signoff run signoff/ime.toml --only timing``, a scratch run
in ``build/signoff/pre4``) then read: slew passes at every corner (route-3:
12 pins at SS); setup met in both modes; hold +5.9 ps at SS and +9.7 ps at
TT, but -1.0 ps at FF on one functional path, ``u_cur_align.align_q[548]_reg/QN`` through
``wire14523`` (a BUFx3 of the first round's slew repair) and an inverter to
``u_cur_align.hold_q[548]_reg/D``, both modes. The second round's own view
had every endpoint at +5.0 ps or better, so the detailed route moved wires
of that path that the round did not change.

Third round
-----------

::

  extracted  setup SS 5.9 ps (TNS 0.0), hold FF -1.0 ps (TNS -1.0)
  [INFO RSZ-0046] Found 5 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  repaired   setup SS 5.9 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  5 cells added or resized
  10 nets rerouted

Detailed routing took 1 h 1 min on 14 threads (peak 37.0 GB): 238
violations after the first pass, 228, 228, then none. Sign-off's timing checks alone (scratch run
``build/signoff/pre5``) then read hold +5.2 ps at SS, +10.1 ps at TT and
+5.0 ps at FF in both modes, and slew within its limit at every corner, so
the pending rows of hold and slew were removed before the recorded run.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the final database (fill of the
third round's database, in the working build whose earlier stages are
route-3's) wrote runs/signoff.csv. Lines of its log, cut at 150
characters::

  PASS  electrical   13 of 13 items passed, 284 s
  PASS  slack        36 of 36 items passed, 288 s
  PASS  clocks       16 of 16 items passed, 909 s
  PASS  ir           2 of 2 items passed, 1014 s
  PASS  drc          3 of 3 items passed, 1888 s
  figures: bench_block_cycles=2387 bench_block_interval_cycles=2372 synth_cells=62173 die_area_um2=69516 core_area_um2=68350 cell_area_um2=11543
           wire_length_um=8.398e+05 power_mw=117.67 period_ns=0.8928 setup_slack_ns=0.006018 hold_slack_ns=0.005013 ...
  SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ==========================  ==========================
Item                                      route-3                     route-4
========================================  ==========================  ==========================
Setup, SS                                 +6.1 ps                     +6.0 ps
Hold, worst corner                        -6.4 ps at SS, 2 ends       +5.0 ps at FF
Hold, SS / TT / FF                        -6.4 / -4.5 / -3.4 ps       +5.2 / +10.1 / +5.0 ps
Slew over 320 ps, SS / TT / FF            12 / 1 / 6 pins             none (worst 286.5 ps at SS)
Port-register skew, SS                    29.2 ps                     29.2 ps, none over 44.6 ps
Clock-pin slew, TT                        48.9 ps                     48.9 ps, none over 60 ps
Insertion delay, SS (own check)           373.1 to 578.5 ps           373.0 to 578.5 ps
Static IR drop, VDD / VSS                 2.44% / 2.37%               2.44% / 2.37%
Power (workload, TT)                      117.67 mW                   117.67 mW
Cell area                                 11,540 um2                  11,543 um2
Utilization of the final database         54.42%                      54.42%
========================================  ==========================  ==========================

Power and IR drop take each SRAM at 3 mW, and slack on SRAM paths rests on
the SRAM's typical view with a 10% derate: both are estimates. The record
check is not applicable in a recording run; the run's figures replaced
route-3's in runs/signoff.csv. Mutants: 28 of 30 and 18 of 20, the
survivors of record r008. DRC ran the deck on 143 of the die's 714 windows,
as sign-off draws them.

Own checks on the final database (``make own_checks`` inside ``make
signoff``): four_state, scan_shift (16 chains), utilization (49.96% at the
start of placement, 54.42% final), slvt (0%) and check_floorplan_final
pass. clock_skew passes at FF and fails at SS on the insertion delay alone,
now reported by strip and with the SRAM clock pins judged::

  clk at SS: 13385 registers, insertion delay min 373.0 max 578.5 mean 442.2 ps, global skew 205.4 ps
    FAIL  insertion delay 578.5 ps over 450 ps
  SRAM clock pins at SS: 12, 280.4 to 389.8 ps
  clk by strip at SS:
    S1          3222 registers, 418.1 to 571.9 ps (mean 470.4), skew 153.8 ps
    S2          3567 registers, 406.1 to 578.5 ps (mean 439.5), skew 172.4 ps
    south arm   6596 registers, 373.0 to 493.8 ps (mean 429.9), skew 120.7 ps

``make handoff`` wrote the views of this final database to
``build/ime/handoff/``: the GDS, netlist, abstract LEF (20 obstructions cut
to the L, notch from x 200.448 um, y 114.75 um), SPEF, the SDC of both modes
and Liberty models at SS, TT and FF, each corner in a session of its own.

Before this run, the check was run on route-3's clock tree stage database
(placement estimate) to see its new parts fail: 630.9 ps over 450 ps, SRAM
pins 306.7 to 403.4 ps, and three strips reported.

Clock tree rework, first attempt
--------------------------------

The tree of route-3, read from its clock tree stage (``8_cts.odb``): the
pin ``clk`` on the south edge below S1 drives a BUFx12f that the tree
builder's clock net repair placed at (134, 44) um, which drives the root
buffer at the centre of all sinks, (195, 88) um; then up to fourteen more
buffer levels. Of 81 domains, 13 have registers in more than one strip: the
ungated registers (2,837, in S1, S2 and the south arm, under a branch
sixteen levels deep), the three gates of the current alignment (1,024 to
1,038 registers each, in S2 and the south arm, two of them in S1 too), the
PE array's pair gate (640, three strips) and the four current staging
gates. ``-balance_levels`` added 55 delay buffers, chains of up to seven
single-fanout BUFx12 ahead of the ungated registers, to match the gated
subtrees' depth. On the placement estimate (clock wires on M5) the bare
tree reads 306.9 to 585.8 ps at SS (mean 470.3), and the latest registers
are ``u_search.win_rd_addr`` beside column WB.

The attempt (scripts kept out of the flow): every clock gate was cloned by
cluster, its registers parted by strip and then halved along the longer
side to at most 16 within 24 um, each clone an ICGx4 beside its cluster
with the gate's enable and test enable; the ungated registers got a BUFx12
for each cluster of 24; a BUFx24 at the pin drove the tree, fixed in place;
and the tree builder built only the net above these 1,188 leaf drivers.
Judged at the clock tree stage on the placement estimate, in scratch builds
from route-3's ``7_stitch.odb``:

==========================================  =======================  ========================
Step                                        route-3's tree           cloned leaf drivers
==========================================  =======================  ========================
Bare tree, insertion delay at SS            306.9 to 585.8 ps        333.3 to 457.5 ps
                                            (mean 470.3)             (mean 378.0)
Leaf driver inputs, spread                                           305.1 to 410.3 ps
After the port balance, hold at FF          -136.2 ps, TNS -82.4 ns  -202.6 ps, TNS -235.8 ns
Hold buffers of the stage                   1,692 + 203              3,244 + 101
End of the stage, setup SS / hold FF        +1.0 / +2.9 ps           -57.8 / -36.3 ps
==========================================  =======================  ========================

The insertion delay fell by 128 ps at its latest, but the tree builder's
net above the leaf drivers delivered the clock to their inputs 105 ps
apart (the leaf stage itself adds 21.5 to 43.5 ps), so neighbouring
clusters of one pipeline were clocked far apart. The port balance
(``flow/balance_ports.tcl``) then did not settle: it fed late gated groups
from clones higher in the tree, and after six rounds 24 late and 40 early
groups remained, while hold fell to -202.6 ps. With that step kept from
cloning gates, 17 late gated groups stayed late in every round, and the
stage's hold repair took 5,068 + 156 buffers and ended at -16.9 ps of setup
and +3.7 ps of hold. Variants on
the way, each on the bare tree's estimate: the tree builder's default
clusters (a cluster buffer drove 25 leaf drivers, 50 fF, 120 ps) against
clusters of at most 12 within 30 um (-15 to -28 ps at the latest); cluster
buffers of the flow's own over the leaf drivers (a narrower spread, 101 ps,
but 6 ps later); a BUFx24 at the pin (-15 ps on the mean); a second trunk
buffer halfway and a BUFx24 root (both later by 8 to 20 ps, since the
builder moved an unfixed trunk buffer to its root and its root drove the
long first branches). By strip and by 52 um band of height, the
leaf drivers' inputs of the bare tree read (placement estimate, SS):

=================  ============  =====================  =========
Strip              Leaf drivers  Input arrival (ps)     Mean (ps)
=================  ============  =====================  =========
S1                 306           327.4 to 410.3         377.8
S2                 293           305.1 to 330.2         320.3
South arm          589           309.8 to 372.1         336.9
=================  ============  =====================  =========

The builder's root stands at the centre of all leaf drivers, east of
column WB, so S1's branches cross WB and arrive 57.5 ps later on average than
S2's, although the clock pin lies below S1. The next attempt should plan the
trunk from the pin: a tap for each strip (S1 straight north of the pin, S2
and the south arm east of it), the tap nets built by the tree builder, and
the taps' arrivals matched before the port balance.

Scan enable tree
----------------

``scan_en`` reaches 13,577 pins (scan flops and clock gates). The placement
stage's repair had left it 526 buffers. A tree planned by strip (a buffer at
the pin, one for each strip with loads, 65 cluster buffers of at most 12
leaves within 80 um, 520 leaf buffers of at most 32 pins within 40 um)
took its worst pin slew from 247.2 to 131.6 ps at SS on the placement
estimate. With it, the clock tree stage of route-3's tree ended as before
(setup +1.1 ps, hold +3.0 ps, the same 1,692 + 202 hold buffers), in a
scratch build. It is in the flow from commit 7f51f32, which has not been
routed.

One script for the repair rounds
--------------------------------

Commit 7f51f32 folds the three rounds into ``flow/repair_round.tcl``
(``IME_ROUND`` 1 to 3), with the tie cells and the slew repair without the
delay cells in the first round too. Its first round ran in a scratch build
on route-3's detailed route and its extraction, and was stopped at the
detailed route: the same clock repair as route-3's first round (five port
buffers, one leaf split, one register moved), 4 tie cells, 36 slew
violations repaired with 34 buffers and 12 resizes, 256 hold buffers, hold
+5.0 ps at FF and +5.7 ps at SS in its own view, 312 cells added or resized
and 618 nets to reroute. It has not been routed.
