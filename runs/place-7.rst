Placement run P7
================

P7 places the netlist of P6 (commit ``5a00112``, the frozen RTL) with the synthesis buffers kept, as in P4. It is the only difference from P6, and the flow now keeps the buffers.

::

   0*    | ... | -510.233 | ... | 1496 | denoiser/gen_lane\[1\].lane/chunk_q\[3\]\[60\]$_DFF_P
   final | ... |  -19.699 | ... |    1 | denoiser/gen_lane\[1\].lane/chunk_q\[0\]\[18\]$_DFF_P
   final | ... |    4.945 | ... |    2 | denoiser/gen_lane\[1\].lane/chunk_q\[0\]\[18\]$_DFF_P

   setup_wns_ps 5.9
   setup_violations 0
   rf_read_wns_ps 29.8
   hold_wns_ps 10.1
   cells 99921
   slvt_pct 3.1
   utilisation_pct 49.1

.. list-table::
   :header-rows: 1

   * - Figure
     - P6, synthesis buffers removed
     - P7, synthesis buffers kept
   * - WNS before timing repair
     - -661.8 ps
     - -510.2 ps
   * - failing endpoints before repair
     - 4,542
     - 1,496
   * - WNS after the first repair pass
     - -127.9 ps
     - -19.7 ps
   * - WNS
     - -124.0 ps
     - +5.9 ps
   * - TNS
     - -11,188 ps
     - 0
   * - ``rf_read`` worst slack
     - -28.0 ps
     - +29.8 ps
   * - cells
     - 96,567
     - 99,921
   * - SLVT share
     - 4.7%
     - 3.1%

The synthesis buffer trees are balanced, while ``repair_design`` rebuilt the removed ones as serial chains of wide buffers that timing repair did not undo. Probe P2 had judged removal on slack before timing repair only, where it looked better. With the crossbar selects now registered locally, the fanouts that P2 had pointed at no longer set the worst paths. P7 meets setup at placement with ideal clocks, against the target of -45 ps at placement, and its database is the one taken on to the clock tree.
