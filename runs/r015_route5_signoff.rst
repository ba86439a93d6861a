Sign-off of route-5: the fourth and fifth repair rounds
=======================================================

The first sign-off run of route-5 (``signoff run signoff/ime.toml`` on the
final database of the flow at commit 319da42, 8 jobs) failed five checks
that route-4 had passed. Two causes lay behind them, and neither shows in
the flow's own timing reports. A fourth repair round on the extraction,
``flow/repair_extracted.tcl``, mends both (run route-6, commit 76ca65d).
Sign-off of route-6 then failed hold at FF by 2.1 ps on an input port,
which the flow had read at +3.9 ps. A fifth round, ``flow/repair_ports.tcl``,
mends that at its cause (run route-7).

The first sign-off run
----------------------

The run passed 23 checks (setup +13.1 ps at SS, hold +1.0 ps at FF, DRC,
routing, equivalence, crossings and the clock checks among them) and failed
these::

  FAIL  placement    fail taps: 1 cells lie on a well with no tap cell (LEF class CORE WELLTAP): clkbuf_pin_clk at (66.834, 0.2)
  FAIL  grid         fail connected/VDD: 2 pins and shapes are cut off: clkbuf_pin_clk/VDD, M1 (66.834um, 0.461um) - (68.454um, 0.479um)
  FAIL  electrical   fail slew/func/FF: 54 pins over; worst _074683_/B1 0.3345 ns (at most 0.32), _073650_/B1 0.3345 ns (at most 0.32)
  FAIL  lvs          fail opens: 2 of 69381 nets open: VDD (clkbuf_pin_clk/VDD on M1 at 67.644 0.470 um does not reach port VDD), ...
  ERROR ir           error drop/VDD: VDD is not in one piece; see the check grid

Its figures were not kept: the run wrote them to ``runs/signoff.csv``, and
that file was restored to route-4's passing figures, since it holds the
figures of the signed-off base only.

The clock root off the rows
---------------------------

The clock plan (``flow/clock_plan.tcl``) sets the BUFx24 that drives the
tree at the top edge of the ``clk`` pin, y = 0.2 um, and marks it FIRM. The
first row starts at 1.08 um, so the cell stood in the margin below the
core, with its supply pins on no rail and its well on no tap. Since the
placer and ``check_placement`` leave FIRM cells alone, neither the clock
tree stage nor any later stage reported it. Four checks of sign-off failed
on that one cell.

Slew on the extraction
----------------------

All 54 pins over the limit are loads of one net, ``net9710``, which a
BUFx24 repair buffer (``load_slew9710``) drives to 126 loads of the
rotator's select in an 18 by 10 um patch. The driver's own slew is 12.8 ps,
but the net runs on the low metals through every load, 10.3 kOhm in 346
segments of the extraction, and the far pins read 302.6 ps at SS, 310.6 at
TT and 334.5 at FF, where the loads' pin capacitance is highest (81.7
against 65.8 fF). The flow's own session on the same extraction reads the
same 334.5 ps. The repair rounds missed it because ``repair_design``
judges slew on its own estimate of each net, not on the extraction that
the round reads.

The fourth round
----------------

``flow/repair_extracted.tcl`` reads the third round's database and its
extraction, and:

1. frees the clock root, so that the legalization places it on the nearest
   row (66.852, 1.08 um), and fixes it there again;
2. lists the nets that have a load pin over 300 ps on the extraction, which
   keeps 20 ps for the detailed route's changes, and fails on any line of
   the report that it cannot read;
3. parts each such net's loads into clusters of at most 32 pins by halving
   at the median of the longer side, and gives each further cluster a clone
   of the driver at its centre, on the driver's inputs, so that no path
   gets a stage more;
4. repairs hold with a 5 ps margin and setup as the rounds before, and
   legalizes and reroutes only the changed cells and their nets.

Its log on route-5::

  extracted  setup SS 13.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  1 nets with load pins over 300 ps
  net net9710: 61 slow pins, 126 loads in 4 clusters
  3 driver clones added
  repaired   setup SS 13.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  5 cells added, resized or moved
  clock root at 66.852 1.08 um
  7 nets rerouted

