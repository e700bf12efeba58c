Placement probe P2
==================

P2 took the scan-inserted database of the committed flow, removed every buffer that synthesis had placed (``remove_buffers``), and ran global placement and ``repair_design`` without timing repair. It was a probe only, and its settings are not in the flow yet.

::

   [INFO RSZ-0026] Removed 9436 buffers.
   [INFO RSZ-0038] Inserted 6246 buffers in 1599 nets.
   worst slack max -674.76
   tns max -748380.94

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (with repair_timing)
     - P2 (no repair_timing)
   * - WNS
     - -1,428 ps
     - -675 ps
   * - TNS
     - -6,186,257 ps
     - -748,381 ps
   * - rf_read WNS
     - -212 ps
     - -60 ps

Without the synthesis chains, the register file read is within 60 ps before any timing repair. The worst path is now a quasi-static setting. A register of the occasion settings in ``occ_ctrl`` drives the despreader's CDM masks, with a fanout of several thousand, and ``repair_design`` buffers it as a serial chain of fourteen wide buffers (-675 ps). The settings that the despreader, descrambler and smoothing read every cycle need local decoded copies in each unit, registered beside their loads. That is an RTL change for the next round.
