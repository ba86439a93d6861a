Second full pass: leaf clock buffers, scan ports, grid and repair on the routed database
=====================================================================================

Run route-2 takes the frozen RTL (commit 7349a0c) from synthesis to GDS in
an empty build with the flow of commit c2e8925: ``make place cts grt drt eco``,
then ``make signoff``, at the flow's pinned thread counts (4; 8 for placement
and global routing; 6 for the clock tree; 14 for detailed routing and for the
repair stage on the routed database). It answers the misses of run route-1
(record r009).

Changes against route-1
-----------------------

- Clock tree: each leaf clock buffer moves to the centre of its registers
  before the port balance (``flow/clock_leaves.tcl``). The tree builder had
  left 60 leaf buffers more than 10 um from their registers, the farthest
  81.5 um; the worst leaf of ``u_pe_array.sum_clk`` read 113 ps of clock-pin
  slew at SS on the placement estimate. After the move two leaf nets were
  still over 45 ps and were split; then none was (placement estimate, SS).
- Port balance: the scan ports count as ports, so the first and last flop of
  each chain is balanced too: 421 ``clk`` port registers (392 before) end at
  450.2 to 489.0 ps against a mean of 474.7 ps, and 106 ``hclk`` port
  registers at 74.7 to 79.7 ps against 77.0 ps (placement estimate, SS).
- Grid: M8 pairs every 17.28 um instead of 34.56 um. The M5 straps carry the
  current of their 5.4 um column to the nearest M8 pair, so their drop goes
  with the square of the M8 pitch. The flow's own estimate on the placed
  database (``make ir``, default activity, all M9 straps fed) reads 1.58% on
  VDD and 1.60% on VSS.
- Global route: a second repair pass after legalization (below).
- Repair on the routed database (``make eco``): first completed run.

Clock tree and global route
---------------------------

The clock tree stage ends at +1.0 ps setup and +2.9 ps hold (placement
estimate). Global routing ends with no overflow; the M6 nets that cross the
SRAM columns are 257 (WA), 1,110 (WB) and 708 (C) of 3,195 tracks each.
Repair on the routed estimate::

  routed     setup SS -70.1 ps (TNS -1680.6), hold FF -8.5 ps (TNS -380.9)
  repaired   setup SS -19.2 ps (TNS -62.0), hold FF -14.5 ps (TNS -584.2)
  repaired 2 setup SS -21.3 ps (TNS -38.9), hold FF 0.2 ps (TNS 0.0)

Each pass reaches its margins before legalization (the first +5.0 ps of hold
with 512 buffers, the second +0.6 ps of setup and +5.0 ps of hold with 154);
legalizing and rerouting the new cells then costs about 20 ps of setup on
the ``u_pe_array.pair_q`` paths of the estimate.

Detailed route and repair on the routed database
------------------------------------------------

Detailed routing took 1 h 54 min on 14 threads (peak 35.3 GB) and ends with
no violation. The repair stage extracts the routed wires, reads the SPEF into
each corner and starts from sign-off's view of the design::

  routed     setup SS 6.1 ps (TNS 0.0), hold FF -15.9 ps (TNS -248.4)
  repaired   setup SS 6.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)

It adds or resizes 285 cells, legalizes only those, and reroutes their 566
nets.

Its detailed routing started from 1,559 violations (in a first attempt,
which extracted in the same session, from 1.7 million; that attempt was
stopped and the extraction moved to its own session, ``flow/extract.tcl``).
The second attempt had reached 1,292 violations 30% into its second pass when
the sign-off run below needed the cores, and it had not finished at the
landing. So no repaired database was signed off in this run.

Sign-off
--------

