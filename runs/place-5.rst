Placement run P5 (stopped)
==========================

P5 is ``make place`` on commit ``1bb6272``, the first RTL change that placement P4 called for. Each output lane of the store's read crossbar decodes the next cycle's select into a one-hot register of its own, and the despreader keeps its own copies of the occasion settings. The flow now also removes the synthesis buffers before global placement, as probe P2 had suggested.

::

   [INFO RSZ-0026] Removed 9583 buffers.
   [INFO RSZ-0038] Inserted 6323 buffers in 1709 nets.
   worst slack max -734.17
   Iter | ... | WNS      | ... | Viol | Worst
   0*   | ... | -734.173 | ... | 4588 | store/gen_bank\[0\].high_q\[49\]$_DFF_P_/D

Synthesis gave 98,006 cells and 26,137 um2 with the macros (S2: 94,392), and the floorplan stage sized the core at 212.976 x 265.680 um for 48.1%.

The read paths that failed in P4 were no longer the worst. The larger count of failing endpoints is expected once the synthesis buffers are gone, since ``repair_design`` rebuffers only for slew and capacitance. The worst endpoints before timing repair were now the banks' write staging registers, behind the write crossbar. That crossbar had the same structure that the read side had in P4: one rotation register in the despreader, fanned out to about 1,500 multiplexer inputs across the band. The run was stopped during timing repair, since the same fix applies, and P6 was started on commit ``5a00112``, where each bank decodes the next cycle's rotation into a one-hot register of its own (``write_lane``).

.. list-table::
   :header-rows: 1

   * - Figure
     - P4, before repair
     - P5, before repair
   * - synthesis buffers
     - kept
     - removed (9,583)
   * - worst endpoint
     - ``despreader/base_q[15]`` (read crossbar)
     - ``store/gen_bank[0].high_q[49]`` (write crossbar)
   * - WNS
     - -581.9 ps
     - -734.2 ps
   * - failing endpoints
     - 2,399
     - 4,588
