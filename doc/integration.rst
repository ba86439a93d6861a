=======================
ime integration notes
=======================

The encoder chip carries four instances of ime. Each instance needs its own
pixel DMA channel, predictor source and result sink, and the four share the
core clock, the fabric clock and the AHB-Lite fabric. The ports and their
rules are specified in "ime interface", and the sizes and throughput in "ime
integer motion estimation engine". Release 1.4 (the base at 1.120 GHz, the
stepping at 1.166 GHz and the framing revision of the stepping) is commit
d5dee9f of the repository. A ``make signoff`` from an empty build folder
that ended at that commit (run rebuild-7) built the base (run route-15), the
stepping (run step-9, one ECO round on route-15) and the framing revision
(run framing-5, an ECO on step-9) from the checkout and signed off all
three, and the figures below are those of their databases. Release 1.4
carries the RTL mends of commit aecafb6. A row start left at the pixel or
predictor port over a core reset is dropped, and ``STATUS`` shows a
finished block as pending until it is counted. The older releases stay
buildable at commit f1362e1 (releases 1.2 and 1.3) and commit 4288249
(release 1.1), without those mends. Each figure below names the run that
measured it, and the runs are listed in the repository's runs list.


Steppings
=========

Two steppings of the block are delivered. Both have the same RTL, netlist
function, floorplan, pins, SRAM places and clock tree, so one abstract and
one pin map serve both, and a chip can take either without a change to its
floorplan or its scan network.

==========================  ===============================  ===============================
                            Base                             Stepping
==========================  ===============================  ===============================
Core clock ``clk``          892.8 ps (1.120 GHz)             857.6 ps (1.166 GHz)
Sells                       8K50                             8K60
Database                    flow to GDS (run route-15)       ECO round 1 on the base (run
                                                             step-9)
Cells changed               none                             28 LVT cells swapped to their
                                                             SLVT twins, no cell moved and
                                                             no net rerouted (0.04% of
                                                             67,223 instances)
Setup slack at SS           +11.4 ps                         +5.0 ps
Setup uncertainty of clk    26.8 ps                          26.8 ps (the base's, 1.1 ps more
                                                             than 3% of 857.6 ps)
Hand-off views              ``build/ime/handoff/``           ``build/ime/step/handoff/``
==========================  ===============================  ===============================

The stepping's timing models and constraints carry its own period, and its
port budgets are the same shares of the shorter period. Every other figure
below is the base's unless the stepping's is given beside it.


Placement and pins
==================

The block is an L of 333.5 x 208.4 um whose missing north-east corner
(133.1 x 93.7 um) belongs to the fractional motion estimation block. The
results leave on both faces of that corner, so the result sink adjoins the
block. Signal pins are on M5 (horizontal edges) and M6 (vertical edges), and
the supply pins are the M9 straps of the block's grid.

==========================  =====  ===============================================
Edge                        Layer  Pins, in order along the edge (um)
==========================  =====  ===============================================
West, x = 0                 M6     ``pred_data[31:0]`` (4.6 to 24.7), ``pred_ready``,
                                   ``pred_valid``, ``pix_tdata[255:0]`` (26.8 to
                                   201.6), ``pix_tdest``, ``pix_tlast``,
                                   ``pix_tready``, ``pix_tuser``, ``pix_tvalid``
                                   (up to 205.0)
South, y = 0                M5     ``scan_in`` and ``scan_out`` of chains 0 to 14
                                   in pairs (55.6 to 241.1), ``scan_en`` (65.2),
                                   ``rst_n`` (66.4), ``clk`` (67.6), ``scan_mode``
                                   (68.8), then from 245.8 to 330.0 the AHB-Lite
                                   port with ``ahb_hresetn`` (286.5), ``hclk``
                                   (287.4) and chain 15 (288.3, 289.3)
Notch, south face, y=114.8  M5     ``res_data[63:32]`` (207.3 to 319.5),
                                   ``res_ready`` (323.1), ``res_valid`` (326.7)
