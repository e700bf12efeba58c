R10: the route stage on G16r
============================

The machine was new and the build folder empty, so ``make groute THREADS=8`` of ``d1721c1`` rebuilt the flow from synthesis. Every stage repeated the previous build of the same flow to the figure:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Time
     - Repeats
     - Figures
   * - P16
     - synthesis to placement
     - 35 min
     - P15
     - setup +7.6 ps, ``rf_read`` +34.3 ps, 105,064 cells
   * - K11
     - tree, balance and repair
     - 12 and 12 min
     - K9
     - setup +3.6 ps, hold -26.6 ps, skew 142.7 ps at SS and 86.9 ps at FF, 305 hold buffers
   * - G16
     - global route and repairs
     - 40 min
     - G15
     - first route 1,419,998 um, setup -168.0 ps, 0 overflow
   * - G16r
     - repaired placement routed again
     - 6 min
     - G15r
     - 1,427,325 um, setup -11.9 ps (38 endpoints), hold -12.8 ps, 0 overflow

The times are shorter than those of the last build (tree 1 h 22 min, ``make groute`` about 30 min) on a machine that then also ran other stages; they are from the stage logs' dates.

R10 is ``make route THREADS=8`` on G16r's database, with nothing else large on the machine. It ran to a clean route in 1 h 37 min, at a peak of 41.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - R9 (on G13r, P13)
     - R10 (on G16r, P16)
   * - 0
     - 44,265 in 1 h 15 min, 38.7 GB
     - 30,639 in 23 min 52 s, 38.4 GB
   * - 1
     - 8,512 in 1 h 38 min, 41.9 GB
     - 3,618 in 29 min 41 s, 41.4 GB
   * - 2
     - stopped at 20%
     - 2,109 in 17 min
   * - 3
     -
     - 44 in 7 min
   * - 4 to 26
     -
     - 6, then 2 or 3, about a minute each
   * - 27
     -
     - 0

After iteration 1, 1,967 of the 3,618 violations were on M2 (1,215 end-of-line keep-outs) and 1,226 on M3 (529 shorts). The last three, which the router carried from iteration 6 to 26, were one end-of-line keep-out and two spacing violations on M5 at the south edge, between the clock pin and the pins of ``scan_en`` and ``scan_out[9]``:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk net:scan_en
   	bbox = (108.8760, 0.0000) - (108.9120, 0.1310) on Layer M5

The floorplan places the clock pin at 108.852 to 108.876 um, half a track off the M5 grid (tracks at 0.012 + n x 0.048 um), and the pin placer then put ``scan_out[9]`` and ``scan_en`` against both of its sides. The router cleared them at iteration 27, so the floorplan is left as it is; a trial floorplan with the clock pin on a track and 0.5 um kept clear on either side was started and stopped when the route came out clean. The antenna check after the route found no violation (ANT-0001, ANT-0002: 0), so no antenna round ran.

``runs/route.png`` is R10's layout, drawn by ``flow/picture.py`` from a DEF written from ``8_route.odb``.

Against R9, the route of the placement with the five- and six-input AO and OA cells barred (commit ``98ebcd2``) leaves a third fewer violations after iteration 0 and fewer than half after iteration 1, each in about a third of the time, and converges within the four hours that a route may take.

E1 to E4: the timing ECO on R10
-------------------------------

E1 is ``make eco`` of ``d1721c1`` on R10, 7 threads. The first extraction of the clean route, against G16r's figures at the global route:

.. list-table::
   :header-rows: 1

   * - 
     - G16r (global route)
     - R10 extracted (E1)
   * - setup, SS
     - -11.9 ps, 38 endpoints, TNS -164 ps
     - -42.3 ps, 102 endpoints, TNS -1,285 ps
   * - ``rf_read``
     - -1.8 ps
     - -25.7 ps
   * - hold
     - -12.8 ps, 74 endpoints
     - -10.7 ps, 22 endpoints

Threshold-voltage swaps (``flow/vt_swap.tcl``) took setup to -18.4 ps in four rounds, 379 cells to SLVT (7,204 SLVT cells of 121,159). The rest went to the resizer: 187 buffers on 109 nets for slew (455 electrical violations before), setup to +0.1 ps by its own figure with 9 resizes and 4 clones, and 93 hold buffers to +5.0 ps. 303 cells were added, resized or moved, and 542 nets lost their wires. The router then ran in the same session and was killed by the kernel for memory in its iteration 0, at 20% and 41.3 GB, with both corners' extraction loaded.

