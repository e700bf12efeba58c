Clock tree trials T1 and T2
===========================

Both trials built the clock tree on the P4 placement (commit ``28fc8f2``), which was at hand while the frozen RTL was being placed. They ran ``flow/cts.tcl`` at four threads with the SS and FF corners loaded, wire RC of M5 on the clock and BUFx4 to BUFx12 buffers, and ``flow/clock_report.tcl`` on the result. Only the way the SRAM clock pins join the tree differs.

T1 took the nine SRAM clock pins off the clock net, built the tree, and joined each pin to the net one buffer above the leaf of its earliest ungated launching register. Hold repair after the tree then stopped:

::

   [INFO RSZ-0046] Found 5992 endpoints with hold violations.
   final |  0 | 21262 | 0 | +5.6% | -125.331 | -60504.555 | store/gen_bank[2].addr_q[5]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 21262 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The clock report showed the cause. Each SRAM clock pin, with its long wire, loaded a mid-tree net, so the SRAMs and every register below that net came late. Bank 0 to 2 address registers had 650 to 659 ps of insertion against a mean of 430 ps, and the SRAMs were clocked up to 288 ps after their earliest launching registers at SS. Hold at the SRAM data inputs was -242 ps at FF.

T2 left the SRAM clock pins to the tree builder, which gives them a macro tree of their own. An earlier run had also shown that the tree builder's buffers inside the denoiser fence must join its region before legalisation (DPL-0036 on 532 clock buffers), which ``join_fence`` now does.

.. list-table::
   :header-rows: 1

   * - Figure (before repair)
     - T1, SRAMs hung on the tree
     - T2, tree builder's macro tree
   * - insertion at SS, min / mean / max
     - 322 / 430 / 659 ps
     - 353 / 475 / 527 ps
   * - register skew at SS
     - 337 ps
     - 174 ps
   * - register skew at FF
     - 257 ps
     - 91 ps
   * - SRAM after its earliest launching register, SS
     - 71 to 288 ps
     - 26 to 152 ps
   * - SRAM after its earliest launching register, FF
     - 30 to 252 ps
     - 27 to 93 ps
   * - hold WNS, both corners
     - -253.4 ps
     - -83.8 ps
   * - failing hold endpoints
     - 2,666
     - 2,642

The flow keeps T2. The SRAMs are not clocked ahead of their registers, as the plan had intended, so their inputs are padded by hold repair. In T1, 824 of the endpoints failing hold at FF were scan inputs (QN to SI) and 492 were data inputs; T2's hold misses were not broken down. T2 was stopped after the tree, since the placement that matters is the one of the frozen RTL.
