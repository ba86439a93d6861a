Release build of the mended RTL (runs rebuild-7, route-15, step-9, framing-5)
===============================================================================

Run rebuild-7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 8871bfb with ``build/`` linked to an empty folder, on the AMD EPYC
machine with 15 cores and the default thread counts, from 04:28 on
2026-12-24. It was stopped twice, and each time make went on from the
stage that changed, with the earlier stages kept by their content hashes:

- at 04:50, during global placement, to take commit e810cc5 (every
  reroute of the rounds retries detailed route at a blocked pin) and
  commit 445a774 (documents only);
- at 08:12, in the framing revision's first closing round, to take commit
  d5dee9f (in a frozen layout the closing round grows a start cell only
  within its place). The base's closing stage judged its database again
  and passed after 0 rounds; its final database and every base and
  stepping stage after it were kept.

The stepping's sign-off was killed by the kernel's out-of-memory killer
while the three sign-off runs went side by side (its Python process held
10.5 GB), and was run again alone by ``make step_signoff
SIGNOFF_ARGS=--record`` in the same folder. ``make handoff`` then built the
hand-off views of all three.

Stages
------

======================================  ===========  ==================================
Stage                                   Ended        Log figure
======================================  ===========  ==================================
synthesis and floorplan                 04:28        63,720 cells
scan stitch                             04:38
clock tree                              04:46        12 branch nets split; +4.4 / +4.3 ps
global route with repair                04:52        routed -23.0 ps, repaired +3.9 / +5.0 ps, no overflow
detailed route                          05:34        39.2 min, peak 34.9 GB, 0 violations
round 1                                 05:59        read -20.6 / -4.9 ps, repaired +9.4 / +5.0
round 2                                 06:46        read +11.3 / +5.0 ps, 4 nets rerouted
round 3 (port hold)                     07:07        read hold FF +4.7 ps, repaired +10.6; one retry
closing round, fill, GDS                07:09        passed after 0 closing rounds
stepping's round 1                      07:12        28 swaps, +5.0 ps, hold FF +4.8
framing edit                            07:31        137 nets rerouted, read -39.3 ps
framing repair round                    07:53        repaired +3.5 ps; three start cells reverted
framing port round                      07:55        read setup -28.77 ps
framing closing round 1 (restarted)     08:23        +4.7 ps, passed
three sign-off runs, own checks         09:00        base and revision PASS; stepping killed
stepping sign-off, alone                09:41        PASS
======================================  ===========  ==================================

Round 3's detailed route stopped once on DRT-1231:

::

  retry 1: no access to u_cur_align.align_q\[861\]_reg/SE, wires of 136 nets around it removed

and routed clean after it. Before commit e810cc5 only the framing edit
and repair round had this retry, so this build would have stopped there.

Framing revision: reverted start cells
--------------------------------------

The revision's repair round read -39.3 ps after the edit and +3.5 ps after
repair, but legalization found three resized start cells that did not fit
in their places and returned them to their start masters:

::

  start cell place4747 keeps its place as BUFx3_ASAP7_75t_L (was BUFx2_ASAP7_75t_SL)
  start cell place7097: BUFx3_ASAP7_75t_L does not fit in its place, back to BUFx2_ASAP7_75t_L
  start cell _074787_: NOR2x2_ASAP7_75t_L does not fit in its place, back to NOR2x1_ASAP7_75t_L

Both reverted cells sit on the path from ``u_fill.beat_dest_q_reg`` to the
window clock gates of ``u_fill.g_entry[3]``, whose driver the resizer could
not buffer (RSZ-0075). The port round then read -28.77 ps on seven such
gate enables. The first closing round of commit e810cc5 upsized twelve
cells of those paths; ten were start cells that did not fit, and
legalization reverted them all (``place4747`` even from its kept BUFx3 to
its start BUFx2), so the round gained nothing and the next rounds would
have chosen the same cells. It was stopped.

