Placement run P4
================

P4 is ``make place`` on commit ``28fc8f2``. It differs from P3 only by a second ``repair_timing`` pass with 20 ps of setup margin, after the first pass had stopped near -150 ps.

::

   setup_wns_ps -90.0
   setup_tns_ps -3340.7
   rf_read_wns_ps 32.5
   hold_wns_ps 11.7
   cells 96373
   slvt_pct 4.3
   utilisation_pct 49.2

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - WNS
     - -153.2 ps
     - -90.0 ps
   * - TNS
     - -32,956 ps
     - -3,341 ps
   * - failing endpoints
     - 951
     - 94
   * - ``rf_read`` worst slack
     - -73.0 ps
     - +32.5 ps
   * - SLVT share
     - 2.6%
     - 4.3%

93 of the 94 failing endpoints are in the despreader. Every one of them starts at the store's pair-load pipeline register, which steers the read crossbar, and ends at the despreader's input stage:

::

   store/load_pipe_q[3]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)      42.7
   store/wire854/Y (BUFx16f_ASAP7_75t_SL)                        404.6
   store/read_xbar/_5637_/Y (OA211x2_ASAP7_75t_SL)               685.0
   despreader/_16315_/Y (OR2x2_ASAP7_75t_SL)                     939.2
   despreader/base_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          939.3
   slack (VIOLATED)                                              -90.0

The select of the crossbar crosses the band in about 400 ps of wire buffers, and the despreader then adds a chain of ten AND gates in the same cycle. Repair has already moved the whole path to SLVT. The fix is in the RTL: the crossbar select must be decoded one cycle earlier beside the capture registers, or the despreader must register the rotated tile before its first adder. The second choice costs two cycles per tile pass, because despreading reads on odd and writes on even cycles, and stays within the 600-cycle budget. The remaining endpoint is in ``occ_ctrl`` at -0.3 ps.
