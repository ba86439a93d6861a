Clock tree by strip taps
========================

The clock tree of route-4 (route-3's) reaches the registers of ``clk``
between 373.0 and 578.5 ps at SS, against the specification's insertion
budget of 450 ps, and it is the one open item of the base. This record
follows the first rework (record r012) through two more attempts, each judged
at the clock tree stage on the placement estimate, and then runs the third
through the flow as run route-5. The scratch runs used the frozen RTL
(commit 7349a0c) and the placed database of route-4, whose content hash is
unchanged at HEAD.

What held up attempt 1
----------------------

Attempt 1 cloned the clock gates by cluster and gave the ungated registers
leaf buffers, and let the tree builder build one tree above the 1,188 leaf
drivers. Its hold repair took 5,224 delay cells without the port balance
(8,293 with it). A classification of the hold paths under 5 ps at FF on its
bare tree (scratch run h9, 3,362 endpoints) against the stock tree's (h8,
3,442) shows where they came from:

=========================  ==============  ============
Endpoints under 5 ps (FF)  stock tree, h8  attempt 1, h9
=========================  ==============  ============
SRAM inputs                53              2,069
S2 into S1, D pins         221             438
within a strip, D and SI   2,691           588
from input ports           273             266
=========================  ==============  ============

The SRAM clock pins hung on the net that feeds the nearest clock gate. Under
the stock tree that net sits high in the tree, so the SRAMs were clocked
about 100 ps ahead of the registers, which their 50 ps of input hold needs.
Under attempt 1 the nearest gate is a leaf clone, whose input net arrives
with the registers, and 2,069 SRAM inputs missed hold by up to 91.6 ps. The
tree's root stood east of column WB, so the registers of S1 were clocked
about 60 ps after those of S2, and 438 paths from S2 into S1 missed hold.
Within a strip the leaf drivers did better than the stock tree.

Attempt 2: a trunk to one tap per strip group
---------------------------------------------

A BUFx24 at the pin drives a trunk to three taps, one for WA and S1, one
for WB and S2 and one for column C and the south arm, each at the centre of
its leaf drivers, and the tree builder builds the three tap trees alone
(``-clk_nets``). The early taps are delayed to the latest by BUFx12 cells,
and each SRAM clock buffer hangs on the nearest tree buffer whose output is
at least 125 ps ahead of the register mean (scratch run a2).

