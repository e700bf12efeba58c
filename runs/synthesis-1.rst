Synthesis runs S1 and S2
========================

The first synthesis of the whole RTL (S1) counted 108,632 cells against the plan's estimate of about 52,000. After the clock gates were added on the wide load-enabled registers, the committed RTL (S2) synthesizes to 94,392 cells and 25,723 um2, of which 14,029 um2 are the nine macros. Both runs use ORFS synthesis with the hierarchy kept, no adder map, ``-noabc`` and LVT cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - S1
     - S2
   * - ingress
     - 1,500
     - 4,531
     - 3,605
   * - descrambler (with Gold sequences)
     - 1,500
     - 8,994
     - 6,963
   * - estimate store and crossbar
     - 10,000
     - 19,034
     - 7,334
   * - despreader
     - 9,000
     - 21,860
     - 16,662
   * - denoiser
     - 25,000
     - 44,935
     - 42,045
   * - smoothing
     - 1,500
     - 7,702
     - 7,806
   * - result memory
     - 1,000
     - 1,129
     - 561
   * - control
     - 1,000
     - 401
     - 401
   * - total
     - about 50,000
     - 108,632
     - 94,392

Counts include each unit's submodules and clock gates. Most of the excess over the plan is structural. Each of the four file read ports is a 64:1 selection over 32 bits and each entry has a 4:1 write selection (16,416 cells). Each lane splits its 16 x 16 products into four partial products to fit one cycle at SS. The Walsh network has 96 adders. The two 64-bit crossbars take about 3,100 cells each, and smoothing keeps 512 bits of subband sums.

L stays at 2, as the specification plans it and gives the occasion latency for it. At L = 1 a pair takes 441 cycles in the denoiser's own bench and an occasion about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles that the specification's latency goal states for L = 2. The planned size is corrected instead. The standard-cell area, about 11,700 um2 at synthesis, is about 17% above the area that the plan's outline assumed, so the outline grows only slightly (211.2 x 263.5 um core against the plan's 200 x 250 um).
