Spacing at the clock pin, and the undriven scan output
======================================================

Two faults passed every test: the layout of ``d97a593`` breaks M5's minimum spacing of 24 nm beside the clock pin, which the sign-off command's DRC did not report, and the RTL with the scan output's tie-off (``assign scan_out = 16'd0;``) removed passed every test of ``make ci``. This record gives the checks that now see them (D1, L1), the fix of the layout (E8) and CI with the new lint (C3).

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
