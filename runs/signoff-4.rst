Sign-off run F4
===============

F4 is ``make signoff SIGNOFF_ARGS=--record`` of commit ``1fa0da3`` on the E6 layout (the ECO of `route-6.rst` with the nets it edits estimated from placement), alone on the machine at 8 threads, in 42 minutes from the GDS merge to the last own check. The configuration and pending rows were F3's.

Verdict
-------

::

   SIGNOFF FAIL adrift_ce (not signed off): 25 passed; failed: slack, rebuilt; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on the two Liberty files, which the committed views held from E5 (the abstract was equal); the views that F4 built are committed. ``slack`` failed on setup and on two of F3's pending rows, under which nothing fails any more (``nothing fails under the pending row adrift_ce:slack:output_setup/func/SS`` and ``adrift_ce:slack:hold/*``): hold is met at SS, TT and FF in both modes, and so is the ``s_axis_tready`` budget. Those rows are removed and the setup and slew rows carry F4's figures. A second run on the same build, ``signoff run signoff/adrift_ce.toml --only rebuilt,slack,clocks,electrical --out build/signoff-f4b`` with the new views and rows, is recorded below.

The command's own lines, in the order they ended (reasons from ``signoff/pending`` left out):

::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      1 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  crossings    2 of 2 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  grid         7 of 7 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  gatesim      22 of 22 items passed, 714 s
   PASS  macros       11 of 11 items passed, 817 s
   PASS  parasitics   3 of 3 items passed, 844 s
   OPEN  electrical   7 of 13 items passed, 844 s
   FAIL  slack        35 of 38 items passed, 845 s
   PASS  corners      11 of 11 items passed, 845 s
   PASS  power        3 of 3 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 1318 s
   PASS  constrained  19 of 19 items passed, 1318 s
   OPEN  clocks       8 of 10 items passed, 1318 s
   PASS  sdc          20 of 20 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  routing      6 of 6 items passed, 2024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s

The own checks passed: the floorplan and layout check, the scan shift simulation of all 16 chains of ``final.v`` and its self-test, and the four-state reset simulation with its self-test.

Against F3
----------

.. list-table::
   :header-rows: 1

   * - Check
     - F3 (E5)
     - F4 (E6)
   * - setup, SS
     - -67.9 ps, 27 endpoints, TNS -0.425 ns
     - -20.9 ps, 11 endpoints, TNS -0.105 ns
   * - hold, SS / TT / FF, both modes
     - -26.3 / -24.6 / -25.4 ps
     - met (+6.6 ps)
   * - output budget, ``s_axis_tready``
     - -7.4 ps
     - met
   * - data slew over 320 ps, SS / TT / FF
     - 59 / 0 / 3 pins
     - 87 / 12 / 23 pins, worst 363.4 ps
   * - clock slew over 60 ps at TT
     - 68 pins, 147.4 ps
     - 68 pins, 147.6 ps
   * - routing, deck, LVS
     - clean (pending rows stale)
     - clean
   * - static IR drop, VDD / VSS
     - 2.05% / 1.18%
     - 2.05% (14.3 mV) / 1.18% (8.3 mV)
   * - power at TT on the workload
     - 93.8 mW
     - 93.8 mW (macros 66.2, clock 10.2, leakage 1.47 mW)

The figures of the flow's final report for E6 agree with the command's: setup -20.9 ps on 11 endpoints, hold +6.6 ps.

What is left
------------

Setup, on the register file's read address and the denoiser's ``unload_data``, and data slew come from the same cause: the ECO's repair judges the nets it edits by the placement estimate, and that estimate reads long nets faster than their route, so the repair stops short of what the extraction then shows (`route-6.rst`, E6). Clock slew is unchanged from F3: the leaves of bank 5's capture clock reach flops that placement drew to the east edge. Read from ``final.odb`` after F4, the 128 capture registers of banks 0 and 4 stand beside their SRAMs (mean x 22 and 16 um), and those of the other six banks at a mean x of 113 to 155 um, 35 to 60 of them each beyond x = 150 um, while the SRAMs end at x = 100 um. The read crossbar's terms follow them, which is where E5's worst path crossed the core. Each stands in ``signoff/pending`` with F4's figure.

Not checked in F4: the 68 clock pins and the slew pins one by one; the estimate's error across all nets, which is measured next.

The second run, with E6's views committed and the pending rows of F4, on the same build (``--only rebuilt,slack,clocks,electrical --out build/signoff-f4b``):

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 531 s
   OPEN  slack        35 of 36 items passed, 531 s
   OPEN  clocks       8 of 10 items passed, 940 s
   SIGNOFF PARTIAL adrift_ce (not signed off): 1 passed; open: slack, clocks, electrical; not run: ...

Every check that F4 failed is now either passed or open under a pending row with its figure, and every other check passed in F4, so a whole run on this build would end in SIGNOFF OPEN. That whole run has not been made.
