Repair stage on the routed database: port skew and clock slew closed
===================================================================

Run route-3 completes the flow of run route-2 (record r010) with the repair
stage on the routed database and signs off its result with
``make signoff SIGNOFF_ARGS=--record``. The frozen RTL (commit 7349a0c) runs
through the flow of commit 6dcfb18 at the pinned thread counts. Placement,
clock tree, global and detailed route are route-2's databases: the clock
tree and global route stages were rerun with the scripts of commit 1c6a787
in a scratch build and wrote byte-identical databases and guides, so the
detailed route of route-2 stands unchanged.

Changes against route-2
-----------------------

- The repair stage (``make eco``, ``flow/route_eco.tcl``) starts with a clock
  repair on the extraction (``flow/eco_clock.tcl``). Each group of port
  registers more than 30 ps early at SS gets a BUFx4 ahead of it. A leaf net
  whose worst register clock pin is over 55 ps at SS is split in two
  clusters, and a register hung on a trunk net moves to the nearest leaf
  below that trunk.
- Route-2's record read the slow clock pins as registers by SRAM column WB.
  The extraction shows two causes instead: the leaf
  ``clknet_leaf_101_clk_regs`` clocked 12 registers beside its buffer and 21
  more (``blk_num``, ``u_search.blk_count``) about 30 um away, which read 60
  to 69 ps at SS, and ``u_search.win_rd_addr[23]_reg`` hung directly on the
  rebuffered trunk ``net8071``, at 76.3 ps.

Repair stage
------------

The stage reads the SPEF of ``flow/extract.tcl`` into SS and FF::

  routed     setup SS 6.1 ps (TNS 0.0), hold FF -15.9 ps (TNS -248.4)
  clk: 421 port registers, mean arrival of all registers 442.0 ps at SS
    3 registers of clknet_port_18, 36.1 ps early, get clkbuf_eco_port_1
    2 registers of clknet_port_24, 46.4 ps early, get clkbuf_eco_port_2
    1 registers of clknet_port_23, 48.3 ps early, get clkbuf_eco_port_3
    3 registers of clknet_port_1, 49.5 ps early, get clkbuf_eco_port_4
    1 registers of clknet_port_20, 39.4 ps early, get clkbuf_eco_port_5
    clknet_leaf_101_clk_regs: 33 registers at 69.0 ps, 21 far ones moved to clkbuf_eco_split_1
    net8071: register u_search.win_rd_addr\[23\]_reg at 76.3 ps moved to leaf clknet_leaf_9_clk_regs, now 17.2 ps
  repaired   setup SS 6.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)

