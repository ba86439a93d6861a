=====================================
ime integer motion estimation engine
=====================================

ime is the integer motion estimation engine of a VVC encoder chip. It is one
flat ASAP7 block (top module ``ime``) with twelve 64x256 SRAMs and about 61,000
cells, and the chip carries four instances. For every 32x32 luma block, ime
searches the 17x17 integer positions (plus or minus 8 samples) around a
predictor from the chip's coarse-search stage, and it returns the best motion
vector and cost of each of the 51 partitions of the block.

The method is the restricted second stage of the two-stage search in "A
Low-power Motion Estimation Architecture for HEVC Based on a New Sum of
Absolute Difference Computation" (IEEE Transactions on Circuits and Systems for
Video Technology, 2020), section "Two stage rapid IME". The low-complexity SAD
method of that paper is not used, because ime computes every absolute
difference directly.

The ports, formats and registers that you see from outside are specified in
"ime interface", and the chip-level requirements in "ime integration notes".
Figures marked *(estimate)* rest on cell counts before synthesis or on the
typical-only timing view of the SRAM, and are replaced by measured figures as
the runs come in. Cycle counts said to be measured come from the runs of the
self-checking testbench.

The RTL is frozen at commit 7349a0c. From that commit on, an RTL change needs
a reason from a report, a review or a failing test, and the coverage check
runs in CI at every landing. The outline below was derived at freeze.


Function
========

Search
------

Each block lies in a window of 128x128 reference samples that the pixel
stream delivers. The block's own position in the 96x128 region of the three
window columns that it uses is ``bx = 32`` and ``by = WINDOW_BASE + 32 * bottom``,
where ``bottom`` is bit 24 of the predictor word and ``WINDOW_BASE`` is the
value that the core took for the CTU row at its first block.

The predictor ``(px, py)`` is given in quarter samples. It is rounded to whole
samples as ``ix = (px + 2) >> 2`` and ``iy = (py + 2) >> 2`` (arithmetic shift),
and the search center is clamped so that every candidate stays inside the
region::

    cx = clamp(bx + ix, 8, 56)
    cy = clamp(by + iy, 8, 88)

The 289 candidates are visited in raster order, ``dy`` from -8 to 8 in the
outer loop and ``dx`` from -8 to 8 in the inner loop. The candidate's top-left
sample is ``(cx + dx, cy + dy)`` in the region, and its integer motion vector is
``(cx - bx + dx, cy - by + dy)``. Results carry it in quarter samples, so it is
always a multiple of 4.

Cost
----

The cost of a partition is its SAD plus a motion vector cost::

    cost   = SAD + ((LAMBDA * bits) >> 4)
    bits   = bits(4 * mvx - px) + bits(4 * mvy - py)
    bits(v) = 1                          if v = 0
              3                          if |v| = 1
              3 + 2 * floor(log2(|v|))   if |v| >= 2

``bits(v)`` is the length of the VVC binarization of one MVD component
(``abs_mvd_greater0_flag``, ``abs_mvd_greater1_flag``, ``abs_mvd_minus2`` as a
first-order Exp-Golomb code, and ``mvd_sign_flag``), as defined in ITU-T H.266
"Versatile video coding", clause 7.3.11.8 (motion vector difference syntax) and
clause 9.3.3.5 (k-th order Exp-Golomb binarization process). The MVD is taken
against the unclamped predictor. ``bits`` is at most 50, because the MVD stays
below 2,700 quarter samples. The largest SAD (1,024 x 255 = 261,120) plus the
largest motion vector cost ((65,535 x 50) >> 4 = 204,796) is 465,916, so a cost
fits in 19 bits.

A partition keeps the candidate with the lowest cost. A later candidate
replaces the kept one only when its cost is strictly lower, so on equal cost
the earlier candidate in raster order wins.

Partitions
----------

Results are returned in the index order of this table. Origins are in samples
within the 32x32 block, and lists are in raster order.

========  =====  ==============================================================
Index     Size   Origins
========  =====  ==============================================================
0         32x32  (0,0)
1, 2      32x16  binary horizontal, y = 0, 16
3, 4      16x32  binary vertical, x = 0, 16
5         32x16  ternary horizontal middle, y = 8
6         16x32  ternary vertical middle, x = 8
7 to 10   32x8   y = 0, 8, 16, 24
11 to 14  8x32   x = 0, 8, 16, 24
15 to 18  16x16  (0,0), (16,0), (0,16), (16,16)
19 to 26  16x8   (0,0), (16,0), (0,8), (16,8), (0,16), (16,16), (0,24), (16,24)
27 to 34  8x16   (0,0), (8,0), (16,0), (24,0), (0,16), (8,16), (16,16), (24,16)
35 to 50  8x8    (0,0), (8,0), (16,0), (24,0), (0,8), ... (24,24)
========  =====  ==============================================================


Clocks, resets and modes
========================

======  ========  ====================  ====================  ==============================================
Clock   Port      Base stepping         Late stepping         Domain
======  ========  ====================  ====================  ==============================================
core    ``clk``   892.8 ps (1.120 GHz)  857.6 ps (1.166 GHz)  every unit except the AHB side of ``ime_regs``
fabric  ``hclk``  2.5 ns (400 MHz)      2.5 ns                AHB-Lite slave and its registers
======  ========  ====================  ====================  ==============================================

