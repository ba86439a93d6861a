=============
ime interface
=============

ime has three interfaces on the core clock ``clk``: a 256-bit AXI4-Stream
pixel fill, a 32-bit valid/ready predictor input and a 64-bit valid/ready
result output. Software reaches its registers through a 32-bit AHB-Lite slave
on the fabric clock ``hclk``. Every port is registered inside the block. The
search itself, the partition indexes and the throughput figures are specified
in "ime integer motion estimation engine".

This document covers the base stepping, the 1.166 GHz stepping and the framing
revision of the 1.166 GHz stepping. The framing revision checks the framing
of the pixel stream, reads ``pix_tlast`` for it and reports errors in
``STATUS`` bit 3 (see "Framing"). Everything else is the same in all three.


Ports
=====

Budgets are the share of the clock period that the logic outside the block
takes, for the input delay (in) or the output delay (out). The ports appear in
the module header in the order of this table.

==================  ===  =====  =====  ========  =========================================
Port                Dir  Width  Clock  Budget    Meaning
==================  ===  =====  =====  ========  =========================================
``clk``             in   1                       core clock
``rst_n``           in   1      async            core reset, active low, synchronized
                                                 on ``clk`` for assertion and release,
                                                 bounded by a maximum delay
``hclk``            in   1                       fabric clock
``ahb_hresetn``     in   1      hclk   in 50%    fabric reset, active low, synchronous
``pix_tdata``       in   256    clk    in 45%    32 samples of one row, sample ``i`` in
                                                 bits ``8i+7:8i``, sample 0 leftmost
``pix_tdest``       in   1      clk    in 45%    0 window column, 1 current block
``pix_tuser``       in   1      clk    in 45%    1 on the first beat of the first window
                                                 column of a CTU row
``pix_tlast``       in   1      clk    in 45%    1 on the last beat of each column and
                                                 block, read only by the framing
                                                 revision, which checks it
``pix_tvalid``      in   1      clk    in 45%    beat valid
``pix_tready``      out  1      clk    out 45%   registered, gated by the synchronized
                                                 ``rst_n``
``pred_data``       in   32     clk    in 45%    predictor word
``pred_valid``      in   1      clk    in 45%    predictor valid
``pred_ready``      out  1      clk    out 45%   registered, gated by the synchronized
                                                 ``rst_n``
``res_data``        out  64     clk    out 40%   result word
``res_valid``       out  1      clk    out 40%   registered, gated by the synchronized
                                                 ``rst_n``
``res_ready``       in   1      clk    in 40%    result ready
``ahb_hsel``        in   1      hclk   in 50%    slave select
``ahb_haddr``       in   12     hclk   in 50%    byte address
``ahb_htrans``      in   2      hclk   in 50%    bit 1 marks a transfer, bit 0
                                                 (sequential) is not read
``ahb_hwrite``      in   1      hclk   in 50%    1 for a write
``ahb_hsize``       in   3      hclk   in 50%    0 byte, 1 halfword, 2 and 3 word,
                                                 bit 2 is not read
``ahb_hwdata``      in   32     hclk   in 50%    write data, bits 31:16 are not read,
                                                 because no register has bits there
``ahb_hready``      in   1      hclk   in 50%    previous transfer complete
``ahb_hreadyout``   out  1      hclk   out 50%   always 1, no transfer waits
``ahb_hrdata``      out  32     hclk   out 50%   registered read data
``ahb_hresp``       out  1      hclk   out 50%   always 0 (OKAY)
``scan_en``         in   1      shift            shift enable and clock-gate test enable,
                                                 0 in ``func``
``scan_mode``       in   1      shift            1 in ``shift``, bypasses the reset
                                                 synchronizer
``scan_in``         in   16     shift            chain inputs, 15 on ``clk``, one on
                                                 ``hclk``
``scan_out``        out  16     shift            chain outputs, 0 until the chains are
                                                 stitched
==================  ===  =====  =====  ========  =========================================


Predictor
=========

==========  ==========================================================
Bits        Field
==========  ==========================================================
11:0        predictor x, quarter samples, two's complement
23:12       predictor y, quarter samples, two's complement
25:24       block position in the CTU: 0 top-left, 1 bottom-left,
            2 top-right, 3 bottom-right (bit 24 bottom, bit 25 right)
