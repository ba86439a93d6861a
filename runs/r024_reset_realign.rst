Row starts over a core reset and the STATUS snapshot (runs rebuild-4, route-13, step-7, framing-3)
==================================================================================================

Three RTL faults were shown with legal input at the ports. Each is in
``rtl/`` and so in the base, the stepping and the framing revision.

Faults and mends
----------------

1. A first-of-row predictor that waits at the port through the row's last
   search was still presented over a core reset, and ``pred_usable =
   aligned | pred_row_first`` took it as the first block of the new work.
   The block then searched the resent row's window with the next row's
   predictor, and the resent row's own first predictor was a second row
   start with no ``pix_tuser`` beat, so the instance stopped.
2. A ``pix_tuser`` beat that the DMA presented during the core reset and
   held was stored as row 0 of window column 0, because the fill's
   realignment took the first ``pix_tuser`` beat after the reset,
   whatever work it belonged to. Every column of the resent row was then
   one row off.
3. The result buffer counts a block one edge after its last beat (from
   ``last_taken``), while ``results_pending`` fell at the edge of the last
   beat itself, so a ``STATUS`` snapshot taken in the cycle between them
   showed the block neither pending nor counted.

A row start of the aborted work cannot be told from one of the new work by
its content, so the realignment rule itself changes. ``ime_fill`` and
``ime_search_ctrl`` each keep a flag (``beat_stale``, ``pred_stale``) that
samples the port's valid in every cycle of core reset and clears once the
valid is low or the port is ready. The item presented at the last edge of
core reset and held until its transfer is dropped whatever its
``pix_tuser`` or bit 27, and sources present new work from the fourth
``clk`` edge after ``rst_n`` rises ("ime interface", section "Core reset
alone"). For the third fault, ``count_due`` (the ``last_taken`` cycle) is
ORed into ``results_pending``, which keeps ``res_ready`` off the counter;
counting at the transfer edge would also have mended it but puts the port
on 16 counter enables. The framing revision's RTL patch keeps its hunks,
with their context moved (commit aecafb6).

Tests
-----

The bench's sources hold new work until the fourth edge after the release
of ``rst_n`` after every core reset. Run ``reset_realign`` keeps the next
row's first predictor at the port through the row's last search and over
the reset, and the DMA presents the next row's first window beat once
``pix_tready`` has fallen and holds it. Both must be dropped within 100
cycles of the release, and block 0 of the resent work is compared with the
bench's own searches with the kept predictor and over the window one row
down, so that a failure names the row start that was kept. Runs
``row_change``, ``lambda_update``, ``drain_overlap`` and ``edges`` read
``STATUS`` in every ``hclk`` cycle and hold each block's last result beat
for (block x 7) mod 29 cycles, released after an ``hclk`` edge. A read with
pending 0 must count every block whose last beat was transferred before
its address phase (commit a118885).

On the RTL of commit 033d48b the bench failed five runs:

::

  reset_realign: the first-of-row predictor 08ff3ff9 left at the port over the core
    reset still waits 100 cycles after it, so the block keeps it as the start of new work
  reset_realign: block 0 of short_b was searched over a window one row down: the
    pix_tuser beat left at the port over the core reset was stored as row 0
  drain_overlap: STATUS 00040001 shows no block pending and counts 4 blocks, but 5
    had their last result beat transferred before the read: a finished block is
    neither pending nor counted

and ``row_change``, ``lambda_update`` and ``edges`` with the ``STATUS``
message. With only the old ``ime_fill.v`` the run ``reset_realign`` gave
only the window line, and with only the old ``ime_search_ctrl.v`` only the
predictor lines. The framing revision's old RTL failed ``row_change``,
``drain_overlap``, ``reset_realign`` and ``edges``. On the new RTL all 12
runs pass for both, at 2,387 and 2,372 cycles as before.

Run rebuild-4
-------------

Run rebuild-4 built the mended RTL from an empty build folder (clone of
commit aecafb6, ``build/`` linked to an empty folder, AMD EPYC machine with
15 cores, default thread counts) with ``make -k`` of the base's, the
stepping's and the framing revision's GDS, from 16:33 on 2026-12-23. The
base and the stepping came through without a stop:

======================================  ===========  ==================================
Stage                                   Ended        Log figure
======================================  ===========  ==================================
synthesis                               16:34        63,720 cells (63,732 instances)
floorplan                               16:34        die 334.368 x 208.980 um, 49.93%
global route with repair                16:50        repaired +7.6 / +5.0 ps
detailed route                          17:21        28.4 min, peak 34.7 GB
round 1                                 17:43        read +4.1 / +3.6 ps
round 2                                 18:04        read +4.1 / +0.1 ps
round 3 (port hold)                     18:23        judged +4.1 / +4.7 ps
closing rounds                          18:23        passes after 0 closing rounds
stepping's round 1                      18:26        29 swaps, +5.0 ps, hold FF +3.7
======================================  ===========  ==================================

The framing revision's edit stopped twice and its repair round once, each
time on a name or a net that the released netlist did not have:

- The edit clocks each new flop on the nearest leaf among those of its
  siblings in the patched netlist. One sibling had a generated name
  (``_103329_``, a DFF in the patched netlist), which the base's netlist
  gives to an inverter, and the edit stopped on its missing CLK pin
  (``invalid command name "NULL"``). Generated names are now skipped (commit
  1f0ba5a).
- The repair round's slew split looks each violating pin's instance up by
  the name that the slew report prints, which lacks the database's escapes
  (``u_fill.win_row[3]_reg`` against ``u_fill.win_row\[3\]_reg``). The round
  replaced that lookup in its copy of the procedure (commit 8022caa) for
  rebuild-4; the shared procedure now tries both names (commit f7ea3f1).
- The split then stopped on ``net _001612_ has no cell driver that can be
  cloned``: the framing check's cone loads ``u_fill.win_row\[5\]_reg``,
  which read 309.8 ps against the 300 ps target. The round now moves the
  new loads of such a flop behind one buffer (commit 854cf77). A scratch
  run of the round up to the split on eco1 buffered one net with two new
  loads.

With these the revision read setup +4.34 ps and hold FF +5.00 ps after its
repair round, found nothing to repair in the port round (``pix_tlast``
+121.0 ps at FF) and passed the closing judgement at once.

Sign-off of rebuild-4
---------------------

::

  SIGNOFF FAIL ime (not signed off): 26 passed; failed: goals
          fail die_area_um2: 69876 (at most 69516)
  SIGNOFF FAIL ime-step (not signed off): 27 passed; failed: goals
          fail die_area_um2: 69876 (at most 69516)
  SIGNOFF FAIL ime-framing (not signed off): 26 passed; failed: frozen, goals
          fail placement: 3 changes: _062483_ (was 210.06 69.39 MX, is 210.06 70.2 R0),
            _101011_ (removed), _101012_ (removed)
          fail listed: 2 frozen.except names that match no change: _097897_, _097896_
          fail die_area_um2: 69876 (at most 69516)

Every other item passed, and so did every own check of the base and of the
revision (touched 113 of 67,456 over the stepping and the change, 85 by the
change alone). The stepping (run step-7) read setup +5.0 ps and hold +4.7
ps at FF at 857.6 ps, 117.3 mW, and failed only the die area. Its own
checks did not run: later flow commits had been pulled into the clone, so
``make step_checks`` began to rebuild the base from the floorplan, and it
was stopped at the clock tree.

==========================  ======================  ======================
Figure                      route-13 (base)         framing-3 (revision)
==========================  ======================  ======================
Period                      892.8 ps                857.6 ps
Setup at SS                 +4.1 ps                 +4.3 ps
Hold at SS / TT / FF        +17.8 / +9.5 / +4.7     +12.5 / +9.6 / +5.0
Die                         334.4 x 209.0 um        as the base
Cell area                   11,058.6 um2            11,066.5 um2
Wire length                 835,525 um              837,467 um
Power at the workload, TT   114.3 mW                117.3 mW
IR drop                     1.75%                   1.80%
Port hold at FF, own check  in +4.7, out +35.9 ps   in +6.4, out +35.8 ps
Mutants (all / control)     28 of 30 / 18 of 20     28 of 30 / 18 of 20
Line / branch coverage      100% / 99.26%           100% / 99.27%
==========================  ======================  ======================

Causes and mends after rebuild-4
--------------------------------

- Die area: ``flow/floorplan.tcl`` sized the L from each netlist at 50%
  utilization. The outline is fixed at RTL freeze, and the die area is a
  locked target, so the mended RTL's netlist (cells 9,371.2 um2) drew a die
  0.5% over it. The script now draws the frozen outline, 333.504 x 208.440
  um with a notch of 133.056 x 93.690 um, for any netlist (commit 9a2b7df),
  at 50.18% for this one.
- With that outline the scan stripes put the reset synchronizer's second
  stage (``rst_sync_n_reg``) in chain 8 and its first in chain 7, and the
  stitch stopped. The second stage now moves into its first stage's chain
  (commit be6a5e8); the stage then logged ``rst_sync_n_reg moves from chain
  8 to chain 7, behind u_rst_sync.meta_reg``.
- Frozen, removed cells: the except list named the released netlist's
  generated names of the two cells that the edit removes. It now names
  ``_101011_`` and ``_101012_``, those of the mended RTL's netlist, which
  the frozen outline does not change (synthesis comes before it).
- Frozen, moved cell: ``_062483_``, one of the stepping's SLVT swaps
  (AO221x1_ASAP7_75t_SL at 210.060, 69.390 um, MX in the stepping and in
  eco1), is AO221x2_ASAP7_75t_L at 210.060, 70.200 um, R0 from eco2 on (read
  from each stage's database in a scratch session). The repair round's
  resizer took it to a wider LVT cell, since the round bars SLVT, and the
  legalization of the changed cells moved it one row. Not mended. A
  scratch run of the round with every existing cell set dont_touch stopped
  at once (``RSZ-3006 Failed to insert buffer before loads for net
  _001612_``, since a dont_touch load pin takes no buffer), so the sizes
  must be kept another way, or the except list must name such a cell with
  a reason.

Run rebuild-5
-------------

Run rebuild-5 is the same build of commit 9a2b7df in a fresh clone with an
empty folder, started at 20:27. The stitch stopped it once; with commit
be6a5e8 pulled it went on from the stitch at 20:44, and commit f7ea3f1 was
pulled before its repair rounds began. Global route read +6.0 / +5.0 ps
after repair, detailed routing ended at 21:45, and round 1 read -6.9 ps
setup and -11.8 ps hold at FF on that route's extraction and +9.7 / +5.0 ps
after its repair, before its reroute (``10_eco.log``). The run was stopped
at landing during that reroute, so no round of it was judged and nothing
of it was signed off.

Not done
--------

- No layout of the mended RTL is signed off, and no hand-off view of one
  was written. Release 1.4 needs ``make signoff SIGNOFF_ARGS=--record`` and
  ``make handoff`` of a commit with the mends for the moved cell.
- The fault 3 check relies on the timing of the result sink against the
  ``STATUS`` handshake: about one aimed block end in six to eight landed in
  the failing cycle on the released RTL.
- The case in which the core leaves reset at the fourth edge after
  ``rst_n`` rises is not simulated.
