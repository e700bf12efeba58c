Sign-off run F5
===============

F5 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``42ae83e`` on the E7 layout (`route-6.rst`: the ECO with long clock leaves split and edited nets estimated at the extraction's 90th percentile), with E7's views committed and no pending row. The GDS and the views had been built from E7 before the commit (``make gds`` and ``make views``), so the run was the sign-off command on both modes (``func`` at 904.2 ps, ``shift`` at 10 ns) at SS, TT and FF, then the project's own checks. The command took 34 minutes at 8 threads. ``make check-views`` ran beside it at 4 threads (W3, `views-1.rst`).

Verdict
-------

::

   SIGNOFF PASS adrift_ce: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because ``--record`` wrote the run's figures to ``runs/signoff.csv`` rather than comparing them. The command's own lines, in the order they ended:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        14 of 14 items passed, 95 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  grid         7 of 7 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 581 s
   PASS  gatesim      22 of 22 items passed, 711 s
   PASS  crossings    2 of 2 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  power        3 of 3 items passed, 942 s
   PASS  macros       11 of 11 items passed, 962 s
   PASS  electrical   13 of 13 items passed, 970 s
   PASS  parasitics   3 of 3 items passed, 973 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  corners      11 of 11 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1112 s
   PASS  exceptions   3 of 3 items passed, 1495 s
   PASS  constrained  19 of 19 items passed, 1496 s
   PASS  clocks       10 of 10 items passed, 1496 s
   PASS  sdc          20 of 20 items passed, 1496 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  routing      6 of 6 items passed, 2061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The own checks passed: the floorplan and layout check on ``final.odb``, the scan shift simulation of all 16 chains of ``final.v`` and its self-test (which must fail on a netlist with broken chains, and did: chains 0 and 15 untraceable, chain 7 with 38 wrong bits), and the four-state reset simulation with its self-test (which must fail without reset, and did on five outputs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - F4 (E6)
     - F5 (E7)
   * - setup, ``func``, SS / TT / FF
     - -20.9 ps at SS, 11 endpoints
     - +0.6 / +164.3 / +240.4 ps; worst ``denoiser/file/read_addr_q[19]`` to ``denoiser/unload_data[99]`` at SS
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +6.6 ps
     - +25.4 / +15.6 / +5.8 ps; worst at FF from ``store/gen_bank[2].capture_q[76]`` to a scan input of ``despreader/tile_wr_data[484]``
   * - output budget, setup / hold
     - met
     - +37.8 ps at ``s_axis_tready`` (SS) / +44.3 ps at ``cb_rd_data[47]`` (FF)
   * - setup, ``shift``, SS
     - met
     - +5,534 ps
   * - data slew over 320 ps, SS / TT / FF
     - 87 / 12 / 23 pins
     - none; worst 313.9 ps at ``store/_8998_/A1`` (SS)
   * - capacitance
     - met
     - worst 19.5 of 23.0 fF (FF)
   * - clock slew at TT (60 ps)
     - 147.6 ps, 68 pins
     - 39.0 ps at ``store/gen_bank[6].high_q[32]``, no pin over
   * - port register skew, ``func``, SS / TT / FF (45.2 ps)
     - 36.0 / 27.8 / 29.2 ps
     - 34.9 / 28.3 / 29.2 ps
   * - routing: opens, shorts, rule violations, layers
     - clean
     - clean (0 of 122,754 signal nets open)
   * - deck, LVS
     - clean
     - clean beyond the rules that stock blocks also break (42,957 markers, not judged); LVS 0 of 122,756 nets open
   * - static IR drop, VDD / VSS
     - 2.05% / 1.18%
     - 2.07% (14.5 mV) / 1.19% (8.3 mV)
   * - power at TT on the workload
     - 93.8 mW
     - 93.9 mW (macros 66.2, clock 10.2, leakage 1.48 mW)
   * - cells placed, cell area, utilisation, wire
     - 121,845, 16,252 um2, 53.7%, 1,219,123 um
     - 122,400, 16,329 um2, 53.8%, 1,220,350 um

Setup at SS is met by 0.6 ps, with no endpoint failing; it is the thinnest figure of the run and rests on the ECO's route of every net from its guides, which moved the worst path by about 4 ps against the stage's own estimate. The clock slew limit is met on every register clock pin because the ECO split the 30 leaves that read over 45 ps at SS; the split buffers raised the register skew at SS from 141.6 to 176.2 ps (E7's clock report), which the timing checks above include. Every row that F4 left in ``signoff/pending`` is closed by F5 and was removed before the run.

Not checked in F5: the faults list (none configured for this block), the SRAMs' timing and power beyond their typical-only views, and a top that instantiates the views.
