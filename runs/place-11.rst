P15, K9, G15: the flow with the five- and six-input AO and OA cells barred, from an empty build folder
=====================================================================================================

Commit ``98ebcd2`` adopts the list of barred cells that P14 tried (``place-10.rst``): AO221x1, AO221x2, AO32x1, AO32x2, OA33x2 and OA222x2 join the platform's list in ``flow/dont_use.txt``, which the Makefile passes to synthesis and ``flow/load.tcl`` to the resizer. The build folder was empty, so every stage ran from synthesis: ``make place``, ``make cts`` and ``make grt``, 8 threads each, with a CI rehearsal of the same commit beside the first of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - P14, K7 (trial tree)
     - P15, K9 (``98ebcd2``)
   * - synthesis to placement
     - 
     - 46 min (09:52 to 10:38)
   * - placement: setup, ``rf_read``, hold (ideal clock)
     - +7.6 ps, +34.3 ps
     - +7.6 ps, +34.3 ps, +11.6 ps
   * - placement: cells, area, SLVT, utilisation
     - 105,064, 14,647 um2, 4.7%
     - 105,064, 14,646.8 um2, 4.7%, 50.9%
   * - tree stage
     - 
     - 1 h 22 min
   * - tree and repair: setup, ``rf_read``
     - +3.6 ps, +12.3 ps
     - +3.6 ps, +12.3 ps
   * - tree and repair: hold
     - -26.6 ps on 74 endpoints
     - -26.6 ps on 74 endpoints (RSZ-0064)
   * - tree: register insertion and skew at SS, FF
     - 142.7, 86.9 ps
     - 444.6 to 587.3 ps (142.7 ps), 278.7 to 365.7 ps (86.9 ps)
   * - cells after the tree and repair, area, SLVT
     - 119,173, 16,005 um2
     - 119,173, 16,004.5 um2, 5.0%

Placement and tree repeat P14 and K7 to the figure at the same thread count, so the trial's first global route (G14: 1,419,998 um, 27.08% of the tracks, no bin at 85% of capacity) stands for this flow's.

The SRAMs at SS after K9's balance, against their earliest launching register (``6_tree.log``): the result SRAM 45.2 ps ahead, banks 0 and 1 27.6 and 22.9 ps after, bank 2 21.9 ps ahead, bank 3 125.3 ps ahead, banks 4 and 5 3.1 and 0.0 ps ahead. The balance can delay an early SRAM but not advance a late one; the plan has every SRAM about 100 ps ahead. At FF after repair, banks 0 and 1 are clocked 95.0 and 81.0 ps after their earliest launching register (``6_cts_clock.txt``).

G15, the global route stage on K9 (``7_grt.log``): the first route repeats G14 (1,419,998 um, 27.08% of the tracks, 0 overflow after one extra iteration; M2 37.5%, M3 48.0%, M4 30.8% of their adjusted capacity), with setup -168.0 ps on 1,069 endpoints, ``rf_read`` -129.5 ps and hold -72.4 ps at its parasitics, and the register skew 143.6 ps at SS and 92.1 ps at FF. Its electrical repair inserted 69 buffers in 39 nets; the setup repair against the first route then took setup from -141.0 ps (1,270 endpoints) to -8.5 ps on 11 endpoints, the worst at lane 1's ``chunk_q``, with 437 buffers, 1,469 resizes (1,041 of them to SLVT), 351 pin swaps and 63 clones. On P13 the same repair had left -67.1 ps (G13). The hold repair found 416 endpoints, the worst -72.4 ps at bank 0's write data, and inserted 1,440 hold buffers (G13: 1,299). The stage took 30 minutes (G13: 1 h 14 min). Read after the repairs and legalisation at placement parasitics (``7_grt_figures.txt``): setup -30.5 ps on 32 endpoints (TNS -223.3 ps), ``rf_read`` +52.4 ps, hold -40.6 ps on 679 endpoints, 121,162 cells, 16,185.3 um2, 5.6% SLVT, 53.6% utilisation.

G15r, ``make groute`` on G15's repaired placement (8 threads, about 30 minutes, ``7_groute_figures.txt``): 0 overflow, 1,427,325 um, 27.20% of the tracks (M2 37.9%, M3 48.2%); setup -11.9 ps on 38 endpoints (TNS -163.9 ps), ``rf_read`` -1.8 ps, hold -12.8 ps on 74 endpoints, register skew 145.0 ps at SS and 91.3 ps at FF. P13's repaired placement routed the same way (G13r) read setup -65.7 ps on 255 endpoints, hold -21.5 ps, 1,501,657 um and 28.80%. This database is where the detailed route of this flow starts; it has not run.