The east tap's tree was 150 ps later than the west's before matching (its
leaf drivers at 391 ps, the west's at 242), since the trunk reaches it over
about 270 um and the tree below it had four levels over 589 leaf drivers.
The SRAM buffers hung on the west and middle taps' first nets with wires of
80 to 133 um, which slowed those trees by about 40 ps after they had been
matched. The registers ended at 392.4 to 521.2 ps and the stage at -27.3 ps
of setup.

Attempt 3: four taps and SRAM column branches
---------------------------------------------

The east group is split at its leaf drivers' median height into a south and
a north tap (scratch run a3), which took the east's leaf drivers from 391 to
349 ps. Each SRAM column then gets a branch of its own from the trunk
(scratch run a4): a head buffer beside the trunk cell that feeds it (the pin
buffer for columns WA and WB, the first trunk repeater for column C), a
BUFx24 beside the column's clock pins and a BUFx12 at each pin. Delay
buffers after the head buffer match the column to 100 ps ahead of the
register mean, so the trunk's load does not change once the taps are
matched.

One endpoint, ``u_pe_array.pair_q[16]_reg``, kept -14.6 ps after setup
repair in run a4: it launches late under the middle tap (422 ps) and
captures early under the south tap (357 ps) through an 800 ps datapath. The
clock tree stage now delays the leaf driver of such an endpoint by a BUFx4
when the paths from its registers have at least 40 ps to spare. On run a4's
database that step found 131.8 ps to spare, and setup went to +7.2 ps
with hold at -12.4 ps at FF before hold repair.

Results at the clock tree stage
-------------------------------

Clock arrival at SS on the placement estimate of each run's final clock
tree database (``8_cts.odb``), by ``lat.tcl`` and ``kind.tcl`` of the study
folder; delay cells counted by instance name in the database.

=================  ==============  ==============  ==============  ==============
Run                stock tree, h8  attempt 2, a2   attempt 3, a3   attempt 3, a4
=================  ==============  ==============  ==============  ==============
Registers (ps)     409.9-585.8     392.4-521.2     357.6-472.3     356.0-404.5
Mean of all pins   470.3           454.6           405.4           384.0
SRAM clock pins    306.9-408.3     113.2-411.0     160.1-362.0     278.6-286.9
Hold delay cells   5,242           3,755           2,545           1,298
Instances          76,368          74,612          73,401          72,131
Setup SS (ps)      +1.0            -27.3           -1.5            -14.6
Hold FF (ps)       +2.9            +3.2            +3.3            0.0
=================  ==============  ==============  ==============  ==============

Run h8 reran route-4's clock tree stage and gave a database with the same
cell counts as route-4's. The stock tree's clock arrivals are those of its
bare tree (``8_tree.odb``,
record r012), before the port balance, and its other figures those of its
final database. By strip,
run a4's registers read S1 365.0 to 401.2 ps, S2 361.2 to 395.0 and the
south arm 356.0 to 404.5.

Run route-5
-----------

Run route-5 is the flow of commit 3ad1160 (attempt 3 with the capture clock
step) from the placed database through the clock tree stage and global route
in the working build, at the pinned thread counts (6 for the clock tree, 8
for global route). It reproduces run a4 up to setup repair, and the new
step delays one leaf driver::

  setup      setup SS -15.5 ps (TNS -15.5), hold FF -47.2 ps (TNS -6207.9)
    u_pe_array.pair_q[16]_reg/D: -15.5 ps, clock of u_pe_array.u_pair_gate.u_icg_leaf7 delayed (133.5 ps to spare after it)
  skewed     setup SS 8.9 ps (TNS 0.0), hold FF -47.2 ps (TNS -6238.4)
  final      setup SS 7.2 ps (TNS 0.0), hold FF 0.0 ps (TNS 0.0)

The project's clock check (``scripts/clock_skew.tcl``, placement estimate,
SS) on the clock tree database::

  clk at SS: 13385 registers, insertion delay min 356.0 max 413.3 mean 384.1 ps, global skew 57.3 ps
  ok    421 port registers within 20.9 ps of the mean of every register (384.1 ps), allowed 44.6 ps
  SRAM clock pins at SS: 12, 278.6 to 286.9 ps
    S1          3222 registers, 365.0 to 401.2 ps (mean 386.3), skew 36.2 ps
    S2          3567 registers, 361.2 to 395.0 ps (mean 379.7), skew 33.9 ps
    south arm   6596 registers, 356.0 to 413.3 ps (mean 385.5), skew 57.3 ps
  CLOCK SKEW PASS

The latest registers (413.3 ps) are the ten behind the delayed leaf driver.
The tree has eleven levels from the pin (``make picture_clock``,
doc/images/ime_clock_tree.png): the south arm's registers hang on level 8,
S2's on level 10 and S1's on level 11, since the west and middle taps sit
behind five and three delay buffers.

Global route ended with no overflow and met timing on its estimate::

  routed     setup SS -64.8 ps (TNS -3155.2), hold FF -2.1 ps (TNS -6.0)
  repaired   setup SS -11.0 ps (TNS -155.4), hold FF -3.7 ps (TNS -4.2)
  repaired 2 setup SS 2.5 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)

==========================  ======================  ================
Global route                route-4 (stock tree)    route-5 (taps)
==========================  ======================  ================
Setup SS / hold FF (ps)     -21.3 / +0.2            +2.5 / +5.0
Hold delay cells            5,985                   1,524
Instances                   77,242                  72,389
Overflow                    0                       0
==========================  ======================  ================

Route-4's global route is route-2's (record r010).

Detailed route and the clock on the routed wires
------------------------------------------------

