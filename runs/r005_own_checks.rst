The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made wrong on
purpose, outside the repository, and failed as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make check_floorplan``
     - the placed database with ``u_win_bank5.u_ram`` turned to MY in place
     - ``FAIL  u_win_bank5.u_ram is R0 (MY)``, exit 1
   * - ``make check`` (``flow/check.tcl``)
     - a copy of the SDC naming ``res_readyy``
     - STA-0366 and ``constraint matches nothing``, exit 1
   * - ``make check`` (``flow/check.tcl``)
     - the placed database before ``global_connect`` after repair
     - 3,680 unconnected supply pins of repair buffers, exit 1 (this was a real
       fault of the flow, fixed in ``flow/detail_place.tcl``)
   * - ``python3 model/selftest.py``
     - partition 5 moved to y=16; window columns one row short; rounding
       changed to ``p >> 2``
     - ``6 passed, 1 failed`` in each case, exit 1
   * - ``python3 model/gen_cases.py --check tests/cases``
     - one line of a committed case changed
     - ``differs: tests/cases/short/results.hex``, exit 1
   * - the bench
     - one expected result beat changed; the RTL before the crossing copies
       (``fabric_reset``); a fill that counts a window column early
     - ``BENCH FAIL`` in ``workload`` and ``reset_res``; in ``fabric_reset``;
       in ``random``

Not run on a bad input: the early sign-off step and the bench's own bounds on
the first beat after a core reset (12 cycles) and on the STATUS count, which are
the bench author's margins rather than figures of the specification.