26          last block of the CTU, not read, because the position
            and the first-of-row flag give the block's window
            columns
27          first block of a CTU row
31:28       not read
==========  ==========================================================

Blocks are sent in search order, positions 0, 1, 2, 3 in a full-height CTU row
and 0, 2 in the half-high last row of an 8K picture. The first block of a row
is always position 0 with bit 27 set, and so is the first block after a core
reset. After a core reset, predictors are transferred and dropped until the
first-of-row predictor of the new work, as described in "Core reset alone".
A dropped predictor is followed by exactly two cycles with ``pred_ready`` low
before the next predictor can be taken or dropped, so predictors that wait at
the port are dropped one every third cycle.

A predictor is transferred at a clock edge where ``pred_valid`` and
``pred_ready`` are both 1. ``pred_ready`` is computed from a registered copy of
``pred_valid`` and ``pred_data``, so it rises two cycles after ``pred_valid`` at
the earliest and is high for exactly one cycle at each transfer. It rises only
when all of these hold:

* no search runs, or the current search has issued its last window read,
* window columns L, L+1 and L+2 of the block are in the banks,
* the block's current block is in the banks,
* the block before has moved its results from the trackers to the result
  buffer, or the buffer is empty, so that it takes them at that block's last
  tracker update,
* for a first-of-row block, the first beat of the row's first window column
  has been accepted and no parameter capture or refresh is in progress,
* the core is out of reset.

Counted from events at the ports, ``pred_ready`` rises at the edge in this
table, given by the condition that is met last.

=================================================  ===============================================
Condition met last                                 ``pred_ready`` rises at
=================================================  ===============================================
the block's last beat accepted, no search running  the fourth edge after the transfer of that beat
the last window read of the search before          H+2314 plus the fill slots granted to that
                                                   search, where H is its predictor transfer edge
the result buffer emptied                          the edge after the transfer of the last beat of
                                                   the block in the buffer
the row's ``pix_tuser`` beat accepted              the second edge after the transfer of that beat
=================================================  ===============================================

The block's last beat is the last of the beats of the window columns and the
current block that it needs. A beat accepted while no search runs is written
to its bank and counted at the third edge after its transfer. A beat accepted
during a search waits in the staging for a fill slot or for the search's last
strip read. H+2314 plus the slots is the edge at which the search issues its
last window read address. The ``pix_tuser`` beat is never the condition met
last, because the row's first window columns follow it.

The source must raise ``pred_valid`` without waiting for ``pred_ready`` or for
the fill of the block, and keep ``pred_valid`` and ``pred_data`` unchanged until
the transfer. The block loads the predictor's parameters in the cycle in which
``pred_ready`` is high, so a predictor withdrawn in that cycle gives undefined
results. At a row change, the second and third window columns of the new row
are accepted only once its first predictor is presented, so a source that
waits for the fill before it presents that predictor will deadlock.


Results
=======

Each block returns 51 beats, partitions 0 to 50 in index order, and blocks
return in the order of their predictors.

======  ==============================================================
Bits    Field
======  ==============================================================
5:0     partition index
6       last beat of the block (partition 50)
8:7     block position in the CTU, as in the predictor
20:9    best MV x, quarter samples, two's complement (multiple of 4)
32:21   best MV y, quarter samples, two's complement (multiple of 4)
51:33   best cost (unsigned)
63:52   block number, predictors accepted since core reset modulo 4,096
        (the first block is 0)
======  ==============================================================

``res_valid`` rises 2,326 cycles after the block's predictor transfer for a
search without fill slots, and 2,336 cycles after it with all ten, with
partition 0 on ``res_data``. Each beat is transferred at an edge
where ``res_valid`` and ``res_ready`` are both 1, and the next beat follows in the
next cycle, so with ``res_ready`` high the 51 beats take 51 consecutive cycles.
``res_valid`` stays high with unchanged data until the transfer, except on a
core reset. The sink may hold ``res_ready`` low for any time. A finished block
then waits in the trackers until the result buffer is empty. The next
predictor is not taken while the trackers hold a finished block, nor while the
block before is still searched or in the pipeline and the buffer is not empty.
A sink that stalls a few cycles in each drain therefore does not delay the
next block.