Route-6 read the same figures in the flow's view of its extraction before
the stepping's round (setup +13.1 ps at SS, hold +3.9 ps at FF). Its
sign-off run was stopped once it had judged placement, grid, electrical,
slack and LVS, to free the memory for the fifth round's detailed route.
Placement, grid (7 of 7), electrical (13 of 13) and LVS (7 of 7) passed,
so both faults of route-5 are mended. IR drop, DRC and the later checks
were not reached. Slack failed::

  FAIL  slack        34 of 36 items passed, 389 s
        fail hold/func/FF: -0.002138 ns (at least 0), pred_data[22] to u_search.pred_q[22]_reg/D; 2 of 31186 endpoints miss, by 0.002156 ns in all

Port budgets counted from another register
------------------------------------------

The constraints count each port budget from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), and they choose that
register when they are read. Every session of the flow reads the
constraints before the extraction, so the choice was made on timing
without wires. In sign-off's report the input delay of ``pred_data[22]``
counts from ``cost[893]_reg``, clocked at 222.1 ps at FF against a mean of
223.2 ps. The flow's session counted it from a register clocked at 228.2
ps, so the same path read +3.9 ps there. A session that reads the
extraction first reads -2.1 ps, as sign-off does, and these input paths
under 5 ps at FF::

  PORT pred_data[22]    u_search.pred_q[22]_reg/D        -2.1
  PORT scan_in[6]       cur_row[10]_reg/SI               -0.0
  PORT scan_in[7]       cur_row[61]_reg/SI               3.0
  PORT pix_tdata[153]   u_fill.beat_data_q[153]_reg/D    4.3
  ... nine more pix_tdata bits from 4.3 to 4.8 ps

The fifth round reads the extraction first, times FF alone in the
functional mode as sign-off does, and repairs hold with the usual 5 ps
margin on the paths from the data and scan inputs. Register paths are
left out, and so are the control inputs, since ``pred_valid`` has only 35
ps of setup slack at SS (the data inputs have 188 and 199 ps). The
stepping's round and the hand-off's timing models now read the extraction
first as well.

Not fixed at the cause
----------------------

The cause of the first fault lies in the clock plan, and a plan that sets
the root on the first row would make the fourth round's move needless.
Changing the plan changes the content hash of the clock tree stage and
rebuilds every stage after it (5 h 3 min from the clock tree stage in the
run below). The run from an empty build folder below had to be made
anyway, but with the plan unchanged, so that it rebuilt the databases
that the fourth and fifth rounds were written for; a changed plan gives
another tree and routing, whose repairs would have to be judged again.
So the plan is left as it is and the fourth round moves the cell. The same holds for
the three copies of the buffer insertion in ``flow/cts.tcl``, for the
order of the constraints and the extraction in the first three rounds
(``flow/repair_round.tcl``) and the fourth, whose port paths were judged
about 6 ps off, and for the reading, legalizing and rerouting steps that
the fourth and fifth rounds repeat from ``flow/repair_round.tcl``.

Route-7 from an empty build folder
----------------------------------

Route-7's fifth round had not finished its detailed route when its build
folder was lost with its machine. The flow was then run again at commit
e65e4f1 (the flow of commit 08f456b; the commits between change only the
hand-off and the skew check, which no stage reads) from an empty build
folder in a new checkout, with ``make gds`` at the pinned thread counts.
Each stage that had run before wrote the same figures as its earlier run,
so the run repeats route-5 up to its third round and route-6 up to its
fourth:

=====================  ========  =================================================
Stage                  Ended     Figures
=====================  ========  =================================================
synthesis, floorplan   12:42     62,173 cells and the 12 SRAMs, as route-1
placement              12:53     
clock tree             13:06     setup +7.2 ps, hold 0.0 ps on the estimate, 1,299
                                 hold delay cells, as route-5
global route           13:16     setup +2.5 ps at SS, hold +5.0 ps at FF, as route-5
detailed route         14:32     1 h 11 min on 14 threads, peak 36.3 GB, no violation
repair round 1         15:14     extracted -11.9 / -9.7 ps, repaired +13.6 / +5.0 ps,
                                 328 cells, 646 nets rerouted, as route-5
