Clean rebuild on an AMD machine (runs rebuild-2 and route-11)
============================================================

Run rebuild-2 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 7a75ea1 (the flow of record r019) with ``build/`` linked to an empty
folder, started at 14:09 on 2026-12-22 on an AMD EPYC machine with 15 cores,
at 4 threads for most stages, 8 for placement and global route, 6 for the
clock tree and 14 for detailed routing and the repair rounds
(``build/ime/logs/machine.log``). It stopped at 16:18 in its first closing
round. Run route-11 continued that build folder with commit e5efbbd, which
changes only the closing round (``flow/mend.tcl``), by
``make -k -j2 base_signoff step_signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7``
in a clean clone, from 17:13. Its stages up to the port round are
rebuild-2's: their content hashes did not change, so make kept them.

Where the builds part
---------------------

The stages ran much faster here than on the Intel Xeon machine of records
r018 and r019: synthesis to global route took 19 minutes, and each detailed
route 13 to 15 minutes at 14 threads (peak 35 to 38 GB).

Synthesis, global placement and the tree itself (``8_tree.odb``) are byte
for byte those of route-7 (SHA-256 of record r018's repeat study:
``1_synth.v`` b048fd92..., ``5_gpl.odb`` 140cd595..., ``8_tree.odb``
7ea0f479...). The clock tree stage's database after its repair and
legalization, ``8_cts.odb``, is not: 915be4e6... here against route-7's
987e253f.... Its log ends at the same figures (1,237 and 62 hold delay
cells, setup +7.2 ps, hold 0.0 ps), but global route from it reads what
rebuild-1 read, not route-7:

::

  rebuild-2: routed     setup SS -73.2 ps (TNS -3488.8), hold FF -4.9 ps (TNS -5.0)
  rebuild-1: routed     setup SS -73.2 ps (TNS -3488.8), hold FF -4.9 ps
  route-7:   routed     setup SS -64.8 ps (TNS -3155.2), hold FF -2.1 ps (TNS -6.0)

The clock tree stage was run twice more here from rebuild-2's
``7_stitch.odb`` at 6 threads, once plainly and once with glibc's AVX2,
FMA and AVX-512 paths masked (``GLIBC_TUNABLES``, as in record r018). Both
wrote ``8_cts.odb`` 915be4e6..., rebuild-2's. So the builds part from
machine to machine, in the clock tree stage after the tree is built (the
repair and legalization of ``flow/cts.tcl``), and repeat on one machine;
glibc's vector paths are not the cause. This machine has AVX2 and FMA and no
AVX-512. Rebuild-1's machine is not known, but its global route read the
same figures to the tenth of a picosecond. Which step of the repair gives
the different result was not traced further: that needs both machines at
once.

Rounds
------

=========  ===========================  ==========================  =====  ==================================
Round      Read (setup SS, hold FF)     Changes                     Route  Judged result
=========  ===========================  ==========================  =====  ==================================
1          -12.9 / -9.9 ps              4 ties, 96 hold buffers;    15     setup -0.2 ps on 1 endpoint,
                                        134 cells, 263 nets                hold FF +3.4 ps
2          -0.2 / +3.4 ps               3 hold buffers, clock root  13     setup -2.6 ps on 1 endpoint, hold
                                        on its row; 5 cells, 12                TT -0.9 (12), FF -4.8 ps (67
                                        nets                               endpoints, 66 of them pix_tdata)
3 (port)   hold FF -4.8 ps (FF alone)   183 hold buffers on 183     13     setup -2.6 ps on 1 endpoint,
                                        input paths; 366 nets              hold +16.6 / +8.2 / +1.8 ps
closing 1  -2.7 / +1.0 ps               2 hold buffers, 4 cells     14     setup +12.9, hold +18.5 / +9.6 /
                                        upsized; 6 cells, 16 nets          +5.0 ps, nothing fails
=========  ===========================  ==========================  =====  ==================================

