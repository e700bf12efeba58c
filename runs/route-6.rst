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

Against R9, the route of the placement with the five- and six-input AO and OA cells barred (commit ``98ebcd2``) leaves a third fewer violations after iteration 0 and fewer than half after iteration 1, each in about a third of the time, and converges within the four hours that a route may take.
