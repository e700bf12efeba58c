K10, K12 and K13: SRAM clocks hung on the register tree (trials, not adopted)
===========================================================================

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

K12: the whole tree stage with K10's script
-------------------------------------------

K12 ran ``98ebcd2``'s tree stage with ``flow/sram_clock.tcl`` wired in as its header describes (detach after loading, attach after the SDC is read again and ahead of ``flow/clock_balance.tcl``), 8 threads, on P16's database (P16 repeats P15 to the figure). The tap search now went from the clock port through buffers only, and it still hung banks 4 and 5 on ``store/gen_bank[4].capture_gate/delaynet_23_clk``: that net is the delay chain ahead of the gate's clock input, not behind the gate, so K10's reading of it as gated was wrong and the search through buffers is what decides it.

Each SRAM was aimed at 100 ps ahead of its earliest launching register, and every one came out between 45.8 ps late and 12.5 ps ahead at SS:

.. code-block:: text

   sram clock: store/gen_bank\[7\].sram/macro earliest launch 453.9 ps at SS, target tap 323.9 ps, tap clknet_2_0_0_clk_regs at 323.4 ps, 19.5 um away
   clock balance: store/gen_bank\[7\].sram/macro at 481.1 ps, 12.5 ps ahead of its earliest launching register
   clock balance: store/gen_bank\[1\].sram/macro at 499.8 ps, -45.8 ps ahead of its earliest launching register

Cause. The clock balance delays whole branches ahead of their first buffer (274 cells in K12), and an SRAM hung on a branch moves with it, while its launching registers may sit on a branch that moves less. The SRAMs have to be hung on after the balance. The 30 ps allowed from tap to pin was also short for taps 66 to 118 um away.

K13: attach after the balance, taps within reach, the wire measured
-------------------------------------------------------------------

Changes to the script (this commit's ``flow/sram_clock.tcl``; the trial's ``flow/clock_balance.tcl`` also skipped SRAMs without a clock net): the SRAMs are hung on after the clock balance; each SRAM's buffer stands at its tap's driver, so that the tap net carries no long wire and the registers on it keep their arrival; the delay from tap to pin is the buffer plus a wire term that each of three passes measures again for each SRAM; the best pass is kept. A check on K12's tree with no limit on distance chose taps up to 254.6 um away, with up to 250 ps from tap to pin, an edge far too slow for a clock pin, so taps are limited to 80 um. K13 ran the tree stage with these changes (6 threads, on P16) and then the stage's repair (``flow/cts_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - K11 (the flow, repeats K9)
     - K13
   * - setup, SS
     - +3.6 ps
     - +6.6 ps
   * - ``rf_read``
     - +12.3 ps
     - +12.2 ps
   * - hold
     - -26.6 ps, 74 endpoints
     - -54.1 ps, 159 endpoints
   * - hold buffers of the repair
     - 305
     - 585
   * - cells
     - 119,173
     - 117,950
   * - register skew, SS and FF
     - 142.7 and 86.9 ps
     - 158.1 and 98.3 ps
   * - SRAMs after their earliest launching register, FF
     - -24.0 to +95.0 ps
     - -40.8 to +131.6 ps (banks 1 and 2: +131.6, +110.9; the other seven -40.8 to +17.7)

Reading. Seven SRAMs come out ahead of, or within 18 ps after, their earliest launching register at FF, against up to 95 ps late in K11. Banks 1 and 2 are worse than in K11: within 80 um of their clock pins the tree has only leaf buffers (``clkbuf_leaf_287_clk_regs`` at 497.0 ps, about 150 ps after the target), and all three passes chose them. The tree's upper levels lie far from the core's north edge, where these banks' pins are, so a lead for them needs a branch of its own with repeaters from an early point of the tree, which is what the tree builder made and then padded (K2, K9). Register skew also grows by 15 ps, because the balance now sets the registers against each other without the SRAM branch, and hold gets worse. K13 is not adopted; the SRAM clocks of banks 0 to 2 stay an open cause of the hold buffers at the SRAM inputs. The script is kept, called by no stage.
