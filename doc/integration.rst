=======================
ime integration notes
=======================

The encoder chip carries four instances of ime. Each instance needs its own
pixel DMA channel, predictor source and result sink, and the four share the
core clock, the fabric clock and the AHB-Lite fabric. The ports and their
rules are specified in "ime interface", and the sizes and throughput in "ime
integer motion estimation engine".


Placement and pins
==================

The block is an L whose missing north-east corner belongs to the fractional
motion estimation block. The results leave on both faces of that corner, so
the result sink adjoins the block. The pixel stream and the predictor enter
on the west edge on M6, and the AHB-Lite port, clocks, resets and scan on the
south edge. The supply pins are the M9 straps of the block's grid.


Clocks
======

``clk`` and ``hclk`` are asynchronous, and no port of the block runs on a
divided clock. The pixel, predictor and result ports are timed to ``clk`` at
the block's pins, so the DMA, the predictor source and the result sink must
launch and capture on the same ``clk`` tree. Outside the block, the DMA and the
predictor source have 45% of the ``clk`` period in each direction (the DMA
sits across the die), the result sink 40%, and the AHB fabric 50% of the
``hclk`` period.


Resets
======

``rst_n`` may come from any reset source of the chip, since the block
synchronizes it on ``clk`` for assertion and release. ``pix_tready``,
``pred_ready`` and ``res_valid`` fall three or four ``clk`` edges after
``rst_n``, at a ``clk`` edge, so the DMA, the predictor source and the result
sink see an ordinary handshake. Transfers completed in those cycles are lost
in the reset. A core reset alone is a way to abandon the work of one instance.
The DMA and the predictor source then continue with the beginning of a CTU
row, the DMA with the ``pix_tuser`` column and the predictor source with a
first-of-row predictor. Beats and predictors that they still present from
the abandoned work need not be withdrawn, because the block accepts and drops
them until that row start.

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
about 2,377.5 cycles over an 8K picture needs 1.156 GHz, which the late
stepping covers. Within a full-height row the intervals alternate between
2,325 and 2,428 cycles, 2,376.5 on average. Each CTU row (or horizontal run of
CTUs) given to an instance costs 256 cycles more at its start. A run of n CTUs
then averages 2,376.5 + 64 / n cycles a block, which stays within 2,390 for
runs of at least 5 CTUs. The four instances can take whole CTU rows of the
picture in turn.


Power
=====

Each SRAM is taken at 3 mW, the specification's figure, because the SRAM
views carry no power data. The block's power and its static IR drop are
therefore estimates: the standard cells are computed from the sustained
workload, the twelve SRAMs are the fixed 36 mW. The block holds its own
static IR drop to 3% of the supply on each rail, measured from its M9 pins.
The chip's drop up to those pins adds to it, so the chip budget must leave
room for both levels.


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
in functional mode.


Hand-off views
==============

``make handoff`` writes the views of the final database to
``build/ime/handoff/``.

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