The two clocks are asynchronous. ``rst_n`` resets the core. It is synchronized
on ``clk`` for assertion and release alike by a two-flop ``ime_sync`` without
an asynchronous clear, and two registers take the synchronizer's output at the
same edge. One is the synchronous reset of every core flip-flop with a reset,
because no ASAP7 scan flop has an asynchronous reset. The other gates
``pix_tready``, ``pred_ready`` and ``res_valid`` at the top, so the three close
in exactly the cycles in which the core is in reset, and every port output
changes only after a ``clk`` edge and within its output budget. The gate
register keeps the three outputs off the far end of the core reset tree. Both
registers fall at the third or fourth ``clk`` edge after ``rst_n`` falls and
rise at the third or fourth edge after it rises. A transfer that completes
before then goes into logic that is not yet in reset, and the reset then
discards it.

``ahb_hresetn`` is synchronous to ``hclk`` as on any AHB-Lite bus. It is timed
as an AHB input and used directly as the synchronous reset of the fabric side,
so the slave takes a transfer in the first cycle after it. What each reset does
alone is specified in "ime interface".

The sign-off modes are ``func`` and ``shift``. In ``shift``, both clocks run at
10 ns from the tester, ``scan_mode`` and ``scan_en`` are 1, and ``scan_mode``
bypasses the reset synchronizer.


Schedule and throughput
=======================

Block schedule
--------------

The core searches one block at a time. Let H be the clock edge at which the
predictor is transferred. The first strip token is loaded at H, and the current
banks are read two edges before the window banks for the same strip.

=================================  ======  =================================================
Step                               Cycles  Edge
=================================  ======  =================================================
transfer to first strip read       2       first current read H+2, first window read H+4
289 candidates of 8 strips         2,312   last current read H+2313 without slots
fill slots, at most                10      last current read H+2323, last window read H+2325
last strip read to tracker update  12      last update H+2335
result drain, 51 beats             51      buffer load H+2336, last beat H+2387
transfer to last result            2,387   goal at most 2,390
=================================  ======  =================================================

``block_cycles`` is therefore 2,387, 3 cycles inside the goal, and the bench
run workload measures exactly that. The margin belongs to no stage, and a
register added anywhere in this path takes from it.

The next predictor can be transferred at the earliest at H+2315 plus the fill
slots granted to the search (H+2325 with all ten), because ``pred_ready`` is
set at the same edge as the last window read address (H+2314 plus the slots).
The slots that count are the bubbles in the search's own strip sequence,
between its first and its last strip token. Direct writes between searches take
no slot. Three further conditions apply. The banks must hold what the new block
needs, the results of the block before must have moved from the trackers to the
result buffer or find the buffer empty (see "Drain overlap" below), and for the
first block of a CTU row no parameter capture or refresh may be in progress.
The drain of one block overlaps the search of the next.

Fill
----

A full-height CTU row gives each block 96 beats of fill on average: 64 beats
of window (one 128-row column for every block column of two blocks) and 32
beats of the current block. During a search, the fill can only write in slots.
A slot is a cycle with no strip token, and it writes the four staged beats of
one group, so 10 slots carry 40 beats. A search therefore takes about 44 beats,
because the staging entries are full again when the slots run out and are
written in the idle cycles after the last strip read. The rest of the fill goes
to the banks directly between searches, at one beat a cycle, and the next
predictor waits for it.

In the need order of the stream (see "ime interface"), the second block of a
block column finds all its data in the banks when the first ends, so it
follows 2,325 cycles after the first. A block column brings 192 beats (a window
column and two current blocks), of which the two searches take about 88, so the
direct writes come in one burst of about 104 beats before the first block of
the next column, which follows 2,428 cycles after the block before. Both
intervals are measured by the bench run workload. The mean interval within a
long full-height row is therefore::

    (2,325 + 2,428) / 2 = 2,376.5 cycles

The row of the workload run has 12 blocks, and 5 of its 11 intervals come
before a new block column, so it measures a ``block_interval_cycles`` of
(6 x 2,325 + 5 x 2,428) / 11 = 2,372 (rounded up).

In a half-high row, every block starts a new block column and needs 160
beats, a window column and its current block. The search takes about 44 of
them, and the interval is 2,440 cycles a block (measured by the bench run
row_change).

Row changes
-----------

The first window column of a new CTU row goes into the free ring slot during
the last block column of the row before. The second and third columns can only
be written after the last strip read of that row, because they overwrite slots
in use. A row change therefore adds two columns of direct writes, 256 beats, to
the interval before the row's first block. The bench run workload measures that
interval at 2,684 cycles, which is 256 more than before the first block of any
other block column. The run prints the row-change stall as the excess over the
row's mean interval, 2,684 - 2,372 = 312 cycles. The bench run row_change,
whose first row has only one CTU and a mean interval of 2,360 cycles, prints
324. ``block_interval_cycles`` is measured within a row.

8K60
----

An 8K picture (7680x4320) has 7,680 x 4,320 / 1,024 = 32,400 blocks. At 60
pictures a second this is 1,944,000 blocks a second, or 486,000 for each of
the four instances. A budget of 2,390 cycles a block then needs
486,000 x 2,390 = 1.1615 GHz, so the late stepping of 1.166 GHz leaves 2,399
cycles a block. The base stepping sells 8K50, which allows 2,765 cycles a block
at 1.120 GHz.

