Global route run G1 (failed) and probe G1a
==========================================

G1 is ``make grt`` on the K1 database, with the flow of commit ``ad7b021``: pin access, a global route on M2 to M7 for signals and clock with the platform's 0.25 layer adjustment, ``repair_design``, then an incremental route of the nets that repair and legalisation had touched. The first route converged, and the incremental one stopped:

::

   worst slack max -293.99
   worst slack min -66.53
   [INFO RSZ-0034] Found 257 slew violations.
   [INFO RSZ-0038] Inserted 493 buffers in 258 nets.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Probe G1a repeated the first route on the K1 database with the report turned on, and timed it:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 8/50
   Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
   M2     1165141   428597   36.78%     0 / 0 / 0
   M3     1572496   729488   46.39%     0 / 0 / 0
   M4     1197508   331432   27.68%     0 / 0 / 0
   M5     1317837   475001   36.04%     0 / 0 / 0
   M6     1067711   196559   18.41%     0 / 0 / 0
   M7     1053909   183145   17.38%     0 / 0 / 0
   Total  7374602   2344222  31.79%     0 / 0 / 0

The block is not short of tracks on average (32%), and the full route clears its local overflow in eight extra iterations. The incremental route after repair could not. The flow now routes the whole design again after each repair.

With route parasitics the clock changed more than the data. The tree had been built and repaired against an M5 wire estimate, and the global route took its nets down to M2:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - K1, placement estimate
     - G1a, global route
   * - register insertion, min / mean / max
     - 358 / 473 / 521 ps
     - 378 / 514 / 640 ps
   * - register skew
     - 164 ps
     - 262 ps
   * - setup WNS (before repair)
     - -6.1 ps
     - -170.8 ps
   * - ``rf_read`` worst slack
     - +24.8 ps
     - -130.8 ps
   * - hold WNS, both corners
     - +3.8 ps
     - -88.7 ps

The worst ``rf_read`` path also shows slew misses that ``repair_design`` fixes at this stage (BUFx2 drivers on 40 to 50 fF, 339 ps of slew). The flow now restricts the clock to M4 to M7, the platform's own range for clock routing, so that its wires stay close to the estimate the tree was built with. G2 runs the stage again with both changes.

G2
--

G2 runs the stage again with both changes, on the flow of commit ``30e2f6f``. With the clock kept on M4 to M7 the first route needed 17 extra iterations to clear its overflow, against 8 before, and ended at 0 overflow and 32.1% usage. Before repair the worst setup slack was -477.7 ps and the worst hold slack -18.3 ps. Probe G2a repeated that first route in a session of its own and printed the worst register file read at SS, whose BUFx2 drivers see 78 fF after routing, with 509 ps of slew. That is what ``repair_design`` and ``repair_timing`` are for:

::

   denoiser/file/_26509_/Y (BUFx2_ASAP7_75t_L)    fanout 10   77.8 fF   slew 508.9   1147.9
   denoiser/file/_27052_/Y (OAI22x1_ASAP7_75t_L)              1.5 fF   slew 181.6   1496.5
   slack (VIOLATED)                                                                  -331.6

   [INFO RSZ-0038] Inserted 669 buffers in 368 nets.
   0*    | ... | -447.356 | ... | 1231 | denoiser/unload_data\[112\]$_DFFE_PP_/D
   final | ... |  -30.161 | ... |    3 | denoiser/gen_lane\[1\].lane/chunk_q\[0\]\[18\]$_DFF_P
   [INFO RSZ-0046] Found 551 endpoints with hold violations.
   final | 0 | 52 | 0 | +0.3% | -13.012 | -39.455 | denoiser/file/gen_entry[10].value_q[17]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 52 hold buffers.

The second full route, after ``repair_design``, converged without error. Setup repair at route parasitics brought the worst slack from -447.4 ps to -30.2 ps on three endpoints, all in the butterfly lanes. Hold repair started from -66.6 ps on 551 endpoints and stopped at -13.0 ps after 52 buffers (RSZ-0064), the worst on a register file entry's scan input. Both repairs are with SS and FF loaded together.

The third full route, after hold repair, cleared its overflow again (0 overflow, 32.2%), and antenna repair found nothing to do (ANT-0002, 0 net violations). That route changed the parasitics under the repaired paths, and the stage ended worse than its repairs had left it:

::

   setup_wns_ps -137.3
   setup_violations 95
   rf_read_wns_ps -25.8
   hold_wns_ps -21.8
   hold_violations 84
   cells 121728
   slvt_pct 4.0
   utilisation_pct 52.7
   ss registers 11252 insertion_min_ps 362.3 insertion_mean_ps 488.4 insertion_max_ps 564.7 skew_ps 202.5
   ff registers 11252 insertion_min_ps 233.0 insertion_mean_ps 304.0 insertion_max_ps 359.8 skew_ps 126.8

   store/gen_bank[6].capture_q[99]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   35.1 fF   slew 460.1    652.2
   store/_5872_/Y (INVx1_ASAP7_75t_L)                                            slew 232.0    896.4
   despreader/base_q[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                                      1405.1
   slack (VIOLATED)                                                                           -137.3

Keeping the clock on M4 to M7 held the skew at SS to 203 ps, against 262 ps in G1a and 164 ps estimated. The worst path is a read capture register of the smallest size driving 35 fF after the last route, a slew miss that no repair saw because the route came after the last repair. The next run must repair slew and timing once more after the final route, or route incrementally there. The detailed route stage then stopped at once on an option that this OpenROAD no longer takes (DRT-0509, ``-bottom_routing_layer``), and now relies on ``set_routing_layers``.
