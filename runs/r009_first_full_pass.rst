First full pass on the frozen RTL
=================================

Run route-1 takes the frozen RTL (commit 7349a0c) from synthesis to GDS with
``make place cts grt drt`` and ``make signoff`` in the working build, with
the flow of commit 84d53a2 (before the repair stage on the routed database), at the flow's pinned
thread counts (4, 8 for placement and global routing, 6 for the clock tree and
14 for detailed routing).

Synthesis and placement
-----------------------

Synthesis gives 62,173 cells (the sign-off size check's ``synth_cells``),
9,245 um\ :sup:`2` of cells beside the 18,673 um\ :sup:`2` of the twelve
SRAMs. ``make floorplan`` sizes the L so that they fill 50% of its core,
which gives a die of 333.5 x 208.4 um with a notch of 133.1 x 93.7 um (core
utilization 49.96%). These are the outline figures of the RTL freeze.

Clock tree and port registers
-----------------------------

The tree builder again left the registers on port paths spread over 254 to
614 ps of clock arrival at SS, against a limit of 5% of the period (44.6 ps)
around the mean arrival of all registers. The far end of the west edge
(``u_search.pred_q``, ``u_fill.beat_valid_q``) sat at the end of long ungated
branches, and the result registers 60 ps early in the result buffer's large
gated branch. The new step ``flow/balance_ports.tcl`` moves each late group to
a nearby leaf net of its own clock gate, or feeds it from a new buffer higher
in the tree, and puts a buffer ahead of each early group, until every group
lies within 25 ps of the mean::

  clk: 392 port registers, mean arrival of all registers 470.3 ps at SS
    round 1: 2 late and 9 early groups rebuffered
    round 2: 20 late and 9 early groups rebuffered
    round 3: 1 late and 2 early groups rebuffered
    round 4: 0 late and 0 early groups rebuffered
    port registers now 449.4 to 486.0 ps against a mean of 473.6 ps
  hclk: 106 port registers, mean arrival of all registers 77.0 ps at SS
    port registers now 74.7 to 79.7 ps against a mean of 77.0 ps

Setup and hold were then repaired on placement parasitics::

  tree       setup SS -135.0 ps (TNS -679.5), hold FF -97.1 ps (TNS -71466.6)
  balanced   setup SS -135.0 ps (TNS -843.5), hold FF -136.2 ps (TNS -78152.1)
  setup      setup SS 0.6 ps (TNS 0.0), hold FF -136.2 ps (TNS -78149.4)
  hold       setup SS 0.6 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  final      setup SS 1.1 ps (TNS 0.0), hold FF 3.9 ps (TNS 0.0)

Global routing
--------------

Global routing on M2 to M7 ends with no overflow (M2 32.5% used, M6 22.5%).
Its own parasitics cost 54 ps of setup, and repair on the routed estimate
(incremental, so only touched nets reroute) brought it back::

  routed     setup SS -52.9 ps (TNS -2015.0), hold FF -10.1 ps (TNS -477.2)
  repaired   setup SS -2.5 ps (TNS -6.3), hold FF -8.9 ps (TNS -46.6)

The hold repair at this stage is slow, because each of its 429 buffers
reroutes its nets. The congestion over the SRAM columns, which the review's
R8 asked for, is the count of nets whose M6 guides cross each column's
middle line:

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Nets crossing on M6
     - M6 tracks
   * - WA (window banks 0 to 3)
     - 1.1 to 34.3
     - 230
     - 3,195
   * - WB (window banks 4 to 7)
     - 99.8 to 133.0
     - 1,107
     - 3,195
   * - C (current banks)
     - 161.1 to 194.3
     - 696
     - 3,195

WB carries 1,107 nets against the plan's estimate of about 1,400, and uses a
third of its tracks.

Detailed routing
----------------

Detailed routing on 14 threads took 1 hour 50 minutes and 30 GB, most of it
in the first three passes (36,246, 5,239 and 4,306 violations, mostly M2
end-of-line keep-out and spacing), and ended with none. check_antennas finds
nothing, since the ASAP7 technology LEF has no antenna rules. An earlier
trial on the previous netlist, with fillers and decaps placed before routing,
was slower in its first pass and was stopped; fill now follows routing
(``flow/finish.tcl``).

Sign-off
--------

``make signoff`` then streamed the GDS and ran ``signoff run
signoff/ime.toml -j 8`` on it (about 40 minutes). 24 checks pass, among them
structure, crossings, equiv and rtl, gatesim, routing (no marker), LVS by
trace, DRC (no rule beyond a stock block's), placement, grid and power
(117.4 mW). Five fail::

  FAIL  electrical   slew/func/SS: 57 pins over; worst u_cur_align.align_q[814]_reg/SI 0.393 ns (at most 0.32)
  FAIL  slack        hold/func/FF: -0.009581 ns, u_search.pred_q[4]_reg/QN to slice_sum[15]_reg/SI; 28 of 30236 endpoints miss
  FAIL  clocks       port_skew/func/SS/clk: 0.056444 ns (at most 0.04464), u_result_buf.entry_q[439]_reg/CLK; 7 of 421 port registers over
                     slew/func/TT: 89.933 ps (at most 60), slice_sum[88]_reg/CLK; 54 of 13497 pins over
  FAIL  ir           drop/VDD: 4.2226 %, drop/VSS: 4.3931 % (at most 3), at clkbuf_1_0_0_u_cur_align.hold_clk (134.676, 95.31)
  ERROR record       runs/signoff.csv has no row for ime

Setup meets at 892.8 ps with 0.5 ps to spare at SS (``u_result_buf.load_q``
through its five-buffer fanout tree to ``entry_q``), and shift mode has
5.1 ns.

The port-skew misses are the last flops of scan chains, which drive
``scan_out`` and so sit on port paths in the functional mode too. The port
balance counted only the functional ports; it now needs the scan ports as
well. The IR drop peaks over strip S2, whose 3,072 alignment registers are
clocked in every search cycle; the grid there needs more M5 and M6 straps,
which is a floorplan change.

Repair on the routed database
-----------------------------

A first repair session extracted the routed wires in OpenROAD and read a
setup slack of +115.7 ps and a hold slack of -42.5 ps, far from sign-off's.
Giving the cut layers the platform's via resistance changed nothing. The
stage now writes the extraction to SPEF and reads it into each corner, as
sign-off does, and then reads exactly sign-off's slack (+0.5 ps setup, -9.6 ps hold). Its repair
buffers 30 slew nets (33 buffers, 12 resized) and 156 hold endpoints (157
buffers), reaching +0.5 ps setup and +5.0 ps hold on the extraction, and
reroutes the 402 nets of the 202 changed cells.

Its detailed routing (6 threads) was still in its first pass when the
session's work was landed, so the repaired database has not been written or
signed off. The figures of run route-1 are those before this stage.

Not checked in this run: the port-register skew and clock-pin slew after the
repair stage, which leaves the clock tree alone.

Constraint check
----------------

The synchronous reset synchronizer put ``rst_n`` on the D input of
``u_rst_sync.meta_reg`` (and on its SI before stitching). ``rst_n`` has no
input delay, since it is asynchronous, and OpenSTA then counts those two
pins as unconstrained although a maximum delay bounds the path, so ``make
check`` failed in CI. The check now allows exactly those two pins and still
fails on any other unconstrained endpoint: with the output delays of
``res_data`` and ``res_valid`` taken out of a copy of the SDC it stops with
``FAIL: unconstrained endpoint res_data[0]`` and the rest.
