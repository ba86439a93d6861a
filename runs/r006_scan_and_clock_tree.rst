Scan chains and a first clock tree
==================================

Two stages follow detailed placement (``make stitch cts report_cts``), run on
the placed database of the working build rather than on run place-3, so their
figures are a first look and not a reference.

The stitching puts all 13,485 scan flops into 16 chains: 15 on ``clk`` of 891
or 892 flops, each a serpentine through one vertical stripe of the placement
in the order of the ``scan_in`` pins on the south edge, and one of 110 flops on
``hclk``. Each flop's clock is traced through its clock gate to the port, so no
chain changes clock. The four reset-synchronizer flops with an asynchronous
clear stay out, and the script stops if a chain would end on the first stage
of a synchronizer. Every hop goes from QN to SI, so the data inverts at each
flop. A trace of the final database follows every ``scan_in`` to its
``scan_out``. No shift was simulated.

The clock tree takes the SRAM clock pins off before ``clock_tree_synthesis`` and
gives each SRAM its own BUFx12 from the ungated net that clocks the nearest
clock gate. Hanging them on the nearest ungated register leaf first left the
SRAMs about 320 ps late against the gated write-data registers, and hold failed
by 325 to 360 ps. Repair then runs for setup, the 5 um channels at the SRAM pins
are freed, and hold is repaired.

.. list-table:: Func mode after the tree
   :header-rows: 1

   * - Point
     - Setup SS WNS (ps)
     - Hold FF WNS (ps)
   * - after the tree
     - -118.8
     - -121.7 (3,147 endpoints)
   * - after setup repair
     - -24.9
     - -121.7
   * - final
     - +0.2
     - +2.5

Shift mode ends at +4,295 ps of setup and +2.5 ps of hold. Hold repair added
4,374 delay buffers (HB4xp67, freed for hold repair only).

Open: the tree balances gated against ungated branches badly. At SS the clock
arrives between 265 ps (SRAMs) and 632 ps, a skew of 367 ps, against the
port-register skew limit of 5% or 30 ps. ``repair_design`` drives ``scan_en``
through about 40 buffers in series, so the clock-tree session sets a false
path from ``scan_en`` and ``scan_mode``, both constant in the two sign-off
modes; the sign-off SDC has no such exception, and the net needs a proper
buffer tree. Clock-pin slew, routing and every sign-off check are not run yet.