The fill and GDS stages (``flow/finish.tcl``, then the GDS stream merge of
the Makefile) were run on the detailed route itself, in a scratch build
folder, and ``signoff run`` judged that database with a copy of
``signoff/ime.toml`` that differs only in the paths of the database and the
GDS (so its name, and the key of its pending rows, was ``ime_fb``; its
verdict is therefore FAIL rather than OPEN, and it was not recorded).
Its log, with the functional-mode items of the failing checks (lines cut at
150 characters)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  placement    4 of 4 items passed, 104 s
  PASS  grid         7 of 7 items passed, 193 s
  PASS  crossings    5 of 5 items passed, 274 s
  PASS  macros       7 of 7 items passed, 335 s
  PASS  equiv        6 of 6 items passed, 432 s
  PASS  bench        16 of 16 items passed, 440 s
  FAIL  electrical   7 of 13 items passed, 476 s
  PASS  parasitics   3 of 3 items passed, 476 s
  PASS  corners      11 of 11 items passed, 483 s
  FAIL  slack        34 of 36 items passed, 489 s
  PASS  coverage     3 of 3 items passed, 511 s
  PASS  lvs          7 of 7 items passed, 623 s
  PASS  power        4 of 4 items passed, 1152 s
  PASS  exceptions   3 of 3 items passed, 1279 s
  PASS  constrained  19 of 19 items passed, 1279 s
  FAIL  clocks       13 of 16 items passed, 1279 s
  PASS  sdc          21 of 21 items passed, 1280 s
  PASS  rtl          7 of 7 items passed, 1331 s
  PASS  gatesim      24 of 24 items passed, 1372 s
  PASS  ir           2 of 2 items passed, 1759 s
  PASS  routing      6 of 6 items passed, 1771 s
  PASS  mutants      2 of 2 items passed, 2445 s
  PASS  drc          3 of 3 items passed, 2698 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
    fail slew/func/SS: 114 pins over; worst u_cur_align.align_q[537]_reg/D 0.3821 ns (at most 0.32), u_cur_align.align_q[394]_reg/SI 0.3753 ns (at mos
    fail slew/func/TT: 37 pins over; worst _100612_/A 0.3404 ns (at most 0.32), _084255_/B1 0.3393 ns (at most 0.32)
    fail slew/func/FF: 54 pins over; worst _084255_/B1 0.3475 ns (at most 0.32), _084202_/B1 0.3474 ns (at most 0.32)
    fail hold/func/FF: -0.015865 ns (at least 0), u_merge.addend_a[724]_reg/QN to cur_wr_addr[23]_reg/SI; 40 of 30236 endpoints miss, by 0.1832 ns in 
    fail port_skew/func/SS/clk: 0.049511 ns (at most 0.04464), u_search.pred_q[12]_reg/CLK at 0.3925, mean 0.442; 6 of 421 port registers over
    fail slew/func/TT: 72.764 ps (at most 60), u_search.win_rd_addr[23]_reg/CLK; 14 of 13497 pins over
  figures: setup_slack_ns=0.006066 hold_slack_ns=-0.015865 power_mw=117.66 cell_area_um2=11510
           wire_length_um=8.4001e+05 synth_cells=62173

- Setup meets in both modes (+6.1 ps at SS in ``func``); hold meets at SS
  and TT and misses at FF by 15.9 ps on 40 endpoints, all of which the repair stage
  reads and repairs on the same extraction.
- Static IR drop now passes: VDD 2.45% and VSS 2.39% at 118 mW (4.22% and
  4.39% in route-1), with the M8 pitch halved.
- Clock-pin slew at TT: 14 pins over 60 ps, worst 72.8 ps on
  ``u_search.win_rd_addr[23]_reg`` (54 pins and 89.9 ps in route-1). The
  remaining pins are registers by SRAM column WB (x about 92 um) that the
  tree reaches through a long branch, rebuffered by repair (a BUFx16f and a
  BUFx24 from x 159 um); they are also the latest registers of the tree
  (up to 631 ps on the placement estimate).
- Port-register skew: 6 of 421 over, worst 49.5 ps early
  (``u_search.pred_q[12]_reg``), against 56.4 ps on 7 in route-1. The port
  balance works on the placement estimate, where all port registers lay
  within 25 ps of the mean (450.2 to 489.0 ps against 474.7 ps); after
  routing the mean is 442.0 ps and the port registers span 392.5 to 468.4
  ps, so the routed tree is faster than the estimate by 33 ps on average and
  by up to 82 ps at the port registers.

Own checks on the same final database (``make -k own_checks
FINAL_ODB=...``): four_state, scan_shift (16 chains: 15 on ``clk`` of 892 or
893 flops, one on ``hclk`` of 112), utilization (49.96% at the start of
placement, 54.37% final), slvt (0%) and check_floorplan_final pass;
clock_skew fails at SS (insertion delay 373.2 to 579.3 ps against the 450 ps
budget, mean 442.0 ps; port skew 49.5 ps) and passes at FF.

Not run in this run: a sign-off of the repaired database, and
``--record``.

Open after this run
-------------------

- Finish the repair stage's detailed routing (it converges, but one pass
  over the design takes about 20 minutes on 14 threads) and sign off its
  database through ``make signoff SIGNOFF_ARGS=--record``.
- Balance the port registers with routed clock parasitics, or with a clock
  wire model fitted to the routed tree, instead of the M5 estimate.
- Feed the registers by SRAM column WB from a nearer branch of the tree, for
  the clock-pin slew and the insertion delay.
