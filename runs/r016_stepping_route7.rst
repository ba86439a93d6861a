Stepping to 1.166 GHz on route-7: round 1 and its recording sign-off
====================================================================

Run step-2 raises ``clk`` from 892.8 ps to 857.6 ps on route-7's final
database (``build/ime/11_final.odb``, record r015), the signed-off base with
the clock tree by taps, by the same ECO round as run step-1
(``eco/round1.tcl``, record r014). It ran with ``make step_signoff
STEP_SIGNOFF_ARGS=--record`` at commit d99aa7c, in the working build that
holds route-7's stages, at 4 threads for the round and 8 jobs for sign-off:
the base's extraction, round 1, the GDS, ``signoff run
signoff/ime_step.toml --record`` and the stepping's own checks
(``make step_checks``). Both sets of hand-off views were then built with
``make handoff`` (``handoff_base`` and ``handoff_step``).

The base at 857.6 ps
--------------------

The round's first report, on the base's extraction read at SS, TT and FF
with the flow mode's constraints at 857.6 ps::

  base       setup SS -22.3 ps (TNS -257.4, 18 endpoints), hold SS 14.7 TT 7.4 FF 1.3 ps

That is route-7's +12.9 ps at 892.8 ps, less the 35.2 ps of the shorter
period. The 18 failing endpoints at SS, listed by a scratch session (not
committed) that reads the database and extraction as the round does, fall
into four classes:

=================================================================  =========  ==========
Start and end                                                      Endpoints  Worst (ps)
=================================================================  =========  ==========
``cur_row[56]`` to ``u_pe_array.pair_q[34]`` and ``[35]``          2          -22.3
``u_fill.beat_valid_q`` to the clock gates of window entry 3       11         -19.0
``u_rotator.g_row[0].swap16_select[1]`` to ``u_pe_array.win_row``  1          -8.4
``u_pe_array.win_row`` to ``u_pe_array.pair_q``                    4          -7.4
=================================================================  =========  ==========

The worst path (``runs/excerpts/route-7-at-857.6_SS.txt``, ``make
excerpts RUN=route-7-at-857.6 EXCERPT_PERIOD=857.6``) runs from
``cur_row[56]`` through 18 gates of the absolute difference and its carry
chain, all LVT, with a 67.6 ps NOR3x1 that drives 9.5 fF and two XNOR2x2 of
56 to 59 ps. The route-7 clock tree leaves fewer paths short than route-4's
(18 endpoints against 51, TNS -257.4 ps against -365.4 ps), and the result
buffer class of route-4 has gone. Every class has LVT gates on its path, so
the swap-only round of step-1 was run unchanged.

Round 1
-------

Its log (``build/ime/logs/step_round1.log``)::

  base       setup SS -22.3 ps (TNS -257.4, 18 endpoints), hold SS 14.7 TT 7.4 FF 1.3 ps
  pass 1     setup SS -2.1 ps (TNS -3.6, 2 endpoints), hold SS 14.7 TT 7.4 FF 1.3 ps
    22 endpoints under 5.0 ps, 11 cells swapped, 0 paths without enough candidates
  pass 2     setup SS 6.6 ps (TNS 0.0, 0 endpoints), hold SS 14.7 TT 7.4 FF 1.3 ps
    3 endpoints under 5.0 ps, 2 cells swapped, 0 paths without enough candidates
  pass 3     setup SS 6.6 ps (TNS 0.0, 0 endpoints), hold SS 14.7 TT 7.4 FF 1.3 ps
    0 endpoints under 5.0 ps, 0 cells swapped, 0 paths without enough candidates
  round 1 changes: added 0 removed 0 swapped 13 resized 0 moved 0

The 13 swaps, as the round wrote them to ``build/ime/step/round1_swaps.txt``
(instance, master before, master after)::

  _058982_ NOR3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_SL
  _062842_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
  place4709 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  _072097_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
  _082532_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
  _063432_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
  _062489_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
  _066881_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
  _059646_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
  _065759_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
  _058906_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
  _059062_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
  _062902_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL

They are five XNOR2x2, two AOI211x1, two OA211x2, and one each of NOR3x1,
OR2x2, AO221x2 and BUFx2, all LVT to their SLVT twins with the same
footprint and pins, so no cell moved and no net was rerouted. The worst
hold path of each corner passes through none of them, and hold WNS is
unchanged at every corner. After the round the worst path at SS is
``u_rotator.g_row[0].swap16_select[1]`` to ``u_pe_array.win_row[73]`` at
+6.6 ps (``runs/excerpts/step-2_SS.txt``, on the base's extraction, which
holds every wire of the round's database). One round was enough, so no
later round was written.

Sign-off
--------

``signoff run signoff/ime_step.toml -D out=build/ime -D base=build/ime/11_final.odb -j 8 --record``
(about 34 minutes; its slowest check, ``drc``, ended at 2,004 s)::

  PASS  frozen       6 of 6 items passed, 390 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  rtl          7 of 7 items passed, 1318 s
  PASS  slack        36 of 36 items passed, 302 s
  PASS  sdc          21 of 21 items passed, 889 s
  PASS  clocks       16 of 16 items passed, 888 s
  PASS  lvs          7 of 7 items passed, 554 s
  PASS  drc          3 of 3 items passed, 2004 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=116.96 period_ns=0.8576 setup_slack_ns=0.006643 hold_slack_ns=0.000795 ...
  SIGNOFF PASS ime-step: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed (the lines above are a selection; all 29 passed). The
``frozen`` check found no change of ports, pins, pin order, outline, clock
tree or logic and counted 13 resized cells. ``goals`` read ``period_ns``
0.8576 (at most 0.8576). The ``sdc`` check read the locked setup
uncertainty of 26.8 ps. The recorded figures are the ``ime-step`` rows of
``runs/signoff.csv``.

===================================  ======================  ======================
Item                                 route-7 at 857.6 ps     step-2 (sign-off)
===================================  ======================  ======================
Setup, SS, ``func``                  -22.3 ps, 18 ends       +6.6 ps
Setup, TT / FF                                               +136.1 / +187.2 ps
Hold, SS / TT / FF (``func``)        +12.8 / +6.9 / +0.8     +12.8 / +6.9 / +0.8 ps
Output hold, FF                      +27.8 (892.8 ps)        +27.8 ps
Cells swapped to SLVT                0                       13
Touched instances (limit 4%, 2,638)  0                       13 (0.02%)
SLVT share of cells (limit 25%)      0%                      0.02%
Power (workload, TT)                 113.94 mW at 892.8      116.96 mW
Static IR drop, worst rail           1.77% at 892.8          1.83% (12.8 mV)
Port-register skew, SS               34.0 ps                 34.0 ps (limit 42.9)
===================================  ======================  ======================

Route-7's setup at 857.6 ps is from the round's own session; its hold at
857.6 ps from ``make excerpts RUN=route-7-at-857.6 EXCERPT_PERIOD=857.6``
(hold does not depend on the period); its power, IR drop and skew from its
sign-off at 892.8 ps (record r015). The round's own session reads hold
higher than sign-off and the excerpts (14.7 / 7.4 / 1.3 ps against 12.8 /
6.9 / 0.8 ps). It times the flow mode rather than ``func``; whether that
explains the difference was not looked into, and sign-off's figures are
the ones that count. Paths into and out of the SRAMs and the SRAM power are
estimates, as in the base.

Own checks
----------

``make step_checks`` on the round's database, with ``CHECK_PERIOD=857.6``::

  Base cells without taps, fill and decap: 65967
  Touched 13 of 65967, 0.02%, limit 4% (2638 cells)
  ECO TOUCH PASS
  ECO MACROS PASS
  FOUR STATE PASS
  SCAN SHIFT PASS
  UTILIZATION PASS
  SLVT share 0.02%, limit 25%
  SLVT PASS
  CLOCK SKEW PASS
  FLOORPLAN CHECK PASS

The clock skew check reads the same tree as the base's: ``clk`` 325.0 to
406.7 ps at SS and the SRAM clock pins 259.9 to 292.6 ps, within the
specification's 450 ps. The denominator of the touched count is route-7's
65,967 instances without taps, fill and decap (route-4 had 70,796, since
its stock tree and repair added more buffers). These checks were seen to
fail on bad inputs in record r014; they were not altered since.

Hand-off views
--------------

``make handoff`` wrote ``build/ime/handoff/`` (base) and
``build/ime/step/handoff/`` (stepping): GDS, abstract LEF, SPEF, netlist,
the SDC of ``func`` and ``shift``, and Liberty at SS, TT and FF, each
corner in a session of its own (about 5 minutes a stepping at 4 threads).
The stepping's SDC carries ``clk`` at 857.6 ps and its port budgets as the
same shares of it (385.9 ps for the 45% inputs against 401.8 ps).

Release 1.0
-----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` then ran at commit
2738a1c, which holds this run's results, in the same build (19:43 to
20:45, 62 minutes). Every stage's content hash matched, so it rebuilt
nothing and ran ``make base_signoff`` (``signoff run signoff/ime.toml``,
24 minutes, then ``make own_checks``) and ``make step_signoff`` (23
minutes, then ``make step_checks``)::

  SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-step: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  Touched 13 of 65967, 0.02%, limit 4% (2638 cells)

Every own check passed on both databases, and the 30 figures that it wrote
to ``runs/signoff.csv`` equal those of route-7's and step-2's recording
runs, so the file did not change. That commit is release 1.0.

Open
----

- The hold margin at FF is +0.8 ps on ``pix_tdata[248]``, in both
  steppings. The fifth repair round's log (``10_eco5.log``) shows its
  cause: the round inserted 13 hold buffers and read +5.0 ps with this
  endpoint the worst, then legalized them (up to 18.1 um of displacement)
  and rerouted 26 nets, and the 5 ps margin was judged before those moves.
  The round does not time the result again after its route. It passes
  sign-off, so it was left, and the stepping's swap-only round does not
  touch hold. (Correction, record r017: the moves of the 13 buffers were
  not the cause; the round's detailed route shortened the untouched port
  net of ``pix_tdata[248]``, from 6.9 to 3.9 fF.)
