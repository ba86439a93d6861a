Placement: datapath stages
==========================

With the port paths fixed (record r002) the worst placed setup slack at
892.8 ps moved into the datapath:

.. code-block:: text

   -131.8   19     u_merge.mv_cost[1]_reg/QN                cost[682]_reg/D
    -58.8   18     u_pe_array.diff_q[136]_reg/QN            slice_sum[31]_reg/D
    -51.8   17     slice_sum[0]_reg/QN                      sad_row[12]_reg/D

The cost add at E9 was a 19-bit ripple of MAJ cells behind three buffer
levels, because one MVD cost register fed 49 adders. The cross-slice sum and
the accumulate shared E5 while the four slices are spread over about 190 um of
S1. The window read registers, in contrast, had about 670 ps to spare.

Three changes followed, each judged at placement:

- Synthesis maps with an ABC script of SOP-balancing rounds followed by
  buffering and sizing. Alone, on the merge unit without wires, it took the worst
  path from -602 to +9 ps at 857.6 ps.
- The RTL reads both bank groups straight into their first logic (rotator
  muxes, current row rotation), which removes 3,072 flops, and spends the freed
  stage on the cross-slice sum (pair sums at E4, accumulate at E5) and on the
  first adder level of each slice (E2). The MVD cost register is kept in four
  copies, one for each partition group. Read-to-tracker latency is unchanged.
- Global placement is timing-driven, so that the current rows' last register
  stage sits across column WB beside the PE array.

.. list-table:: Func mode, SS, 892.8 ps, placement parasitics
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
   * - port paths fixed, stock ABC script
     - -131.8
     - -16,000
     - ``mv_cost`` to ``cost``
   * - retimed RTL, speed script, wirelength placement
     - -108.2
     - -716
     - ``cur_row`` to ``pair_q`` (crosses WB with logic)
   * - the same with timing-driven global placement, 6 placement threads
     - -8.7
     - -15
     - ``win_row`` to ``pair_q``
   * - the same from a clean clone, pinned threads (run place-3)
     - -33.2
     - -181.5
     - ``win_row`` to ``pair_q``

Run place-3 is the reference: ``make place`` in a clean clone of commit
6520e9c with the flow's pinned thread counts. The 6-thread trial placed a
netlist synthesized without the per-unit count, which ABC maps slightly
differently, so its figures are not reproduced by ``make``. Hold at FF
is -18.4 ps on the SRAM write-data pins, as expected before hold repair, and
shift mode has 4.2 ns of setup slack. Not done at this stage: the clock tree,
timing repair after it, and routing, so these figures rest on placement
estimates of the wires and ideal clocks.

On place-3, ``make congestion`` reports no overflow (M6 22.8% used, all layers
20.7%), and ``make ir`` estimates 2.73% of static drop on VDD and 3.91% on VSS
at SS with default activity, 53 mW of cells and the SRAMs' 3 mW each not
added, fed from every M9 strap. The VSS figure is over the 3% limit even in
this optimistic estimate. It was not analysed in this run and stays open; the
IR check of sign-off, with the workload's activity and the real supply
sources, has not been run.
