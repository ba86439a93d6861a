Fill slot count at the result port
==================================

A search control that grants an eleventh fill slot in a block's search
passed all twelve bench runs. The fault is one character in
``ime_search_ctrl.v``, where the bubble condition ``bubbles < 4'd10`` becomes
``bubbles <= 4'd10``. Each such block ends one cycle later, and the fill
writes four beats more in slots and four fewer between searches. The bench
compared a block's time only with the 2,390-cycle goal, which the slower
block still meets:

=======================================  ==============  ==============
Figure of the bench run ``workload``     Released RTL    Eleven slots
=======================================  ==============  ==============
``block_cycles``                         2,387           2,388
``block_interval_cycles``                2,372           2,370
blocks that end 2,387 or 2,388 cycles    14 at 2,387     14 at 2,388
after their predictor
=======================================  ==============  ==============

The fault is seen at the ports. "ime interface", section "Results", has
``res_valid`` rise 2,326 cycles after the block's predictor transfer for a
search without fill slots and 2,336 cycles after it with all ten. The RTL was
not changed.

Checks
------

Every run of the bench now checks each rise of ``res_valid`` with a
predictor outstanding (commit 654e601). The bench samples the rise one edge
after the buffer load, so with H the transfer edge of the block's predictor
the rise must fall between H+2327 and H+2337. A later rise passes only at
the second edge after the last beat of the block before, where a block that
waited in the trackers for the result buffer is loaded. A core reset clears
the last-beat edge.

That check allows a search with fewer slots, which the same probe found: a
search control that grants at most nine (``bubbles < 4'd9``) passed all
twelve runs with ``block_cycles`` 2,386 and ``block_interval_cycles`` 2,375.
"ime specification", section "Schedule and throughput", gives the
workload's row exactly 2,387 and 2,372 cycles, because the fill takes all
ten slots of a search. The run ``workload`` now fails when either figure
differs from those (commit b38a6fa).

Each row below is a run of ``signoff run signoff/ime.toml --only bench`` in
a scratch copy of the checkout at 892.8 ps.

==================================================  ============  ==========================================
Sources                                             Failing runs  First error
==================================================  ============  ==========================================
commit b38a6fa                                      none
``ime_search_ctrl.v`` with ``bubbles <= 4'd10``,    12 of 12      res_valid rose 2338 cycles after the
bench of commit 654e601 or b38a6fa                                predictor of block 0, 11 fill slots, over
                                                                  10, and not one idle cycle after the block
                                                                  before
``ime_search_ctrl.v`` with ``bubbles < 4'd9``,      workload      the slowest block took 2386 cycles, but the
bench of commit b38a6fa                                           schedule gives 2387
bench of commit 654e601 whose lower bound is one    12 of 12      res_valid rose 2327 cycles after the
cycle later (H+2328), released RTL                                predictor of block 15, before the buffer
                                                                  load of a search without fill slots
==================================================  ============  ==========================================

The first error is that of the run ``workload``. Before the checks, both
changed lines passed all twelve runs (``signoff run signoff/ime.toml --only
bench`` at commit 150d93d and at 654e601 respectively). The run
``drain_overlap``, whose receiver holds ``res_ready`` low for 6,000 cycles,
has blocks that end 6,157 and 8,415 cycles after their predictors, so the
exception for a block that waited for the buffer is exercised there.

Figures
-------

At commit b38a6fa, ``signoff run signoff/ime.toml --only
lock,design,bench,coverage,mutants -j 6`` passed: bench 16 of 16 items,
``block_cycles`` 2,387 and ``block_interval_cycles`` 2,372, 100% of lines
and 99.26% of branches (the two ``scan_mode`` arms of the reset select in
``rtl/ime.v`` missed), and 28 of 30 and 18 of 20 mutants caught, the four
survivors being those that record r008 argues. After ``make framing``, the same groups of
``signoff/ime_framing.toml`` passed with the revision's patched bench and RTL
at 857.6 ps: bench 16 of 16 items with the same two cycle figures, 100% of
lines and 99.27% of branches, and 28 of 30 and 18 of 20 mutants caught. The
eleven-slot line in the revision's patched RTL fails all 12 of its runs with
the bench of commit 654e601 and the same first error.

Not checked
-----------

- The layouts were not rebuilt, so sign-off's gate simulation, which runs
  the bench on the synthesized and final netlists, has not run the new
  check. The layouts and sign-off figures of release 1.4 (record r027) are
  those of the bench before this change.
- Only the two slot counts above were tried on the RTL. Fewer slots are
  caught only by the run ``workload``, through its two schedule figures.
