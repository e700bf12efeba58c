Global route run G3
===================

G3 is ``make grt`` on the flow of commit ``eab5af6``, rebuilt from synthesis in an empty build folder. Synthesis, placement and the clock tree gave the same figures as P7 and K1 to the last digit (placement +5.9 ps, after the tree -6.1 ps on one endpoint, hold +3.8 ps, 119,627 cells). The global route stage was changed after G2, whose last full route came after the last repair and left -137.3 ps:

- one repair after the first route: ``repair_design``, then setup and hold repair (margins 5 and 10 ps), legalisation and a full route;
- a last repair against that route, in an incremental route (``global_route -start_incremental`` before the repair, ``-end_incremental -allow_congestion`` after legalisation), so that the nets the repair did not touch keep the routes it was judged on.

Both repairs run with SS and FF loaded. The tool's own lines, in order:

::

   worst slack max -477.71                      (first full route, before repair)
   worst slack min -18.25
   [INFO RSZ-0038] Inserted 669 buffers in 368 nets.
   final | ... |  -20.474 | ... |  2 | denoiser/gen_lane\[1\].lane/chunk_q\[0\]\[18\]$_DFF_P_/D
   final | 0 | 9 | 0 | +0.1% |   5.560 | 0.000 | store/gen_bank[1].capture_q[68]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Total          7374700       2372952           32.18%             0 /  0 /  0      (second full route)
   worst slack max -319.69                      (second full route, before the last repair)
   worst slack min -12.72
   [INFO RSZ-0038] Inserted 310 buffers in 179 nets.
   final | ... |   -1.892 | ... |  1 | denoiser/gen_lane\[1\].lane/chunk_q\[0\]\[18\]$_DFF_P_/D
   [INFO RSZ-0046] Found 145 endpoints with hold violations.
   final | 0 | 127 | 0 | +0.0% |  10.073 | 0.000 | denoiser/file/gen_entry[2].value_q[13]$_DFF_P_/SI
   Total          7374700       2364705           32.07%             0 /  0 /  0      (incremental route)
   [INFO ANT-0002] Found 0 net violations.

The second full route moved the worst slack from -20.5 ps back to -319.7 ps, through 179 new slew misses, as the third route of G2 had. The incremental route after the last repair converged with no overflow, and the stage ended within a few picoseconds of what its repair had left:

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, SS and FF hold)
     - G2
     - G3
   * - setup WNS / TNS
     - -137.3 ps / -3,563 ps (95 endpoints)
     - -7.3 ps / -20.8 ps (5 endpoints)
   * - ``rf_read`` worst slack
     - -25.8 ps
     - +5.3 ps
   * - hold WNS
     - -21.8 ps (84 endpoints)
     - +0.9 ps
   * - overflow, track usage
     - 0, 32.2%
     - 0, 32.1%
   * - register skew, SS / FF
     - 202.5 / 126.8 ps
     - 174.3 / 104.2 ps
   * - cells, utilisation, SLVT
     - 121,728, 52.7%, 4.0%
     - 121,362, 52.7%, 3.7%

The clock report of the stage (``flow/clock_report.tcl``) gives register insertion of 369 to 543 ps at SS and 238 to 342 ps at FF. The SRAMs are clocked 75 to 139 ps after their earliest launching register at SS and 47 to 97 ps at FF, so their inputs stay padded by hold buffers. The five setup misses are the denoiser's unload registers (``unload_data[46]`` at -7.3 ps, ``[62]``, ``[59]``), a despreader base register (``base_q[15]``, -5.7 ps) and ``chunk_q[0][18]`` of butterfly lane 1 (-3.1 ps), the endpoint that repair has left last since K1. The worst register file read has 5.3 ps to spare.