Notch, west face, x=200.4   M6     ``res_data[31:0]`` (121.0 to 202.1)
Top                         M9     ``VDD`` and ``VSS`` straps
==========================  =====  ===============================================


Clocks
======

``clk`` and ``hclk`` are asynchronous, and no port of the block runs on a
divided clock. The pixel, predictor and result ports are timed to ``clk`` at
the block's pins, so the DMA, the predictor source and the result sink must
launch and capture on the same ``clk`` tree.

Inside the block, ``clk`` enters a BUFx24 at the pin and reaches the
registers through a trunk to four taps, and the SRAMs through their own
branches about 100 ps ahead of the registers. The port budgets count from
the mean clock arrival at the block's registers, which the top's tree must
allow for (run route-15, sign-off's figures on its extraction):

========  ==================  ==================  ==================
Clock     Mean arrival at SS  Mean arrival at TT  Mean arrival at FF
========  ==================  ==================  ==================
``clk``   359.9 ps            277.1 ps            229.7 ps
``hclk``  70.1 ps             51.3 ps             40.9 ps
========  ==================  ==================  ==================

The port registers of ``clk`` lie within 29.3 ps of that mean at SS (route-15,
5% of the period is allowed, 44.6 ps for the base and 42.9 ps for the
stepping). A top that balances its own launch and capture registers to the
block's pin plus this mean meets the budgets below.


Port timing
===========

Outside the block, each interface has a share of its clock period in each
direction, counted from the mean clock arrival above. The block's
constraints put a BUFx4 (RVT) driver on each input and 4 fF on each output.

===========================  =====  ==========  ================  ================
Ports                        Clock  Share       Base (ps)         Stepping (ps)
===========================  =====  ==========  ================  ================
``pix_*``, ``pred_*``         clk    45%         401.8             385.9
``res_*``                    clk    40%         357.1             343.0
``ahb_*``                    hclk   50%         1,250             1,250
scan ports in shift mode     both   50%         5,000             5,000
===========================  =====  ==========  ================  ================

``rst_n`` is asynchronous and bounded by one core period to the first
synchronizer stage. Between ``clk`` and ``hclk`` every path is bounded by
one core period, and hold is not checked.

The block's hold checks take the outside logic at no delay (minimum input
and output delay 0). The margins that remain at the ports, on sign-off's
extraction at FF, are small on the inputs, so the top must not arrive at an
input earlier than the block's own clock edge:

==================  ==========================  ==========================
Hold at FF          Base                        Stepping
==================  ==========================  ==========================
Inputs              +11.4 ps (route-15)         +11.4 ps (step-9)
Outputs             +33.1 ps (route-15)         +33.1 ps (step-9)
==================  ==========================  ==========================

The worst input is ``pix_tdata[214]`` and the worst output ``res_data[41]``.
The port hold round repairs the input paths to 10 ps at FF. Sign-off
reports only the worst hold path over all endpoints, which lies inside the
block (+4.8 ps at FF on route-15), so the figures per port are read by the
project's own port hold check. It times sign-off's FF extraction of each
database from each port alone, reports the worst input hold and the worst
output hold at FF, and runs with the own checks of every variant. The
figures above are from that check in run rebuild-7. The framing revision
reads +9.6 ps on ``pix_tdata[132]`` and +32.9 ps on ``res_data[41]`` the
same way (framing-5). The stepping's port hold figures equal the base's.


Resets
======

``rst_n`` may come from any reset source of the chip, since the block
synchronizes it on ``clk`` for assertion and release. ``rst_n`` must stay low
for at least two ``clk`` cycles. ``pix_tready``, ``pred_ready`` and
``res_valid`` fall three or four ``clk`` edges after ``rst_n``, at a ``clk``
edge, so the DMA, the predictor source and the result sink see an ordinary
handshake. Transfers completed in those cycles are lost in the reset. A core
reset alone is a way to abandon the work of one instance. The DMA and the
predictor source then continue with the beginning of a CTU row, the DMA with
the ``pix_tuser`` column and the predictor source with a first-of-row
predictor. When they may start, and which beats and predictors of the
abandoned work the block drops, is specified in "ime interface", section "Core
reset alone".

