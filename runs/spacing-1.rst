Spacing at the clock pin, and the undriven scan output
======================================================

Two faults passed every test: the layout of ``d97a593`` breaks M5's minimum spacing of 24 nm beside the clock pin, which the sign-off command's DRC did not report, and the RTL with the scan output's tie-off (``assign scan_out = 16'd0;``) removed passed every test of ``make ci``. This record gives the checks that now see them (D1, L1), CI with the new lint (C3), the fix of the layout (E8, with the closing ECO E9 that its route needed), the spacing check on the new layout (D2), another draw of the sign-off command's DRC windows (T1) and the check of the new views (W4). The sign-off run on E9 is F7 (`signoff-7.rst`).

D1: the spacing check on the floorplan
--------------------------------------

The floorplan (``flow/floorplan.tcl``) places the clock pin with its centre on a multiple of 0.048 um, at 108.864 um, while the M5 tracks lie at 0.012 + n x 0.048 um; the pin placer then puts the other south pins on tracks. Read from ``2_floorplan.odb`` of the flow (commit ``2d76246``, whose stages up to the route are those of ``d97a593``):

::

   scan_out[9]    M5 108.816 0.000 108.840 0.084 PLACED
   clk            M5 108.852 0.000 108.876 0.168 FIRM
   scan_en        M5 108.912 0.000 108.936 0.084 PLACED

So ``scan_out[9]``'s pin ends 12 nm west of the clock pin. ``flow/check_spacing.py`` merges each metal layer's drawn and pin shapes and measures every gap in the Euclidean metric against the layer's spacing from the technology LEF, over the whole die. D1 ran it on a GDS streamed by the stock flow's merge step from the power grid stage's DEF (``3_pdn.odb``; cells, macros, pins and grid, no signal wire), in 5 s:

::

   M5.S.1: minimum 24 nm, 46831 shapes, 1 markers (1 s)
     M5.S.1: gap 12.0 nm at (108.840, 0.000) to (108.852, 0.105) um
   spacing: 1 markers in adrift_ce of .../6_final.gds

It exits 1. The other eight layers had no marker. Its self-test draws, on M2 and M5, two pins facing along their long edges, a wire and a pin facing end to end, and two squares facing corner to corner, each once 1 nm under the minimum and once at it, and passed: six markers, at the six gaps under the minimum. On the kit's cell layouts (the LVT and SLVT libraries, 212 cells each) the same measure on M1 to M3 found no marker.

The check is an own check of ``flow/signoff.sh`` on ``final.gds``, with its self-test. It is not in CI, which builds no GDS.

L1: the RTL lint
----------------

Verilator's bench build drives an undriven signal with zero (a two-module probe: an undriven 16-bit output read 0000 in the default build), which is the tie-off's value, so no bench run can see the tie-off removed; and the scan insertion drives ``scan_out`` in the layout either way. ``tests/lint/lint.py`` runs ``verilator --lint-only -Wall`` on the RTL with the models of the clock gate cell and the SRAM macros. On the RTL as it is, -Wall gives two warnings, which ``tests/lint/waivers.vlt`` keeps with their reasons:

::

   %Warning-DECLFILENAME: rtl/est_store.sv:284:8: Filename 'est_store' does not match MODULE name: 'read_lane'
   %Warning-UNUSEDSIGNAL: rtl/est_store.sv:117:20: Bits of signal are not used: 'load_rot_q'[8:6]

With the tie-off removed (its self-test, in a copy of the RTL) the lint fails:

::

   self-test, tie-off removed: %Warning-UNDRIVEN: .../rtl/adrift_ce.sv:25:24: Signal is not driven: 'scan_out'
   self-test, tie-off removed: FAIL (1 problems)
   self-test, RTL as it is: pass (0 problems)
   self-test: pass

Yosys's ``check -assert`` after ``proc`` was tried first on the same copy and reported no problem, so it is not the test. ``make lint`` runs the self-test and the lint in about 20 s; ``make ci`` runs it first, and ``flow/signoff.sh`` runs the lint beside its other own checks.

C3: CI with the lint
--------------------

``.ci/run`` in a clean clone of ``2d76246`` with an empty HOME, at low priority beside the 8-thread flow run of the same commit: passed in 27 min 14 s. The lint and its self-test passed; lock not applicable, design 14/14, bench 14/14, coverage 3/3, mutants 2/2; the model's checks, the placement, ``signoff run --early`` (4 passed) and the floorplan check (92 passed).

