Speed grade at 1.200 GHz (run fast-1)
=====================================

Run fast-1 is the speed grade, a timing revision of the framing revision
timed with ``clk`` at 833.3 ps, built by ``make fast_gds`` (``eco/fast.mk``)
at commit 13a50fd and the working tree that followed it (the extraction of
the closed database and the recovery fix below, committed next), on the AMD
EPYC machine of record r022 (15 cores), 01:36 to 04:15 on 2026-12-23, 14
threads for the routes. It started from a copy of run framing-2's final
database (``build/ime/framing/final.odb`` of run rebuild-3, commit f1362e1),
named by ``FAST_START``, so that make did not rebuild the framing revision
under the changed round scripts. Its sign-off and own checks were run by
``make fast_signoff``.

1. Measure
----------

``eco/fast/measure.tcl`` on framing-2's final database and its extraction,
functional mode at 833.3 ps, one corner a session (scratch run of the
script as committed; ``make fast_measure`` writes the same into
``build/ime/fast/``). Arrivals are the mean of the early and late edge, so
they carry no derate.

====================  =====  =========  =========  ==============  ===============  =========
Class at SS (setup)   Ends   WNS (ps)   TNS (ps)   Launch (ps)     Capture (ps)     Skew (ps)
====================  =====  =========  =========  ==============  ===============  =========
clock gate enables    11     -20.5      -207.6     380.0           345.2            -34.9
window to PE array    15     -19.3      -154.9     388.4           360.8            -27.6
south arm             34     -18.6      -304.2     344.1           348.4            +4.4
current alignment     3      -12.4      -21.1      393.4           360.0            -33.4
other                 1      -0.0       -0.0       373.7           346.9            -26.7
all                   64     -20.5      -687.8
====================  =====  =========  =========  ==============  ===============  =========

No SRAM read or write path and no port path failed. The clock gate enables
are the window staging group's leaf gates, all from ``u_fill.beat_valid_q_reg``;
the south arm's ends are the ``cost`` registers behind the merge, all from
``u_merge.mv_cost_cell[0..4]_reg``. Hold at FF: +5.0 ps, no failing
endpoint.

Port-register skew at 833.3 ps (own clock check, ``scripts/clock_skew.tcl``):

=======  ==========================  ================================  =======
Corner   From their own mean         From every register's mean        Allowed
=======  ==========================  ================================  =======
SS       41.9 ps (FAIL), mean 374.1  34.8 ps, mean 365.3               41.7
FF       21.2 ps, mean 235.1         22.5 ps, mean 232.9               41.7
=======  ==========================  ================================  =======

The farthest register at SS is ``res_data[52]_reg`` at 332.2 ps, in the
result buffer.

2. Clock changes
----------------

``eco/fast/leaves.tcl`` chose the list once, on the same database, and it
is committed as ``eco/fast/clock_list.txt``; the build applies it as written
(``eco/fast/clock.tcl``) and does not choose again. The script reads each
candidate leaf's slacks on the unedited database (launched setup at SS,
captured setup at SS, captured hold at each corner), measures each delay
cell ahead of one leaf of each kind, and decides by those figures. A first
version that timed each trial cell in the session moved untouched leaves'
port figures by 2.4 ps, since a connection change drops the extracted
parasitics of the net it touches; that version was not used.

Delay of the candidates ahead of a leaf driver, at SS / TT / FF: BUFx2 25.0
/ 17.8 / 13.5 ps ahead of a BUFx12 leaf and 28.5 / 20.0 / 15.2 ahead of an
ICGx4 leaf gate; HB1xp67 29.7 to 36.8 ps at SS, up to HB4xp67 at 65.8 to
75.0 ps. BUFx2 was the smallest and was the cell taken for every leaf.

- Port registers: the leaves of the earliest port registers, earliest first,
  until both figures were at most 39.0 ps at SS and FF:
  ``u_result_buf.u_load_gate.u_icg_leaf1`` (41.9 to 40.5 ps) and
  ``u_result_buf.u_shift_gate.u_icg_leaf16`` (40.5 to 38.9 ps, estimate). Four
  other result-buffer leaves were left, since their captured paths had 4.6 to
  29.5 ps of setup, too little room for the hold repair that the delay needs.