E2 is the same repair with the route, fill and final extraction moved to a session of their own (``flow/eco_route.tcl``, commit ``137eb0c``), 8 threads. The repair repeated E1 to the figure and wrote ``9_eco.odb``. The route session found 556 nets without wires and was killed for memory at 20% of iteration 0 (49.0 GB resident): with the other nets' wires kept, each worker holds them as well, and memory grew faster than in R10 (39.5 GB at 20%, against 23.5 GB). E3, the same session at 4 threads, reached 37.8 GB at 20% after 10 min and used up the machine's memory shortly after; it was stopped.

E4 routes every signal net again from its guides, which the database holds for all 121,537 signal nets, after their wires are removed, so the route is the route stage's workload (R10: 41.4 GB at 8 threads). It ran at 8 threads on the ECO stage of ``a5b6ba5`` (9_eco.odb from E2): 556 nets without wires, every signal wire removed, then 31,255 violations after iteration 0 in 24 min 49 s at a peak of 39.2 GB (R10: 30,639 in 23 min 52 s, 38.4 GB). It was stopped in iteration 1 when the work ended, so whether it comes out clean, and the timing after it, are not known yet.

E5: the ECO route to the end
----------------------------

E5 is ``make eco THREADS=8`` of ``d77a384`` on E2's ``9_eco.odb``, alone on the machine: the route session of E4 run to its end. It repeated E4 to the figure for the first iteration and went on:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 24
     - 25
   * - R10 (route stage)
     - 30,639
     - 3,618
     - 2,109
     - 44
     - 6 to 2
     - 2 (0 at 27)
   * - E5 (ECO route)
     - 31,255
     - 3,613
     - 2,080
     - 40
     - 8 to 2
     - 0

The route took 1 h 35 min at a peak of 42.1 GB, the stage 1 h 43 min with the antenna check (0 violations), fill and the extraction. The last two violations were again at the clock pin on the south edge, now against ``scan_out[9]`` (M5 spacing and end-of-line keep-out at x 108.840 to 108.852 um), and were cleared at iteration 25.

The final report, which F3's sign-off command repeated to the tenth of a ps:

.. list-table::
   :header-rows: 1

   * -
     - R10 extracted (E1, before the ECO)
     - E5 final
   * - setup, SS
     - -42.3 ps, 102 endpoints
     - -67.9 ps, 27 endpoints, TNS -0.425 ns
   * - ``rf_read``
     - -25.7 ps
     - -0.1 ps
   * - hold
     - -10.7 ps, 22 endpoints
     - -26.3 ps, 6 endpoints (scan inputs)
   * - cells, SLVT
     - 121,162, 5.6%
     - 121,446, 6.1%

Register skew on E5 is 143.3 ps at SS and 88.9 ps at FF. The ECO gained on the register file (``rf_read`` from -25.7 to -0.1 ps) and on most of the failing endpoints (102 to 27), but lost on the read crossbar's selection and on scan inputs: its repair read the nets that it edited without any wire. The diagnosis and the fix are in `signoff-3.rst`.

E6: the ECO with the edited nets estimated
------------------------------------------

E6 is ``make eco THREADS=8`` of commit ``1fa0da3`` on R10 (``8_route.odb``): the ECO stage with the fixes that F3 called for (`signoff-3.rst`), then its route session. The extraction and the report before the repair repeat E1 (-42.3 ps), with one endpoint more (103 against 102), ``s_axis_tready``, now that the constraints are read again after the extraction.

- Threshold-voltage swaps at the 15 ps margin: 1,141 cells to SLVT in eight rounds (E1: 379 at 0 ps), setup -18.4 ps.
- ``repair_design``: 192 buffers on 107 nets for slew (E1: 187 on 109).
- ``repair_timing -setup`` with the edited nets estimated from placement: 19 buffers, 55 resizes, 36 pin swaps and 6 clones, -18.4 to +13.1 ps by its own figure, one endpoint short of the margin (RSZ-0062).
- ``repair_timing -hold``: 417 endpoints under the 12 ps margin, worst -22.6 ps at ``denoiser/unload_data[43]/SI``, the scan input that E5 missed by 26.3 ps; 182 hold buffers, +12.0 ps.
- 744 cells added, resized or moved, 1,434 nets without wires; the global route of the block routed those 1,434 nets (27,300 um) and kept the guides of the others.

The route session routed every signal net from its guides at 8 threads: 31,187 violations after iteration 0, 3,731 after iteration 1, 2,128, 43, then 3 to 2 at the clock pin until iteration 19, and 0 at iteration 20, after 1 h 26 min at a peak of 42.1 GB; no antenna violation. The ECO stage took 16 minutes and the route session 1 h 33 min.