The picture has 67 full-height CTU rows of 120 CTUs (32,160 blocks, half of
them first blocks of a block column) and one half-high row (240 blocks), and
68 row changes. With the measured intervals, the mean is::

    (16,080 x 2,325 + 16,080 x 2,428 + 240 x 2,440 + 68 x 256) / 32,400
        = 2,377.5 cycles

which needs 486,000 x 2,377.5 = 1.156 GHz.


Banks
=====

The eight window banks hold a 128x128 region as four word columns (physical
slots 0 to 3) of 32 samples. Row ``y`` of slot ``w`` lies in bank
``{w[0], y[1:0]}`` at address ``{y[6:2], w[1]}``. The eight words of any 32x4
strip, which spans two adjacent slots and four adjacent rows, lie in eight
different banks. Banks 0 to 3 hold even slots, and banks 4 to 7 hold odd slots.

The window is a ring. Window columns are numbered in stream order from 0 after
a core reset (modulo 8 in hardware), and column ``q`` goes to slot ``q mod 4``.
A block uses three consecutive columns L, L+1 and L+2, and its own 32 samples
are column L+1. L is the row's first column for the first block of a row,
the previous L plus 1 for a block at position 0 or 2, and the previous L for a
block at position 1 or 3. While a block column is searched, the fourth slot
takes the column that the next block column needs.

The four current banks hold eight 32x32 blocks. Row ``r`` of block slot ``p``
lies in bank ``r[1:0]`` at address ``{p, r[4:2]}``. Current blocks are numbered
from 0 after a core reset, block ``j`` goes to slot ``j mod 8``, and search
number ``k`` uses current block ``k``.

The banks are single-port SRAMs (``fakeram7_64x256`` behind the wrapper
``ime_sram_64x256``), and the wrapper asserts that no SRAM is read and written
in one cycle.


Units
=====