R11: the flow from an empty build folder
----------------------------------------

R11 is ``make gds BUILD=build/flow THREADS=8`` from an empty build folder, started on the files of ``d97a593`` (the ECO stage's script was changed before that stage began; the stages up to the route are those of ``42ae83e``), alone on the machine apart from C3. Each stage repeated the figures of the runs that built E7's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended after the start
     - Figures
     - Earlier run with the same figures
   * - synthesis to scan
     - 6 min
     -
     -
   * - placement
     - 41 min
     - setup +7.6 ps, hold +11.6 ps (ideal clock), 28,676 um2 with macros
     - P16
   * - clock tree and repair
     - 1 h 7 min
     - setup +3.6 ps, hold -26.6 ps on 74 endpoints, register skew 142.7 ps at SS
     - K11
   * - global route stage
     - 1 h 52 min
     - first route: setup -168.0 ps on 1,069 endpoints, 1,419,998 um
     - G16
   * - detailed route
     - 3 h 47 min
     - 30,639 violations after iteration 0, 3,618 after iteration 1, 0 at iteration 27; 1 h 49 min in the router, peak 41.7 GB
     - R10

E8: the ECO stage with the pin move
-----------------------------------

The first start of the ECO stage (commit ``2d76246``) stopped in its pin move at the supply pin VSS, whose 20 M9 straps are its shapes (``Error: eco.tcl, 127 eco: pin VSS has 20 shapes``); the move now reads signal pins only (``9255788``), and the stage ran again on R11's route. Before its repair it read what E7's read (setup -42.3 ps, ``rf_read`` -25.7 ps, hold -10.7 ps), moved one pin::

   eco: pin clk on M5 moved by +12 nm onto a track
   eco: 1 pins moved onto tracks
   eco: 45 clock buffers split long leaves
   eco: 1636 cells swapped to SLVT; left: setup 1, hold 1, electrical 439

and then inserted 491 slew buffers and 164 hold buffers, as E7's stage did, and left 2,395 nets to route again; with the clock net, whose wire the pin move removed, the route session found 2,396. That session (``flow/eco_route.tcl`` of ``9255788``, 8 threads) was stopped in its third iteration and started again from ``9_eco.odb`` in a later session, alone on the machine. It routed every signal net from its guides:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 5
     - 6 to 20
     - 21 to 24
     - 25 to 26
     - 27
   * - violations
     - 30,879
     - 3,783
     - 2,180
     - 44
     - 5
     - 2
     - 1
     - 2
     - 0

The last ones were again at the clock pin, now on its new track: M5 spacing between ``clk`` and ``scan_en`` (108.888 to 108.912 um) and between ``clk`` and ``scan_out[9]`` (108.840 to 108.864 um), as "Metal Spacing" in the router's report. The route took 1 h 50 min 12 s at a peak of 43.0 GB, 1,220,235 um of wire and 1,363,086 vias; no antenna violation; fill.

Its timing with the extraction, from the session's report at SS and FF:

::

   setup_wns_ps -3.7
   setup_violations 1
   rf_read_wns_ps -3.7
   hold_wns_ps 6.0

E7's route of the same ECO had read +0.6 ps (``rf_read`` +4.2 ps): the route of every net is not the same once the clock net's pin has moved, and the one endpoint, ``denoiser/gen_lane[0].lane/operand_q[60]``, lost 7.9 ps on its register file read path. Every data cell on that path was already SLVT; the capture register was LVT.

E9: the closing ECO by threshold voltage
----------------------------------------

A miss of a few ps left after the route of every net is closed on the routed database by threshold voltage alone, with no new route: ``flow/eco_vt.tcl`` (commit ``0023e7e``) reads the routed database and its extraction, and for each endpoint under 5 ps of setup at SS, worst first, tries three kinds of swap to the SLVT twin, each of which keeps the cell's outline, pins and wires: the LVT data cells on the endpoint's worst path, the endpoint's register if LVT (a shorter setup time), and the LVT leaf buffer of the launching register's clock, which clocks that leaf's registers earlier (useful skew). A swap is kept only if the endpoint gains, the block's worst setup slack does not fall, and hold on the paths that it speeds up (through the data cell, into the register, or from the leaf's registers, at SS and FF) stays at 5 ps or above, or where it was. The routed database and extraction are now written by the route session as ``9_eco_route.odb`` and ``9_eco_route.spef``; the new stage writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` (the route's extraction, since no wire moved), and ``flow/final_report.tcl`` reports on them in a session of its own (in the stage's own session the fanout check crashed with signal 11 after the swaps).

In this build folder the route session of E8 was not run again for the new file names: its ``final.odb`` and ``final.spef`` were renamed to ``9_eco_route.odb`` and ``9_eco_route.spef`` and the route stage's checksum stamp was written for the changed ``flow/eco_route.tcl``, whose only change is the names of the files that it writes (and no netlist or DEF written there). A build from an empty folder runs the route session under the new names.

E9 on E8, 8 threads: the stage took 2 min and its report session 3 min:

::

   eco_vt: before: setup -3.68 ps, hold +5.98 ps
   eco_vt: capture denoiser/gen_lane\[0\].lane/operand_q\[60\]$_DFF_P_ SDFHx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_SL: endpoint -3.68 -> +0.19, block setup -3.68 -> +0.19, hold +20.62 -> +18.51, kept
   eco_vt: launch  clkbuf_leaf_637_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: endpoint +0.19 -> +5.96, block setup +0.19 -> +4.80, hold +16.55 -> +16.57, kept
   ...
   eco_vt round 2: setup +5.97 ps, 0 endpoints under 5.0 ps
   eco_vt: after: setup +5.97 ps, hold +5.98 ps (before +5.98); kept 5 data, 6 capture, 1 launch

Twelve cells changed: five data cells (three of the register file's read multiplexer for lane 0's operand bit 59, two of the sequencer's), six capture registers and one clock leaf buffer, ``clkbuf_leaf_637_clk_regs``, which clocks nine of the register file's read address registers (among them ``read_addr_q[6]``, the start of the worst path) and one lane address register, about 6 ps earlier at SS. Four data swaps and one leaf swap were tried and undone, since their endpoint gained nothing. The report session on the written files: setup +6.0 ps at SS, no failing endpoint, ``rf_read`` +6.0 ps, hold +6.0 ps, no slew, capacitance or fanout violation, 122,400 cells, 7.2% SLVT, register skew 173.5 ps at SS and 107.5 ps at FF.

The stage's acceptance test was seen to reject swaps (the five undone above, where the endpoint gained nothing); its last guard, which stops the stage if the block's hold has fallen under 5 ps and under where it started, has not been seen to fail, since no input that makes it fail has been built.

D2: the spacing check on E8 and E9
----------------------------------

``flow/check_spacing.py`` on the GDS streamed from E8 (before the swaps) and from E9, the full layout with fill, at 8 and 4 threads: no marker on any layer, M1 to M9, in about 3 minutes each. The clock pin now stands at 108.864 to 108.888 um, 24 nm from ``scan_out[9]`` and from ``scan_en``.

T1: the sign-off command's DRC on the floorplan's GDS, another draw
-------------------------------------------------------------------

``signoff run`` with ``--only drc --seed 100`` on the GDS of D1 (the floorplan's pins, as E7), in its own output folder with a copy of the configuration that names that GDS and the power grid stage's database: the deck ran on 119 of the die's 594 windows and reported ``rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (108.84, 0.04) in adrift_ce, (108.85, 0.04)``, which is the gap at the clock pin. Its ``gds/cells`` item failed as well, since that GDS was streamed by an earlier run of the same stage and the cells' places differ from the database named; that item does not bear on the rule. So the deck does report this gap where its windows cover it, and F5's draw did not cover it. The 'tool:' row now says this: the command reads a fifth of the windows, and the project's spacing check over the whole GDS stands in for spacing.

W4: the views of E9
-------------------

``make check-views BUILD=build/flow THREADS=4`` on the views that ``make views`` built from E9 (committed in ``0023e7e``), beside F7: ``check_views: 54 passed, 0 failed``. The clock pin reads ``clk at the middle of the south edge, x = 108.876 um (middle 108.864)``. Views and routed block agree within 0.77 ps at SS (clock to output of ``cb_rd_data[6]``) and at FF (of ``s_axis_tready``), and setup and hold at the inputs within 0.01 ps. The block's outputs can change up to 308.9 ps (SS) and 263.3 ps (FF) before the views' late clock-to-output, at ``s_axis_tready``. The clock tree path in the views: 409.7 and 555.8 ps at SS, 253.3 and 352.4 ps at FF (E7's views: 403.9 and 550.8, 248.6 and 348.2 ps).
