Mutants and their survivors
===========================

``signoff run signoff/ime.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and the bench must catch 26 and 14 of
them. Every survivor was read in the RTL and either answered with a better
test or found unreachable by any input that the interface allows. The design
and the draw were not changed for any of them.

Answered with a better test:

- ``ime_fill`` window step rule (``win_ahead`` compared one column off). The
  ``lambda_update`` case now holds the last predictor of each row back for
  3,000 cycles, so the next row's first column streams completely and a fill
  that lets one beat too many through overwrites a column that block 3 still
  reads. Its candidates are painted so that the overwrite changes its SAD.
- ``ime_fill`` wait term stuck at 0. With it the workload interval rose to
  exactly 2,390, which passed the goal. The workload run now also fails above
  2,383 cycles, the fill schedule's figure of 2,381 plus two cycles a burst.

No legal input shows these, so they stay survivors:

- ``ime_fill`` end-of-column detection one group early (rows 120 to 123). A
  block's current block always follows its last window column in the stream,
  so the current-block count holds ``pred_ready`` back in both cases.
- ``ime_sad_acc`` even-strip enable stuck on. The partial sum then also loads
  on odd strips, but every odd strip reads it in the same cycle and the next
  even strip reloads it.
- ``ime_search_ctrl`` a held token field inverted. A held token is empty: it
  reaches only gated registers and bank addresses with the read enable low.
- ``ime_merge`` the parity of the last candidate loaded every cycle. The stage
  behind the last strip always belongs to the same block.
- ``ime_fill`` current-block allowance. In need order the current stream runs at
  most three blocks ahead, so the limit of seven never binds.
- ``ime_result_buf`` ``blocks_done`` bit 9 stuck at 0. It needs 512 blocks,
  about 1.2 million cycles, which no run within the 40-second budget reaches.
  A 128-row version of the ``registers`` run caught it in 15 s of RTL time but
  was taken out, because gate-level simulation repeats every run eight times.
- ``ime_result_buf`` a back-pressured load one cycle later. Only the gap
  between two blocks on ``res_valid`` changes, which the interface leaves free.
