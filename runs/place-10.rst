P14: synthesis without the five- and six-input AO and OA cells
==============================================================

The cells under the router's M2 violations on P13 (``route-5.rst``) point at AO221x1 (1.70 violations a cell), OA33x2 (1.10), OA222x2 (0.65) and AO32x1 (0.64), against 0.17 to 0.27 for AO22x1, AO21x1 and the scan flops. P14 is the flow with these cells and their x2 variants (AO221x2 and AO32x2 have the same input columns) barred from synthesis and from the resizer, and nothing else changed. It ran on a trial tree, not on ``main``: the flow of ``2a0fd3b`` (global route stage with the first route only) with the list of barred cells moved into a file that the Makefile passes to synthesis and ``flow/load.tcl`` passes to ``set_dont_use``, that line added to it. 8 threads, ``make grt`` from synthesis, 2 h 5 min, beside other runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13, K6, G12
     - P14, K7, G14
   * - synthesized area (with macros)
     - 26,649 um2
     - 26,871 um2
   * - placement: setup, ``rf_read``
     - -23.9 ps (10 endpoints), +25.8 ps
     - +7.6 ps, +34.3 ps
   * - placement: cells, area, SLVT
     - 103,034, 14,563 um2, 5.9%
     - 105,064, 14,647 um2, 4.7%
   * - tree and repair: setup, ``rf_read``
     - -46.0 ps (81 endpoints), +14.0 ps
     - +3.6 ps, +12.3 ps
   * - tree and repair: hold
     - +9.9 ps
     - -26.6 ps on 74 endpoints (RSZ-0064: not all repaired; bank 0's SRAM write data)
   * - tree: register skew at SS, FF
     - 141.5, 92.1 ps
     - 142.7, 86.9 ps
   * - cells after the tree and repair, area
     - 116,857, 15,914 um2
     - 119,173, 16,005 um2
   * - first global route: wire length, tracks
     - 1,493,393 um, 28.65%
     - 1,419,998 um, 27.08%
   * - usage map, M2 to M7: mean, bins at 80% or more, at 85% or more, fullest
     - 57.2%, 30, 1, 85.6%
     - 56.3%, 21, 0, 83.0%
   * - M2 usage in tracks
     - 1,899,367
     - 1,882,268
   * - first route: setup, ``rf_read``, hold
     - -120.7 ps (1,069 endpoints), -105.1 ps, -52.2 ps
     - -168.0 ps (1,069 endpoints), -129.5 ps, -72.4 ps

The tree stage's hold repair of K7 reported 305 inserted buffers; the cell count rose by 10,752 from its tree to its repair, of which 128 are setup buffers and 14 clones, so the repair's own count is not its number of buffers. On both, the worst path at the first route runs from the register file's read address to the denoiser's ``unload_data``; P14's is 47 ps longer, where its read selections are built from smaller cells.

Reading: at global route P14 uses 4.9% less wire and fewer full bins, and its timing after the tree is better, but its read paths are slower at the first route. Whether the barred cells are what holds the router back is measured by the router's first iteration against R6's 44,399 violations (22,489 on M2), which was not run: R9 holds the machine. P14 is not adopted until then.