- Capture leaves in the south arm's strip (on the east taps), whose captured
  endpoint was at least 10 ps under the 5 ps target: 20 leaves, 14 of the
  ``cost`` registers and the merge, 5 of the PE array's pair gates and one of
  the rotator's row gate. Each keeps at least 10 ps of setup on the paths
  that it launches, and its captured hold may fall to -10 ps for the hold
  round to repair. Two PE leaves (``u_pair_gate.u_icg_leaf5`` and ``leaf7``)
  had no fitting cell, and leaves with less to gain were left to the swaps.

Result of ``eco/fast/clock.tcl`` (22 BUFx2 cells ``fastclk_1`` to
``fastclk_22``, 36 clock nets rerouted, 0 router violations, 12 min
detailed route), judged on its own extraction: setup -20.6 ps (TNS -303.7,
26 endpoints), hold +5.7 / -2.0 / -5.5 ps (TT 7 and FF 58 endpoints, mostly
scan-in pins of the delayed ``cost`` registers). The failing setup paths
left were the clock gate enables (-20.6 ps, not in the south arm) and PE
array paths on the leaves left out.

The list's stop was seen once on a bad list (a second entry naming
``clkbuf_strip_99999``): ``CLOCK LIST ERROR: 1 of 2 entries cannot be
applied: clkbuf_strip_99999 (not in the database)``, exit status 1, before
any change.

3. Swaps and sizing
-------------------

``eco/fast/swap.tcl`` on the clock stage's extraction (flow mode, SS, TT and
FF): five passes, 39, 10, 2 and 1 cells swapped to SLVT, 52 in all (11
INVx1, 6 OR4x1, 5 AO221x1, 5 AND5x1 and others), setup -20.6 to +5.1 ps at
SS; no path needed upsizing, so no wire changed. Judged: setup +5.11 ps,
hold unchanged.

4. Hold and closing rounds
--------------------------

``flow/close.sh`` with ``flow/mend.tcl`` (the framing revision's copies,
which read the SLVT views): closing round 1 inserted 97 hold buffers (0
slow nets, 0 cells upsized), 194 nets rerouted, detailed route 15 min, and
its extraction's judgement read setup +5.10 ps and hold +18.78 / +9.60 /
+5.00 ps with nothing failing in either mode, so it passed after one round.

5. Leakage recovery
-------------------

``eco/fast/recover.tcl``: of the 75 SLVT cells (the stepping's 23 and this
revision's 52), 12 had at least 15 ps of setup slack before a swap back,
and 3 kept it after (``_089336_`` and ``_089370_``, NAND2x1, and
``_061740_``, OR4x1). Standard-cell leakage by the Liberty state means:
113.4 to 113.4 uW at TT and 1,101.6 to 1,101.5 uW at SS. The SLVT cells sit
on paths with a few picoseconds of slack, so little comes back.

The first run of the stage swapped the same three cells, but its session
read -1,043.5 ps of worst slack afterwards while the judgement of the same
database read +5.10 ps: the incremental update after a swap and a swap back
left the worst slack stale (a scratch session of the same steps read
-449.7 ps after one swap, and ``report_checks`` in that state read +5.1 ps).
The stage now has every delay found again after each swap, and the scratch
session then read +5.1 ps throughout, with the same slacks at the swapped
cells.

Changes of the revision
-----------------------

==========================  =========================================================
Figure                      Value
==========================  =========================================================
Clock cells added           22 (BUFx2, ``fastclk_*``)
Swapped (this revision)     49 LVT to SLVT (52 swapped, 3 swapped back)
Resized, moved, removed     0, 0, 0
Added (this revision)       119: 22 clock cells and 97 hold buffers
Touched, this revision      168 of 65,992 (0.25%), against the framing revision
Touched, running total      268 of 65,919 (0.41%) against the base: 194 added, 2
                            removed, 72 swapped; limit 4% (2,636)
Setup at SS                 +5.10 ps, TNS 0
Hold SS / TT / FF           +18.78 / +9.60 / +5.00 ps
SLVT share                  0.11% (72 cells)
Leakage, standard cells     113.4 uW at TT, 1,101.5 uW at SS (Liberty state means);
                            sign-off's leakage at the workload 1.6 mW
==========================  =========================================================
