Sign-off run F3
===============

F3 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``d77a384`` on the E5 layout, the first layout of the current flow that the router finished and the ECO filled: the GDS merge, the views, the sign-off command on both modes (``func`` at 904.2 ps, ``shift`` at 10 ns) at SS, TT and FF, then the project's own checks. It ran alone on the machine at 8 threads. From the GDS merge to the last own check it took 44 minutes, 34 of them in the sign-off command (F2: about 80).

Verdict
-------

::

   SIGNOFF FAIL adrift_ce (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, rebuilt;
   open: electrical; not applicable: frozen, antenna, levels, faults, record

Four of the six failures are the repository's, not the layout's. ``routing``, ``drc`` and ``lvs`` failed only on their pending rows, under which nothing fails any more (``nothing fails under the pending row adrift_ce:lvs:shorts: remove the row``, and the same for ``adrift_ce:drc:rule/*``, ``adrift_ce:routing`` and ``adrift_ce:clocks:port_skew/func/SS/clk``). ``rebuilt`` failed because the committed views were W1's, from R4. The rows are removed, and the views that F3 built are committed; ``signoff run --only rebuilt --out build/signoff-rebuilt`` then passed (3 of 3).

The command's own lines, in the order they ended (reasons from ``signoff/pending`` left out):

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      0 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  crossings    2 of 2 items passed, 147 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 172 s
   FAIL  lvs          7 of 8 items passed, 391 s
   PASS  placement    4 of 4 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 661 s
   PASS  gatesim      22 of 22 items passed, 729 s
   OPEN  electrical   9 of 13 items passed, 828 s
   PASS  parasitics   3 of 3 items passed, 830 s
   FAIL  slack        28 of 36 items passed, 832 s
   PASS  corners      11 of 11 items passed, 832 s
   PASS  macros       11 of 11 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 853 s
   FAIL  drc          3 of 4 items passed, 1144 s
   PASS  exceptions   3 of 3 items passed, 1282 s
   FAIL  clocks       8 of 11 items passed, 1282 s
   PASS  constrained  19 of 19 items passed, 1282 s
   PASS  sdc          20 of 20 items passed, 1283 s
   PASS  power        3 of 3 items passed, 1338 s
   PASS  ir           2 of 2 items passed, 1686 s
   FAIL  routing      6 of 7 items passed, 2039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s

The own checks all passed: the floorplan and layout check on ``final.odb``, the scan shift simulation through all 16 chains of ``final.v`` with its self-test, and the four-state reset simulation with its self-test (which fails, as it should, on a netlist without reset: 5 outputs unknown).

What the layout now passes
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - F2 (R3, one router iteration)
     - F3 (E5, routed to the end)
   * - routing (the command's own)
     - 55,631 markers in 40 rule items, 10,156 shorts
     - clean
   * - deck (119 of 594 windows)
     - 23 rules, 1,730 markers
     - clean beyond the 16 rules that stock blocks also break (42,842 markers, not judged)
   * - LVS (metal traced to the cells' pins)
     - 2,849 shorts
     - clean
   * - port register skew
     - 50.2 ps against 45.2 ps
     - met
   * - static IR drop, VDD / VSS
     - 1.62% / 2.77%
     - 2.05% (14.3 mV) / 1.18% (8.3 mV), at 93.8 mW
   * - setup, SS
     - -108.1 ps, 240 endpoints
     - -67.9 ps, 27 endpoints, TNS -0.425 ns
   * - hold
     - -4.7 ps
     - -26.3 ps at SS, -25.4 ps at FF, 3 to 6 endpoints
   * - output budget at SS
     - met
     - -7.4 ps, ``rst_q`` to ``s_axis_tready``
   * - data slew over 320 ps
     - 1,293 pins at SS
     - 59 at SS, 3 at FF
   * - clock slew at TT over 60 ps
     - 25 pins, 65.3 ps
     - 68 pins, 147.4 ps

The VSS drop fell from 2.77% to 1.18% with the M9 straps that give every bank channel both supplies; VDD rose from 1.62 to 2.05%. Both are under the 3% limit, and the share left for the levels above is 0.95 points on VDD.

What is left, at its cause
--------------------------

The slack figures are the flow's own: the final report of E5 read setup -67.9 ps on 27 endpoints and hold -26.3 ps, as the command did to the tenth of a ps.

Setup. The worst path starts at the selection register of read port 6 and ends in the despreader's ``base_q``:

::

   store/gen_read[6].read_xbar/select_q[13]$_DFF_P_/QN  SDFHx1_ASAP7_75t_SL   65.9   608.3
   store/gen_read[6].read_xbar/_0826_/Y                 INVx5_ASAP7_75t_SL    19.2   627.6
   store/gen_read[6].read_xbar/load_slew2832/Y          BUFx16f_ASAP7_75t_SL  34.2   661.7
   store/gen_read[6].read_xbar/wire2830/Y               BUFx24_ASAP7_75t_SL  147.2   809.0
   store/gen_read[6].read_xbar/wire2829/Y               BUFx16f_ASAP7_75t_SL  89.0   898.0
   store/gen_read[6].read_xbar/_1584_/Y                 AO22x2_ASAP7_75t_SL  120.6  1018.6
   ...
   despreader/base_q[219]$_DFF_P_/D                                                 1385.1
   slack (VIOLATED)                                                                  -67.9

The selection drives AO22 cells at the east edge (x 206 to 212 um), in the north of the crossbar band (x 134 to 150 um) and beside the west bank column (x 51 um), so the register at x 212 um reaches the west through about 300 um of buffered wire. On R10's extraction the same endpoint read -34.5 ps. The buffer ``load_slew2832`` is the ECO's own (repair of slew, E1) and added 34.2 ps, which the ECO's setup repair did not see: once the resizer edits a net, that net loses its extracted parasitics and, with no estimate set, gets none (EST-0027, "no estimated parasitics. Using wire load models"). The repair therefore read +0.1 ps where the route gives -67.9.

Hold. All misses are on scan inputs, and all launch from bank capture registers whose loads the ECO's slew repair split. On R10 the path from ``store/gen_bank[3].capture_q[103]`` to ``denoiser/unload_data[43]/SI`` had a clock-to-output of 129.8 ps and +43.9 ps of hold slack at SS; after the ECO the same register drives fewer loads, its clock-to-output is 67.7 ps, and the slack is -26.3 ps. The hold repair, run after the slew repair, read those nets without wire as well.

Output budget. The port budgets are set against the register at the mean clock arrival (``at_mean_arrival``), picked when the constraints are read. The flow read them before the extraction was loaded and picked another register than the command, which read -7.4 ps at ``s_axis_tready``.

Clock slew. The worst pin is on a leaf of bank 5's capture clock, ``clknet_4_15__leaf_store/gen_bank[5].capture_clk``: one BUFx12 at (186, 96) um drives 24.8 fF of wire to seven flops between y 96 and 178 um near the east edge. The other 67 pins have not been read.

Data slew. 59 pins at SS, most of them inputs of the banks' write crossbars (``store/gen_bank[*].write_xbar``), worst 362.7 ps at ``store/_6658_/A``; not yet read at their cause.

Fixes that followed
-------------------

``flow/eco.tcl`` keeps the extraction for every net that the repair leaves alone and estimates an edited net from placement (``est::set_parasitics_src placement`` ahead of ``read_spef``; ``estimate_parasitics`` would replace every net's extraction, and estimates next to an extraction stopped ``repair_design`` with EST-0104). In a trial session on R10's database (the repair alone, nothing saved) the repair then inserted 200 slew buffers and, at a 7 ps margin, took setup to +5.6 ps with 48 buffers, 137 resizes and 8 clones; its estimate of the ``load_slew2832`` stage was 103.3 ps against the 147.2 ps routed, so the setup margin of the ECO is 15 ps and the hold margin 12 ps. The constraints are read again once the extraction is loaded, in ``flow/eco.tcl`` and in the final report of ``flow/eco_route.tcl``. The incremental global route around the repair, the kind that failed in G7 and G11, is replaced by a global route of the whole block after it, as in the global route stage; the detailed route starts from every net's guides anyway. E6 is that ECO.

Not checked in F3: the clock leaves other than the worst, the data-slew pins at their cause, and the read crossbars' placement, which sets the worst path.
