Sign-off run F7
===============

F7 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``0023e7e`` on the E9 layout (`spacing-1.rst`: the flow from an empty build folder R11, the ECO stage with the clock pin moved onto its M5 track and its route of every net E8, and the closing ECO by threshold voltage E9), with E9's views committed and one pending row, the 'tool:' row of the command's DRC. The GDS and the views had been built from E9 before the commit, so the run was the sign-off command on both modes (``func`` at 904.2 ps, ``shift`` at 10 ns) at SS, TT and FF, then the project's own checks. The command took 39 minutes at 8 threads, beside ``make check-views`` (W4) in its first 20 minutes and a ``--only drc --seed 1`` run (below) in its last 12; the own checks took another 14 minutes.

Verdict
-------

::

   SIGNOFF PASS adrift_ce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The command's own lines, in the order they ended:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  bench        14 of 14 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  crossings    2 of 2 items passed, 169 s
   PASS  grid         7 of 7 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  rtl          7 of 7 items passed, 487 s
   PASS  gatesim      22 of 22 items passed, 823 s
   PASS  power        3 of 3 items passed, 927 s
   PASS  placement    4 of 4 items passed, 954 s
   PASS  electrical   13 of 13 items passed, 1053 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  slack        36 of 36 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  corners      11 of 11 items passed, 1061 s
   PASS  macros       11 of 11 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  exceptions   3 of 3 items passed, 1551 s
   PASS  clocks       10 of 10 items passed, 1552 s
   PASS  constrained  19 of 19 items passed, 1552 s
   PASS  sdc          20 of 20 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  routing      6 of 6 items passed, 2313 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The DRC check printed ``note: nothing fails under the pending row adrift_ce:drc in signoff 1.6d: remove the row if its fault is mended``. The row stays: what it names is the command's reading of 119 of the die's 594 windows, which is unchanged, and not a fault of the layout.

The own checks passed: the spacing check's self-test (six markers at the six gaps drawn under the minimum, none at the minimum) and the spacing check on ``final.gds`` (no marker on M1 to M9), the RTL lint, the floorplan and layout check on ``final.odb``, the scan shift simulation of all 16 chains of ``final.v`` (11,252 of 11,252 scan flops on a chain) and its self-test (which must fail on a netlist with broken chains, and did: chain 0 untraceable, chain 7 with 38 of 65 bits wrong, chain 15 gated off), and the four-state reset simulation with its self-test (which must fail without reset, and did on five outputs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - F5 (E7)
     - F7 (E9)
   * - setup, ``func``, registers, SS / TT / FF
     - +0.6 / +164.3 / +240.4 ps
     - +6.0 / +161.0 / +236.8 ps; worst ``denoiser/file/read_addr_q[6]`` to ``denoiser/gen_lane[0].lane/operand_q[60]`` at all three
   * - output setup, SS / TT / FF
     - +37.8 ps at SS
     - +47.5 / +111.8 / +143.7 ps, all at ``s_axis_tready``
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +25.4 / +15.6 / +5.8 ps
     - +26.1 / +15.2 / +6.0 ps; worst at FF from ``store/gen_bank[2].capture_q[125]`` to the scan input of ``store/gen_bank[1].capture_q[126]``
   * - output hold, FF
     - +44.3 ps
     - +44.3 ps at ``cb_rd_data[47]``
   * - setup, ``shift``, SS
     - +5,534 ps
     - +5,543 ps
   * - data slew, worst (320 ps)
     - 313.9 ps at SS
     - 313.3 ps at ``store/_8998_/A1`` (SS), no pin over
   * - capacitance, worst
     - 19.5 of 23.0 fF (FF)
     - 19.9 of 23.0 fF at ``denoiser/gen_lane[0].lane/_19673_/Y`` (FF)
   * - clock slew at TT (60 ps)
     - 39.0 ps
     - 46.1 ps at ``store/gen_bank[6].capture_q[97]``, no pin over
   * - port register skew, ``func``, SS / TT / FF (45.2 ps)
     - 34.9 / 28.3 / 29.2 ps
     - 33.3 / 28.5 / 28.9 ps
   * - routing: opens, shorts, rule violations, layers
     - clean
     - clean (0 of 122,754 signal nets open)
   * - deck (on the default draw of windows), LVS
     - clean beyond the stock rules
     - clean beyond the rules that stock blocks also break (42,949 markers in 16 rules, not judged); LVS 0 of 122,756 nets open
   * - static IR drop, VDD / VSS
     - 2.07% / 1.19%
     - 2.07% (14.5 mV) / 1.19% (8.3 mV)
   * - power at TT on the workload
     - 93.9 mW
     - 93.9 mW (macros 66.2, clock 10.2, leakage 1.48 mW)
   * - cells placed, cell area, utilisation, wire
     - 122,400, 16,329 um2, 53.8%, 1,220,350 um
     - 122,400, 16,329 um2, 53.8%, 1,220,235 um

Setup at SS is met by 6.0 ps, the thinnest figure of the run; it rests on the closing ECO's useful skew at one clock leaf (the leaf of ``read_addr_q[6]`` about 6 ps earlier, E9) and on six capture registers swapped to SLVT. The clock slew at the worst register clock pin rose from 39.0 to 46.1 ps with E8's route of every net, within the 60 ps limit. F5's TT and FF setup figures are the register paths; the sign-off command's recorded figure at those corners is the lower of register and output setup (F7: 111.8 ps at TT, at ``s_axis_tready``).

Other draws of the DRC windows
------------------------------

The command's DRC reads 119 of the die's 594 windows, a new draw for each ``--seed``. On E9, in folders of their own at 4 threads each (run T2), ``signoff run signoff/adrift_ce.toml --only drc --seed 1`` and ``--seed 2``: both ``PASS  drc  3 of 3 items passed`` (1,340 and 1,348 s), with 42,131 and 39,958 markers in 17 rules that stock blocks break too, not judged. Read from the windows' GDS clips, F7's draw and these two cover 266 different windows of the 594, 45% of the die, with no judged marker; the other 55% has been read by the project's spacing check only.

Not checked in F7: the faults list (none configured for this block), the SRAMs' timing and power beyond their typical-only views, and a top that instantiates the views.
