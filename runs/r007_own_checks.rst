The project's own checks after layout
=====================================

Sign-off does not shift the scan chains, simulate the RTL in four states, or
measure the starting utilization, the SLVT share, the clock insertion delay or
the routed layers. The scripts below cover those targets. Each prints its
progress, ends with a PASS or FAIL line and exits nonzero on failure, and a
missing tool, file or figure fails it. The targets stand in
``scripts/checks.mk``, and ``make own_checks`` runs them all on
``FINAL_ODB`` (``build/ime/11_final.odb`` by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What fails it
   * - ``scan_shift``
     - ``scripts/scan_shift.sh``
     - a chain whose length or polarity at ``scan_out`` is not the expected one
   * - ``four_state``
     - ``scripts/four_state.sh``, ``tb/ime_xcheck.sv``
     - an unknown output after both resets, or an assertion after them
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - the floorplan's figure outside 50 +/- 2%, or a placed cell outside the L
   * - ``slvt``
     - ``scripts/slvt.tcl``
     - more than 25% of the standard cells in SLVT
   * - ``clock_skew``
     - ``scripts/clock_skew.tcl``
     - insertion delay over 450 ps at SS, or a port register off the mean by
       more than 5% of the period or 30 ps, at SS or FF
   * - ``check_floorplan_final``
     - ``scripts/check_floorplan.tcl``
     - the floorplan checks, and on the final database the chains and layers

How the checks work
-------------------

``scan_shift`` writes the netlist from the database, builds cell models from
the ASAP7 Liberty files with Yosys (``read_liberty``, read in place from the
installed platform), adds a latch model for each ICG master, and compiles it
with Verilator. With ``scan_mode`` and ``scan_en`` high, it shifts 2,400
random bits into all 16 chains and finds the delay and polarity at which each
``scan_out`` repeats its ``scan_in``. The clk flops must be split 891 or 892
to a chain over chains 0 to 14, chain 15 must hold every hclk flop, and a
chain of odd length must invert. The Verilator build takes about two minutes
with its dataflow optimizer and C++ optimization off, against four and a half
with them on. Icarus took seven and a half minutes for the same shift.

``four_state`` runs the RTL in Icarus from power-up with both resets asserted,
releases ``rst_n`` between clk edges and ``ahb_hresetn`` just after an hclk
edge, and watches ``pix_tready``, ``pred_ready``, ``res_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` for 2,000 clk cycles with
every valid and select low and the data inputs unknown. It then reads the
three registers and checks the read data. ``res_data`` is checked only while
``res_valid`` is high, which an idle run never reaches. The SRAM wrapper's
assertion fails in the first three cycles of reset, before the reset has
passed its synchronizer, and is judged only after the resets.

``utilization`` judges the figure that sized the outline, the synthesized
cells and SRAMs over the L, which the floorplan records in the database. It
reports the database's own cells, taps and SRAMs by region without judging
them. ``slvt`` counts cells with a signal pin, so taps, fill and decap are
left out of both counts. ``clock_skew`` takes each register's clock arrival
midway between its early and late rising edge, in a session for each corner.
A routed database is extracted with ``rcx_patterns.rules``, and a placed one
gets the flow's placement estimate with clock wires on M5. Port registers
start or end a path from or to a port with an input or output delay, scan
ports included, and each is compared with both their own mean and the mean of
every register. ``check_floorplan.tcl`` with ``IME_CHECK_STAGE=final`` also
traces every chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and
hold cells, requires one clock a chain and no end on a flop under a
synchronizer other than its output stage, and decodes every wire and special
wire for its top layer.

Results on the working databases
--------------------------------

No routed database existed yet, so the checks ran on the placed database
(6_dpl.odb) and the clock-tree database (8_cts.odb, RTL before the
synchronizer change) of the working build.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``scan_shift``
     - 8_cts
     - PASS, 16 chains of 891/892 (clk) and 110 (hclk), 13,485 flops, in 2 min 40 s
   * - ``four_state``
     - RTL of the working tree
     - PASS, no unknown output in 2,000 cycles
   * - ``utilization``
     - 6_dpl, 8_cts
     - PASS at 49.84%; the databases hold 52.42% and 53.90%
   * - ``slvt``
     - 8_cts
     - PASS, 0 of 69,237 cells
   * - ``clock_skew``
     - 8_cts
     - FAIL: clk insertion delay 399 to 596 ps at SS, 419 port registers
       spread 111 ps from their mean (45 allowed); hclk within 2 ps
   * - ``check_floorplan_final``
     - 8_cts
     - FAIL only because the database is not routed; all 16 chains traced

The clock-tree figures match the spread that run r006 left open::

    clk at SS: 13379 registers, insertion delay min 399.4 max 595.8 mean 467.8 ps, global skew 196.5 ps
      FAIL  insertion delay 595.8 ps over 450 ps
      FAIL  419 port registers within 111.2 ps of their own mean (467.4 ps), allowed 44.6 ps, farthest u_search.pred_q[25]_reg

Seen failing on bad inputs
--------------------------

Each bad input was made outside the repository from the working databases and
RTL.

``scan_shift`` ran on a copy of 8_cts.odb in which the second flop of chain 3
takes its SI from the first flop's SI net, so the first flop drops out::

    bash scripts/scan_shift.sh bad/chain3_short.odb bad/scan_shift
      chain  3  clk   length  890  not inverted  FAIL
      clk chains hold 13374 flops of 13375, hclk chain 110 of 110
    SCAN SHIFT FAIL: see bad/scan_shift/shift.log

``four_state`` ran on a copy of the RTL whose result buffer leaves
``res_valid_q`` out of its reset::

    RTL="$(ls bad/rtl_valid/*.v)" bash scripts/four_state.sh bad/four_state_valid
      21.854 ns: res_valid is x
      read 0x008: 0000000X, hresp 0
      2027 unknown values in all
    FOUR STATE FAIL: see bad/four_state_valid/xcheck.log

``utilization`` ran on a copy of 6_dpl.odb with the recorded synthesized area
raised by 6%::

    At the start of placement (synthesized cells and SRAMs): 52.83%, target 50 +/- 2
    UTILIZATION FAIL

``slvt`` ran on a copy of 8_cts.odb with every third LVT cell swapped to its
SLVT twin, and on a database path that does not exist::

    SLVT share 33.29%, limit 25%
    SLVT FAIL
    [ERROR ORD-0007] bad/missing.odb does not exist.

``clock_skew`` failed on 8_cts.odb itself, as shown above, at both corners
(``make clock_skew`` runs FF after SS fails and exits 2). On a copy with one
synthetic M8 wire the extraction ran, and reading back its SPEF stopped on
that unconnected wire (``STA-1670 ... syntax error``), exit 1.

``check_floorplan_final`` ran on the short-chain copy with that M8 wire on
``pred_valid``::

      FAIL  no signal or clock wire or pin above M7 (1: pred_valid)
      FAIL  16 chains from scan_in to scan_out on one clock each (15): {chain 3 ends at 2 loads after scan_in}
      FAIL  every scan flop is in a chain (891 not, of 13485)
    FLOORPLAN CHECK FAIL: 3

Not checked
-----------

The extraction in ``clock_skew`` has not run on a routed database, only on
the one synthetic wire. The final-stage checks have not seen a routed
database either, and the rule that no chain ends on a synchronizer's first
stage was not tried on a bad input. The scan shift models cells from their
Liberty functions, not the kit's Verilog models, and runs without delays, so
it proves the connections and not shift timing. The four-state run keeps
every source idle, so it says nothing of outputs during traffic.