.. list-table::
   :header-rows: 1

   * -
     - E5 (repair with edited nets unestimated)
     - E6 (edited nets estimated, margins 15 and 12 ps)
   * - setup, SS
     - -67.9 ps, 27 endpoints, TNS -425 ps
     - -20.9 ps, 11 endpoints, TNS -105 ps
   * - ``rf_read``
     - -0.1 ps
     - -20.9 ps, 3 endpoints
   * - hold, SS and FF
     - -26.3 ps, 6 endpoints
     - +6.6 ps
   * - data slew over 320 ps (the flow's report, both corners)
     - 62 pins
     - 104 pins
   * - register skew, SS / FF
     - 143.3 / 88.9 ps
     - 141.6 / 90.2 ps
   * - cells, SLVT, cell area
     - 121,446, 6.1%, 16,207 um2
     - 121,845, 6.6%, 16,252 um2

Hold is met, and the read crossbar's path into ``despreader/base_q[219]`` went from -67.9 to -8.9 ps. What is left is on the register file's read address and on the denoiser's ``unload_data``. The worst path:

::

   denoiser/file/read_addr_q[6]$_DFF_P_/QN   SDFHx4_ASAP7_75t_SL    46.6   593.1
   denoiser/file/load_slew4930/Y             BUFx24_ASAP7_75t_SL    32.9   626.0
   ...                                       (four BUFx24)
   denoiser/file/load_slew4914/Y             BUFx16f_ASAP7_75t_SL  102.0   837.5
   denoiser/file/rebuffer19838/Y             BUFx2_ASAP7_75t_L      33.8   871.3
   denoiser/file/rebuffer19835/Y             BUFx6f_ASAP7_75t_L     26.6   897.9
   ...                                       (five BUFx24)
   denoiser/file/_37807_/Y                   OR4x2_ASAP7_75t_SL     62.5  1333.5
   denoiser/gen_lane[0].lane/operand_q[60]$_DFF_P_/D                     1370.9
   slack (VIOLATED)                                                       -20.9

The two ``rebuffer`` cells are E6's own, an LVT BUFx2 and BUFx6f inside the read address's buffer tree, and the worst slew pins are the same write-crossbar and capture-register pins as on E5, at about 350 ps. Both point the same way: the placement estimate, which the flow takes from the kit's wire resistance and capacitance (32.3 ohm and 0.173 fF per um for signals), reads long nets faster than their route (on E5's worst stage 103.3 ps estimated against 147.2 ps routed), so the repair accepts buffers and slews that the extraction then misses. The next step is to scale the estimate for edited nets to the extraction, measured on the nets of R10, rather than to widen the margins further.

M1: the placement estimate against the extraction, net by net
--------------------------------------------------------------

M1 is ``openroad -threads 4 flow/estimate_error.tcl`` of commit ``42ae83e`` on R10 (``8_route.odb`` and the ECO's ``8_route.spef``): at SS, every signal net with a driver and a load is timed once with the placement estimate (the kit's 32.3 ohm and 0.173 fF per um) and once with the extraction, and its wire capacitance, worst wire delay from driver to load and worst load slew are written for each. ``python3 flow/estimate_error.py`` bins the nets by their estimated wire capacitance (146 load pins without an arrival, on unclocked nets, are counted and left out):

::

   estimated wire cap (fF) | nets | cap ratio median / p90 | delay ratio median / p90 | slew ratio median / p90
        1 to 3      |  13106 | 1.04 / 1.23 | 1.53 / 2.14 | 1.02 / 1.10
        3 to 6      |   5398 | 1.04 / 1.21 | 1.42 / 1.88 | 1.05 / 1.19
        6 to 12     |   5195 | 1.04 / 1.21 | 1.26 / 1.83 | 1.09 / 1.43
       12 to 25     |   4253 | 1.05 / 1.22 | 0.98 / 1.61 | 1.04 / 1.33
       25 to inf    |    688 | 1.08 / 1.22 | 0.94 / 1.32 | 1.00 / 1.29

The estimate is right at the median: wire capacitance within 4 to 8%, and the wire delay of nets over 12 fF within 6%. It is wrong in the tail, by a fifth in capacitance and a third to three fifths in delay at the 90th percentile, where a route detours or takes the lower layers. E6's worst path sat in that tail. A repair that wants its edited nets to hold after the route must judge them at the tail, not at the median, so the ECO now scales the estimate of edited nets by 1.3 in resistance and 1.2 in capacitance (1.56 in wire delay), and keeps the extraction for every other net.