After the last beat of a block, ``res_valid`` is low for at least one cycle.
If the next block is already waiting in the trackers, it is low for exactly
one cycle, and otherwise until the next block's last tracker update, so the gap
between blocks is not fixed. The sink must find the end of a block from bit 6
and not from the gap.


Pixel stream
============

Beats
-----

A window beat (``pix_tdest`` 0) carries one row of a window column, and a
column is 128 beats, rows 0 to 127 in order. A current beat (``pix_tdest`` 1)
carries one row of a current block, and a block is 32 beats, rows 0 to 31.

For a CTU row whose top row is picture row Y and whose first block column
starts at picture column X, window column c0 + j (c0 is the row's first column)
holds picture columns X + 32(j - 1) to X + 32(j - 1) + 31, and its row ``r`` is
picture row Y - ``WINDOW_BASE`` + r. The source pads samples outside the
reference picture. The current block of a block at position ``pos`` of a CTU
at picture column Xc holds columns Xc + 32 * pos[1] to Xc + 32 * pos[1] + 31
and rows Y + 32 * pos[0] to Y + 32 * pos[0] + 31 of the current picture.

``pix_tuser`` must be 1 on row 0 of a row's first window column and 0 on every
other beat. The engine counts rows itself, so a stream that places it
elsewhere gives undefined results. The released steppings do not check where
the flag falls, and the framing revision reports a misplaced flag in
``FRAMING``. After a core reset, the engine accepts beats and drops them
(``pix_tready`` high, beat discarded) until the ``pix_tuser`` beat of the new
work, which it stores as row 0 of the first window column of a new CTU row,
as described in "Core reset alone". Every current beat after it belongs to
the new row.
``pix_tlast`` must be 1 on row 127 of a window column and on row 31 of a
current block, and 0 on every other beat. The engine's own row counters mark
the end of every column and block. The released steppings do not read
``pix_tlast``, so there a misplaced one has no effect. The framing revision
checks it and reports a misplaced one in ``FRAMING``.

Need order
----------

Window beats and current beats share one ready, so the source must send them
in the order in which the searches first need them. For each block column in
search order, it sends first the window columns that this block column still
lacks, then its current blocks, and only then any beat of a later block
column. A CTU row therefore starts with its first three window columns (the
first marked by ``pix_tuser``) and the current block of its first block. For
every following block, if it starts a block column (position 0 or 2), the
window column that this block column needs on its right comes first, and then
the block's current block. The first window column of the next row follows the
last current block of the row before.

The engine does not detect a stream that breaks this rule. For example, a
source that takes one beat from a window queue and one from a current queue
in turn at a row start fills the current slots while the window still lacks a
column, and the engine then waits for ever.

This table gives the stream for a full-height row A of two CTUs, which starts
after a core reset, followed by a half-high row B of two CTUs. Window columns
are numbered from 0 after a core reset and go to slot ``q mod 4``, and current
block ``j`` goes to slot ``j mod 8``.

====  ============  =====  =====  ====  =========================================
Item  Stream entry  Beats  Col q  Slot  First needed by
====  ============  =====  =====  ====  =========================================
1     window W0     128    0      0     A0 (position 0, first of row, L = 0),
                                        ``pix_tuser`` on its row 0
2     window W1     128    1      1     A0
3     window W2     128    2      2     A0
4     current A0    32                  A0, current slot 0
5     current A1    32                  A1 (position 1, L = 0)
6     window W3     128    3      3     A2 (position 2, L = 1)
7     current A2    32                  A2
8     current A3    32                  A3 (position 3, L = 1)
9     window W4     128    4      0     A4 (CTU 1 position 0, L = 2)
10    current A4    32                  A4
11    current A5    32                  A5 (L = 2)
12    window W5     128    5      1     A6 (position 2, L = 3)
13    current A6    32                  A6
14    current A7    32                  A7 (L = 3), the last block of row A
15    window W6     128    6      2     B0 (position 0, first of row, L = 6),
                                        ``pix_tuser`` on its row 0
16    window W7     128    7      3     B0
17    window W8     128    0      0     B0
18    current B0    32                  B0, current slot 0
19    window W9     128    1      1     B1 (position 2, L = 7)
20    current B1    32                  B1
21    window W10    128    2      2     B2 (CTU 1 position 0, L = 8)
22    current B2    32                  B2
23    window W11    128    3      3     B3 (position 2, L = 9)
24    current B3    32                  B3
====  ============  =====  =====  ====  =========================================

Column q is the number modulo 8 that the hardware keeps. At the row change, W6
enters the free slot 2 while A6 and A7 are searched. W7 and W8 overwrite slots
3 and 0, which A7 still reads, so they are accepted only after A7's last window
read and once B0's predictor is presented. The stall that this causes is
derived in section "Row changes" of "ime integer motion estimation engine".

Acceptance and duty
-------------------

A beat is accepted at an edge where ``pix_tvalid`` and ``pix_tready`` are both 1.
``pix_tready`` is a register and does not depend on ``pix_tvalid``, and it
cannot see the kind of the next beat. It is high in a cycle only if the beat
accepted at the end of that cycle can be stored, whatever its kind, that is
only if all of these hold:

* a staging entry is free for the next window beat and for the next current
  beat by the time the beat reaches it from the input register,
* the next window column ``q`` is allowed in the ring, that is
  ``(q - base) mod 8 <= 3``, where ``base`` is L of the block being searched,
  or when no search runs L of the presented predictor (for a first-of-row
  predictor, once its ``pix_tuser`` beat has been accepted), else L of the last
  block,
* the next current block ``j`` has a free slot, that is
  ``(j - k) mod 16 <= 7``, where ``k`` is the number of the block being
  searched, or of the next block when no search runs,
* the core is out of reset.

The fill decides one cycle ahead and keeps room for a beat that may be accepted
meanwhile, so ``pix_tready`` can fall one beat before these rules alone would
require.

In need order, the ring admits one window column beyond the three that the
block being searched uses, and the current blocks that precede the next column
in the stream are at most three blocks ahead of the search (one in a half-high
row). The stream therefore stops at the ring, and the current-block rule, which
would allow seven, never holds it back. During a search, ``pix_tready`` is low
for most cycles. The fill stages four beats of a kind and then waits for a
slot, and after ten slots it waits for the end of the search.

Between searches, ``pix_tready`` is high in every cycle in which the staging,
the ring and the current slots admit the beat presented and the one after it.
This holds from the first cycle after the search's last strip read from the
current banks, which begins at H+2314 plus the fill slots granted to the search
(H is its predictor transfer edge), until the next predictor transfer. The
staging then always admits both beats, because each staged beat is written to
its bank two edges later, and beats are accepted at one a cycle until the ring
or the current slots are full.

Once ``pix_tvalid`` is 1, the source must keep it and the beat unchanged until
the beat is accepted. For the throughput figures, the source must present a
beat in every cycle in which ``pix_tready`` is high. A source that presents
beats later is served correctly, but the interval grows by the cycles that it
loses.


Framing
-------

In the framing revision, the fill checks every beat that it stores against
its own row counters, one ``clk`` cycle after the beat is accepted. Beats that
it drops after a core reset, before the ``pix_tuser`` beat of a new row, are
not checked. The first beat in error sets ``FRAMING`` (``STATUS`` bit 3).

============  ============================================================
Stored beat   In error when
============  ============================================================
window        ``pix_tlast`` differs from (row = 127), or ``pix_tuser`` is 1
              on a row other than 0
current       ``pix_tlast`` differs from (row = 31), or ``pix_tuser`` is 1
============  ============================================================

A beat lost, repeated or added inside a window column or a current block
moves every later row of its kind by one, so the beat that then falls on the
last row lacks ``pix_tlast``, or the beat with ``pix_tlast`` falls on another
row. The check cannot see a whole window column or current block lost or
added, because the next one starts at row 0 with correct flags. The counters
then stay in step with the flags, and every later block is searched against
the wrong pixels. Nor does it flag ``pix_tuser`` on row 0 of a window column
that does not start a CTU row, because the fill takes that beat as a row
start.

A framing error does not stop or realign the fill. The counters still decide
where columns and blocks end, and results after an error are undefined.
``FRAMING`` stays 1 until a core reset. A fabric reset alone leaves it set in
the core, and ``STATUS`` shows it again from the cycle given in "Fabric reset
alone".

The placement of ``pix_tlast`` is a demand on the chip's DMA. The DMA must
raise ``pix_tlast`` on row 127 of every window column and on row 31 of every
current block, and on no other beat. A DMA that sends one packet for each
block and destination also raises it on row 63 of every window column, and
the framing revision then sets ``FRAMING`` on a clean stream.


Registers
=========

============  ===============  ======  ===========  ===============================
Offset        Register         Access  Reset        Bits
============  ===============  ======  ===========  ===============================
0x000         ``LAMBDA``       RW      0x0000_0000  15:0 lambda, unsigned, in 1/16
                                                    units, 31:16 read 0
0x004         ``WINDOW_BASE``  RW      0x0000_0020  6:0 window row of the CTU's top
                                                    row, 31:7 read 0
0x008         ``STATUS``       RO      0x0000_0000  0 search busy (from the predictor
                                                    transfer to the block's last
                                                    tracker update), 1 results
                                                    pending (trackers or result
                                                    buffer hold a block, or its
                                                    last beat is not yet counted
                                                    in bits 31:16), 2 update
                                                    pending (a write to ``LAMBDA``
                                                    or ``WINDOW_BASE`` is
                                                    crossing), 3 ``FRAMING``
                                                    (framing revision, a stored
                                                    beat was in error since core
                                                    reset, 0 in the released
                                                    steppings), 15:4 read 0, 31:16
                                                    blocks completed since core
                                                    reset modulo 65,536
others                         RO      0            read 0
============  ===============  ======  ===========  ===============================

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1, and ``ahb_haddr[11:2]`` selects the register. Every
response is OKAY. Writes to ``STATUS`` and to unmapped offsets are ignored. A
write updates only the bytes that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select
(little endian), and bits that read 0 are not stored.

Reads have no wait states, and ``ahb_hrdata`` is registered at the end of the
address phase. A read whose address phase is the data phase of a write to the
same register returns the new value.

Every transfer completes without wait states. A write to ``LAMBDA`` or
``WINDOW_BASE`` updates the register at the end of its data phase and starts a
crossing to the core, whatever bytes it selects. A crossing takes at most
about 10 fabric cycles while the core runs. The crossing starts only when the
handshake is fully idle, that is when no request is pending and the core's
acknowledge has returned to 0. A write made while a crossing is in progress
completes at once, and a second crossing then starts as soon as the first has
ended and carries both registers as they are at that moment, so the core
ends with the last values written.

The core keeps two copies of ``LAMBDA`` and ``WINDOW_BASE``. A crossing loads
the next copies, and the search control holds the active copies that a block
is costed and placed with. At every predictor transfer the active copies are
reloaded from a selection made before the transfer: the next copies for a
first-of-row predictor, and the active copies themselves otherwise. Nothing
else changes them, so every block of a CTU row uses one value. For a write
made while no crossing is in progress, the core loads its next copies at the
third or fourth ``clk`` edge after the end of the write's data phase. A row
whose first predictor is transferred at the fifth ``clk`` edge after the end
of the data phase or later then uses the new value, and a row whose first
predictor is transferred earlier uses the old one. Two registers written back
to back can apply to different rows. Both apply to each row whose first
predictor is transferred after a ``STATUS`` read that follows both writes
returns bit 2 as 0. Until a row takes the new value, a read returns it while
the core still uses the old one.

``STATUS`` bit 2 is 1 from the data phase of the write until the crossing that
carries its value has finished, so a ``STATUS`` read right behind the write
already shows it. The refresh crossing after a core reset does not set it.
Bits 1:0, 3 and 31:16 are a snapshot that the fabric copies from the core in a
continuous handshake, at least every 10 fabric cycles. A read returns the
core's state of at most 15 fabric cycles (37.5 ns) before its address phase.
Bit 0 stays 1 until the last tracker update of the block, ten cycles after its
last window read, so that bit 1 takes over without a gap. Blocks completed
counts blocks whose last result beat has been transferred. Bit 1 stays 1 until
that count includes the block, so a snapshot shows a finished block either as
pending or as counted.


Resets
======

Core reset alone
----------------

``rst_n`` is synchronized on ``clk``. ``pix_tready``, ``pred_ready`` and
``res_valid`` fall at the third or fourth ``clk`` edge after ``rst_n`` falls,
at the same edge at which the core enters reset, so no beat, predictor or
result is transferred while the core is in reset. A transfer at an earlier
edge completes into logic that is not yet in reset and is then lost in the
reset. A result beat that was presented is withdrawn without a transfer. The
core aborts the block in flight and empties
the banks' valid state, the staging groups, the trackers and the result
buffer. The block number, the window column number and the current block
number restart at 0. In the framing revision the core reset clears
``FRAMING``, and it is the only way to clear it, whether or not the stream is
idle. The registers keep their values, and the core requests a refresh of its
copies from them. ``STATUS`` keeps its last snapshot during the reset, and
reads busy 0, pending 0, ``FRAMING`` 0 and blocks completed 0 once the first
snapshot after the reset arrives.

If a crossing is in progress, it completes after the core leaves reset. A
further write to ``LAMBDA`` or ``WINDOW_BASE`` during the core reset completes
at once, and its crossing follows when the one before has ended.

The core leaves reset at the third or fourth ``clk`` edge after ``rst_n``
rises, and ``pix_tready`` rises at the next edge. New work starts at the
beginning of a CTU row, with the ``pix_tuser`` beat of its first window column
and that row's first-of-row predictor, because the window column numbers
restart at 0 and only a first-of-row predictor takes the row's start column and
the refreshed ``LAMBDA`` and ``WINDOW_BASE``. The sources may present new work
from the fourth ``clk`` edge after ``rst_n`` rises, so that its valid is first
sampled at the fifth, and not earlier.

The block accepts and drops each beat and each predictor that is presented at
the last edge of core reset, the edge at which the core leaves reset, and stays
presented until its transfer, whatever its ``pix_tuser`` or bit 27, because it
belongs to the aborted work. A source that still presents an item of the
aborted work at that edge therefore need not withdraw it. A source that
withdraws it must keep its valid low for at least two cycles before it
presents new work, because the block tells the items apart by valid alone.
Other beats are
dropped until the first beat with ``pix_tuser`` 1, and other predictors until
the first with bit 27 set. Apart from an item held over the reset, the first
such beat and the first such predictor must therefore be those of the new work.
This applies after any core reset, the one at power-up included, and an item of
new work presented before the fourth edge can be dropped. Results of the
aborted work are lost, and its blocks must be sent again. The first predictor
also waits for the refresh crossing, which ends long before the 416 beats of
its fill have arrived.

Fabric reset alone
------------------

When ``ahb_hresetn`` is low, the slave takes no transfer, ``ahb_hreadyout`` is 1,
and a transfer in its data phase is abandoned. ``LAMBDA``, ``WINDOW_BASE`` and
``STATUS`` return to their reset values. The core keeps running with the copies
that it holds, so the blocks that follow use the values last crossed, and the
registers read back the reset values until software writes them again. A
write to either register after the reset carries both to the core, the other
one with its reset value, so write both again.

If a crossing was in progress when ``ahb_hresetn`` was asserted, the core still
takes it. The values that a crossing carries are held in copies on the fabric
side that the reset does not clear, so the core ends with either the pair that
it held before or the complete pair of the interrupted crossing, never a mix
of the two or of reset values. With the clocks of this specification the
request has been up for at least one ``hclk`` cycle, which the core's
synchronizer always sees, so the core takes the pair of the interrupted
crossing, and the next CTU row uses it.

The slave takes a transfer in the first cycle after ``ahb_hresetn`` rises. A
read then returns the reset value, and ``STATUS`` reads 0 until its first
snapshot arrives. A write to ``LAMBDA`` or ``WINDOW_BASE`` completes without
wait states. Its crossing starts once the handshake is idle, at the earliest
two ``hclk`` cycles after the reset, and later if the core is still
acknowledging a crossing that the reset interrupted, so the values held for
the core never change while the core may take them. A write that was marked
for a second crossing when the reset came is not sent.

In the framing revision the core keeps ``FRAMING`` over a fabric reset alone.
Software that recovers the bus must read ``STATUS`` no earlier than the cycle
in this table to see the flag. Cycle 1 is the first cycle after
``ahb_hresetn`` rises, in which the slave takes a transfer.

=========================  ==============================================
Fabric reset               First read that returns a snapshot
=========================  ==============================================
4 ``hclk`` cycles or more  address phase in cycle 6 or later
1 to 3 ``hclk`` cycles     address phase in cycle 9 or later
=========================  ==============================================

The bound follows from the snapshot handshake. After a reset of four cycles
or more, the core has dropped its acknowledge, and the fabric raises its
request at the end of cycle 1. The core takes the request through two
flip-flops and captures its status at the third ``clk`` edge, at most
3 x 892.8 ps = 2.7 ns later, which is before the end of cycle 3. The
acknowledge passes the fabric's two flip-flops by the end of cycle 4, the
snapshot is loaded at the end of cycle 5, and a read in cycle 6 returns it. A
shorter reset can cut a handshake whose acknowledge the core still holds. The
fabric then waits up to three more cycles for that acknowledge to fall before
it raises a new request. A read before the bound returns 0 or a snapshot.

The bench run ``registers`` of the framing revision, with ``clk`` at
857.6 ps, resets the fabric nine times while the core holds ``FRAMING`` and
reads ``STATUS`` in every cycle after each reset. It reads 0 in cycle 1 every time, and ``FRAMING`` from cycle
5 or 6 after the four resets of four cycles and from cycle 3 or 5 after the
five shorter ones.


Shared resources
================

This table gives the outcome wherever two requests can meet on one address or
resource.

================================  ==============================================
Resource and requests             Outcome
================================  ==============================================
SRAM bank: strip read and fill    Never both in one cycle. The fill writes only
write                             in slots and between searches, and
                                  ``pix_tready`` stays low while it waits. The
                                  SRAM wrapper asserts that no bank is read and
                                  written in one cycle.
Window slot: fill of column q     The column is accepted only if
and a search that reads the slot  ``(q - base) mod 8 <= 3``, so the fill never
                                  overwrites a slot in use.
Current slot: fill of block j     The block is accepted only if
and search of block j - 8         ``(j - k) mod 16 <= 7``.
Fill of a row's columns 2 and 3   The fill waits until the row's first
and the row's first predictor     predictor is presented, and the predictor is
                                  taken once the fill is in the banks.
Core copies: crossing and         A first-of-row predictor is not taken while a
first-of-row predictor            capture or refresh is in progress. A capture
                                  in the cycle in which ``pred_ready`` is high
                                  applies from the next row. Each row uses one
                                  value.
Core copies: crossing and fabric  The core takes the complete pair of the
reset                             crossing, which the reset does not clear, and
                                  no new crossing starts until the handshake
                                  is idle.
``LAMBDA`` or ``WINDOW_BASE``:    The write completes at once. A second
write and a crossing in progress  crossing with the register values follows
                                  when the first ends, and the core ends with
                                  the last values written.
Register: write, then read of     The read returns the written value.
the same register
Trackers and result buffer        The trackers hold a finished block until the
                                  buffer is empty. The next predictor is taken
                                  once the block before has left the trackers
                                  or finds the buffer empty, so a new block
                                  never meets a full tracker. At most one block
                                  is in the buffer and one in the trackers.
Pixel stream: window and current  Both share ``pix_tready``. The source keeps
beats                             the order of section "Need order", which the
                                  engine does not check.
``STATUS`` and core events        The read may return state up to
                                  15 fabric cycles old, except bit 2.
``FRAMING``: beat in error and    A core reset clears the flag, also with the
core reset                        stream idle and ``pix_tready`` low, and a
                                  beat in error stored after the reset sets it
                                  again.
``FRAMING``: fabric reset         The core keeps the flag. ``STATUS`` reads 0
                                  until a snapshot arrives, at the latest for
                                  a read in cycle 6 after the reset (cycle 9
                                  after a reset of under four cycles).
================================  ==============================================

