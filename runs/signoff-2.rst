Sign-off run F2
===============

F2 is ``bash flow/signoff.sh --record -j 7`` on the R3 layout, the same ``build/flow/final.odb``, ``final.gds`` and ``1_synth.v`` that F1 read, with the sign-off configuration of commit ``6f221b4`` and the ``signoff/pending`` of commit ``35c71ec``: the sign-off command on both modes (``func`` at 904.2 ps, ``shift`` at 10 ns) at SS, TT and FF, then the project's own checks. A placement run (P8, 8 threads) shared the machine, so its check times are not comparable with F1's. It is the first sign-off run of the routed layout that reached its verdict line.

Verdict
-------

::

   SIGNOFF FAIL adrift_ce (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed on the pending file, not on the layout: F1 had not written ``runs/signoff.csv``, so ``signoff/pending`` listed ``record``, and F2 wrote it; the command then fails a pending row under which nothing fails (``fail pending/*: nothing fails under the pending row adrift_ce:record: remove the row``). The row is removed. ``runs/signoff.csv`` is the file that F2's ``--record`` wrote, committed as written.

The command's own lines, in the order they ended (reasons from ``signoff/pending`` left out):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 96 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    6 of 6 items passed, 134 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  bench        14 of 14 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  crossings    2 of 2 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 359 s
   OPEN  lvs          6 of 7 items passed, 1003 s
   PASS  power        3 of 3 items passed, 1312 s
   OPEN  electrical   7 of 13 items passed, 1481 s
   PASS  parasitics   3 of 3 items passed, 1485 s
   OPEN  slack        31 of 36 items passed, 1490 s
   PASS  corners      11 of 11 items passed, 1490 s
   PASS  macros       11 of 11 items passed, 1670 s
   PASS  ir           2 of 2 items passed, 2360 s
   PASS  gatesim      22 of 22 items passed, 2411 s
   PASS  exceptions   3 of 3 items passed, 2659 s
   OPEN  clocks       7 of 10 items passed, 2660 s
   PASS  constrained  19 of 19 items passed, 2660 s
   PASS  sdc          20 of 20 items passed, 2662 s
   PASS  rtl          7 of 7 items passed, 3195 s
           note: not a full proof: 170 of 35382 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3667 s
   OPEN  drc          3 of 26 items passed, 3964 s
   OPEN  routing      4 of 45 items passed, 4788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

``slack``, ``electrical``, ``clocks``, ``lvs`` and ``drc`` gave F1's figures to the last digit (``runs/signoff-1.rst``): setup -108.1 ps at SS (240 endpoints, -7.171 ns in all), hold -4.6 ps at SS and -4.7 ps at FF, 1,293 slew pins at SS, port skew 50.2 ps against 45.2 ps, clock slew 65.3 ps against 60 ps at TT, 2,849 shorts in the GDS, and 23 deck rules in 119 of 594 windows (1,730 markers). At TT, setup is +133.4 ps and hold +0.07 ps; in ``shift``, setup is +5.58 ns.

The routing check
-----------------

The router's own checker over the whole layout, which F1 had not finished, passed ``inside``, ``opens`` (0 of 121,775 signal nets open), ``top_layer`` (no net above M7) and ``top_supply_layer``, and failed 40 rule items with 55,631 markers (the figure ``router_violations``) and its ``shorts`` item with 10,156 shorts:

::

   Lef58EolKeepOut     M2 21,494   M3 4,143   M4 2,981   M5 642   M6 157   M7 52
   Short               M2 6,170    M3 4,604   M4 818     M5 514   M6 103   M7 27
   Lef58SpacingEndOfLine M2 4,549  M3 1,397   M4 624     M5 129   M6 26    M7 3
   Metal_Spacing       M1 127      M2 1,735   M3 1,622   M4 435   M5 354   M6 761   M7 93
   Lef58CutSpacingTable V3 775     V4 800     V5 46      V6 42
   Cut_Short           V1 1        V2 318     V3 16      V4 18    V5 1     V6 20
   Corner_Spacing      M2 7        M3 17      M4 7       M5 2
   Min_Area            M4 1

The counts are near the router's own table at the end of R3 (M2 end-of-line keep-out 21,494 against 22,269, M2 shorts 6,170 against 6,241), with no ``Recheck`` class, and unlike the router's report they are not capped at 10,000 a type (``runs/route-3.rst``).

Power and IR
------------

``power`` read 94.2 mW on the workload run at TT (macros 66.0 mW, clock 9.5 mW, leakage 1.38 mW). ``ir`` passed both rails: VDD 1.62% (11.3 mV at ``store/delaybuf_11_clk``, (102.0, 267.6) um) and VSS 2.77% (19.4 mV at ``clkbuf_leaf_3_clk``, (15.8, 236.0) um), against the specification's 3%. F1's record gave only VDD's line. VSS stands 0.23 points from the limit, at the north-west corner beside estimate bank 0, and is listed as a weakness in the README: the two rails share one strap pattern, and why VSS drops 1.7 times as far as VDD has not been traced.

The M6 width markers
--------------------

The 25 ``M6.W.2`` markers (``Max. vertical width of M6 : 640nm``, at x = 68 um and elsewhere over the SRAMs) come from the power grid, not the router. Read from the grid database: where an M5 strap of the macro grid crosses a 1.6 um M8 strap, ``add_pdn_connect -layers {M5 M8} -cut_pitch {0.08 0.08}`` put a via stack of 20 rows of cuts, whose M6 shape is 1.55 um tall; 1,680 such shapes stand over the nine macros, and the deck's 119 windows held 25. With ``-max_rows 4`` (commit ``8cd45c9``) the same grid has none over 640 nm, and stays connected (``check_power_grid`` on both nets). The R3 layout read here still has them.

Own checks
----------

After the command, ``flow/signoff.sh`` ran on the same files:

- layout (``flow/check_floorplan.tcl`` on ``final.odb``): pass, every item, utilisation 52.7%, no signal wire above M7;
- scan shift: 17 passed, 0 failed; its self-test: 13 passed, 4 failed, the four faulted chains being the ones it must catch;
- reset (four-state): 22 passed, 0 failed; its self-test, without reset, fails 5 outputs as it must (96 s).

Figures written to ``runs/signoff.csv``
---------------------------------------

Synthesized cells 97,894; core 56,698 um2; cell area 15,644 um2; wire 1,375,980 um; 94.2 mW; setup slack -0.108 ns; hold slack -0.0047 ns; 48,502 timed endpoints; two exceptions; the bench's occasion of 30,753 cycles (27.8 us).