Round 2 read +12.8 ps on its own repaired database and the judgement read
-2.6 ps after its route, on the path that failed rebuild-1's sign-off
(``u_rotator.g_row[0].swap16_select[2]_reg/QN`` to
``u_pe_array.win_row[66]_reg/D``). A session of SS alone and one of SS, TT
and FF together both time that path at -2.6 ps on round 2's extraction, so
the repair session's figure was its estimate of the nets it had changed,
which the route then moved. This is the case the closing rounds are for.

In rebuild-2 the closing round (``flow/mend.tcl`` at 7a75ea1) repaired hold
(2 buffers) and then stopped in ``repair_timing -setup``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6665/Y' and
  net 'net6665' at grid (87495, 12255): found route to 1 pins, expected 24

``net6665`` (a BUFx2 driving 24 AO22 and AOI221 inputs) was not changed
by the round. The error repeated in scratch sessions on the port round's
result with setup repaired before hold, with the incremental global route
started after the repair, with the parasitics source set to placement,
with ``-skip_buffering``, after ``repair_design`` as rounds 1 and 2 run it,
and after dropping the guides of the 4,497 nets whose guides miss a pin.
With every guide dropped at once, the setup repair crashed in the global
router's callback (signal 11 in ``GlobalRouter::addDirtyNet``).

The fix (commit e5efbbd) leaves ``repair_timing`` for hold and mends setup
in the closing round by upsizing: on each path under 3 ps, the two slowest
logic cells take the next larger LVT cell of the same function, and passes
repeat until no path is under 3 ps. On the port round's result it upsized 4
cells in two passes, read +13.0 ps before routing, and the judgement of its
route read +12.9 ps with nothing failing at any corner in either mode.

Sign-off
--------

The sign-off runs of route-11 (``make -k -j2 base_signoff step_signoff``,
17:13 to 18:19, seven jobs each) read::

  SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-step: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and every own check passed on both databases (four-state, scan shift,
utilization, SLVT, clock skew and insertion delay, floorplan, and for the
stepping touched instances and SRAM places); make ended with status 0.
``lock`` is not applicable in a clone outside the workspace.

==========================  ======================  ======================
Figure                      route-10 (Intel)        route-11 (AMD)
==========================  ======================  ======================
Setup at SS                 +13.0 ps                +12.9 ps
Hold at SS / TT / FF        +18.8 / +10.3 / +5.0    +18.5 / +9.6 / +5.0
Cell area                   10,949.4 um2            10,939.1 um2
Wire length                 825,958 um              826,096 um
Power at the workload, TT   113.94 mW               113.91 mW
IR drop                     1.77% (12.4 mV)         1.77% (12.4 mV)
Port-register skew at SS    34.0 ps                 34.9 ps (limit 44.6)
clk insertion at SS         324.0 to 405.7 ps       314.1 to 400.2 ps
SRAM clock pins at SS       260.0 to 291.5 ps       258.4 to 289.2 ps
Utilization, final          53.36%                  53.34%
Stepping: setup at SS       +6.7 ps (13 swaps)      +5.1 ps (23 swaps)
Stepping: power, IR drop    116.96 mW               116.93 mW, 1.83%
==========================  ======================  ======================

The stepping's round swapped 23 LVT cells to SLVT in three passes (0.03%
of 65,919 instances, SLVT 0.03%); its worst path is again the one from
``u_rotator.g_row[0].swap16_select[0]_reg`` to ``u_pe_array.win_row[66]_reg``.
``runs/signoff.csv`` holds these figures.

Not done
--------

- Rebuild-2 did not reach sign-off, and route-11 kept rebuild-2's stages up
  to the port round, so no ``make signoff`` from an empty build folder has
  passed yet and release 1.2 is not named. With e5efbbd the whole build
  takes about 3 h 30 min on this machine.
- Rounds 1 to 3 still call ``repair_timing -setup`` after starting the
  incremental global route, and could meet the same RSZ-0074 on another
  build. They were left as they are, since changing them rebuilds every
  round; none failed here.
- The cause of RSZ-0074 on ``net6665`` inside the resizer was not found.
