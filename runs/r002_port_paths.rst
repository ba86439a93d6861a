First placement: port paths
===========================

The first full pass through placement (synthesis at SS, scan flop swap,
``repair_design`` and detailed placement, timed with placement parasitics,
5% derates and the locked uncertainty) gave a worst setup slack of -261 ps
at 892.8 ps. Most failing paths started at an input port:

.. code-block:: text

   -261.1   13     pix_tvalid                               pix_tready_q_reg/D
   -252.3   15     res_ready                                blocks_done[15]_reg/D
   -237.4   10     rst_sync_n_reg/QN                        pix_tready
   -217.5   10     rst_sync_n_reg/QN                        pred_ready
   -190.7   11     pix_tvalid                               u_fill.win_col[2]_reg/D
   -113.7   11     pred_valid                               u_search.blk_count[10]_reg/D
    -96.7    9     trk_full_reg/QN                          u_result_buf.entry_q[1009]_reg/D

The ports carry 45% (stream and predictor) or 40% (results) of the period as
external delay, so about 400 ps remain inside, and each of these inputs fed
ten or more levels of logic. The reset gate of the handshake outputs sat at the
far end of the core's whole synchronous reset tree.

Fix, in the RTL: an input register stage on the pixel stream with
``pix_tready`` formed from registered state only (room is kept for one beat of
either kind in flight), the block count precomputed so that the predictor
transfer only selects it, the result buffer's load decision registered a cycle
ahead and ``blocks_done`` counted from a registered last-beat flag, and a
dedicated reset synchronizer for the three port gates.

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
   * - ``pix_tvalid`` to flops
     - -261.1
     - +196.9
   * - ``res_ready`` to flops
     - -252.3
     - +114.9
   * - reset gate to ``pix_tready``
     - -237.4
     - -12.6
   * - ``pred_valid`` to flops
     - -113.7
     - +39.4
   * - worst slack, func SS
     - -261.1
     - -131.8 (now in the datapath, record r003)

The workload figures did not move (``block_cycles`` 2,387,
``block_interval_cycles`` 2,372). Unchecked: the ``pix_tready`` output is still
12.6 ps short, because one gate flop serves pins on the west edge and on the
notch faces about 180 um apart. A copy for each port met it (+73 ps) but left a
mutant in the ``scan_mode`` bypass that no bench run reaches, and was not taken.
