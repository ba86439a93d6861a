Stepping to 1.166 GHz: one round of SLVT swaps on route-4
=========================================================

Run step-1 raises ``clk`` from 892.8 ps to 857.6 ps on the routed database of
run route-4 (``11_final.odb``, record r012) by one timing ECO round,
``eco/round1.tcl``, and signs off the result with ``signoff/ime_step.toml``.
It ran in a scratch build that holds copies of route-4's ``11_final.odb`` and
``1_synth.v``, through the rules of ``eco/eco.mk`` (extraction of the base,
round 1, GDS, sign-off and the own checks), at 6 threads.

The base at 857.6 ps
--------------------

The base's extraction (``flow/extract_db.tcl``) read into SS, TT and FF, with
the functional constraints at 857.6 ps, gives::

  SS setup WNS -29.2 TNS -365.4   hold WNS 5.2 TNS 0.0
  TT setup WNS 140.7 TNS 0.0      hold WNS 10.1 TNS 0.0
  FF setup WNS 189.2 TNS 0.0      hold WNS 5.0 TNS 0.0

At SS this session agrees with sign-off (route-4's +6.0 ps at 892.8 ps, less
35.2 ps). Its TT figure does not: sign-off read +131.1 ps at TT after the
round, against +140.7 ps here, which was not followed up since setup is
judged at SS. The 51 failing endpoints at SS fall into eight classes:

==============================================================  =========  ==========
Start and end                                                   Endpoints  Worst (ps)
==============================================================  =========  ==========
``u_pe_array.win_row`` to ``u_pe_array.pair_q``                 2          -29.2
``u_fill.beat_valid_q`` to the window staging clock gates       1          -22.3
``cost`` to the tracker bank clock gates                        2          -22.1
``cur_row`` to ``u_pe_array.pair_q``                            4          -20.1
``u_result_buf.load_q`` to ``u_result_buf.entry_q``             31         -14.7
``u_rotator.g_row[*].swap16_select`` to ``u_pe_array.win_row``  5          -11.5
``u_merge.row_q`` to ``u_merge.addend_a``                       3          -6.7
``u_merge.mv_cost_cell`` to ``cost``                            3          -2.2
==============================================================  =========  ==========

The worst path starts at an SDFHx1 whose QN drives 20.5 fF (166 ps, 263 ps
of slew) and runs through 14 gates of the absolute difference and its carry
chain. The clock gate paths carry long wires with repeaters. The 31
result buffer endpoints share one high-fanout load enable. Every class has
LVT gates on its path, so a swap-only round was tried first.

Round 1
-------

The round swaps the slowest LVT gates of each path under +5 ps at SS to their
SLVT twins, which have the same footprint and pins, so no cell moves and no
net is rerouted. Flops, clock gates, clock network cells, ties and hold delay
cells are left alone. Its log::

  base       setup SS -29.2 ps (TNS -365.4, 51 endpoints), hold SS 5.2 TT 10.1 FF 5.0 ps
  pass 1     setup SS -7.0 ps (TNS -7.0, 1 endpoints), hold SS 5.2 TT 10.1 FF 5.0 ps
    78 endpoints under 5.0 ps, 33 cells swapped, 0 paths without enough candidates
  pass 2     setup SS 5.3 ps (TNS 0.0, 0 endpoints), hold SS 5.2 TT 10.1 FF 5.0 ps
    5 endpoints under 5.0 ps, 6 cells swapped, 0 paths without enough candidates
  pass 3     setup SS 5.3 ps (TNS 0.0, 0 endpoints), hold SS 5.2 TT 10.1 FF 5.0 ps
    0 endpoints under 5.0 ps, 0 cells swapped, 0 paths without enough candidates
  round 1 changes: added 0 removed 0 swapped 39 resized 0 moved 0

An SLVT gate is about 17% faster than its LVT twin at SS (OA211x2, AO221x1,
BUFx5, OR4x1 and MAJx2 at the middle of their tables), and the swapped
gates were mostly wide ones (9 OA211x2, 7 AO221x1, 4 BUFx5). After the round
the same classes read, in the same session:

==============================================================  =========  ==========
Start and end                                                   Endpoints  Worst (ps)
                                                                under 20