``ahb_hresetn`` comes from the AHB fabric's own reset, synchronous to ``hclk``.
After a fabric reset alone, software writes ``LAMBDA`` and ``WINDOW_BASE`` again,
because the registers read their reset values while the core keeps the values
that it took before, and a write to one of them carries the other to the core
too. A fabric reset may cut a crossing, and the core then keeps a complete
pair of values. AHB writes never wait, so software can write both registers
back to back at any time, and the core ends with the last pair written.


Pixel DMA
=========

The DMA sends each instance one stream in need order, and it lays out each
window column so that the CTU's top row lies at window row ``WINDOW_BASE``
(32 after reset). It pads reference samples outside the picture. A DMA that
fetches window columns and current blocks on two channels must still merge
them in that order, a block column at a time, because both kinds share one
ready. Merging them beat by beat, for example one beat from each channel in
turn, stops the instance for good at the first row start, and the block does
not detect it.

A full-height CTU row needs 96 beats of 32 bytes a block on average. At 8K60,
with 486,000 blocks a second for each instance, this is 1.49 GB/s for an
instance and 5.97 GB/s for four. A search takes about 44 beats, and the engine
takes the rest in bursts at one beat a cycle, 32 bytes a cycle or 37 GB/s at
1.166 GHz, after the search:

==========================================  ==========  =========================
Burst after a search                        Beats       Interval before the block
==========================================  ==========  =========================
full-height row, before a new block column  about 104   2,428 cycles
half-high row, before every block           about 116   2,440 cycles
row change                                  about 360   2,684 cycles
==========================================  ==========  =========================

The intervals are measured by the bench runs workload and row_change, against
2,325 cycles for a block that needs no burst. Keep at least one block of fill
(96 beats) buffered for each instance, and size the buffer and its refill from
these bursts. Every cycle in which ``pix_tready`` is high and no beat is
presented adds a cycle to the block interval. The bench run rate_limited
feeds one CTU from a source that presents a beat only every 25 cycles, the
average rate, and its blocks are 3,168 cycles apart on average. The first CTU
of the bench run row_change, fed by a source that keeps the duty, has them
2,360 cycles apart.


Predictor source and result sink
================================

The predictor source presents each predictor as soon as it is known, without
waiting for ``pred_ready`` or for the fill of the block. A first-of-row
predictor that waits for its fill deadlocks the instance, because the fill of
the row's second and third window columns waits for that predictor.

The result sink takes 51 beats a block and should keep ``res_ready`` high. It
finds the end of a block from bit 6 of ``res_data``, because the gap between
blocks is not fixed. Short stalls in each drain cost no throughput, because
the next block starts while the buffer drains. The sink may stall for any
time. One finished block then waits in the result buffer and one in the
trackers, and the instance takes no further predictor until the trackers are
free. At a core reset, ``res_valid`` falls without a transfer, and the sink
discards the partial block.


Four instances
==============

At 8K60 each instance searches 486,000 blocks a second. The mean interval of
about 2,377.5 cycles over an 8K picture needs 1.156 GHz, which the stepping
covers. Within a full-height row the intervals alternate between 2,325 and
2,428 cycles, 2,376.5 on average. Each CTU row (or horizontal run of CTUs)
given to an instance costs 256 cycles more at its start. A run of n CTUs then
averages 2,376.5 + 64 / n cycles a block, which stays within 2,390 for runs
of at least 5 CTUs. The four instances can take whole CTU rows of the picture
in turn. The base stepping at 1.120 GHz leaves 2,765 cycles a block at 8K50.

Four instances take four times the power and the supply current below.


Power
=====

Sign-off computes the power of the sustained workload at TT from the gate
netlist's activity:

=========================  ==============  ================
Power at TT (mW)           Base, route-15  Stepping, step-9
=========================  ==============  ================
Total                      114.4           117.4
SRAMs (estimate)           77.3            78.9
Clock network              8.7             9.0
Leakage                    1.6             1.6
=========================  ==============  ================