The detailed route took 1 h 32 min on 14 threads (peak 34.6 GB) and ended
with no violation. A first start was killed by the kernel's out-of-memory
killer 16 minutes in, while a scratch sign-off run shared the machine, and
the stage was run again. The project's clock check on its extraction
(``scripts/clock_skew.tcl``, the platform's rules, SS)::

  clk at SS: 13385 registers, insertion delay min 304.2 max 394.3 mean 354.4 ps, global skew 90.1 ps
  FAIL  421 port registers within 55.1 ps of their own mean (366.9 ps), allowed 44.6 ps
  ok    421 port registers within 42.6 ps of the mean of every register (354.4 ps), allowed 44.6 ps
  SRAM clock pins at SS: 12, 261.4 to 283.7 ps
    S1          3222 registers, 355.7 to 394.3 ps (mean 378.7), skew 38.6 ps
    S2          3567 registers, 344.4 to 377.5 ps (mean 363.7), skew 33.2 ps
    south arm   6596 registers, 304.2 to 361.3 ps (mean 337.4), skew 57.1 ps

Every register and SRAM clock pin is now within the 450 ps budget, 184 ps
below route-4's latest register. The routed wires are faster than the
clock tree stage's M5 estimate, and more so on the long trunk to the east
taps, so the south arm moved 48 ps earlier and S1 only 8: the taps that were
matched on the estimate stand up to 41 ps apart on the extraction. The
port registers therefore spread beyond the limit around their own mean,
with the early ones in the south arm. This is what the first repair round's
clock repair is for, and it buffered four early groups of port registers
(32 to 43 ps early against the window of 30 ps).

The first repair round read, on the same extraction::

  extracted  setup SS -11.9 ps (TNS -11.9), hold FF -9.7 ps (TNS -294.7)
  4 port register groups buffered, 0 clock nets over 55.0 ps of slew, 0 leaves split
  4 tie cells added
  [INFO RSZ-0034] Found 30 slew violations.
  [INFO RSZ-0032] Inserted 281 hold buffers.
  repaired   setup SS 13.6 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  328 cells added or resized
  646 nets rerouted

Route-3's first round had started from +6.1 ps of setup and -15.9 ps of hold
and ended at +6.1 and +5.0. The round's detailed route took 35 minutes
(peak 38.3 GB) and ended with no violation. On its extraction the clock
check passes at both corners::

  clk at SS: 13385 registers, insertion delay min 304.5 max 394.5 mean 354.3 ps, global skew 90.0 ps
  ok    421 port registers within 43.3 ps of their own mean (367.4 ps), allowed 44.6 ps
  ok    421 port registers within 40.1 ps of the mean of every register (354.3 ps), allowed 44.6 ps
  SRAM clock pins at SS: 12, 254.7 to 283.4 ps
    S1          3222 registers, 355.7 to 394.5 ps (mean 378.8), skew 38.7 ps
    S2          3567 registers, 344.5 to 377.5 ps (mean 363.7), skew 33.1 ps
    south arm   6596 registers, 304.5 to 360.8 ps (mean 337.3), skew 56.3 ps
  CLOCK SKEW PASS
  clk at FF: 13385 registers, insertion delay min 196.5 max 245.4 mean 223.3 ps, global skew 48.9 ps
  SRAM clock pins at FF: 12, 162.5 to 181.7 ps
  CLOCK SKEW PASS

The port registers pass with 1.3 ps to spare around their own mean, so the
second and third rounds, which do not repair the clock, must not move them.
The second round read setup +13.1 ps and hold -2.8 ps on one endpoint at FF
on the same extraction and added 14 hold buffers (28 nets rerouted).

The same database read at the stepping's 857.6 ps (``eco/common.tcl``,
extraction at SS, TT and FF) gives setup -22.1 ps at SS with a TNS of
-165.0 ps on 20 endpoints, against route-4's -29.2 ps, -365.4 ps and 51
endpoints (record r014).

The second round's detailed route took 42 minutes and ended with no
violation. The third round read its extraction::

  extracted  setup SS 13.1 ps (TNS 0.0), hold FF 1.2 ps (TNS 0.0)
  [INFO RSZ-0032] Inserted 2 hold buffers.
  repaired   setup SS 13.1 ps (TNS 0.0), hold FF 5.0 ps (TNS 0.0)
  2 cells added or resized
  4 nets rerouted

So no endpoint misses setup or hold on the second round's routed database
in the flow's view, and the third round restores the 5 ps hold margin.
Route-4 had ended its rounds at +6.0 ps of setup. The third round's
detailed route took 34 minutes (peak 36.2 GB) and ended with no violation,
and fill and GDS followed. The sign-off run of route-5 had only just started
when this record was written and was stopped, so route-5 is not signed off.
