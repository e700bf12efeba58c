R10: the route stage on G16r
============================

The machine was new and the build folder empty, so ``make groute THREADS=8`` of ``d1721c1`` rebuilt the flow from synthesis. Every stage repeated the previous build of the same flow to the figure:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Time
     - Repeats
     - Figures
   * - P16
     - synthesis to placement
     - 35 min
     - P15
     - setup +7.6 ps, ``rf_read`` +34.3 ps, 105,064 cells
   * - K11
     - tree, balance and repair
     - 12 and 12 min
     - K9
     - setup +3.6 ps, hold -26.6 ps, skew 142.7 ps at SS and 86.9 ps at FF, 305 hold buffers
   * - G16
     - global route and repairs
     - 40 min
     - G15
     - first route 1,419,998 um, setup -168.0 ps, 0 overflow
   * - G16r
     - repaired placement routed again
     - 6 min
     - G15r
     - 1,427,325 um, setup -11.9 ps (38 endpoints), hold -12.8 ps, 0 overflow

The times are shorter than those of the last build (tree 1 h 22 min, ``make groute`` about 30 min) on a machine that then also ran other stages; they are from the stage logs' dates.

R10 is ``make route THREADS=8`` on G16r's database, with nothing else large on the machine. It ran to a clean route in 1 h 37 min, at a peak of 41.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - R9 (on G13r, P13)
     - R10 (on G16r, P16)
   * - 0
     - 44,265 in 1 h 15 min, 38.7 GB
     - 30,639 in 23 min 52 s, 38.4 GB
   * - 1
     - 8,512 in 1 h 38 min, 41.9 GB
     - 3,618 in 29 min 41 s, 41.4 GB
   * - 2
     - stopped at 20%
     - 2,109 in 17 min
   * - 3
     -
     - 44 in 7 min
   * - 4 to 26
     -
     - 6, then 2 or 3, about a minute each
   * - 27
     -
     - 0

After iteration 1, 1,967 of the 3,618 violations were on M2 (1,215 end-of-line keep-outs) and 1,226 on M3 (529 shorts). The last three, which the router carried from iteration 6 to 26, were one end-of-line keep-out and two spacing violations on M5 at the south edge, between the clock pin and the pins of ``scan_en`` and ``scan_out[9]``:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk net:scan_en
   	bbox = (108.8760, 0.0000) - (108.9120, 0.1310) on Layer M5

The floorplan places the clock pin at 108.852 to 108.876 um, half a track off the M5 grid (tracks at 0.012 + n x 0.048 um), and the pin placer then put ``scan_out[9]`` and ``scan_en`` against both of its sides. The router cleared them at iteration 27, so the floorplan is left as it is; a trial floorplan with the clock pin on a track and 0.5 um kept clear on either side was started and stopped when the route came out clean. The antenna check after the route found no violation (ANT-0001, ANT-0002: 0), so no antenna round ran.

``runs/route.png`` is R10's layout, drawn by ``flow/picture.py`` from a DEF written from ``8_route.odb``.

Against R9, the route of the placement with the five- and six-input AO and OA cells barred (commit ``98ebcd2``) leaves a third fewer violations after iteration 0 and fewer than half after iteration 1, each in about a third of the time, and converges within the four hours that a route may take.

E1 to E4: the timing ECO on R10
-------------------------------

E1 is ``make eco`` of ``d1721c1`` on R10, 7 threads. The first extraction of the clean route, against G16r's figures at the global route:

.. list-table::
   :header-rows: 1

   * - 
     - G16r (global route)
     - R10 extracted (E1)
   * - setup, SS
     - -11.9 ps, 38 endpoints, TNS -164 ps
     - -42.3 ps, 102 endpoints, TNS -1,285 ps
   * - ``rf_read``
     - -1.8 ps
     - -25.7 ps
   * - hold
     - -12.8 ps, 74 endpoints
     - -10.7 ps, 22 endpoints

Threshold-voltage swaps (``flow/vt_swap.tcl``) took setup to -18.4 ps in four rounds, 379 cells to SLVT (7,204 SLVT cells of 121,159). The rest went to the resizer: 187 buffers on 109 nets for slew (455 electrical violations before), setup to +0.1 ps by its own figure with 9 resizes and 4 clones, and 93 hold buffers to +5.0 ps. 303 cells were added, resized or moved, and 542 nets lost their wires. The router then ran in the same session and was killed by the kernel for memory in its iteration 0, at 20% and 41.3 GB, with both corners' extraction loaded.

E2 is the same repair with the route, fill and final extraction moved to a session of their own (``flow/eco_route.tcl``, commit ``137eb0c``), 8 threads. The repair repeated E1 to the figure and wrote ``9_eco.odb``. The route session found 556 nets without wires and was killed for memory at 20% of iteration 0 (49.0 GB resident): with the other nets' wires kept, each worker holds them as well, and memory grew faster than in R10 (39.5 GB at 20%, against 23.5 GB). E3, the same session at 4 threads, reached 37.8 GB at 20% after 10 min and used up the machine's memory shortly after; it was stopped.

E4 routes every signal net again from its guides, which the database holds for all 121,537 signal nets, after their wires are removed, so the route is the route stage's workload (R10: 41.4 GB at 8 threads). It ran at 8 threads on the ECO stage of ``a5b6ba5`` (9_eco.odb from E2): 556 nets without wires, every signal wire removed, then 31,255 violations after iteration 0 in 24 min 49 s at a peak of 39.2 GB (R10: 30,639 in 23 min 52 s, 38.4 GB). It was stopped in iteration 1 when the work ended, so whether it comes out clean, and the timing after it, are not known yet.

E5: the ECO route to the end
----------------------------

E5 is ``make eco THREADS=8`` of ``d77a384`` on E2's ``9_eco.odb``, alone on the machine: the route session of E4 run to its end. It repeated E4 to the figure for the first iteration and went on:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 24
     - 25
   * - R10 (route stage)
     - 30,639
     - 3,618
     - 2,109
     - 44
     - 6 to 2
     - 2 (0 at 27)
   * - E5 (ECO route)
     - 31,255
     - 3,613
     - 2,080
     - 40
     - 8 to 2
     - 0

The route took 1 h 35 min at a peak of 42.1 GB, the stage 1 h 43 min with the antenna check (0 violations), fill and the extraction. The last two violations were again at the clock pin on the south edge, now against ``scan_out[9]`` (M5 spacing and end-of-line keep-out at x 108.840 to 108.852 um), and were cleared at iteration 25.

The final report, which F3's sign-off command repeated to the tenth of a ps:

.. list-table::
   :header-rows: 1

   * -
     - R10 extracted (E1, before the ECO)
     - E5 final
   * - setup, SS
     - -42.3 ps, 102 endpoints
     - -67.9 ps, 27 endpoints, TNS -0.425 ns
   * - ``rf_read``
     - -25.7 ps
     - -0.1 ps
   * - hold
     - -10.7 ps, 22 endpoints
     - -26.3 ps, 6 endpoints (scan inputs)
   * - cells, SLVT
     - 121,162, 5.6%
     - 121,446, 6.1%

Register skew on E5 is 143.3 ps at SS and 88.9 ps at FF. The ECO gained on the register file (``rf_read`` from -25.7 to -0.1 ps) and on most of the failing endpoints (102 to 27), but lost on the read crossbar's selection and on scan inputs: its repair read the nets that it edited without any wire. The diagnosis and the fix are in `signoff-3.rst`.