E7: long clock leaves split, edited nets estimated at the tail
-------------------------------------------------------------

E7 is ``make eco THREADS=8`` of commit ``42ae83e`` on R10, the ECO stage in 18 minutes and its route session, alone on the machine. Against E6 the stage changed in four places (``flow/eco.tcl``, ``flow/clock_split.tcl``):

- Clock leaves are split before any other edit. F4 missed the clock slew limit (60 ps at TT) on 68 register clock pins, all on leaves of the estimate banks' gated clocks whose registers placement had spread up to 110 um apart, and the slew at those pins was within 5 ps at SS, TT and FF, so the wire and not the cell sets it. A leaf whose worst register clock pin reads over 45 ps at SS in the extraction keeps the registers within 30 um of its buffer; the others are grouped around the farthest one left, each group within 30 um of it, and each group gets a ``BUFx4_ASAP7_75t_L`` at its centre, fed from the leaf, on a new clock net. On R10: 31 leaves over 45 ps (up to 149.5 ps, bank 5's capture clock), 30 split with 45 buffers, in banks 1, 2, 4, 5 and 6 and one leaf of the root clock. Tried first on R10 in a session of its own: every new leaf read 13 to 42 ps at SS from the placement estimate.
- The edited nets' estimate is scaled to M1's 90th percentile (1.3 times the resistance, 1.2 times the capacitance).
- ``repair_design`` keeps a tenth of the slew and capacitance limits in hand (on E6 it met them at its estimate, and F4 found 87 pins up to 43 ps over at SS).
- The setup margin is 20 ps (E6: 15), and the cells' footprints are compared without the threshold-voltage suffix, so that a swap keeps the cell locked and its wires.

The stage:

- Extraction and report before the repair as E6: setup -42.3 ps (103 endpoints), hold -10.7 ps.
- Threshold-voltage swaps at the 20 ps margin: 1,636 cells to SLVT in eight rounds (E6: 1,141), setup -18.6 ps, 87 endpoints under the margin.
- ``repair_design``: 253 slew and 1 capacitance violations at the margins, 491 buffers on 249 nets and 60 resizes (E6: 192 buffers on 107 nets).
- ``repair_timing -setup``: 118 buffers, 387 resizes (67 up, 320 to SLVT), 70 pin swaps and 11 clones, -18.6 to +4.6 ps by its own figure, 17 endpoints under the margin (RSZ-0062).
- ``repair_timing -hold``: 458 endpoints under the 12 ps margin, worst -38.4 ps at ``store/gen_bank[1].high_q[20]/SI`` (behind a split leaf), 164 hold buffers, +12.0 ps.
- 1,353 cells added, resized or moved (largest move 42 um in legalisation), 2,395 nets without wires, routed by the global route of the block in 56,231 um with no overflow.

The route session routed every signal net from its guides at 8 threads: 31,052 violations after iteration 0, 3,893, 2,191, 62, 10, then 3 to 2 at the clock pin until iteration 24, and 0 at iteration 25, in 1 h 38 min 47 s at a peak of 42.3 GB; 1,220,350 um of wire; no antenna violation; fill, ``final.odb``, ``final.v`` and ``final.spef``.

.. list-table::
   :header-rows: 1

   * -
     - E6
     - E7
   * - setup, SS
     - -20.9 ps, 11 endpoints, TNS -105 ps
     - +0.6 ps, no failing endpoint
   * - ``rf_read``
     - -20.9 ps, 3 endpoints
     - +4.2 ps
   * - hold, SS and FF
     - +6.6 ps
     - +5.8 ps
   * - data slew and capacitance over the limits (the flow's report, SS and FF)
     - 104 pins
     - none
   * - register clock slew at TT (worst pin, read in a session of its own with E7's extraction)
     - 147.6 ps (F4)
     - 39.0 ps, at ``store/gen_bank[6].high_q[32]``
   * - register skew, SS / FF
     - 141.6 / 90.2 ps
     - 176.2 / 110.1 ps
   * - cells, SLVT, cell area
     - 121,845, 6.6%, 16,252 um2
     - 122,400, 7.2%, 16,329 um2

The cost is skew: the split buffers stand in series with the far registers of a leaf, so the latest register at SS (bank 1's write-data half ``high_q``) arrives at 599.0 ps against the earliest at 422.8 ps. The repair read those arrivals, and setup and hold hold with them. The worst setup path is still the register file's read address into lane 1's operand register (+4.2 ps in the ``rf_read`` group), through the same buffer tree as E6 but without E6's LVT rebuffers. The stage took 18 minutes and the route session 1 h 45 min.
