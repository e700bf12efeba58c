Placement run P3 and CI run C1
==============================

P3 is ``make place`` on commit ``e312465`` with one pass of ``repair_timing``. It rebuilt the outline from the synthesized area and placed the denoiser in its fence at 69% local density.

::

   floorplan: cells 12769.5 um2, macros 14028.8 um2, core 211.248 x 263.520 um, utilisation 48.1%
   floorplan: denoise region 85.9 x 132.3 um from (115.45, 43.20), 42109 cells, density 50.0%
   setup_wns_ps -153.2
   setup_tns_ps -32956.4
   rf_read_wns_ps -73.0
   hold_wns_ps 11.7
   cells 96061
   slvt_pct 2.6
   utilisation_pct 49.1

A global route of the P3 database had no overflow on any layer (M3 was the busiest at 42.8% of its resource), so congestion does not limit this floorplan yet.

::

   M2             1143444        380603           33.29%             0 /  0 /  0
   M3             1533901        655905           42.76%             0 /  0 /  0
   M4             1173554        258572           22.03%             0 /  0 /  0
   M5             1291096        362274           28.06%             0 /  0 /  0
   Total          7227540       1906370           26.38%             0 /  0 /  0

951 endpoints fail. Grouped by start and end unit:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - store pair-load pipeline to despreader
     - 125
     - -153.2
   * - register file to other denoiser registers
     - 32
     - -100.3
   * - within the lanes
     - 156
     - -99.0
   * - despreader to its write-back register
     - 139
     - -96.9
   * - within the descrambler
     - 203
     - -84.5
   * - register file read (``rf_read``)
     - 17
     - -73.0
   * - within smoothing
     - 191
     - -54.3
   * - reset register to ``cb_rd_valid``
     - 1
     - -53.8

The register file read still passes through buffer chains that synthesis built, as in P1. P2 showed that removing them before placement brings ``rf_read`` to -60 ps without timing repair. The reset register sits at the south edge and gates outputs on the east edge, so the output gating needs a copy of the reset register beside each output group. The pair-load pipeline, the despreader and the descrambler carry quasi-static settings with fanouts in the thousands (P2).

Fixes for the next round, all to be judged at placement: ``remove_buffers`` before global placement, local registered copies of the settings in each unit, a copy of the reset register beside each output group, and a second timing repair pass with margin.

C1 is the CI flow on the same commit, without timing-driven placement or timing repair. Its floorplan check passed 85 of 85 items, with 16 chains of 690 or 691 flops covering all 11,049 flops, and ``signoff run --early`` passed lock, placement, sdc, constrained and exceptions.