Slew repair inserted 35 buffers and resized 12 cells, hold repair inserted
255 buffers; with the six clock buffers, 308 cells were added or resized and
613 nets rerouted. Detailed routing took 1 h 14 min on 14 threads (peak
37.5 GB): 1,590 violations after the first pass, 514, 495, then none.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the final database (fill of the
repaired database) wrote runs/signoff.csv. Lines of its log, cut at 150
characters::

  OPEN  electrical   7 of 13 items passed, 438 s
    fail slew/func/SS: 12 pins over; worst u_cur_align.align_q[537]_reg/D 0.3979 ns (at most 0.32), wire14234/Y 0.3953 ns
    fail slew/func/TT: 1 pins over; worst _100612_/A 0.34 ns (at most 0.32)
    fail slew/func/FF: 6 pins over; worst _100612_/A 0.3416 ns (at most 0.32), cur_row[34]_reg/SE 0.3231 ns (at most 0.32)
  OPEN  slack        30 of 36 items passed, 448 s
    fail hold/func/SS: -0.006402 ns (at least 0), u_cur_align.align_q[563]_reg/QN to u_cur_align.hold_q[375]_reg/SI; 2 of 30236
  FAIL  clocks       16 of 18 items passed, 1513 s
    fail pending/port_skew/*: nothing fails under the pending row ime:clocks:port_skew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row ime:clocks:slew/*: remove the row
  FAIL  record       0 of 1 items passed, 0 s
    note: 15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=11540 wire_length_um=8.401e+05 power_mw=117.67 period_ns=0.8928 setup_slack_ns=0.006131
           hold_slack_ns=-0.006402 ...
  SIGNOFF FAIL ime (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

The two clock failures and the record failure are pending rows under which
nothing failed any more. They were removed, and ``make signoff`` (without
``--record``) ran again on the same database, with the same items::

  PASS  clocks       16 of 16 items passed, 1232 s
  PASS  drc          3 of 3 items passed, 2491 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN ime (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

========================================  ==========================  ==========================
Item                                      route-2                     route-3
========================================  ==========================  ==========================
Setup, SS                                 +6.1 ps                     +6.1 ps
Hold, worst corner                        -15.9 ps at FF, 40 ends     -6.4 ps at SS, 2 ends
Slew over 320 ps, SS / TT / FF            114 / 37 / 54 pins          12 / 1 / 6 pins
Port-register skew, SS                    49.5 ps, 6 over 44.6 ps     29.2 ps, none over
Clock-pin slew, TT                        72.8 ps, 14 over 60 ps      48.9 ps, none over
Insertion delay, SS (own check)           373.2 to 579.3 ps           373.1 to 578.5 ps
Static IR drop, VDD / VSS                 2.45% / 2.39%               2.44% / 2.37%
Power (workload, TT)                      117.66 mW                   117.67 mW
Cell area                                 11,510 um2                  11,540 um2
Utilization of the final database         54.37%                      54.42%
========================================  ==========================  ==========================

The route-2 column is sign-off of its detailed route before the repair
stage. DRC, LVS, routing, equivalence, gate simulation, coverage, mutants
(28 of 30 and 18 of 20, the survivors of record r008) and the rest pass as in
route-2.

Own checks on the final database: four_state, scan_shift (16 chains),
utilization (49.96% at the start of placement, 54.42% final), slvt (0%) and
check_floorplan_final pass. clock_skew passes at FF and fails at SS on the
insertion delay alone (578.5 ps against 450 ps, mean 442.2 ps); its port
registers lie within 29.2 ps of the mean.

``make handoff`` wrote the views of this final database to
``build/ime/handoff/``: the GDS (109 MB), netlist, abstract LEF with
obstructions over the L only (notch from x 200.448 um, y 114.75 um), SPEF,
the SDC of both modes, and Liberty models at SS, TT and FF (339 setup and 339
hold arcs to ``clk`` and ``hclk``, 111 clock-to-output arcs).

What is left, and why
---------------------

- Slew: the stage freed the delay cells HB1 to HB4 for its whole run, so the
  slew repair buffered two long nets with HB1xp67 (``wire14234``,
  ``wire14247``), whose outputs read 395 and 344 ps. One TIELO drives five
  output buffers up to 234 um apart (``_100612_/A``, 340 ps at TT). The scan
  enable of ``cur_row[33]`` to ``cur_row[43]`` reads 325 ps: the stage
  split that 106 um net (a BUFx24 driving 26 pins, 325.7 ps before), but
  its new BUFx6f still drives 16 pins over 103 um. The stage judges a new
  net by its global-route estimate, so a second round on the extraction of
  the repaired database is needed to see it.
- Hold: the slew repair split the long net of
  ``u_cur_align.align_q[563]_reg/QN`` (221 ps of slew before), which left the
  scan input of ``u_cur_align.hold_q[375]_reg`` on a short stub, 6.4 ps short
  at SS after routing. The stage's hold repair, at a margin of 5 ps, did not
  close it.
- In a scratch copy of the stage, freeing the delay cells for the hold
  repair alone gave the two long nets BUFx3 buffers, and the tie cell's far
  loads got four tie cells of their own. A hold margin of 10 ps there took
  1,263 hold buffers instead of 255, so a second repair round on the
  extraction of the repaired database is the better answer for the
  remaining hold paths. Neither was routed or signed off in this run.
- The insertion delay budget needs a shallower tree.
