Clock balance trials T3 to T5 and tree K3
=========================================

K1 and K2 left 164 and 251 ps of register skew at SS, and hold repair then added about 16,000 buffers. The registers' arrivals in K2 ran from 345 to 596 ps at SS, and the early ones sat on the branches of clock gates. The tree builder balances gated branches against free ones only coarsely, and it pads the SRAMs' own branches with delay buffers up to the registers' insertion, which clocked bank 0 195 ps after its earliest launching register.

``flow/clock_balance.tcl`` adds delay after the tree is built, from the arrivals at SS with placement parasitics. Trials T3 to T5 ran it on the K2 database (commit ``8cd45c9``, P8 placement) at three threads, followed by ``flow/clock_report.tcl``. They ran without the tree builder's delay buffers being touched.

- T3 delays leaves only. Every register clock net whose mean is more than half a cell below the 99th percentile less 60 ps gets a chain of BUFx4 ahead of its driver, and a net that also feeds other tree cells has its registers split off behind a BUFx8 first. Three rounds, the first at an assumed 20 ps a cell.
- T4 is T3 with 40 ps in place of 60 ps and 30 ps a cell assumed.
- T5 first delays whole branches, ahead of their buffer or clock gate, until each branch's latest register reaches the 99th percentile, and then runs the leaf rounds of T3 twice.

::

   T3  clock balance: round 1, registers 520.8 to 596.2 ps at SS, 99th percentile 591.2 ps
   T3  clock balance: 34.0 ps a cell (median of 549 leaves)
   T5  clock balance: 261 cells ahead of branches, up to 591.2 ps at SS
   T5  clock balance: round 0, registers 520.7 to 594.4 ps at SS, 99th percentile 589.5 ps
   T5  clock balance: 0 leaves delayed, 0 of them split from other tree cells

.. list-table::
   :header-rows: 1

   * - Figure
     - K2
     - T3, leaves, 60 ps
     - T4, leaves, 40 ps
     - T5, branches, then leaves
   * - delay cells added
     - 0
     - 1,431
     - 2,195
     - 261
   * - register insertion at SS, min / mean / max
     - 345 / 512 / 596 ps
     - 457 / 547 / 596 ps
     - 468 / 553 / 596 ps
     - 461 / 570 / 594 ps
   * - register skew at SS
     - 251.2 ps
     - 139.2 ps
     - 127.7 ps
     - 133.2 ps
   * - register skew at FF
     - 152.5 ps
     - 91.9 ps
     - 82.6 ps
     - 80.6 ps

The skew counts the early arrival at the earliest register against the late arrival at the latest, so the 5% derates alone give about 55 ps of it at SS. Leaf delay cells also take load off their parent nets, so sibling leaves come earlier, and a third round of T4 found registers back at 430 ps.

Tree K3 (P9 placement) removed every delay buffer of the tree builder, 82 of them, and ran the leaf rounds of T4. The registers then spread from 334 to 590 ps at SS before balancing, which took 6,518 cells, and the skew came out at 152.2 ps at SS and 130.5 ps at FF. Timing repair after it started from -297 ps on the enables of the register file's entry gates. Those gates stayed early while the registers that launch their enables were delayed. K3's SRAMs, with no delay buffers, came 11 to 72 ps ahead of their earliest launching register at SS, but banks 1 and 2 were still 11 and 21 ps after at FF.

The flow therefore removes only the delay buffers that lead to SRAM clock pins only (20 of 97 in K2), delays whole branches as in T5, so that a clock gate moves with its registers, and keeps the leaf rounds at 60 ps for what is left. Each SRAM is then set 100 ps ahead of its earliest launching register at SS, within 20 ps. T5 did not remove the SRAM delay buffers, and its SRAMs came 54 ps after to 22 ps ahead of their earliest launching register. Setup after T5 was -172 ps before repair, against -142 ps after K2, and has not been traced.
