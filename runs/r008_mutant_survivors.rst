Survivors of the drain-overlap mutant check
===========================================

``signoff run signoff/ime.toml --only bench,coverage,mutants -j 4`` drew 30
mutants over all modules and 20 in control logic, and the bench caught 26 and
16 of them. Both bars passed, but eight mutants survived. Each was read in the
RTL. Two change what the ports show under inputs that the interface allows,
and the testbench now catches them. The other six change nothing at the ports
in any legal case, or need more blocks than the bench can run. The RTL was not
changed for any of them.

=====================================  ==========================================  ===================
Place                                  Mutation                                    Outcome
=====================================  ==========================================  ===================
``ime_search_ctrl.v:302``              ``~transfer`` of the ``owed`` decrement     caught by ``edges``
                                       stuck at 0
``ime_result_buf.v:58``                ``res_ready & last_q`` stuck at 0 in        caught by
                                       ``empty_next``                              ``drain_overlap``
``ime_search_ctrl.v:442``              held ``tok0_x[1]`` inverted                 no effect, set aside
``ime_merge.v:183``                    ``tag_par`` loaded in every cycle           no effect
``ime_sad_acc.v:65``                   ``even_strip`` on for odd strips too        no effect, set aside
``ime_fill.v:318``                     ``cur_row[4]`` stuck at 0 in                not reachable
                                       ``cur_row == 5'd30``
``ime_fill.v:247``                     end of column at rows 120 to 123            not reachable
``ime_result_buf.v:145``               ``blocks_done`` bit 9 stuck at 0            needs 512 blocks
=====================================  ==========================================  ===================

Caught by new checks
--------------------

The ``owed`` counter holds when a predictor transfer and a buffer load fall in
the same cycle. The mutant decrements it there, so one block is lost from the
count, and the next load wraps it to 3 and blocks every later predictor. The
two coincide when a predictor is taken in the cycle in which the block before
enters an empty result buffer. No run produced that cycle. The ``edges`` run
now holds its first predictor back for 3,000 cycles as well, so that the fill
stops at the window ring and block 0 takes no fill slot. Its buffer load then
comes 2,326 edges after its transfer. Predictor 1 is raised 2,323 edges after
that transfer, so that it is taken at the load. The run fails if predictor 1
is not taken in the cycle before block 0's first result, so that a later
change of the latency cannot leave the case untested.

``res_ready & last_q`` lets the buffer take a waiting block while the last
beat of the block before is transferred. Without it the load comes one cycle
later, and ``res_valid`` is low for two cycles between the blocks. The
interface specifies exactly one cycle when the next block already waits in
the trackers. The testbench now checks that ``res_valid`` is low in the cycle
after every last beat, and high in the cycle after that when the next block's
predictor was taken more than 2,335 edges earlier (its latest last tracker
update). The 6,000-cycle stall of ``drain_overlap`` leaves block 13 waiting.

Each mutation was applied by hand to a scratch copy of the repository, with
the RTL's immediate assertions disabled as in the mutant check, and
``signoff run signoff/ime.toml --only design,bench -j 4`` was run there::

    fail run/test=edges: BENCH FAIL, after: ERROR at 60656447 ps, core cycle 68001:
      watchdog: time out after 68001 core cycles (768 of 1280 beats, 2 of 8 predictors, 102 of 408 results)
    fail run/test=drain_overlap: BENCH FAIL, after: ERROR at 33535187 ps, core cycle 37596:
      block 13 waited in the trackers, but res_valid stayed low for more than one cycle after the block before

All twelve runs pass on the unchanged RTL, with and without the assertions.

No effect at the ports
----------------------

- ``tok0_x[1]`` inverted while held. A token is held only when neither a
  transfer nor an issue loads stage 0, and stage 0 is then empty. Its ``x``
  reaches ``rot_shift``, which the rotator reads only into select registers
  gated by ``rot_valid``.
- ``tag_par`` loaded in every cycle. It then takes the parity from the tag one
  position behind row 3 of the candidate. Behind the last strip of a block,
  the two following tokens still carry the old ``blk_num``, because the next
  transfer comes at least one edge after ``search_end`` and ``blk_num`` changes
  one edge after that.
- ``even_strip`` on for odd strips. The partial sum then also loads on an odd
  strip, but that strip reads it at the same edge, and the next even strip
  loads it again before any read.

Not reachable
-------------

- ``cur_row == 5'd30`` never true. The current-block rule then admits a beat
  that may end a block at ``cur_ahead`` 7 instead of 6. In need order the
  window ring stops the stream with at most three current blocks beyond the
  one searched, so ``cur_ahead`` stays at 4 or below and neither limit binds.
- End of column counted at the group of rows 120 to 123. The predictor gate
  would then see a column four rows early. Every block that needs a column has
  its current block later in the stream, and the fill accepts no current beat
  while the column's last window group waits for its write, so ``cur_done``
  rises after the column is complete in both versions.
- ``blocks_done`` bit 9 stuck at 0. It shows in ``STATUS`` only after 512
  blocks, about 1.2 million cycles. The bench simulates about 66,000 core
  cycles a second in Verilator, so such a run alone would take about 18 s
  against a budget of about 10 s for all twelve runs.

Runs with the stronger checks all pass these six mutations by hand, which
agrees with the reasoning above but does not prove it.

Figures
-------

The rerun (``signoff run signoff/ime.toml --only bench,coverage,mutants -j 4``)
drew the same 50 mutants. It set two of them aside by rule, without proof,
the held ``tok0_x[1]`` and the ``even_strip`` mutant, as changing only reads
that no output uses, and it drew a replacement for each (a rotator row bit and
the fill's ``ready_q`` term of ``win_entry_ok``), which the bench caught.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
all modules, of 30 (26)      26          28
control logic, of 20 (14)    16          18
survivors                    8           4
RTL simulation, 12 runs      5.4 s       4.7 s
line coverage                100%        100%
branch coverage              99.2%       99.2%
===========================  ==========  ==========

The four that remain are the two fill mutants, ``blocks_done`` bit 9 and
``tag_par``::

    PASS  mutants      2 of 2 items passed, 364 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Gate-level simulation was not run with the changed bench.

Note that the interface document gives 2,336 cycles from the predictor
transfer to ``res_valid`` as the earliest. That is the figure with ten fill
slots. A search without a slot, as block 0 of ``edges``, loads the buffer
2,326 edges after its transfer.
