Scan and reset simulations V1, V2 and V3
==========================================

Both runs write the gate-level netlist of a database with ``write_verilog -remove_cells {TAPCELL*}`` and run ``tests/scan/scan_shift.py`` and ``tests/reset/reset_sim.py`` on it, each with its self-test. V1 took the P6 placement, V2 the K1 database after the clock tree and hold repair (110 clock gates, 16,704 hold buffers).

::

   pass chain  0: 704 flops, 857 buffers, 0 inverters, gated by scan_out_gate_0 (AND2x2_ASAP7_75t_L, B on scan_en through 3 buffers), non-inverting, 64 bits returned after 704 cycles
   pass chain  8: 703 flops, 213 buffers, 0 inverters, gated by scan_out_gate_8 (AND2x2_ASAP7_75t_L, B on scan_en through 3 buffers), inverting, 65 bits returned after 703 cycles
   pass coverage: 11252 of 11252 scan flops on a chain
   17 passed, 0 failed
   pass s_axis_tready: low after edges R0 to E0, known after edges E0+1 to E0+499
   pass scan_out[0]: low after edges R0 to E0+499
   22 passed, 0 failed
   pass self-test: the check fails without reset (5 failed)

.. list-table::
   :header-rows: 1

   * - Check
     - V1, P6 placement
     - V2, K1 after the tree
   * - scan shift, 16 chains and coverage
     - 17 passed, 0 failed
     - 17 passed, 0 failed
   * - scan self-test (cut SI, stuck SE, gate tied low, wrong length, wrong polarity)
     - 7 passed, 0 failed
     - not run
   * - reset, handshake, status and scan outputs
     - 22 passed, 0 failed
     - 22 passed, 0 failed
   * - reset self-test (no reset)
     - fails as it must
     - fails as it must

On the P4 placement, before the stitch step was changed, the same scripts failed: every ``scan_out`` had two drivers in the written netlist (the RTL's constant, through a tie cell and buffers that the stitch step had left, beside the chain end), and twelve chains ended on data flops without reset, so their ``scan_out`` stayed unknown after reset. The stitch step now removes the left-over drivers and ends each chain through an AND with ``scan_en``.

V2 shows where the hold buffers went: the chains carry 213 to 903 buffers each, about 8,000 of the 16,704 that hold repair added. The simulations have zero delay and check no timing.

V3
--

V3 ran both scripts on the G3 database after global route (netlist written from ``7_grt.odb`` as above, 121,362 cells), on commit ``9a35919``. The scan shift run took 172 s and the reset run with its self-test 76 s:

::

   pass coverage: 11252 of 11252 scan flops on a chain
   17 passed, 0 failed
   22 passed, 0 failed
   self-test: rst_n never asserted
   FAIL s_axis_tready: not low after 5 edges, the first 0 (x), unknown after 499 edges, the first 5 (x)
   17 passed, 5 failed
   pass self-test: the check fails without reset (5 failed)

The scan self-test was not run in V3.
