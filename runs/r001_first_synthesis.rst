First synthesis and the choice of PE_ROWS
=========================================

The whole RTL was synthesized once at the slow corner (ASAP7 SS, LVT and
RVT cells, flops with a scan twin) with every unit mapped alone for the
count. The design holds the full 32x4 PE array, all twelve SRAM banks, all
51 partitions and the 17x17 search.

.. list-table:: Cells by unit, first synthesis (``build/ime/reports/synth_units.txt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Estimate
   * - ime_rotator
     - 14,963
     - 2,181
     - 14,000
   * - ime_pe_array
     - 10,808
     - 1,556
     - 12,000
   * - ime_merge
     - 9,342
     - 1,484
     - 5,300
   * - ime_cur_align
     - 9,234
     - 1,630
     - 4,000
   * - ime_tracker
     - 4,694
     - 710
     - 5,500
   * - ime_result_buf
     - 4,686
     - 724
     - 2,500
   * - ime_fill
     - 4,480
     - 739
     - 3,000
   * - ime_search_ctrl
     - 1,384
     - 200
     - 1,500
   * - ime_sad_acc
     - 864
     - 128
     - 1,500
   * - ime_regs
     - 547
     - 74
     - 1,700
   * - total (with 12 SRAMs and wrappers)
     - 61,292
     - 27,676
     - about 51,000

The count is 20% over the estimated 51,000 at ``PE_ROWS`` of 4. Most of the
difference is in two units. ``ime_cur_align`` holds four 1,024-bit register
stages, because the current strip is read two cycles ahead of the window strip
and must wait for it, where the estimate counted two. ``ime_merge`` keeps the
partial sums of rows 0 to 2 in registers so that the last row needs only two
adder levels, and computes the MVD length and the ``LAMBDA`` product in its own
pipeline.

``PE_ROWS`` stays at 4. At 2 the count would fall to roughly 46,000, nearer
the estimate, but a candidate would take 16 cycles and the 2,390-cycle slot
would cover only an 11x11 search, which cuts the required 17x17 function. The
count is well inside the sign-off ceiling (``size``: 1.5 times the 100,000
cells of the limits).

Not done: the count at ``PE_ROWS`` of 2 is an estimate from the unit figures
above (half of the PE array, the rotator and the current path), not a
synthesis, because the RTL does not implement the 2-row variant.
