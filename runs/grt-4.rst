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
