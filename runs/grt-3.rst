Global route stage G10
======================

G7 ran the global route stage of ``cc88c76`` on K4 and read -513.6 ps of setup and -123.4 ps of hold after its second full route, where the repair after the first route had left -41.1 ps; its last incremental route then wrapped the overflow counter (1,048,442) and stopped the stage without a database (``route-4.rst``). G10 runs the stock form on the same database (``build/p10/6_cts.odb``, K4), with a report after every step: one full route after ``pin_access``, then ``global_route -start_incremental``, ``repair_design``, ``repair_timing -setup -setup_margin 5``, ``repair_timing -hold -hold_margin 10``, legalisation and ``global_route -end_incremental``, with the layer adjustments of the flow (0.25 on M2 to M5, 0.15 on M6 and M7). 8 threads, 2 h 5 min, 4.9 GB at its peak. The trial script stood outside the repository; the stage now has its form (``flow/grt.tcl``).

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS at SS
     - TNS
     - Hold WNS
     - Slew violations
     - Register skew at SS
     - Wall time of the step
   * - first route (0 overflow, 2,011,678 um)
     - -295.8 ps
     - -51,727 ps
     - -59.4 ps
     - 2,345
     - 225.7 ps
     - 14 min, after 7 min of pin access
   * - ``repair_design`` (730 buffers in 384 nets, 31 resized)
     - -212.2 ps
     - -29,088 ps
     - -59.4 ps
     - 0
     - 225.7 ps
     - 12 min
   * - ``repair_timing -setup`` (459 buffers, 2,752 resized, 49 buffers removed)
     - -72.8 ps
     - -390 ps
     - -59.7 ps
     - 24
     - 225.7 ps
     - 48 min
   * - ``repair_timing -hold`` (60 buffers)
     - -72.5 ps
     - -390 ps
     - +1.5 ps
     - 24
     - 225.7 ps
     - 37 min
   * - incremental route
     - not read
     -
     -
     -
     -
     - 6 min

The incremental route ended with 2 overflowing edges (one on M4, one on M7) and 2,031,218 um of wire, and stopped the trial with GRT-0116, because its ``-end_incremental`` was given without ``-allow_congestion``; the timing after it was therefore not read. The stage's form has ``-allow_congestion``, so that the overflow goes to the detailed router, which prints it.

What G10 shows:

- **The stock form runs to its end** on the placement where the old form failed: no second full route, and the incremental route after the repairs stays within 2 overflowing edges, where G7's, after a second full route, wrapped.
- **The register skew grows from 170.0 ps (K4, placement estimate) to 225.7 ps with routed clock wires**: the latest register's insertion from 609.1 to 670.9 ps at SS, the earliest from 439.1 to 445.2 ps. The tree is built against the M5 estimate and routed on M4 to M7 through the congested fence. No repair step changes it.
- **The setup repair brings back slew violations**: 0 after ``repair_design``, 24 after ``repair_timing -setup`` (up to 583.9 ps against 320 ps, on a register-file pin), since the timing repair removes and resizes buffers without checking slew. A second ``repair_design`` after the timing repair is the candidate, not yet run.
- **What is left after repair is not the register file.** The worst path runs from the reset register ``rst_q`` to a read crossbar's ``select_q[6]`` (-72.8 ps, four BUFx16f repeaters across the core, a 318.7 ps slew at the endpoint), then lane 1's ``window_q`` to ``chunk_q`` (-41.1 to -31.5 ps). The five worst ``rf_read`` paths have +23.6 to +35.0 ps.
- The second full route of G7 was not rerun, so why it read -513.6 ps is still not known; with the stage in this form it no longer occurs.
