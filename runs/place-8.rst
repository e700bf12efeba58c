Placement runs P9 and P10
=========================

P7 and P8 placed at a target density of 0.62, while the cells after hold repair take about 38% of the core that the macros and their halos leave free. The placer packed the band and the fence, left two fifths of the core empty, and the global routes G3 and G4 ran at 61 to 62% mean usage of M2 to M7 with bins at 85% and over. ``runs/grt-usage-g4.png`` maps G4's usage of M2 to M7 in 10 um bins, leaving out the layers that a macro fills (``flow/usage_map.py``, white at 50% or less, red at 90%): the denoiser fence stands out, with M3 and M5 at 85 to 94% there. Both runs here place the frozen netlist (the synthesis of P7) with three floorplan changes, each derived in the plan (Floorplan and Placement):

- The target density is the share of the free rows that the cells will take once the tree and repair have added their 15%, counted with the placer's padding. It comes out at 0.53 (35,564 um2 of free rows, 13,246 um2 of cells, 16,100 um2 padded).
- The rows are cut back from each macro's pin edge by a strip that holds one M5 or M7 track for each of its signal pins, 7.344 um for a bank and 14.364 um for the result SRAM. The channel between two facing pin edges then holds no rows.
- The denoiser fence takes the whole height east of the banks below the result SRAM, 88.1 x 175.5 um at 36.8%.

The M9 straps of VDD and VSS also alternate every 5.4 um in both runs, so that every channel beside the banks holds one strap of each net. Both ran ``flow/place.tcl`` at 8 threads with timing repair.

P9 is the three changes alone. A first attempt cut no rows but placed hard blockages on the strips, and the placer counted all 6,892 um2 of them against the fence's free area as well, so it set the fence to a uniform density of 0.91 (GPL-0302). Rows are cut instead. P9 then ran to the end but missed setup by 89 ps, on the despreader's Walsh network:

::

   Startpoint: despreader/gen_part[2].gen_member[0].bottom[2]$_DFF_P_
   Endpoint: despreader/mid_q[207]$_DFF_P_
        1   20.6  114.3   62.9  880.8 ^ despreader/_18123_/Y (XNOR2x2_ASAP7_75t_SL)
                 155.4   36.9  917.7 ^ despreader/mid_q[207]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -88.8   slack (VIOLATED)

The units' positions, as the 10th, 50th and 90th percentile of their cells' coordinates, show why. With the band's share of the rows given to the pin-side strips and the spread set to the whole core, the despreader moved out of the band into the empty north-east, 60 um from the banks that it reads and writes:

.. list-table::
   :header-rows: 1

   * - Unit (area)
     - P8, x
     - P8, y
     - P9, x
     - P9, y
     - P10, x
     - P10, y
   * - despreader (2,371 um2)
     - 66 / 97 / 112
     - 91 / 142 / 180
     - 103 / 131 / 209
     - 63 / 154 / 217
     - 67 / 87 / 108
     - 96 / 134 / 172
   * - estimate store (2,520 um2)
     - 43 / 60 / 101
     - 66 / 123 / 222
     - 43 / 73 / 108
     - 91 / 132 / 178
     - 45 / 115 / 206
     - 81 / 164 / 214
   * - smoothing (1,014 um2)
     - 149 / 164 / 176
     - 193 / 222 / 246
     - 126 / 152 / 198
     - 179 / 240 / 260
     - 130 / 149 / 163
     - 205 / 235 / 258
   * - denoiser (5,954 um2)
     - 121 / 146 / 190
     - 32 / 96 / 162
     - 121 / 146 / 190
     - 19 / 89 / 160
     - 120 / 145 / 189
     - 18 / 87 / 159

P10 fences the despreader at the east end of the band, between the crossbar and the denoiser fence, at 45% (52.5 x 95.3 um from x = 61.88 um). The placer sets that fence at its uniform density of 0.59. P10's first attempt stopped in legalisation after the first repair (DPL-0036): repair had put buffers of the store between the facing pin edges of banks 1 and 2, where no rows are left, and the nearest rows lay beyond the legaliser's default reach of 500 sites and 100 rows. Every legalisation now may move a cell up to 100 um across and 60 um up or down.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
     - P10
   * - WNS before timing repair
     - -588.5 ps
     - -774.7 ps
     - -902.1 ps
   * - WNS, TNS after repair
     - +5.4 ps, 0
     - -88.8 ps, -12.36 ns (558 endpoints)
     - -17.0 ps, -28.2 ps (5 endpoints)
   * - ``rf_read``
     - +25.5 ps
     - -11.0 ps
     - +34.1 ps
   * - placer's final weighted congestion
     - 1.03
     - 1.15
     - 1.00
   * - cells, SLVT share
     - 100,668, 3.6%
     - 101,979, 6.2%
     - 102,518, 6.4%
   * - utilisation
     - 49.4%
     - 49.7%
     - 50.1%

P10 is within the setup target of -45 ps at placement, with its five misses inside one butterfly lane (``window_q`` to ``chunk_q``), and ``rf_read`` keeps 34 ps. Before repair it stood at -902 ps on a single lane path, but with less than half of P9's total negative slack (-50.0 ns against -118.6 ns). The despreader stays in the band, and part of the store's read lanes moves towards the denoiser into the north-east. ``flow/check_floorplan.tcl`` passed all 90 items on the P10 database, and ``signoff run --early`` passed 5 of 5. The picture of P10 is ``runs/place.png``: the channels between facing pin edges are empty, and the cells now fill the north-east between the second bank column and the result SRAM.

How much the three changes lower the global route's usage is judged at P10's global route. G6, on K4 after repair with the layer adjustments of 0.5 on M2, 0.4 on M3, 0.25 on M4 and M5 and 0.15 above, was still in the router's extra iterations to remove overflow at 39 of 50 after 3 h 44 min at 8 threads, when the machine stopped it; G4 on P8 had needed 5. The control G6b, on the same database with the earlier uniform adjustment of 0.25 and the first global route only, reached zero overflow after 10 extra iterations (15 minutes of routing at 6 threads), with M3 at 61% of its adjusted capacity and M2 at 45%. An earlier version of this record, written while both were still running, put the cause on the placement; the control's result puts it on the adjustments of M2 and M3, which took 52% and 43% of those layers' tracks, where the cells' pins need them. The global route stage went back to 0.25 on M2 to M5 and keeps 0.15 on M6 and M7 (G7 and G8, below).
