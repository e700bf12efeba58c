Global route G11 and router round R6 on P13
===========================================

G11 is the global route stage of ``d62dcca`` (``make grt``, 8 threads) on K6, the tree of P13, the first placement with the register file's kept read trees, without synthesis buffers and with the file placed as an array (``place-9.rst``). Its first route is saved (``7_grt_first.odb``) and judged by its usage map before the repairs end.

First route
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - G6b (P10, K4)
     - G10 (P10, K4)
     - G11 (P13, K6)
   * - layer adjustments
     - 0.25 on M2 to M7
     - 0.25 on M2 to M5, 0.15 on M6 and M7
     - 0.25 on M2 to M5, 0.15 on M6 and M7
   * - extra iterations to zero overflow
     - 10
     - 9 (G7)
     - 3
   * - wire length
     - 2,074,821 um
     - 2,011,678 um
     - 1,493,393 um
   * - router's usage, all layers
     - 42.65%
     - 39.54%
     - 28.65%
   * - router's usage of M3, M5
     - 61.2%, 45.2%
     - 58.9%, 42.2%
     - 49.6%, 25.7%
   * - usage map of M2 to M7 (``flow/grt_usage.tcl``): mean
     - 66.9%
     -
     - 57.2%
   * - bins at 85% or more; fullest bin
     - 44, all in the denoiser fence; 91.8%
     -
     - 1; 85.6%
   * - bins at 85% or more without the layers that a macro fills
     - 42
     -
     - 0
   * - setup WNS at SS before repair
     - 
     - -295.8 ps
     - -120.7 ps
   * - hold WNS before repair
     -
     - -59.4 ps
     - -52.2 ps

The usage map is ``grt-usage-g11.png`` (``grt-usage-g6b.png`` for G6b; both white at 50% and below, full red at 90% and above). The denoiser fence, which held every bin at 85% or more in G6b, now runs at 50 to 60%. The fullest bins lie at the band's east end and north of it, beside the despreader's fence and the second bank column (x 100 to 120 um, y 160 to 200 um, 75 to 83%), and along the rows beside the banks' pin edges at y 80 and 180 um (up to 79%).

Repairs and the incremental route
---------------------------------

Inside the incremental route: ``repair_design`` found 54 slew and 4 capacitance violations and inserted 110 buffers in 58 nets (G10 on K4: 730 buffers in 384 nets); ``repair_timing -setup`` took setup from -116.1 to -67.1 ps on 94 endpoints (TNS -1,653 ps) with 440 buffers, 1,830 resized cells and 69 clones, the worst at lane 0's ``chunk_q[0][17]``; the second ``repair_design`` found nothing; ``repair_timing -hold`` inserted 1,872 hold buffers for 511 endpoints. The repairs took about 80 minutes.

The incremental route that followed rerouted 5,685 nets and came back with 186.7% of M2 and 265.6% of M3 in use and the overflow counters at 65,532 and 65,523, as in G7's last incremental route. G10 had rerouted 8,456 nets on K4 with 2 overflowing edges, so neither the second full route that G7 had nor the number of nets explains it. The stage then stopped with EST-0005 at its ``estimate_parasitics`` and wrote no database, so G11's repaired timing was not read. The stage now saves the repaired placement before that route (``7_grt_repaired.odb``). Whether a full route of the repaired placement in a fresh session routes without overflow, and whether G7's -513.6 ps after its second full route came from the same fault inside the session, is the next run.

Router round R6
---------------

R6 is the route stage's first round (``flow/route_first.tcl``, the router's iteration 0, 8 threads) on G11's first route, which has no global-route repairs, so that it compares with R5, the same round on G6b's first route. G11's repairs ran beside it with a memory guard that would have stopped them below 3 GB free; it did not fire.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (G6b, P10)
     - R6 (G11, P13)
   * - violations after iteration 0
     - 68,312
     - 44,399
   * - time of iteration 0; peak memory
     - 1 h 44 min; 42.2 GB
     - 57 min; 38.6 GB
   * - counted at 30%, 60%, 80% of the iteration
     - 16,524; 32,750; 46,101
     - 9,924; 19,920; 28,218
   * - on M2, M3, M4, M5 (``flow/drc_map.py``)
     - 24,137; 11,501; 4,748; 1,951
     - 22,489; 6,396; 2,039; 427

The router's report keeps at most 10,000 markers of a type, so the map (``drc-map-r6.png``, against ``drc-map-r5.png``) holds 32,797 of the 44,399, with M2's end-of-line keep-outs capped. The wiring that came off the fence shows above M2: M3 to M5 hold 44 to 78% fewer violations than in R5. M2 does not: 22,489 against 24,137, most of them end-of-line keep-outs, shorts and spacing at cell pins, and 760 of the 799 violations that name a cell name a scan flop (SDFHx1). Their densest bins (150 to 250 a 10 um bin) lie over the register-file array (x 120 to 200 um, y 40 to 130 um), where the 2,048 flops stand in rows of 32, one flop row every five cell rows; the crossbar band and the despreader hold 50 to 150 a bin, the bank columns almost none.

So the placement change took the router's first iteration from 1 h 44 min to 57 min and its violations by a third; what remains is pin access on M2, densest among the array's flop rows, and this round alone does not show whether the router can finish in about four hours. The next round goes on from G11's repaired database, not from this one.
