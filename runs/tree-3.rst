K10: SRAM clocks hung on the register tree (trial, not adopted)
===============================================================

Cause. The tree builder puts the nine SRAM clock pins on a branch of their own. After its delay buffers there are removed (``flow/cts.tcl``), the SRAMs hang on whatever leaf is nearest: on K9 at the first global route (G15) banks 0, 1 and 2 are clocked 119.3, 97.0 and 67.7 ps after their earliest launching register at SS (``7_grt_first_clock.txt``), where the plan has every SRAM about 100 ps ahead. The clock balance can delay an early SRAM but not advance a late one, and a buffer at each SRAM's pin on the same leaf (K8) made every SRAM later.

Change tried. ``flow/sram_clock.tcl`` takes the SRAM clock pins off the clock net before the tree is built, so that the tree is built for the registers alone, and afterwards gives each SRAM a BUFx8 beside its clock pin, fed from the tree buffer output whose arrival at SS, plus 30 ps for that buffer, puts the SRAM 100 ps ahead of its earliest launching register, with 0.5 ps of arrival error weighed against each micron to the tap and a late tap charged four times an early one. It ran in a trial tree on the commit of P15 (the stage's other steps unchanged), 6 threads, from P15's database.

First run. Stopped with EST-0104 (inconsistent parasitics state) in the clock balance, after the new cells and nets were made in the database without a new estimate; the script now legalises and estimates again at its end. Its log also showed an error in the choice of taps: taking every buffer output on a clock net, it hung banks 4 and 5 on a delay net behind bank 4's capture gate (``store/gen_bank[4].capture_gate/delaynet_23_clk``), which would clock them only while that gate is enabled. The taps are now found from the clock port through buffers only, so no clock gate lies ahead of any of them.

Second run, a check of the corrected attach step alone on K9's tree (``6_tree.odb``): the SRAM pins taken off their leaves, the taps chosen and the buffers placed and legalised, then ``flow/clock_report.tcl``. This check did not set ``set_wire_rc -clock -layer M5`` as the tree stage does, so every clock arrival reads longer than the stage's (registers 493.7 to 660.9 ps at SS against K9's 444.6 to 587.3 ps), and its figures compare the SRAMs with their registers within the one run only.

.. list-table::
   :header-rows: 1

   * - SRAM lateness after its earliest launching register
     - K9 after the tree's repair, FF
     - K10 check, SS
     - K10 check, FF
   * - result SRAM
     - +28.5 ps
     - -4.0 ps
     - +4.2 ps
   * - bank 0
     - +95.0 ps
     - +11.7 ps
     - +9.7 ps
   * - bank 1
     - +81.0 ps
     - +63.7 ps
     - +64.9 ps
   * - bank 2
     - +49.7 ps
     - +32.2 ps
     - +34.8 ps
   * - bank 3
     - -24.0 ps
     - -11.4 ps
     - -4.1 ps
   * - banks 4 to 7
     - +39.5, +36.5, +49.3, -15.7 ps
     - +10.1, -3.8, +0.3, +4.1 ps
     - +11.8, +4.6, +8.5, +6.7 ps

Reading. Hung on the register tree, the SRAMs come within about 12 ps of their earliest launching register at FF except banks 1 and 2, against up to 95 ps late in K9, but none comes out the 100 ps ahead aimed at: the script's target is read from the late arrival of the launching registers, and the report measures from their early arrival, and the taps chosen lie up to 66 um from the pins. The whole tree stage with the corrected script has not run, so its register skew, hold buffers and the global route after it are not known; ``flow/sram_clock.tcl`` is kept in the repository, called by no stage, until that run decides it.
