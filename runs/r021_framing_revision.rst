Framing revision as an ECO (run framing-1)
==========================================

Run framing-1 is the framing revision of the 1.166 GHz stepping, built by
``make framing_gds`` (commit dfc19a6 with the repair round's slew repair
added in the working tree, committed next) on run step-5's final database
(``build/ime/step/round1.odb``, record r020) in the same build folder, on
the AMD EPYC machine of record r020, 17:51 to 19:07 on 2026-12-22, at 14
threads for the routes. Its sign-off and own checks were run by the commands
of ``make framing_signoff`` and ``make framing_checks`` typed directly
(see "Not done").

The change
----------

``eco/framing/cones.py`` read 66 cells and 49 cone inputs from the patched
RTL's netlist (``build/ime/framing/1_synth.v``, 63,434 cells).
``eco/framing/edit.tcl`` (report ``build/ime/framing/reports/eco1_edit.txt``):

==============================  ===============================================================
New flop                        Clock leaf, scan chain, place
==============================  ===============================================================
``u_fill.beat_last_q_reg``      ``u_fill.u_input_gate.u_icg_leaf13_clk`` (the input gate), chain
                                2 (894 flops), at (81.5, 127.8) um
``framing_reg``                 ``clknet_leaf_4_clk_tap_south`` (ungated ``clk``), chain 7
                                (893), at (196.2, 49.0) um
``u_regs.status_hold[18]_reg``  ``clknet_strip_86`` (``clk``), chain 10 (893), at (247.2, 27.7) um
``u_regs.status_q[18]_reg``     ``clknet_3_3__leaf_hclk``, chain 15 (113), at (266.1, 8.0) um
==============================  ===============================================================

Each leaf is the nearest one that clocks a register sharing the new flop's
clock net in the patched netlist; the script checked that the leaf of
``framing_reg`` traces to the ``clk`` port through no clock gate (R20). No
clock buffer was added. The read data register ``ahb_hrdata[3]_reg`` took its
new cone, and the two cells of its old cone that then drove nothing
(``_097897_``, ``_097896_``) were removed. The 131,623 fill and decap cells
were taken out; the last stage put back 131,524 under their own names, and
99 gave way to the new cells.

Rounds at 857.6 ps, judged in six sessions (SS, TT, FF in ``func`` and
``shift``):

==========  ============================================  =====================================
Stage       Changes                                       Judged result
==========  ============================================  =====================================
edit        70 cells added, 2 removed, 70 cells           setup +3.7 ps; hold fails only on
            legalized (largest move 16.8 um)              ``pix_tlast`` to ``beat_last_q_reg``:
                                                          -56.9 / -34.1 / -25.7 ps
repair      2 slew buffers on ``beat_last_q_reg``'s net,  setup +3.8, hold +18.8 / +9.6 /
            3 hold buffers; 5 cells, 8 nets               +5.0 ps, nothing fails
port (FF)   none: ``pix_tlast`` read +87.1 ps at FF       unchanged
closing     none needed
==========  ============================================  =====================================

The first repair round stopped before routing on the first try: the net
from ``beat_last_q_reg`` to its cone read more than 300 ps of slew, and the
clone split cannot clone a flop. The round now runs ``repair_design`` first,
as the base's rounds do.

Sign-off
--------

::

  SIGNOFF PASS ime-framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed with no change to ports, pins, pin order, outline,
placement or the clock tree besides the names excepted (the four flops and
the two removed cells); the 99 fill cells that gave way are not counted by
it. ``equiv`` compares with the patched netlist and ``rtl`` with the patched
RTL. Figures: setup +3.8 ps at SS (``u_fill.beat_valid_q_reg`` to a clock
gate enable of the window staging), hold +18.8 / +9.6 / +5.0 ps, port-register
skew 34.8 ps (limit 42.9), clock-pin slew 34.0 ps, IR drop 1.83% (12.8 mV)
at 116.9 mW, cell area 10,946.4 um2, wire 827,840 um, 161 nets rerouted,
coverage 100% of lines and 99.3% of branches, mutants 93.3% (90% of control).

Own checks, each passing (logs in ``build/ime/framing/checks/logs/``):

- touched instances against the base: 75 added, 2 removed, 23 swapped (the
  stepping's round), 100 of 65,919 (0.15%, limit 4%); this change alone
  against the stepping: 77 (0.12%);
- SRAM places equal the base's; SLVT share 0.03%;
- scan shift through every chain with the lengths the ECO states (chains 2,
  7, 10 and 15 one flop longer; 13,388 ``clk`` flops and 113 on ``hclk``);
  seen failing without them, on the edit stage's scratch database (chain 2
  at 894 against the even split);
- four-state outputs of the patched RTL after reset, bit 3 of ``ahb_hrdata``
  among them; utilization 53.36% in the final database;
- clock skew and insertion at SS and FF (port registers within 41.9 ps of
  their own mean and 34.8 ps of the mean of every register at SS, limit
  42.9 ps); floorplan and scan targets.

Not done
--------

- The revision was not built by ``make signoff`` from a clean checkout, and
  its base and stepping are runs route-11 and step-5, which kept rebuild-2's
  stages (record r020). Release 1.3 is not named.
- Its sign-off and own checks ran as the commands of the make targets, not
  through make. A first ``make framing_signoff`` lacked the framing fault
  cases (``bench``, ``design`` and ``gatesim`` failed on the missing
  folder; the target now depends on them), and its own checks passed the
  patched RTL to the sub-make as ``RTL``, which made that make resynthesize
  the base and rebuild its placement in the build folder. It was stopped;
  ``build/ime`` stages 1 to 6 were rebuilt, and their content hashes no
  longer match the later stages there. The four-state check now takes the
  patched RTL as ``FOUR_STATE_RTL``. The route-11, step-5 and framing-1
  databases were not touched.
- ``make handoff_framing`` was not run, so the revision's hand-off views
  are not built.
- The repair round still sets setup by ``repair_timing -setup``; it had
  nothing to repair here.
