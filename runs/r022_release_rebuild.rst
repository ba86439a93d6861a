Release build from an empty folder (runs rebuild-3, route-12, step-6, framing-2)
==============================================================================

Run rebuild-3 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f1362e1 with ``build/`` linked to an empty folder. It ran on the
AMD EPYC machine with 15 cores and 47 GB of memory (the machine of record
r020), at 4 threads for most stages, 8 for placement and global route, and
14 for detailed routing, the repair rounds and the revision's ECO
(``build/ime/logs/machine.log``), with five jobs for each of the three
sign-off runs side by side. It started at 20:36 on 2026-12-22 and make ended
with status 0 at 00:14 on 2026-12-23, after 3 h 38 min.

Stages
------

======================================  ===========  ==================================
Stage                                   Ended        Log figure
======================================  ===========  ==================================
synthesis to the clock tree             20:51        tree: 1,237 and 62 hold delay cells
global route with repair                20:55        routed -73.2 ps (TNS -3488.8), repaired
                                                     +4.5 / +5.0 ps
detailed route                          21:28        30.8 min, peak 34.7 GB
round 1                                 21:49        read -12.9 / -9.9 ps
round 2                                 22:09        read -0.2 / +3.4 ps
round 3 (port hold)                     22:28        judged setup -2.6 ps
closing round 1                         22:45        passes after one round
fill, netlist, GDS of the base          22:47
stepping's round 1 and GDS              22:49        23 swaps, +5.1 ps
revision: edit, repair, port round,     23:30        75 added, 2 removed
close, fill, GDS
three sign-off runs and own checks      00:14        SIGNOFF PASS for all three
======================================  ===========  ==================================

Every log figure above equals that of runs rebuild-2 and route-11 (record
r020) on this machine. The database files differ in their bytes from
rebuild-2's (for example ``8_cts.odb``), but global route, each round, the
closing round and the stepping read the same slack to the tenth of a
picosecond, and the three sign-off runs wrote the same figures to
``runs/signoff.csv`` as route-11, step-5 and framing-1, so the file did not
change. On one machine the flow repeats itself; record r020 shows where
builds on two machines part.

Sign-off
--------

::

  SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-step: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-framing: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the workspace; framing-1,
signed off in the workspace, counted it as a 29th pass. Every own check
passed on all three databases: four-state outputs after reset, scan shift
through every chain (the revision's with chains 2, 7, 10 and 15 one flop
longer, as ``eco1_chains.txt`` states), utilization, SLVT share, clock skew
and insertion delay, the floorplan checks, and for the stepping and the
revision the touched instances and SRAM places against the base.

==========================  ======================  ======================  ======================
Figure                      route-12 (base)         step-6 (stepping)       framing-2 (revision)
==========================  ======================  ======================  ======================
Period                      892.8 ps                857.6 ps                857.6 ps
Setup at SS                 +12.9 ps                +5.1 ps                 +3.8 ps
Worst setup path            ``win_row[100]`` to     ``swap16_select[0]``    ``u_fill.beat_valid_q``
                            ``pair_q[61]``          to ``win_row[66]``      to a window ICG enable
Hold at SS / TT / FF        +18.5 / +9.6 / +5.0     +18.5 / +9.6 / +5.0     +18.8 / +9.6 / +5.0
Port-register skew at SS    34.9 ps (limit 44.6)    34.9 ps (limit 42.9)    34.8 ps (limit 42.9)
Cell area                   10,939.1 um2            10,939.1 um2            10,946.4 um2
Wire length                 826,096 um              826,096 um              827,840 um
Power at the workload, TT   113.9 mW                116.9 mW                116.9 mW
IR drop VDD / VSS           1.76% / 1.77%           1.82% / 1.83%           1.82% / 1.83%
Touched instances           none                    23 of 65,919 (0.03%)    100 (0.15%); 77 by
                                                                            this change alone
Utilization, final          53.34%                  53.34%                  53.36%
Mutants (all / control)     28 of 30 / 18 of 20     28 of 30 / 18 of 20     28 of 30 / 18 of 20
Line / branch coverage      100% / 99.25%           100% / 99.25%           100% / 99.26%
==========================  ======================  ======================  ======================

The own clock check on route-12 reads ``clk`` at SS from 314.1 to 400.2 ps
(S1 360.0 to 400.2, S2 363.5 to 397.6, south arm 314.1 to 370.6), the SRAM
clock pins from 258.4 to 289.2 ps and ``hclk`` from 68.2 to 72.5 ps.

Releases
--------

Commit f1362e1 is release 1.2 (the base and the stepping) and release 1.3
(the framing revision): its ``make signoff`` from an empty build folder read
SIGNOFF PASS for ``signoff/ime.toml``, ``signoff/ime_step.toml`` and
``signoff/ime_framing.toml`` with every own check passing. ``make handoff``
then built the hand-off views of all three in the same folder.

Not done
--------

- A second build from another empty folder was not made in this run; the
  repeat of rebuild-2's figures by this build stands for it on one machine
  only. A build on another machine reads a different global route (record
  r020), and its closing rounds were not run to sign-off there.
- Rounds 1 to 3 still call ``repair_timing -setup``; they did not meet
  RSZ-0074 here, as in rebuild-2.
- Detailed routing took 30.8 minutes here against 13 to 15 minutes in
  rebuild-2 on the same machine, with the same result; the cause was not
  looked into.

Power split
-----------

The split of the power at TT in the README and the integration notes is
taken from each sign-off run's ``power/instances.tsv``: the SRAM instances
plus the specification's 3 mW for each of the twelve, the instances that
the run's ``power/clocks.log`` lists as clock cells, and the leakage column.
Base: SRAMs 77.3 mW, clock 8.7 mW, leakage 1.6 mW of 113.9 mW; stepping and
revision: 78.8, 9.0 and 1.6 of 116.9 mW.

Port hold at FF
---------------

Sign-off reports the worst hold path over all endpoints. The worst input
and output paths at FF were read in a scratch OpenROAD session (not a
script of the repository) from each database with sign-off's FF
extraction: route-12 and step-6 +8.0 ps on ``pix_tdata[123]`` and +26.0 ps
on ``res_data[37]`` (sign-off's ``output_hold`` reads the same 25.97 ps);
framing-2 +7.7 ps on ``pix_tdata[159]``, +25.9 ps on ``res_data[37]`` and
+87.1 ps on ``pix_tlast``.