Commit d5dee9f checks the grown start cells after each upsizing pass, as
legalization does. One that does not fit takes the SLVT flavour of its last
fitting master, which has the same footprint, and is held, so that the next
pass upsizes other cells. In the restarted closing round ten start cells
were held as SLVT (``_074784_``, ``_074785_``, ``_074787_``, ``place4747``
as BUFx3, ``place7097``, ``wire8077`` to ``wire8079``, ``load_slew8073``
and ``load_slew8075``), two grew in place (``wire8074``, ``wire8076``), and
the round read:

::

  extracted  setup SS -28.8 ps (TNS -165.2), hold SS 15.8, hold TT 9.6, hold FF 5.0
  repaired   setup SS 4.7 ps (TNS 0.0), hold SS 15.8, hold TT 9.6, hold FF 5.0
  close: 10_close1 passes after 1 closing rounds

Sign-off
--------

::

  SIGNOFF PASS ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-step: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ime-framing: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=============================  ======================  ======================  ======================
Figure                         route-15 (base)         step-9 (stepping)       framing-5 (revision)
=============================  ======================  ======================  ======================
Period                         892.8 ps                857.6 ps                857.6 ps
Setup at SS                    +11.4 ps                +5.0 ps                    +4.7 ps
Hold at SS / TT / FF           +15.8 / +9.6 / +4.8 ps  +15.8 / +9.6 / +4.8 ps                    +15.8 / +9.6 / +5.0 ps
Die area                       69,515.6 um2            69,515.6 um2            69,515.6 um2
Cell area                      11,044.5 um2            11,044.5 um2                    11,053.2 um2
Power at the workload, TT      114.4 mW                117.4 mW                    117.4 mW
IR drop                        1.82% (12.8 mV)         1.89% (13.2 mV)                    1.89% (13.2 mV)
Port-register skew             29.3 ps                 29.3 ps                    29.5 ps
Clock-pin slew at TT           34.1 ps                 34.1 ps                    44.8 ps
Line / branch coverage         100% / 99.26%           100% / 99.26%                    100% / 99.27%
Mutants                        28 of 30, 18 of 20      28 of 30, 18 of 20                    28 of 30, 18 of 20
DRC, router markers            0, 0                    0, 0                    0, 0
Added/removed/resized/moved                                                    86 / 2 / 12 / 0
Nets rerouted                                                                  199
=============================  ======================  ======================  ======================

Own checks
----------

All own checks passed on the three: the four-state outputs after reset,
the scan shift (the revision with its stated chain lengths), the
utilization (53.53% base, 53.55% revision), the SLVT share (0%, 0.04%,
0.05%), the floorplan check, the port hold check (worst input hold at FF
+11.4 ps base and stepping, +9.6 ps revision), the touched count (stepping
28 of 67,223; revision 127 against the base and 100 for the change alone)
and the clock check:

::

  base and stepping:
  clk at SS: 13387 registers, insertion delay min 324.3 max 396.8 mean 359.9 ps, global skew 72.5 ps
    S1          3260 registers, 344.9 to 377.8 ps (mean 365.8), skew 32.9 ps
    S2          3504 registers, 358.1 to 396.8 ps (mean 378.2), skew 38.7 ps
    south arm   6623 registers, 324.3 to 359.6 ps (mean 347.4), skew 35.3 ps
  SRAM clock pins at SS: 12, 235.7 to 296.3 ps
  hclk at SS: 112 registers, insertion delay min 66.9 max 76.9 mean 70.1 ps
  revision:
  clk at SS: 13390 registers, insertion delay min 313.2 max 397.0 mean 360.0 ps, global skew 83.8 ps

The branch split of commit eb3e152 split 12 nets in three rounds (the west
tap's ``clknet_1_0_0_clk_tap_west``, which read 110.6 ps, among them), and
the insertion delay at SS fell from rebuild-6's 466.8 ps to 396.8 ps.

Not done
--------

- The framing repair round (``eco/framing/repair.tcl``) still lets the
  resizer grow start cells that do not fit, and legalization reverts them;
  here that cost 32 ps, which the closing round won back. The repair round
  itself does not hold such cells.
- The closing rounds do not hold the repair margins: the base reads +4.8
  ps hold at FF, under the 5 ps that the rounds repair to.
- The SLVT cells that the closing round chose were not given back where
  slack allows; the SLVT share is 0.05%.