The strip height is four rows, and a candidate takes 8 cycles. The architecture allows
``PE_ROWS`` of 2 or 4, and the RTL implements 4 only, because at 2 a candidate
would take 16 cycles and the 2,390-cycle slot would cover only an 11x11 search.
The cell counts below are ASAP7 cells before scan, as estimated and as the first
synthesis mapped each unit alone (run record "First synthesis and the choice of
PE_ROWS"). The whole block came to 61,292 cells with its SRAMs and wrappers,
20% over the estimate and well inside the ceiling of 100,000. These counts predate
the retiming of the data path, which removed the window and current read
registers (3,072 flip-flops) and gave their stage to the adders.

===================  ======  =========  ============================================
Unit                 Est.    Synthesis  Job
===================  ======  =========  ============================================
``ime_fill``         3,000   4,480      stream intake and input register, ring
                                        pointer, window and current staging groups
                                        of four entries, slot requests, bank writes
``ime_search_ctrl``  1,500   1,384      predictor intake, block readiness, active
                                        ``LAMBDA`` and ``WINDOW_BASE``, clamp,
                                        candidate order, strip tokens, bank read
                                        addresses, slot grants
``ime_rotator``      14,000  14,963     word swap and 0 to 31 sample shift of the
                                        window bank outputs for each of four rows,
                                        row registers
``ime_cur_align``    4,000   9,234      rotation of the current bank outputs by
                                        ``(cy + dy) mod 4``, transport to the array
``ime_pe_array``     12,000  10,808     32x4 absolute differences added in pairs, an
                                        8-sample adder for each row and slice
``ime_sad_acc``      1,500   864        sums of row pairs and across rows, 8x8 SADs
                                        over two strips
``ime_merge``        5,300   9,342      51 partition SADs from sixteen 8x8 SADs, MVD
                                        length, ``LAMBDA`` product, costs
``ime_tracker``      5,500   4,694      best cost and candidate of each partition
``ime_result_buf``   2,500   4,686      51-entry result buffer, drain to ``res_*``
``ime_regs``         1,700   547        AHB-Lite slave, ``LAMBDA``, ``WINDOW_BASE``,
                                        ``STATUS``, crossings
total                51,000  61,292     with the SRAMs and wrappers
===================  ======  =========  ============================================

The current alignment holds three 1,024-bit register stages (E-1, E0 and E1),
where the estimate counted two, because the current strip is read two cycles ahead
of the window strip and waits for it. The merge tree keeps the partial sums of
the first three rows of 8x8 blocks in registers, so that the last row needs
only two adder levels. Its MVD cost register has four copies, one for each
group of partitions (0 to 6, 7 to 18, 19 to 34 and 35 to 50), so that no copy
drives more than 16 cost adders. The copies carry a keep attribute, because
synthesis would otherwise merge them.

Hold repair will add about two buffers to each of the 3,168 SRAM inputs
(12 SRAMs of 264 inputs), about 6,000 cells *(estimate)*. SRAMs, clock gates
and synchronizers are instantiated only through the wrappers
``ime_sram_64x256``, ``ime_clock_gate`` and ``ime_sync``.


Pipeline
========

E0 is the edge at which the window banks sample the read of a strip, and Ek is
k edges later. Every stage is one cycle, and no path inside ``clk`` is
multicycle. A 16-bit tag travels with each strip from the rotator to the merge
tree. It holds the strip (0 to 7), the candidate indexes ``dx + 8`` and
``dy + 8``, the block parity and flags for the first and last candidates of the
block.

======  ==================================  =================================================
Edge    Unit                                Registered at the edge
======  ==================================  =================================================
E-4     search control                      strip token (the first token of a block at the
                                            predictor transfer edge)
E-3     search control                      current bank read enables and addresses, and the
                                            current rotation amount
E-2     current banks, current align        current read, and the one-hot rotation select
E-1     current align, search control       current rows rotated into array order straight
                                            from the SRAM outputs, window bank read enables
                                            and addresses, and the rotator's shift, swap and
                                            tag
E0      window banks, rotator,              window read, the rotator's one-hot swap and
        current align                       shift selects with valid and tag, and the
                                            current rows held in S2
E1      rotator, current align              four reference rows after word swap and sample
                                            shift, and the current rows at the array
E2      PE array                            128 absolute differences added in pairs (64
                                            sums of 9 bits, each with one carry still to
                                            add)
E3      PE array                            16 slice sums of 8 samples (11 bits)
E4      SAD accumulation                    sums of rows 0 and 1 and of rows 2 and 3 for
                                            each 8-column group (12 bits)
E5      SAD accumulation                    the four-row sums of the first strip of each
                                            pair (13 bits), and on the second strip four
                                            8x8 SADs (14 bits)
E6      merge                               transport register in the south arm
E7, E8  merge                               partition sums over two levels
E9      merge                               51 costs of 19 bits
E10     tracker, result buffer              compare and update of the 51 best costs, and
                                            the buffer's load decision for the last
                                            candidate
E11     result buffer                       load of the block (at the earliest), with
                                            partition 0 on ``res_data``
======  ==================================  =================================================

Neither bank group has a read register. The window bank outputs feed the three
mux levels of the rotator, and the current bank outputs feed the rotation mux.
Each one-hot select is registered at the edge at which its banks sample the
read, so it has settled when the SRAM data arrives.

The four rows of a strip always lie in one row of 8x8 blocks, so the row
alignment is applied to the current strip (1,024 bits) and not to the
reference (2,048 bits). The sums of the first rows of 8x8 blocks are formed in
the merge tree while the last rows are read, and the ``LAMBDA`` product is
pipelined in the same way.

A slot is a cycle in which the token register gets no token. The current banks
are then idle two edges later, and the window banks two edges after that, so
the fill writes the current group first and the window group two cycles later
in the same slot. The fill requests a slot when the entry for its next beat is
occupied, and at most 10 are granted in a block. A beat passes an input
register before it is staged, so outside a search it reaches the banks three
edges after it was accepted.


Design decisions
================

These decisions came from the micro-architecture work. Their failing cases are
listed in "ime design review".

Need-order stream
    ``pix_tready`` is a register, so it cannot see the kind (``pix_tdest``) of
    the next beat, and it is high only when both a window beat and a current
    beat would be accepted. The source therefore sends window columns and
    current blocks in the order in which the searches first need them. A beat
    that must wait for the ring then never holds back data that the waiting
    search needs. The order is a rule of the interface, and the design does
    not detect a stream that breaks it. A source that takes one beat from a
    window queue and one from a current queue in turn at a row start fills
    the current slots while the window still lacks a column, and the engine
    then waits for ever. The reference model has a check of the rule for
    stream generators.

Per-entry staging addresses
    Each of the four entries of a staging group keeps its own bank address
    (and, for the window, its slot parity). A direct write then takes one beat
    a cycle, two edges after it was staged, without waiting for the group to
    fill.

Readiness from the registered predictor
    ``pred_ready`` is computed from a registered copy of ``pred_valid`` and
    ``pred_data``, because the readiness of a block depends on its position
    and its first-of-row flag. A predictor is taken only when its banks hold
    what it needs, so every wait for fill falls before the transfer and stays
    out of ``block_cycles``. ``pred_ready`` rises two cycles after
    ``pred_valid`` at the earliest.

Refresh after a core reset
    A core reset sets a refresh request in the core. The fabric side answers
    it with an ordinary crossing of ``LAMBDA`` and ``WINDOW_BASE``, and the first
    block of a row is not taken until that crossing is done. The core's copies
    then match the registers that software wrote before the reset.

Crossing copies without reset
    The fabric side keeps the two values that a crossing carries in registers
    of their own (``lambda_cross`` and ``wbase_cross``). They are loaded only
    when a crossing starts, which needs a fully idle handshake (no request
    and the acknowledge back at 0), and ``ahb_hresetn`` does not clear them. A
    fabric reset that cuts a crossing then leaves the core either its old
    pair or the complete new pair, never a mix of old and reset bits. For two
    ``hclk`` cycles after a fabric reset no crossing starts, because a
    request that the reset cut can still reach the core through its
    synchronizer, and the core may then take the values and acknowledge
    late. With ``clk`` at least 2.8 times as fast as ``hclk``, both have
    happened within those two cycles.

Writes without wait states
    A write to ``LAMBDA`` or ``WINDOW_BASE`` completes at once. If a crossing
    is in flight, the write marks the values for a second crossing, which
    starts as soon as the first has ended and carries the register values of
    that moment, so the core ends with the last values written. A fabric
    reset clears the mark.

Reset synchronized for assertion
    An asynchronous gate of the handshake outputs changed them between
    ``clk`` edges, outside the output budgets. ``rst_n`` is therefore
    synchronized for assertion too, and the ports close at a ``clk`` edge,
    together with the core reset.

Realignment after a core reset
    Items that the sources left at the ports from before a core reset must
    not be taken as the start of new work, and a row start of the aborted
    work cannot be told from one of new work by its content. The fill and
    the search control therefore each keep a flag (``beat_stale`` and
    ``pred_stale``) that samples the port's valid in every cycle of core
    reset and clears once the valid falls or the port is ready. The item
    that it marks, the one presented at the last edge of core reset, is
    dropped whatever its flags. Beats are then dropped until one with
    ``pix_tuser`` 1, and predictors until one with bit 27 set.
    ``pix_tready`` stays high while the fill drops. A dropped predictor
    blocks ``pred_ready`` for two cycles, because the registered copy still
    shows it in the cycle after its transfer. The rule as seen at the ports
    is given in "ime interface", section "Core reset alone".

Drain overlap
    The next predictor does not wait for an empty result buffer. The search
    control counts the blocks whose results have not yet entered the buffer
    (at most two). A predictor is taken when none is owed, or when one is
    owed and the buffer is empty, because only that block can then fill the
    buffer, and it does so at its last tracker update, ten or more cycles
    before the new block's first update. A sink that holds ``res_ready`` low
    for a few cycles of each drain then costs no block interval. If
    ``res_ready`` stays low for a whole block, the trackers hold that block
    until the buffer is free, and the next predictor waits.

Forwarding on AHB reads
    A read whose address phase coincides with the data phase of a write to the
    same register returns the value being written.

First token at the transfer edge
    The first strip token of a block is loaded at the edge of the predictor
    transfer. The block's center, left column, bank address bases and
    parameters are therefore computed from the registered predictor before the
    transfer. The parameters are the active copies of ``LAMBDA`` and
    ``WINDOW_BASE`` in the search control, which every transfer reloads from a
    selection made in advance: the next copies (the last values crossed) for a
    first-of-row block, and the active copies themselves otherwise.


Timing budget
=============

Logic depth is planned for the late stepping, 857.6 ps, so that the base
stepping closes with margin and the ECO rounds have little to repair. The
figures below use the locked 26.8 ps of setup uncertainty, about 80 ps of
clock-to-output and 35 ps of setup for a scan flip-flop at the slow corner, and
the SRAM's 218 ps clock-to-output and 50 ps setup. The SRAM has only a typical
view, which is timed with a 10% derate, so the SRAM figures are estimates.

==========================================  ===================================  =========================================
Path                                        Fixed parts                          Left for logic and wire
==========================================  ===================================  =========================================
register to register                        26.8 + 80 + 35 ps                    716 ps, 682 ps after the 5% derate
register to SRAM input                      26.8 + 80 + 50 ps                    701 ps with two hold buffers *(estimate)*
SRAM output through muxes to register       26.8 + 240 (218 x 1.10) + 35 ps      556 ps *(estimate)*
``pix_*``, ``pred_*`` input to register     386 ps outside (45%) + 26.8 + 35 ps  410 ps
register to ``pix_tready``, ``pred_ready``  386 ps outside + 26.8 + 80 ps        365 ps, reset gate included
register to ``res_*`` output                343 ps outside (40%) + 26.8 + 80 ps  408 ps
``res_ready`` to register                   343 ps outside + 26.8 + 35 ps        453 ps
==========================================  ===================================  =========================================

The SRAM output paths carry the three 4:1 mux levels of the rotator from the
window banks to the E1 row registers, and one 4:1 mux level from the current
banks to the E-1 register. At the base period every figure gains up to
35.2 ps. A register-to-register stage holds about ten levels of logic or one
20-bit add. The current rows cross column WB between the E0 hold register in
S2 and the E1 output register in S1, and the 8x8 SADs go from S1 to the south
arm between E5 and E6. Both stages carry wire only. Of the placed paths, the
longest is E1 to E2 in S1, from the current output register to the pair adders
of the PE array. The AHB ports have 1,250 ps outside and about 1,100 ps inside.

For hold, the SRAM needs 50 ps at every corner, against about 36 ps of
clock-to-output of a flip-flop at the fast corner and 8 ps of hold
uncertainty. This is why each SRAM input gets about two hold buffers, placed
in a channel of about 5 um along each SRAM pin edge.


Floorplan
=========

Outline
-------

The outline is an L, a bounding rectangle of 1.6:1 without its north-east
corner (40% of the width and 45% of the height), which belongs to the
fractional motion estimation block. The L has 0.82 of the rectangle's area, so
with height H its area is 1.6 x 0.82 x H\ :sup:`2` = 1.312 H\ :sup:`2`.
Utilization, taken as cells and macros over the L-shaped core, is 50% at the
start of placement. The SRAM area is 12 x 33.25 x 46.8 = 18,673 um\ :sup:`2`.

========================  ===========================  ===============================
Figure                    First estimate               At RTL freeze
========================  ===========================  ===============================
cell area                 8,300 um\ :sup:`2`           9,245 um\ :sup:`2` (62,185 cells)
core area at 50%          53,946 um\ :sup:`2`          55,884 um\ :sup:`2` (49.96%)
bounding box of the core  325 x 203 um (H = 202.8 um)  331.3 x 206.3 um
bounding box of the die                                333.5 x 208.4 um
die area (the L)                                       57,050 um\ :sup:`2`
notch                     130 x 91 um                  133.1 x 93.7 um
========================  ===========================  ===============================

The outline was fixed at RTL freeze from the synthesized cell area of the
frozen RTL, with the L sized so that the cells and SRAMs filled 50% of its
core, and then joined the locked targets. ``make floorplan`` draws that
outline for any later netlist, whose utilization may then differ a little
from 50%. The die keeps a
1.08 um margin around the core. The west arm is 60% of the width (195 um) and
spans the full height. The south arm is the 130 x 112 um rectangle east of it.

An SRAM column holds four SRAMs of 46.8 um with three gaps of about 3.2 um,
197 um in all, so the core must be at least 197 um high. The synthesized
area at RTL freeze fixed the die at 333.5 x 208.4 um with a notch of 133.1 x
93.7 um, and the core (206.3 um) is taller than the columns need, so the L floorplan below
is used and the fallback at the end of this section is not. Rows in the gaps
carry placement blockages.

West arm
--------

From west to east, the west arm holds five strips.

=====  ========  =========  ==========================================
Strip  Width     Density    Contents
=====  ========  =========  ==========================================
WA     33.25 um             window banks 0 to 3, bank row 0 to 3 from
                            south to north, mirrored (MY) so that the
                            pins face east
S1     62 um     45%        stream intake, window staging, search
                            control, rotator, PE array, accumulation,
                            current output register, in four slices
                            level with the bank rows
WB     33.25 um             window banks 4 to 7, upright (R0), pins
                            facing west
S2     28 um     25%        current staging group, current rotation,
                            aligned and hold registers
C      33.25 um             current banks 0 to 3 from south to north,
                            upright (R0), pins facing west into S2
=====  ========  =========  ==========================================

The three columns and two spines take 189.75 um of the 195 um arm, and the
remaining 5 um is edge margin. The densities are estimates at the start of
placement. S1 (62 x 197 = 12,214 um\ :sup:`2`) holds about 31,000 cells at the
mean cell area of 0.163 um\ :sup:`2` (8,300 um\ :sup:`2` over 51,000 cells) and
1,024 flip-flops, about 5,500 um\ :sup:`2`. S2 (28 x 197 = 5,516 um\ :sup:`2`)
holds about 3,100 flip-flops (4 x 262 staging bits and two registers of
1,024 bits) at 0.45 um\ :sup:`2` with their input multiplexers, about
1,400 um\ :sup:`2`. The south arm holds about 15,000 cells of merge tree, trackers,
result buffer and AHB slave, 2,450 um\ :sup:`2` in 14,560 um\ :sup:`2` (17%).
The spare room takes the hold buffers (about 4,200 in S1 and 2,100 in S2), scan
conversion and timing repair.

The merge tree and trackers lie against the notch corner, the result registers
along both notch faces, and the AHB slave against the south edge. Of the data
path, only the 8x8 SADs (4 x 14 bits a pass) leave S1 for the south arm.

M6 across the columns
---------------------

An SRAM blocks M1 to M4, and M5 and M7 run north and south, so M6 is the only
layer that crosses a column from west to east. The ASAP7 M6 pitch is 0.064 um,
so the four SRAMs of a column (187.2 um) give 2,925 tracks, and the gaps about
150 more. With M6 power straps over the columns held to about a tenth of the
tracks, about 2,630 remain. About 1,400 nets cross WB: 1,024 bits of current
rows, 260 bits of current fill, about 60 current bank control bits and 56 SAD
bits. They use 53% of the free tracks *(estimate)*. The pixel and predictor
wires (295 nets) cross WA on M6.

Pins
----

================  ====  =============================================
Edge              Pins  Ports
================  ====  =============================================
west, on M6       295   ``pix_*``, ``pred_*``
both notch faces  66    ``res_*``
south             124   ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, scan
================  ====  =============================================

``clk`` enters on the south edge below S1, and ``hclk`` next to the AHB pins.

Fallback for a lower core
-------------------------

A core lower than 197 um cannot stack four SRAMs, so in the fallback no column
holds more than three. Column WA holds window banks 0 to 2 and column WB banks
4 to 6, 147 um high each. Window banks 3 and 7 and the four current banks go
to the south arm, whose core is then lower than 108 um, so they stand as three
columns of two along its west side, and the merge tree and trackers take the
width that column C leaves in the west arm. The figures in this table are
estimates from the outline above and have not been placed.

=====================================  ===========================  =============================
Bus                                    Length *(estimate)*          Pipeline change
=====================================  ===========================  =============================
window banks 3 and 7 to slice 3 of     about 150 um                 one read register near S1 for
the rotator (512 bits)                                              all eight window banks, so
                                                                    the window path gains a cycle
current banks to the array             about 150 um                 none, the E0 hold stage moves
(1,024 bits)                                                        to the south arm and carries
                                                                    the rows
window entry 3 to banks 3 and 7 and    about 150 um                 one transport register for
current fill (520 bits)                                             each group, direct writes
                                                                    one cycle later
=====================================  ===========================  =============================

The window read register adds one cycle to every block, so ``block_cycles``
becomes 2,388 against the goal of 2,390, and the mean 8K interval grows by one
cycle. About 2,100 nets (512 window bits, 1,024 current bits, 520 fill bits and
the bank controls) then run between the south arm and S1 instead of crossing
column WB, and their routing has not been estimated.


Clocking
========

The core clock tree is built for the registers, and the SRAM clock pins are
joined to it afterwards, so that the SRAMs and their registers share one tree.
Clock gates (``ime_clock_gate``, an ICG with its test enable on ``scan_en``)
stop the data registers of the rotator, current alignment, PE array and
accumulation when no search runs, the fill's input register and staging entries
between beats, each tracker bank between updates, and the result buffer between
loads and shifts. Valid and control flip-flops with resets stay on the ungated
clock.

The tree of ``clk`` is budgeted at 450 ps of insertion delay at SS, half the
period, so that the port budgets, which count from the mean clock arrival, do
not hide a long tree. The registers on port paths, the first and last flop of
every scan chain included, lie within 5% of the period (44.6 ps) of the mean
arrival of all registers at every corner. The clock tree stage balances
them on its estimate, and the repair stage on the routed database corrects
them on the extracted tree.

Every signal between the two clocks passes a two-flop ``ime_sync``. The
parameter and status words cross as qualified data, held stable by a
four-phase request and acknowledge handshake, and every crossing path keeps a
maximum-delay bound in the constraints. The parameter words cross from the
fabric side's copies without reset, so a fabric reset cannot change them while
the core takes them.


Power grid
==========

The grid has the cell rails, straps on M5 and M6, and a mesh on M8 and M9
whose M9 straps are the block's supply pins. The M8 pairs repeat every
17.28 um, two M6 pitches, since the M5 straps carry the current of their
column to the nearest M8 pair and their drop grows with the square of that
distance. The M5 straps over the SRAMs reach their M4 supply pins. M6 straps over the SRAM columns are held to about
a tenth of the tracks, because M6 carries the buses across them, and M7 carries
only via stacks. Static IR drop is held to 3% of the supply on each rail, with
3 mW for each SRAM (36 mW for the twelve).


Scan
====

Scan has 16 chains, 15 on ``clk`` and one on ``hclk``, stitched by location so
that no chain changes clock. They shift at 100 MHz. ``scan_mode`` bypasses the
reset synchronizer, and ``scan_en`` drives the test enable of every clock gate.
No flip-flop has an asynchronous clear, so the synchronizer flops are scan
flops like the rest, and no chain ends on the first stage of a synchronizer. The ASAP7 scan flop has only
an inverted output, so a chain may invert its data. In the RTL, ``scan_in`` is
unread and ``scan_out`` is tied to 0 until the chains are stitched.


Sign-off targets
================

Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on cells
and nets and 10% on instances that have only a typical view.

=========================  ======================================================================
Target                     Value
=========================  ======================================================================
``clk``, base stepping     892.8 ps (1.120 GHz) in ``func``
``clk``, late stepping     857.6 ps (1.166 GHz) in ``func``, by ECO rounds
``hclk``                   2.5 ns (400 MHz), asynchronous to ``clk``
both clocks in ``shift``   10 ns (100 MHz)
setup uncertainty          3% of the period: 26.8 ps (``clk``, both steppings), 75 ps (``hclk``),
                           300 ps (``shift``)
hold uncertainty           8 ps
``pix_*``, ``pred_*``      input and output delay 45% of the ``clk`` period
``res_*``                  input and output delay 40% of the ``clk`` period
``ahb_*``                  input and output delay 50% of the ``hclk`` period
port driver and load       ``BUFx4_ASAP7_75t_R``, 4 fF
utilization                50% at the start of placement, fixing the outline at RTL freeze
cells                      at most 100,000 (twice the estimate)
SLVT cells                 at most 25% of cells, LVT free
static IR drop             at most 3% on each rail, 3 mW for each SRAM
layers                     signals M1 to M7, supply up to M9 (M8 and M9 carry power)
outline and pins           as in the floorplan above
``block_cycles``           at most 2,390 (workload run, ``res_ready`` high)
``block_interval_cycles``  at most 2,390 (mean within a CTU row, source following its duty)
=========================  ======================================================================


Late stepping
=============

The next stepping adds 8K60 and needs 1.166 GHz. The base stepping sells 8K50
at 1.120 GHz, and both are delivered. The stepping comes from timing ECO rounds
on the routed base database.

The RTL, netlist function, floorplan, pins, macros and clock tree are frozen.
Cells may be resized, swapped in Vt, buffered or moved, with at most 4% of the
instances touched over all rounds, about 2,700 of about 67,000 instances
*(estimate)*. Each round is a script on the routed base. It is proved
equivalent to the frozen RTL and signed off at 857.6 ps with the same limits,
the SLVT cap included. The stepping's configuration adds a goal of
``period_ns`` at most 0.8576 with its own constraints at 857.6 ps, because the
locked clock entry alone binds only 892.8 ps. Each round reports its touched
instances and WNS. The base should close with SLVT well under 25% so that the
rounds have room.

The hand-off holds both routed databases and their GDS, the ECO scripts and
each round's figures.


Framing revision
================

The 1.166 GHz stepping trusts its row counters and ignores ``pix_tlast``, so a
DMA that drops or repeats a beat corrupts every later block without a trace.
Its framing revision checks the framing of the pixel stream and reports an
error in the sticky flag ``FRAMING``, ``STATUS`` bit 3. The released base and
1.166 GHz steppings stay as they are and stay buildable. In every other
respect the revision behaves as the 1.166 GHz stepping. The counters still
decide where columns and blocks end, and a framing error neither stops nor
realigns the fill. The rules, the flag and its reset behaviour as seen from
outside are specified in "ime interface", section "Framing".

Check
-----

A small unit, ``ime_framing``, sits in the fill beside the input register.
One cycle after a beat is accepted, it compares the beat's ``pix_tlast`` and
``pix_tuser`` with the row counters of its kind. It sees only stored beats, so
the beats that the fill drops after a core reset, before the row start, are
not checked. The first error sets ``FRAMING``, and only a core reset clears
it. The flag reaches the fabric in the existing ``STATUS`` snapshot, with the
latency of bits 1:0 and 31:16.

The check catches a beat lost, repeated or added inside a window column or a
current block, and a misplaced ``pix_tlast`` or ``pix_tuser``. It cannot see a
whole window column (128 beats) or current block (32 beats) lost or added,
because the next one starts at row 0 with correct flags. The counters then
stay in step with the flags, while every later block is searched against the
wrong pixels.

Registers
---------

The revision adds four flip-flops and changes the next-state logic of one.
The names are those that synthesis of the patched RTL gives them.

================================  ===========================  ==========================================
Register                          Clock                        Job
================================  ===========================  ==========================================
``u_fill.beat_last_q_reg``        ``clk`` behind the fill's    ``pix_tlast`` port register, beside
                                  input gate                   ``u_fill.beat_user_q_reg``
``framing_reg``                   ``clk``, ungated             ``FRAMING`` in the core, synchronous reset
``u_regs.status_hold[18]_reg``    ``clk``                      ``FRAMING`` in the core's status hold
                                                               register
``u_regs.status_q[18]_reg``       ``hclk``                     ``FRAMING`` in the fabric's status register
``ahb_hrdata[3]_reg``             ``hclk``                     read data bit 3, existing register with a
                                                               new next-state cone
================================  ===========================  ==========================================

The flag's reset is synchronous, so the flag needs a clock edge while the core
is in reset. The fill's input gate is enabled only while ``pix_tready`` may be
high, and the core reset holds ``pix_tready`` low. Behind that gate the flag
could never clear after an error, and an error on the last beat before a
stall would be lost. The flag is therefore on the ungated ``clk``, and an ECO
must keep it on an ungated leaf or behind a gate that the reset opens.
``FRAMING`` takes a new top bit (18) of both status registers, so that every
status register of the released stepping keeps its name.

Build and sign-off
------------------

The revision is built as an ECO of the 1.166 GHz stepping. The files of
``rtl/``, ``tb/`` and ``model/`` and the flow do not change. The RTL, bench and
model changes are patches in ``eco/framing``, and ``make framing`` applies them
to copies under ``build/ime/framing/src``, checks the patched model with its
self-test and writes the framing faults that the bench plays.
``make framing_synth`` synthesizes the patched RTL with the released synthesis
script at 857.6 ps into ``build/ime/framing/1_synth.v``. The rules are in
``eco/framing.mk``.

The sign-off configuration ``ime-framing`` includes the locked limits, times
``clk`` at 857.6 ps with the locked 26.8 ps of setup uncertainty and adds the
goal ``period_ns`` at most 0.8576, as the 1.166 GHz stepping does. Its design
description names the patched copies. Its frozen table starts from the
stepping's final database and keeps ports, pins, pin order, outline,
placement and clock tree. The four new flip-flops are excepted by name as new
sinks of the clock tree. A start cell that the change removes, or resizes so
that it must move, is excepted by name once the change is built, and never an
SRAM.

Verification
------------

The revision's bench keeps the twelve runs of the released bench, which is
the most that sign-off takes. Every run checks that ``FRAMING`` reads 0 after
its clean stream, and the run ``registers`` takes ``+framing``, which plays
fourteen faults that the patched model writes after its case. Each fault
runs after a core reset with the stream idle and a ``STATUS`` read in the
first ``hclk`` cycle after it. Thirteen are sent alone, cut where the fill
stops before the first predictor, and one runs the whole case with its
predictors and results. The bench compares ``FRAMING`` with the model's first
beat in error in every ``STATUS`` read, and after the fault that ends on the
last beat before a stall it also resets the fabric nine times.

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
model self-test, with the framing rule      10 passed, 0 failed
sign-off ``lock``, ``design``, ``bench``    PASS, 12 of 12 runs, 6.3 s of simulation
sign-off ``coverage``                       100% of lines, 99.3% of branches (the two
                                            ``scan_mode`` arms of the reset select missed,
                                            as in the released RTL)
sign-off ``mutants``                        28 of 30 and 18 of 20 caught, with one mutant in
                                            ``ime_framing``, caught by ``registers``
synthesis of the patched RTL at 857.6 ps    63,446 cells and 27,577 um\ :sup:`2`, against
                                            62,185 cells and 27,454 um\ :sup:`2` for the
                                            released RTL
==========================================  ==================================================

The four mutants that survive are those of the released RTL, which the run
record "Survivors of the drain-overlap mutant check" finds unreachable or
without effect at the ports. The synthesized netlist has four more
flip-flops. Mapped alone, ``ime_framing`` takes 9 cells and ``ime_fill`` and
``ime_regs`` 23 more, but ABC maps the flat design afresh, so the whole count
moves by 2%.

The change to the stepping's database, its gate-level runs, equivalence,
frozen table, timing, layout checks and the project's own checks have not
been run yet.
