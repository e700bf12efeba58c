Clock balance trials T3 to T5 and trees K3 and K4
=================================================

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

Tree K4 (P10 placement, commit ``ab13c15``) is the first built this way. It removed 29 delay buffers that led to SRAMs only, put 155 cells ahead of branches, and found no leaf left early:

::

   tree: 29 delay buffers lead to SRAM clock pins only
   clock balance: 155 cells ahead of branches, up to 574.6 ps at SS
   clock balance: round 0, registers 499.9 to 609.1 ps at SS, 99th percentile 573.3 ps
   clock balance: 0 leaves delayed, 0 of them split from other tree cells

.. list-table::
   :header-rows: 1

   * - Figure (before repair)
     - K2
     - K4
   * - register insertion at SS, min / mean / max
     - 345 / 512 / 596 ps
     - 439 / 553 / 609 ps
   * - register skew at SS, FF
     - 251.2, 152.5 ps
     - 170.0, 112.4 ps
   * - SRAM after its earliest launching register, SS
     - 46 to 195 ps
     - -27 to 79 ps
   * - SRAM after its earliest launching register, FF
     - 26 to 130 ps
     - -10 to 89 ps
   * - setup WNS, TNS
     - -142.0 ps, -17.8 ns
     - -228.5 ps, -34.2 ns
   * - hold WNS, endpoints
     - -119.2 ps, 2,024
     - -70.0 ps, 1,824

K4 falls short of T5 in two ways. A few registers stay past the 99th percentile (609 against 573 ps), which the balance only delays up to and never brings forward. And the branches that also lead to banks 1 and 2 were delayed with their registers, so those two banks came 57 and 79 ps after their earliest launching register at SS, against 100 ps ahead as planned. The next tree speeds up the late leaves and keeps branches that lead to an SRAM out of the branch delay.

Repair after K4 (``flow/cts_repair.tcl``, SS and FF loaded) closed setup to -26.7 ps on 16 endpoints (TNS -191 ps), inside one butterfly lane, and hold to +9.6 ps. It inserted 10,177 hold buffers, against 16,169 after K2, and left 116,100 cells against 119,905. ``rf_read`` has 36.8 ps. The worst path before repair ended at the enable of a register-file entry gate, whose clock pin stands 170 ps before the lane registers that launch the enable (379.4 against 549.7 ps at SS), because the gate's own branch to its 32 flops lies between them:

::

   Endpoint: denoiser/file/gen_entry[25].gate/icg
             (rising clock gating-check end-point clocked by clk)
                         549.7  549.7   clock network delay (propagated)
                         379.4 1283.6   clock network delay (propagated)
                               -228.5   slack (VIOLATED)