The stepping runs the same workload at 857.6 ps. The SRAM views carry no power data of their own beyond their Liberty
tables, and each SRAM is taken at the specification's 3 mW on top, so the
SRAM line and the totals are estimates. Leakage at SS is several times the
TT figure.

The block holds its static IR drop to 3% of the supply on each rail,
measured from its M9 pins (run route-15: 1.82%, 12.8 mV, on the worst rail
at the workload; step-9: 1.89%, 13.2 mV; estimates, since they rest on
the SRAM power). The chip's drop up to those pins adds to the
block's, so the chip budget must share the 3% between the two levels, or
give the block's pins a supply that is that much better.


Estimates in the timing
=======================

The SRAM has a timing view at the typical corner only. At SS and FF its
delays and checks are the typical ones with a 10% derate, as the sign-off
constraints set for instances that have only a typical view. Every slack on
a path into or out of an SRAM, the SRAM clock pins' latency and the timing
models' arcs through those paths are therefore estimates until the SRAM has
views of its own at each corner.


Scan
====

The block has 16 scan chains, 15 on ``clk`` and one on ``hclk``, which shift at
100 MHz with ``scan_mode`` and ``scan_en`` at 1. Connect ``scan_in`` and
``scan_out`` to the chip's scan network. Hold ``scan_mode`` and ``scan_en`` at 0
in functional mode. Both steppings have the same chains.


Framing revision
================

The framing revision of the 1.166 GHz stepping (release 1.4, run
framing-5 of record r027, built on run step-9; record r021 describes the
ECO) adds a check of the pixel stream's framing and the
sticky flag ``FRAMING`` in ``STATUS`` bit 3, as specified in "ime interface",
section "Framing". It is an ECO on the stepping's final database
(``eco/framing/``): four new flip-flops and 69 copied logic cells, 2 cells of
the old read data cone removed, 13 repair cells added, 12 start cells
resized or swapped in Vt in their places, and the pins, outline, SRAM
places, every start cell's place and the clock tree kept. It read SIGNOFF
PASS for ``signoff/ime_framing.toml`` at 857.6 ps (setup +4.7 ps at SS,
hold +15.8 / +9.6 / +5.0 ps at SS, TT and FF, 117.4 mW, IR drop 1.89%),
with every own check passing, in the ``make signoff`` from an empty build
folder that built release 1.4 (run rebuild-7).

What the chip must do differently:

- The DMA must raise ``pix_tlast`` on row 127 of every window column and on
  row 31 of every current block, and on no other beat, and ``pix_tuser``
  only on row 0 of a window column. A DMA that packetizes otherwise (one
  packet per block and destination raises ``pix_tlast`` on window row 63)
  sets ``FRAMING`` on a clean stream. The base and the stepping ignore
  ``pix_tlast``.
- The check sees a beat lost, repeated or added inside a column or block and
  a misplaced flag. It does not see a whole lost column or block.
- ``FRAMING`` is cleared only by a core reset. After a fabric reset alone,
  software reads ``STATUS`` no earlier than ``hclk`` cycle 6 (after a reset
  of four cycles or more) or cycle 9 (after a shorter one) to see it.

``pix_tlast`` keeps its pin on the west edge and the 45% input budget of the
pixel ports (385.9 ps). Its register (``u_fill.beat_last_q_reg``) sits on a
leaf of the input clock gate, and the port registers stay within 29.5 ps
of the mean clock arrival at SS (42.9 ps allowed). Scan chains 2, 7, 10 and
15 are one flop longer (894, 894, 894 and 113 flops). The revision's database is
``build/ime/framing/final.odb``, and its hand-off views
(``make handoff_framing``) are written to ``build/ime/framing/handoff/``.


Speed grade
===========

The speed grade is the framing revision timed with ``clk`` at 833.3 ps
(1.200 GHz), for the chip's faster part. It is not released, and its
figures below are from a working build. It is a timing revision of the
framing revision's final database of commit 033d48b (``eco/fast/``, run
fast-1, record r023), whose RTL lacks the mends of release 1.4, and it runs
with the files of that commit. Its clock
list names clock leaves of that layout, so ``make signoff``, ``make handoff``
and CI leave it out. It has the same function, netlist logic, pins, outline,
SRAM places and clock tree buffers as that framing revision, so the
abstract, pin map and scan chains of that revision serve it unchanged. What
differs:

- 22 BUFx2 delay cells (``fastclk_1`` to ``fastclk_22``), each ahead of the
  input of one clock leaf driver, which keeps its own sinks and clock-pin
  slew: two leaves of the result buffer's earliest port registers, to bring
  the port-register skew under 5% of 833.3 ps, and 20 leaves whose drivers
  stand east of SRAM column C that capture the slowest paths (the ``cost``
  registers behind the merge, PE array pair registers and one rotator row). The list is
  ``eco/fast/clock_list.txt``.
- 49 LVT cells swapped to SLVT (52, of which 3 went back to LVT), and 97
  hold buffers. With the stepping's and the revision's changes, 268 of the
  base's 65,919 instances are touched (0.41%); SLVT is 0.11% of the cells.

Figures of run fast-1 (sign-off of ``signoff/ime_fast.toml`` and the own
checks, on its extraction):

==============================  ==========================================
Figure                          Speed grade, 833.3 ps
==============================  ==========================================
Setup at SS                     +5.1 ps
Hold at SS, TT, FF              +18.8 / +9.6 / +5.0 ps
Port budgets                    ``pix_*`` and ``pred_*`` 375.0 ps (45%),
                                ``res_*`` 333.3 ps (40%), ``ahb_*`` as before
Mean clock arrival, ``clk``     365.8 ps at SS, 281.2 at TT, 233.1 at FF
Port-register skew at SS        38.7 ps from their own mean, 34.4 ps from
                                every register's mean (41.7 allowed)
Clock insertion at SS           ``clk`` 312.1 to 400.2 ps, SRAM clock pins
                                258.5 to 289.2 ps
Clock-pin slew at TT            34.0 ps
Hold at the ports, FF           inputs +7.9 ps (``pix_tdata[159]``),
                                outputs +30.2 ps (``res_data[49]``)
Power at the workload, TT       119.3 mW (SRAMs 80.0 as estimated, clock
                                9.3, leakage 1.6)
Standard-cell leakage           113.4 uW at TT, 1,101.5 uW at SS (the
                                recovery stage's Liberty state means)
IR drop                         1.88% (13.1 mV)
==============================  ==========================================

The workload runs at 833.3 ps. The port hold figures are those of
``scripts/port_hold.tcl`` on sign-off's FF extraction. The hand-off views
(``make handoff_fast`` at commit 033d48b) carry the 833.3 ps clock and are
written to ``build/ime/fast/handoff/``.


Hand-off views
==============

``make handoff`` writes the views of the base to ``build/ime/handoff/``,
those of the stepping to ``build/ime/step/handoff/`` and those of the
framing revision to ``build/ime/framing/handoff/``.

==================  ==========================================================
File                Contents
==================  ==========================================================
``ime.gds``         layout, with empty SRAM cells (the SRAM views have no layout)
``ime.v``           netlist without taps, decaps and fillers
``ime.lef``         abstract: pins, M9 supply straps, obstructions over the L only
``ime.spef``        extracted wires, with the via resistances of sign-off
``ime_func.sdc``    constraints of the functional mode on the built tree
``ime_shift.sdc``   constraints of the scan shift mode
``ime_SS.lib``      timing model at SS (0.63 V, 100 C), likewise TT and FF
==================  ==========================================================

Each timing model is written in a session of its own, because with several
corners loaded a model can take another corner's clock-to-output delays and
hide hold misses at the top. The models leave out the driving cell that the
block's constraints put on every input, so the top's own drivers are added
once. They carry the functional mode only.

The ECO script of the stepping (``eco/round1.tcl``) and its record are part
of the hand-off. The stepping has one round; its list of swapped cells is
written beside the round's database (``build/ime/step/round1_swaps.txt``),
and its figures (instances touched, setup WNS and TNS at SS, hold at each
corner, SLVT share) are in the runs list of the repository (run step-9).