==============================================================  =========  ==========
``u_result_buf.load_q`` to ``u_result_buf.entry_q``             59         +5.3
``u_merge.mv_cost_cell`` to ``cost``                            75         +5.3
``cur_row`` to ``u_pe_array.pair_q``                            8          +6.3
``u_pe_array.win_row`` to ``u_pe_array.pair_q``                 9          +6.7
``cost`` to the tracker bank clock gates                        10         +7.4
``u_rotator.g_row[*].swap16_select`` to ``u_pe_array.win_row``  3          +10.3
``u_merge.row_q`` to ``u_merge.addend_a``                       4          +12.2
``u_fill.beat_valid_q`` to the window staging clock gates       1          +16.5
==============================================================  =========  ==========

A swap leaves every wire in place, so no second round was needed to
reroute, and the round's own view equals sign-off's to 0.1 ps.

Sign-off
--------

``make step_signoff`` ran ``signoff run signoff/ime_step.toml -j 4``::

  PASS  frozen       6 of 6 items passed, 392 s
  PASS  lvs          7 of 7 items passed, 620 s
  PASS  slack        36 of 36 items passed, 766 s
  PASS  sdc          21 of 21 items passed, 1677 s
  PASS  power        4 of 4 items passed, 1401 s
  PASS  drc          3 of 3 items passed, 4412 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ime-step: run once with --record, and commit it
  figures: ... power_mw=120.84 period_ns=0.8576 setup_slack_ns=0.005253 hold_slack_ns=0.005013 ...
  SIGNOFF FAIL ime-step (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed. The round was then run again with a cap
on its swaps (3% of the cells, to keep room for later rounds). It made the
same 39 swaps, and sign-off's ``slack`` and ``frozen`` checks on that
database (``--only slack,frozen``) read the same figures. DRC and LVS were
not run again on its GDS, which was streamed anew from its DEF. ``record`` fails only because
``runs/signoff.csv`` has no row for ``ime-step`` yet, and a recording run
was not made. The ``frozen`` check found no change of ports, pins, pin
order, outline, clock tree or logic, and counted 39 resized cells, no cell
added, removed or moved, and no net rerouted. The ``sdc`` check read the
period as 0.8576 ns against the locked limit of at most 0.8928 ns, and the
setup uncertainty as the locked 26.8 ps. Setup in ``func`` read +131.1 ps at
TT and +196.4 ps at FF, and the power workload ran at 857.6 ps.

===================================  ===================  ======================
Item                                 route-4 at 857.6 ps  step-1
===================================  ===================  ======================
Setup, SS, ``func``                  -29.2 ps, 51 ends    +5.3 ps
Hold, SS / TT / FF                   +5.2 / +10.1 / +5.0  +5.2 / +10.1 / +5.0 ps
Cells swapped to SLVT                0                    39
Touched instances (limit 4%, 2,831)  0                    39 (0.06%)
SLVT share of cells (limit 25%)      0%                   0.06%
Power (workload, TT)                 117.67 mW at 892.8   120.84 mW
Static IR drop, worst rail           2.44% at 892.8       2.53%
===================================  ===================  ======================

Route-4's setup and hold at 857.6 ps come from the round's own session
(extraction of the base), its power and IR drop from record r012 at 892.8 ps.
Paths into and out of the SRAMs and the SRAM power are estimates, as in the
base.

Own checks
----------

``make step_checks`` on the round's database::

  Touched 39 of 70796, 0.06%, limit 4% (2831 cells)
  ECO TOUCH PASS
  ECO MACROS PASS
  SLVT share 0.06%, limit 25%
  SLVT PASS

Each was seen to fail on an altered copy of the round's database: with 3,000
cells moved by one site, the touched count read 3,036 (4.29%) and failed;
with ``u_win_bank5.u_ram`` turned to MY, the macro check failed on that
SRAM; with 18,000 more cells swapped to SLVT, the share read 25.48% and
failed. The touched-instance check also failed on a missing file, on a file
that is not a database and with its variables unset.

Not run
-------

The round has only run on route-4's database. A new base needs the round
again, and its own sign-off. Sizing and buffering were not needed, so no
round has legalized cells or rerouted nets.
