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

R10 is ``make route THREADS=8`` on G16r's database, with nothing else large on the machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - R9 (on G13r, P13)
     - R10 (on G16r, P16)
   * - 0
     - 44,265 in 1 h 15 min, 38.7 GB
     - 30,639 in 23 min 52 s, 38.4 GB
