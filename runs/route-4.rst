Global routes G7 and G8, and route R5
=====================================

The flow of commit ``cc88c76`` on the databases of the current placement: G7 is the global route stage on K4 after repair (``build/p10``, 8 threads), G8 the same stage on K5 after repair (P11, the register-file array trial, 6 threads); R5 is the first detailed-route round on G6b's database. Both global-route runs went side by side, then R5 ran alone.

G7: the stage stopped after its last incremental route
-------------------------------------------------------

The stage routes, repairs, routes again in full, repairs once more inside an incremental route, and repairs antennas (``flow/grt.tcl``). In G7 (3 h 33 min in all, 8 threads), each step gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (SS)
     - Hold WNS
     - Route
   * - first full route (12 min 43 s, 9 extra iterations)
     - -295.8 ps
     - -59.4 ps
     - 0 overflow, 2,011,678 um, M2 44%, M3 59%, M4 40%, M5 42%, M6 25%, M7 21%
   * - repair: 730 buffers for slew, then 475 setup buffers and 2,841 resizes, then 58 hold buffers
     - -41.1 ps, 28 endpoints
     - +1.2 ps (resizer's figure)
     -
   * - second full route (16 min 21 s)
     - -513.6 ps
     - -123.4 ps
     - 0 overflow, 2,074,790 um
   * - repair inside the incremental route: 668 buffers for slew, 297 setup buffers and 1,345 resizes, 36 hold buffers
     - -44.4 ps, 24 endpoints
     - -89.6 ps (RSZ-0064: not all hold repaired)
     -
   * - incremental route of 7,687 nets
     -
     -
     - overflow 1,048,442

The incremental route ended with a congestion table whose maximum horizontal overflow is 65,526 on M2, 65,527 on M4 and 65,529 on M6, which is a counter wrapped below zero rather than a real demand; M6's demand rose from 298,395 to 1,031,626 tracks in that one step. The next command (``estimate_parasitics -global_routing``) then stopped the stage with EST-0005, so G7 wrote no database. In G4 the same last step rerouted 1,482 nets without overflow.

::

   [INFO GRT-0009] rerouting 7687 nets.
   M2             1196614        670270           56.01%            65526 /  0 / 131052
   M4             1199473        699793           58.34%            65527 /  0 / 196579
   M6             1226479       1031626           84.11%            65529 /  0 / 720810
   Total          7742196       4178176           53.97%            196582 /  1 / 1048442
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Why the second full route read -514 ps and -123 ps with no overflow is not known. Its log holds over a thousand EST-0026 warnings (``Missing route to pin hold5440/A in net _00_``, then the message limit), printed during the route's extra iterations; G4's log holds the same warnings at the same place, and G4 read -38 ps after its second route, so they do not explain it by themselves. Nor is it known what the last incremental route wrapped; it started from the second route's state, where G4's started from one that had read sane figures. The global route stage has to be rerun with the report after each route kept (worst paths, slews, and the nets without routes) before it is changed. Why the first route reads -296 ps is in the trial G9 below. The worst setup endpoints before each repair were entry clock-gate enables of the register file (``gen_entry[8].gate/icg/ENA``, ``gen_entry[22].gate/icg/ENA``); the worst hold endpoints after the second route were scan inputs of the file's entries (``gen_entry[35].value_q[2]/SI``). On K4's database at placement estimates, the enable path of ``gen_entry[22]`` runs from a lane's ``valid_q`` through about 680 ps of buffers, the write decode and an OR4 to the gate, whose clock pin stands 148 ps before the launching register's (433.5 against 581.9 ps): +7.1 ps.

G9: what the first global route's timing is made of
---------------------------------------------------

G9 is a trial of another form of the stage (one full route, then the repairs inside an incremental route, as the stock flow does), on K4 after repair at 4 threads, with the report after the first route kept; it left out the stage's ``pin_access`` and so is not the stage. Its first route had no overflow (19 min 48 s) and read setup -475.9 ps and hold -116.5 ps. The electrical report holds 3,058 slew violations, 2,553 of them in the register file (the worst 860 ps against 320 ps, at inputs of its read selection such as ``denoiser/file/_20601_/B1``) and most of the rest in the store's read crossbars, and the worst setup path is a read (``read_addr_q[4]`` to ``gen_lane[0].lane/operand_q[19]``, -405.4 ps) with two gates whose outputs take 393 and 369 ps into the file's long nets. So with routed wires on M2 and M3 the file's selection nets, which run the length of the file in this placement, are far slower than the placement's estimate made them, and the first repair after global route is mostly electrical. The trial was stopped in its setup repair when the detailed route R5 beside it needed the memory (R5 at 40.9 GB and 3.7 GB free).

G8: P11's first global route did not converge
---------------------------------------------

G8, the same stage on K5 after repair, was still in its first route's extra iterations at 46 of 50 after 3 h 31 min, against 9 for G7 and 10 for G6b. It was stopped there to leave the machine to R5. The array of ``flow/rf_place.tcl`` therefore gave better timing after the tree (``runs/place-rf-1.rst``: ``rf_read`` +69.9 against +36.8 ps, 9,480 against 10,177 hold buffers) but a placement that the global router cannot clear as it stands; it is not adopted.

G6b's usage
-----------

``flow/grt_usage.tcl`` and ``flow/usage_map.py`` on G6b's database (the first global route on K4 after repair, uniform adjustment 0.25, zero overflow), against G4's on P8 (``runs/grt-usage-g6b.png`` beside ``runs/grt-usage-g4.png``):

::

   layer  mean  90th percentile, over bins that no macro fills
   M2     69.8  87.9        M5     66.0  92.1
   M3     74.1  93.6        M6     51.7  75.6
   M4     62.5  87.2        M7     47.6  80.5
   M2 to M7: mean 66.9%, 142 bins at 80% or more, 44 at 85% or more, fullest 91.8%
   G4: mean 62%, 14 bins at 85% or more

The bins beside the bank columns, which held G4's west hot spots, are now below 80%. Every bin at 85% or more lies in the denoiser fence (x 140 to 200 um, y 70 to 160 um), which holds the register file and the two lanes; the fullest is at (180, 100). By the measure of ``runs/route-3.rst``, where R3's violations came 338 a bin in bins at 85% or more, the fence is the place that the router will find hardest, and the rest of the block is lighter than on any earlier placement.

R5: first detailed-route round on G6b
-------------------------------------

G7 left no database, and a new global route stage would not have finished in time for a detailed route in the same working session. R5 therefore runs ``flow/route_first.tcl`` (the router's iteration 0, saved) on G6b's database, which has the flow's placement and tree and a global route without overflow but without the global-route stage's repairs. Its purpose is the router's count and the violations' places on the new placement; its timing is not a candidate for sign-off.

Progress of the iteration as the router printed it (8 threads; pin access took about 7 minutes, against 11 in R1):

::

   Completing 10% with 0 violations.       elapsed time = 00:03:13, memory = 11055.97 (MB)
   Completing 30% with 16524 violations.   elapsed time = 00:14:14, memory = 29246.79 (MB)
   Completing 60% with 32750 violations.   elapsed time = 00:36:54, memory = 33040.00 (MB)
   Completing 80% with 46101 violations.   elapsed time = 01:07:34, memory = 38782.59 (MB)
   Completing 90% with 46101 violations.   elapsed time = 01:17:05, memory = 39371.00 (MB)

   Number of violations = 68312.
   cpu time = 13:32:40, elapsed time = 01:44:11, memory = 40388.86 (MB), peak = 42183.88 (MB)

R5 left **68,312 violations** after iteration 0, in 1 h 44 min at a peak of 42.2 GB: as many as R1 (68,688) and more than R4 (60,750). The last tenth of the iteration, the east of the block, added 22,211 of them. ``flow/drc_map.py`` on its report (``runs/drc-map-r5.png``; the report holds 46,045 entries, since end-of-line keep-outs, rechecks and shorts stop at 10,000 each and are mapped only in part):

::

   by layer: M2 24137, M3 11501, M4 4748, M5 1951, M6 1356, V4 948, V3 798, V2 308, M1 183
   busiest bins (x, y in um: count): (160, 120): 660  (150, 120): 596  (160, 110): 575  (160, 80): 561
                                     (160, 90): 512   (160, 130): 437  (150, 90): 399   (150, 110): 399

The violations are densest in a north-south strip at x = 150 to 180 um over the whole height of the denoiser fence, which is where the register file's flops and read selection lie; the rest of the fence holds 50 to 200 a bin, the crossbar band (y = 90 to 180 um) across the west 100 to 300, and the bank columns and the south-west almost none. The global route's hot bins (G6b, x 140 to 200 um, y 70 to 160 um) predicted the strip. So the placement changes cleared the west of the block, and the register file is now what stands between this placement and a clean route: its selection nets' wire, not the fence's cell density (37%), sets the local demand.

The second round (``flow/route.tcl``, the rest of the route from ``8_route_1.odb``) was started at the end of this working session; it tests going on from a saved route at full size, and its result is for the next record.
