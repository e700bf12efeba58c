Release notes
=============

Since release 1.0
-----------------

No release has been made since 1.0. Main (from commit ``0023e7e``) holds a new layout, E9, signed off by run F7 (``make signoff SIGNOFF_ARGS=--record``: ``SIGNOFF PASS adrift_ce: 29 passed``, the own checks passed), with views rebuilt from it (W4: 54 items passed). Against release 1.0:

- The clock pin is on its M5 track, at x = 108.864 to 108.888 um, 24 nm from ``scan_out[9]`` and ``scan_en``; the spacing check over the whole GDS finds no marker (D2). Release 1.0's layout breaks M5.S.1 there (below). The abstract's clock pin moves 12 nm east with it, and the Liberty views' clock tree path is about 5 ps longer (409.7 and 555.8 ps at SS).
- Setup at SS is met by 6.0 ps (1.0: 0.6 ps), hold by 6.0 ps at FF (1.0: 5.8 ps); clock slew 46.1 ps at TT (1.0: 39.0 ps); IR drop and power as in 1.0.
- The flow gains ``flow/eco_vt.tcl``, a closing ECO by threshold voltage on the routed database, and the RTL lint and the spacing check as own checks.

Release 1.0
-----------

Release 1.0 of ``adrift_ce`` is commit ``b11a27c``, tagged ``v1.0``. It is the block of sign-off run F5 (commit ``42ae83e``, layout E7); the release commit adds only the run records, the README and the integration manual to that commit, and the layout, views, constraints and flow are the same.

Sign-off
~~~~~~~~

- F5, ``make signoff SIGNOFF_ARGS=--record`` of ``42ae83e``: ``SIGNOFF PASS adrift_ce: 29 passed``, with no pending row, and the project's own checks passed (floorplan and layout check, scan shift of all 16 chains with its self-test, four-state reset with its self-test). Record: the run records, sign-off run F5.
- F6, the release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``b11a27c``, ``SIGNOFF PASS adrift_ce: 29 passed`` with the release bars, every figure equal to F5's, and the own checks passed. Record: the run records, sign-off run F6.

Both runs read a build folder whose every stage matches the commit's files by checksum, so neither rebuilt a stage. A rebuild of the whole flow from an empty folder (about 5 h to the final layout at 8 threads, then about 45 minutes for GDS, views and sign-off) has not been run at this commit.

Main figures (F5, on E7): setup at SS +0.6 ps, hold +5.8 ps (FF), clock slew 39.0 ps at TT against 60 ps, no data slew or capacitance over its limit, port register skew 34.9 ps against 45.2 ps, static IR drop 2.07% on ``VDD`` and 1.19% on ``VSS``, 93.9 mW at TT on the sustained workload, an occasion of 32 ports and four antennas in 30,753 cycles (27.8 us), 122,400 placed cells in a 217.728 x 270.000 um die.

Views delivered
~~~~~~~~~~~~~~~

``make views`` builds them from the final database; the committed ones are held equal to the built ones by the sign-off command's ``rebuilt`` check, and all were checked as an integrator reads them by ``make check-views`` (W3: 54 items passed, views and block within 0.80 ps).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - layout, with fill
     - ``adrift_ce.gds``
     - no, built
   * - abstract
     - ``adrift_ce.lef``
     - ``views/adrift_ce.lef``
   * - timing model, mode ``func``, SS and FF
     - ``adrift_ce_ss.lib``, ``adrift_ce_ff.lib``
     - ``views/``
   * - netlist, without and with physical cells
     - ``adrift_ce.v``, ``adrift_ce_physical.v``
     - no, built
   * - parasitics, one extraction for every corner
     - ``adrift_ce.spef``
     - no, built
   * - constraints, modes ``func`` and ``shift``
     - ``func.sdc`` with ``adrift_ce.sdc``, ``shift.sdc``
     - ``constraints/``

The integration manual gives the block's size, pins, clocking, reset, scan, power and the per-port timing of these views.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off item but the spacing at the clock pin, a DRC fault that the sign-off command did not report.

- Setup at SS is met by 0.6 ps only.
- Register clock skew is 176.2 ps at SS and 110.1 ps at FF (E7), above the tenth of the period that closure aimed at, after the ECO split 30 long clock leaves; the capture registers of six estimate banks are placed east of their SRAMs, which a region per bank column in placement would correct.
- Seven of the nine SRAMs are clocked after their earliest launching register, by up to 73.6 ps at SS and 81.9 ps at FF (E7), where the plan has them ahead.
- The clock pin sits 12 nm off the M5 track grid and 12 nm from ``scan_out[9]``'s pin, where M5's minimum spacing is 24 nm, so the layout of release 1.0 breaks M5.S.1 at x = 108.840 um on the south edge. The sign-off command's DRC did not report it: it reads a fifth of the windows of a die this large, and its default draw did not cover the pin (another draw, of ``--seed 100``, reports it: run T1). The project's spacing check over the whole GDS, written after the release, finds this gap (run D1, on the floorplan's pins, which the release's layout keeps). The router clears the wires beside the pin only after about twenty iterations. Main's layout E9 mends it (above).
- The SRAMs are the kit's fakeram models: typical-only timing and power views with a 10% derate, and no layout in the GDS. Every path through an SRAM, the power and the IR drop are estimates until real SRAM views replace them.
- There is no typical-corner view and no timing model of mode ``shift``; the views give the late clock-to-output only, and the block's outputs can change up to 314.2 ps (SS) and 268.4 ps (FF) sooner (W3).
- Gate-level simulations are zero-delay, and the RTL assertions have had no four-state run.
