Sign-off run F6, the release run of 1.0
=======================================

F6 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit ``b11a27c``, the release commit of 1.0, with the clone's ``build`` folder linked to the build folder of F5. Every stage stamp of that folder matched the commit's files by checksum, so ``make`` rebuilt nothing: the run was the sign-off command with its release bars on the E7 layout and views, then the project's own checks, alone on the machine at 8 threads, in 35 minutes. The clone was still clean after the run.

Verdict
-------

::

   SIGNOFF PASS adrift_ce: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside it to compare with, as in CI; in F5, run in the project's own checkout, it passed (2 of 2). ``record`` passed: the 14 recorded figures equal F5's in ``runs/signoff.csv``. The command's own lines, in the order they ended:

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (the clone has no locked limits beside it; the tool line names their folder)
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  crossings    2 of 2 items passed, 461 s
   PASS  grid         7 of 7 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 522 s
   PASS  gatesim      22 of 22 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  power        3 of 3 items passed, 780 s
   PASS  macros       11 of 11 items passed, 807 s
   PASS  electrical   13 of 13 items passed, 870 s
   PASS  parasitics   3 of 3 items passed, 875 s
   PASS  slack        36 of 36 items passed, 879 s
   PASS  corners      11 of 11 items passed, 880 s
   PASS  drc          3 of 3 items passed, 1031 s
   PASS  exceptions   3 of 3 items passed, 1349 s
   PASS  constrained  19 of 19 items passed, 1350 s
   PASS  clocks       10 of 10 items passed, 1350 s
   PASS  sdc          20 of 20 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  routing      6 of 6 items passed, 1856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s

The own checks passed: the floorplan and layout check, the scan shift of all 16 chains of ``final.v`` and its self-test, and the four-state reset simulation and its self-test. Each self-test failed on its bad input as it must (broken chains; outputs unknown without reset), which the log prints as FAIL lines of the self-test before its pass.

Against the README
------------------

The README of ``b11a27c`` gives F5's figures, and F6 repeats each of them: setup +0.6 ps at SS (0.000571 ns), hold +5.8 ps at FF, clock slew 39.0 ps at TT with no pin over, port register skew 34.9 ps at SS, no data slew over 320 ps (worst 313.9 ps at SS), static IR drop 2.07% on ``VDD`` (14.5 mV) and 1.19% on ``VSS`` (8.3 mV), 93.9 mW at TT (macros 66.2 mW, clock 10.2 mW, leakage 1.48 mW), 30,753 cycles and 27.8 us for the occasion, 122,400 placed cells and 16,329 um2 of cell area, 1,220,350 um of wire. No figure differs.

Not done in F6: a rebuild from an empty build folder; the run judged the layout that the kept folder holds, which the stamps tie to the commit's files.