repair round 2         15:50     extracted +13.1 / -2.8 ps, 14 hold buffers, 28 nets,
                                 as route-5
repair round 3         16:29     extracted +13.1 / +1.2 ps, 2 hold buffers, 4 nets, as
                                 route-5
repair round 4         17:10     extracted +13.1 / +5.0 ps, net9710 in 4 clusters (3
                                 driver clones), clock root to (66.852, 1.08) um,
                                 7 nets rerouted, as route-6
repair round 5         17:56     hold at FF -2.1 ps on pred_data[22] with the
                                 extraction read first, 13 input paths under 5 ps,
                                 13 hold buffers, +5.0 ps, 26 nets rerouted
fill and GDS           17:57     
=====================  ========  =================================================

The figures are the flow's, setup at SS and hold at FF on the extraction
that each round reads, in the session's log (``build/ime/logs``); times are
the end of each stage on 2026-12-21, from 12:40. The whole run took about
5 hours 17 minutes to the GDS, of which the six detailed routes took 3
hours 54 minutes (1 h 11 min for the first, 28 to 38 minutes for each
round's, peaks of 35.1 to 37.9 GB on 14 threads).

Sign-off of route-7
-------------------

``signoff run signoff/ime.toml -j 12 --record`` on the final database, with
``make -k own_checks`` and ``make excerpts`` beside it (the steps of ``make
base_signoff``, run side by side), took 27 minutes::

  PASS  placement    4 of 4 items passed, 70 s
  PASS  grid         7 of 7 items passed, 118 s
  PASS  electrical   13 of 13 items passed, 293 s
  PASS  slack        36 of 36 items passed, 309 s
  PASS  lvs          7 of 7 items passed, 477 s
  PASS  ir           2 of 2 items passed, 1209 s
  PASS  drc          3 of 3 items passed, 1598 s
  SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both causes of route-5's failures and route-6's input hold miss are
mended. The figures that the run recorded in ``runs/signoff.csv``, against
route-4's:

==========================  ==============  ==============
Figure                      route-4         route-7
==========================  ==============  ==============
Setup slack, SS             +6.0 ps         +12.9 ps
Hold slack, SS / TT / FF    +5.2 / +10.1    +12.8 / +6.9
                            / +5.0 ps       / +0.8 ps
Cell area                   11,543.3 um2    10,944.3 um2
Power at the workload, TT   117.7 mW        113.9 mW
Static IR drop, worst rail  2.44%           1.77%
Wire length                 839,797 um      825,989 um
==========================  ==============  ==============

Sign-off's clock figures: mean ``clk`` arrival 372.7 ps at SS, 287.4 at TT
and 238.8 at FF, global skew 81.7 ps, port-register skew 34.0 ps (44.6
allowed), clock-pin slew 34.1 ps at TT. Every own check passed::

  clk at SS: 13385 registers, insertion delay min 325.0 max 406.7 mean 372.7 ps, global skew 81.7 ps
  SRAM clock pins at SS: 12, 259.9 to 292.6 ps
  CLOCK SKEW PASS
  FOUR STATE PASS
  SCAN SHIFT PASS
  UTILIZATION PASS
  SLVT PASS
  FLOORPLAN CHECK PASS

So the insertion delay budget, missed by route-4's stock tree, is met on
a signed-off base, and the project's pending row for it was removed.

The worst hold path is an input, ``pix_tdata[248]`` to
``u_fill.beat_data_q[248]_reg`` at FF, at +0.8 ps in sign-off and in the
flow's view (``runs/excerpts/route-7_FF.txt``). The fifth round had left
every input path at 5 ps or more before its detailed route, and this one
was not among the 13 that it repaired. The 5 ps margin is therefore not
kept at FF; why this path lost it has not been looked into. The worst
setup path, ``cur_row[56]_reg`` to ``u_pe_array.pair_q[34]_reg`` at +12.9
ps, is in ``runs/excerpts/route-7_SS.txt``.
