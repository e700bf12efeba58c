Runs
====

Each run that decided something is listed here, with a record where there is more to say. Timing is at SS (0.63 V, 100 C) with 5% OCV derates and 27 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is reported for information only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B1
     - ``c06e392``
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - `function-1.rst`
   * - B2
     - ``5a00112``
     - bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - `function-2.rst`
   * - S1
     - before ``c06e392``
     - synthesis
     -
     -
     -
     -
     -
     - 26,701
     - `synthesis-1.rst`
   * - S2
     - ``c06e392``
     - synthesis
     -
     -
     -
     -
     -
     - 25,723
     - `synthesis-1.rst`
   * - P1
     - before ``e312465``
     - placement
     - -1,428.2
     - -6,186,257
     - 9.8
     - not run
     - not run
     - 28,117
     - `place-1.rst`
   * - P2
     - ``e312465``, probe
     - global placement
     - -674.8
     - -748,381
     - not run
     - not run
     - not run
     -
     - `place-2.rst`
   * - C1
     - ``e312465``
     - placement without timing repair (CI)
     -
     -
     -
     -
     -
     -
     - `place-3.rst`
   * - P3
     - ``e312465``
     - placement, global route
     - -153.2
     - -32,956
     - 11.7
     - 0
     - not run
     - 27,105
     - `place-3.rst`
   * - P4
     - ``28fc8f2``
     - placement
     - -90.0
     - -3,341
     - 11.7
     - not run
     - not run
     - 27,158
     - `place-4.rst`
   * - P5
     - ``1bb6272``
     - placement, stopped in timing repair
     - -734.2 before repair
     -
     -
     - not run
     - not run
     - 26,137 synthesized
     - `place-5.rst`
   * - P6
     - ``5a00112``
     - placement
     - -124.0
     - -11,188
     - 9.5
     - not run
     - not run
     - 28,070
     - `place-6.rst`
   * - P7
     - ``5a00112``, flow of ``c3506e8``
     - placement
     - +5.9
     - 0
     - 10.1
     - not run
     - not run
     - 27,656
     - `place-7.rst`
   * - T1
     - ``28fc8f2`` (P4 placement)
     - clock tree, SRAMs hung on the register tree, hold repair stopped (RSZ-0060)
     - -129.4 before repair
     - -32,526
     - -253.4
     - not run
     - not run
     -
     - `tree-1.rst`
   * - T2
     - ``28fc8f2`` (P4 placement)
     - clock tree, tree builder's macro tree, stopped before repair
     - -177.2 before repair
     - -21,869
     - -83.8
     - not run
     - not run
     -
     - `tree-1.rst`
   * - K1
     - ``c3506e8`` (P7 placement)
     - clock tree, repair at SS and FF
     - -6.1
     - -6.1
     - 3.8
     - not run
     - not run
     - 29,397
     - `cts-1.rst`
   * - G1
     - ``ad7b021`` (K1 database)
     - global route, stopped in the incremental route after repair (GRT-0116)
     - -294.0 before repair
     -
     - -66.5
     - 0 on the first route
     - not run
     -
     - `grt-1.rst`
   * - G2
     - ``30e2f6f`` (K1 database)
     - global route with repair, clock on M4 to M7
     - -137.3
     - -3,563
     - -21.8
     - 0
     - not run
     - 29,669
     - `grt-1.rst`
   * - G3
     - ``eab5af6`` (rebuilt from synthesis)
     - global route, repair after the first route and once more in an incremental last route
     - -7.3
     - -20.8
     - 0.9
     - 0
     - not run
     - 29,672
     - `grt-2.rst`
   * - R1
     - ``eab5af6`` (G3 database)
     - detailed route, first iteration; stopped unfinished
     -
     -
     -
     -
     - 68,688 after the first iteration
     -
     - `route-1.rst`
   * - R2
     - ``eab5af6`` flow, end iteration 1 (G3 database)
     - detailed route, second iteration; stopped at 30%
     -
     -
     -
     -
     - 68,688 after the first iteration, 55,785 at 30% of the second
     -
     - `route-2.rst`
   * - R3
     - ``6f221b4`` (G3 database)
     - detailed route, one iteration, fill, GDS
     -
     -
     -
     -
     - 68,688 (45,547 in the report, which keeps 10,000 a type)
     - 29,672
     - `route-2.rst`
   * - F1
     - ``6f221b4`` (R3 layout)
     - sign-off run of both modes, stopped in ``routing`` for landing
     - -108.1
     - -7,171
     - -4.7
     -
     - 23 deck rules, 2,849 LVS shorts
     - 29,672
     - `signoff-1.rst`
   * - F2
     - ``6f221b4`` (R3 layout)
     - whole sign-off run of both modes: SIGNOFF FAIL (open routing, drc, lvs, slack, clocks, electrical; record failed on a stale pending row)
     - -108.1
     - -7,171
     - -4.7
     -
     - routing 55,631 markers and 10,156 shorts; 23 deck rules; 2,849 LVS shorts
     - 29,672
     - `signoff-2.rst`
   * - P8
     - ``8cd45c9`` (P7 synthesis)
     - placement: denoiser fence at 40%, scan order by clock net in 8 um bands
     - +5.4
     - 0
     - +11.8
     -
     -
     - 27,821
     - `route-3.rst`
   * - K2
     - ``8cd45c9`` (P8 database)
     - clock tree and repair at SS and FF
     - -7.0
     - -7.0
     - +13.9
     -
     -
     - 29,542
     - `route-3.rst`
   * - G4
     - ``8cd45c9`` (K2 database)
     - global route with repair
     - -11.7
     - -12.9
     - +10.2
     - 0
     -
     - 29,730
     - `route-3.rst`
   * - R4
     - ``8cd45c9`` (G4 database)
     - detailed route, one iteration, fill
     - -92.4
     - -6,821
     - -5.7
     -
     - 60,750
     - 29,730
     - `route-3.rst`
   * - P9
     - ``eeccb1e`` and this commit's floorplan (P7 synthesis)
     - placement: target density 0.53 from the free rows, pin-side strips cut from the rows, denoiser fence at full height (36.8%), M9 straps alternating
     - -88.8
     - -12,356
     - +11.6
     -
     -
     - 28,021
     - `place-8.rst`
   * - T3 to T5
     - this commit's clock balance, K2 database
     - clock balance trials: leaves at 60 and 40 ps, branches then leaves
     -
     -
     -
     -
     -
     -
     - `tree-2.rst`
   * - K3
     - P9 database
     - clock tree without the tree builder's delay buffers, leaf balance at 40 ps (6,518 cells); repair stopped, since its entry gates' enables started at -297 ps
     - -297.2
     - -117,948
     - -91.7
     -
     -
     - 29,274
     - `tree-2.rst`
   * - P10
     - ``ab13c15`` (P7 synthesis)
     - placement: P9 with the despreader fenced at the band's east end (45%)
     - -17.0
     - -28
     - +11.9
     -
     -
     - 28,236
     - `place-8.rst`
   * - K4
     - ``ab13c15`` (P10 database)
     - clock tree with the SRAM-only delay buffers removed, 155 cells ahead of branches, no leaf delayed; figures before repair
     - -228.5
     - -34,228
     - -70.0
     -
     -
     - 28,782
     - `tree-2.rst`
   * - K4 repair
     - ``ab13c15`` (K4 database)
     - repair after the tree at SS and FF: 10,177 hold buffers
     - -26.7
     - -191
     - +9.6
     -
     -
     - 29,566
     - `tree-2.rst`
   * - P9R
     - P9's scan database, ``flow/rf_place.tcl`` as a trial
     - placement with the register file pre-placed as an array of entry rows and bit columns; then the tree and repair of K3's flow
     - -9.1
     - -18
     - +11.8
     -
     -
     - 27,923
     - `place-rf-1.rst`
   * - P11
     - P10's scan database, ``flow/rf_place.tcl`` as a trial
     - placement: P10 with the register file pre-placed as an array
     - -13.1
     - -13
     - +11.8
     -
     -
     - 28,075
     - `place-rf-1.rst`
   * - K5
     - ``ab13c15`` (P11 database)
     - clock tree of the flow on P11 (23 SRAM-only delay buffers removed, 214 cells ahead of branches); figures before repair
     - -116.3
     - -50,732
     - -97.6
     -
     -
     - 28,638
     - `place-rf-1.rst`
   * - K5 repair
     - ``ab13c15`` (K5 database)
     - repair after the tree at SS and FF: 9,480 hold buffers
     - -27.8
     - -56
     - +13.6
     -
     -
     - 29,371
     - `place-rf-1.rst`
   * - G6
     - ``ab13c15`` (K4 database after repair)
     - global route with the layer adjustments 0.5, 0.4, 0.25, 0.15: still in the router's extra iterations to remove overflow at 39 of 50 after 3 h 44 min at 8 threads, when the machine stopped it; G4 needed 5
     -
     -
     -
     - not finished
     -
     -
     - `place-8.rst`
   * - G6b
     - K4 database after repair, first global route only
     - control for G6 with the earlier uniform adjustment of 0.25 (6 threads): zero overflow after 10 extra iterations, 15 min of routing; usage M2 45%, M3 61%, M4 45%, M5 45%, M6 29%, M7 21%
     -
     -
     -
     - 0
     -
     -
     - `place-8.rst`
   * - G7
     - ``cc88c76`` (K4 database after repair)
     - global route stage: first route 0 overflow after 9 extra iterations; setup -41.1 ps after the first repair, -513.6 ps after the second full route, -44.4 ps after the last repair; the last incremental route wrapped its overflow counter (1,048,442) and the stage stopped (EST-0005), no database
     - -44.4
     - -347
     - -89.6
     - 1,048,442
     -
     -
     - `route-4.rst`
   * - G8
     - ``cc88c76`` (K5 database after repair)
     - global route stage on P11: first route still in its extra iterations at 46 of 50 after 3 h 31 min (6 threads), stopped
     -
     -
     -
     - not finished
     -
     -
     - `route-4.rst`
   * - G9
     - ``cc88c76`` (K4 database after repair), trial script without ``pin_access``
     - global route once, then repair inside an incremental route: first route 0 overflow, setup -475.9 ps and hold -116.5 ps before repair, 3,058 slew violations (2,553 in the register file); stopped in its repair to leave memory to R5
     - -475.9
     -
     - -116.5
     - 0
     -
     -
     - `route-4.rst`
   * - R5
     - ``cc88c76`` (G6b database)
     - detailed route, first round (iteration 0) at 8 threads: 1 h 44 min, peak 42.2 GB; violations in a strip over the register file (x 150 to 180 um) and in the crossbar band
     -
     -
     -
     -
     - 68,312
     -
     - `route-4.rst`
   * - B3
     - ``9c080a3`` and ``aba41e8``
     - function: design, bench, coverage and mutants, assertions after reset, formal proof of the surviving mutant
     -
     -
     -
     -
     -
     -
     - `function-3.rst`
   * - W1
     - views flow of this commit, R4 database
     - integration views (LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check: 54 passed
     -
     -
     -
     -
     -
     -
     - `views-1.rst`
   * - Q1 to Q3
     - ``1b0512d`` and ``eab5af6`` configurations, P7 and G3 databases
     - partial sign-off runs (logic, gate-level bench, placement, macros, grid)
     -
     -
     -
     -
     -
     -
     - `signoff-partial-1.rst`
   * - V1
     - ``5a00112``, P6 placement
     - scan shift and reset simulations
     -
     -
     -
     -
     -
     -
     - `dft-1.rst`
   * - V2
     - ``c3506e8``, K1 database
     - scan shift and reset simulations
     -
     -
     -
     -
     -
     -
     - `dft-1.rst`
   * - V3
     - ``9a35919``, G3 database
     - scan shift and reset simulations
     -
     -
     -
     -
     -
     -
     - `dft-1.rst`
   * - B4
     - ``c25c56e``
     - function: design, bench, coverage and mutants on the register file's tree RTL
     -
     -
     -
     -
     -
     -
     - `place-9.rst`
   * - P12q
     - ``c25c56e`` RTL, placement with the array, synthesis buffers kept
     - placement without timing repair, 4 threads; file nets 249,102 um
     -
     -
     -
     -
     -
     - 28,425
     - `place-9.rst`
   * - P13q
     - ``c25c56e``
     - placement without timing repair, 4 threads; file nets 108,351 um, all signal nets 1,140,608 um
     -
     -
     -
     -
     -
     - 28,387
     - `place-9.rst`
   * - G10
     - ``cc88c76`` (K4 database), trial of the stage's stock form
     - global route, repairs inside an incremental route, 8 threads, 2 h 5 min; stopped by GRT-0116 at the end (2 overflowing edges, no ``-allow_congestion``); figures after hold repair
     - -72.5
     - -390
     - +1.5
     - 2
     -
     -
     - `grt-3.rst`
   * - P13
     - ``c25c56e``
     - placement with timing repair, 8 threads, 68 min from the floorplan; 103,034 cells, signal nets 1,175,707 um
     - -23.9
     - -102
     - +11.5 (ideal clock)
     -
     -
     - 28,592
     - `place-9.rst`
   * - K6
     - ``d62dcca`` (P13 database)
     - clock tree, balance and repair, 8 threads; register skew 141.5 ps at SS, 92.1 ps at FF; 10,124 hold buffers
     - -46.0
     - -1,631
     - +9.9
     -
     -
     - 29,943
     - `place-9.rst`
   * - G11 first route
     - ``d62dcca`` (K6 database)
     - global route stage's first route, 8 threads: 3 extra iterations, 28.7% of the tracks, 1,493,393 um; 1 bin at 85% or more; figures before repair
     - -120.7
     -
     - -52.2
     - 0
     -
     -
     - `grt-4.rst`
   * - R6
     - ``d62dcca`` (G11's first route)
     - detailed route, first round (iteration 0) at 8 threads: 57 min, peak 38.6 GB; densest over the register-file array, mostly M2 pin access
     -
     -
     -
     -
     - 44,399
     -
     - `grt-4.rst`
   * - G11
     - ``d62dcca`` (K6 database)
     - global route stage, 8 threads: repairs to -67.1 ps (94 endpoints) and 1,872 hold buffers, then the incremental route wrapped its overflow counters (65,532 on M2) and the stage stopped with EST-0005 without a database
     - -67.1 (before the incremental route)
     - -1,653
     -
     - wrapped
     -
     -
     - `grt-4.rst`
   * - V4
     - ``d62dcca``, K6 database
     - scan shift and reset simulations on the current RTL's netlist: 17 and 22 passed, 0 failed; self-tests pass
     -
     -
     -
     -
     -
     -
     - `place-9.rst`

   * - R7
     - ``63fb030`` (R6's database)
     - route stage's second round, going on from R6's iteration 0; stopped by DRT-1231 12 min into its own iteration 0 (20%, 32.9 GB)
     -
     -
     -
     -
     -
     -
     - `route-5.rst`
   * - G12
     - ``2a0fd3b`` (K6 database)
     - global route stage with the first route only, 8 threads, 15 min, 3.8 GB; same route as G11's first route
     - -120.7
     - -35,688
     - -52.2
     - 0
     -
     - 29,943
     - `route-5.rst`
   * - T1
     - ``504b252`` (R6's database and extraction)
     - ECO's threshold-voltage step on the router's first iteration, 2 threads: 3,538 cells to SLVT (9.7%); 1,032 slew violations left
     - -191.1 before, -158.0 after
     - -57,103 before, -30,351 after
     - -23.3
     -
     -
     -
     - `route-5.rst`
   * - R8
     - ``bc06a49`` (G12's route)
     - route stage in one session; stopped by hand at 10% of iteration 0 once T1 showed that the route needs the repairs first
     -
     -
     -
     -
     -
     -
     - `route-5.rst`
   * - G13
     - ``e49185e`` (K6 database)
     - global route stage: first route, repairs outside an incremental route, 8 threads, 1 h 14 min, 4.2 GB: 110 slew buffers, setup -116.1 to -67.1 ps, 1,299 hold buffers; 118,736 cells
     - -67.1 (after the setup repair, by the repair's figure)
     - -1,556
     -
     - 0 (first route)
     -
     - 30,114
     - `route-5.rst`
   * - G13r
     - ``e49185e`` (G13 database)
     - the repaired placement routed again in its own session (``make groute``), 14 min: 1,501,657 um, 28.80% of the tracks; register skew 154.3 ps at SS, 86.4 ps at FF
     - -65.7
     - -3,220
     - -21.5
     - 0
     -
     - 30,114
     - `route-5.rst`
   * - P14
     - trial tree on ``2a0fd3b``: AO221, AO32, OA33 and OA222 cells barred
     - placement with timing repair, 8 threads; 105,064 cells
     - +7.6
     - 0
     - +11.6 (ideal clock)
     -
     -
     - 28,676
     - `place-10.rst`
   * - K7
     - the same trial tree (P14 database)
     - clock tree, balance and repair, 8 threads; register skew 142.7 ps at SS, 86.9 ps at FF; hold not all repaired (RSZ-0064)
     - +3.6
     - 0
     - -26.6
     -
     -
     - 30,033
     - `place-10.rst`
   * - G14 first route
     - the same trial tree (K7 database)
     - first global route, 8 threads: 1,419,998 um, 27.08% of the tracks; usage map mean 56.3%, 0 bins at 85% or more
     - -168.0
     - -26,779
     - -72.4
     - 0
     -
     - 30,033
     - `place-10.rst`
   * - K8
     - trial of ``2fc229f``'s tree stage with a clock buffer at each SRAM's clock pin (P13 database), 4 threads
     - clock tree, balance, repair and first global route: SRAMs 32.9 to 99.8 ps after their launching registers at FF on the first route; 12,539 hold buffers; not adopted
     - -58.7 (after the tree's repair)
     - -1,635
     - +9.5
     - 0
     -
     - 30,126
     - `route-5.rst`
   * - R9
     - ``e49185e`` (G13r database)
     - detailed route, 8 threads: iteration 0 in 1 h 15 min (38.7 GB), iteration 1 in 1 h 38 min (41.9 GB); stopped in iteration 2 when the session ended, no database
     -
     -
     -
     -
     - 44,265, then 8,512
     -
     - `route-5.rst`
   * - P15
     - ``98ebcd2``
     - placement from synthesis, empty build folder, 8 threads: 46 min; repeats P14
     - +7.6
     - 0
     - +11.6 (ideal clock)
     -
     -
     - 28,676
     - `place-11.rst`
   * - K9
     - ``98ebcd2``
     - clock tree (1 h 22 min), balance and repair, 8 threads; repeats K7; register skew 142.7 ps at SS, 86.9 ps at FF
     - +3.6
     - 0
     - -26.6 (74 endpoints)
     -
     -
     - 30,033
     - `place-11.rst`
   * - G15
     - ``98ebcd2``
     - first global route, 8 threads: 1,419,998 um, 27.08% of the tracks, repeats G14; setup repair against it -141.0 to -8.5 ps (11 endpoints), 1,440 hold buffers; the stage in 30 min; after the repairs, at placement parasitics: setup -30.5 ps (32 endpoints), hold -40.6 ps
     - -168.0 (first route)
     - -26,779
     - -72.4
     - 0
     -
     - 30,033
     - `place-11.rst`
   * - G15r
     - ``98ebcd2``
     - the repaired placement routed again from the start (``make groute``), 8 threads, about 30 min: 1,427,325 um, 27.20% of the tracks; rf_read -1.8 ps; skew 145.0 ps at SS
     - -11.9 (38 endpoints)
     - -164
     - -12.8 (74 endpoints)
     - 0
     -
     - 30,214
     - `place-11.rst`
   * - K10
     - trial of ``98ebcd2``'s tree stage with the SRAM clock pins hung on the register tree (``flow/sram_clock.tcl``), 6 threads
     - first run stopped with EST-0104 after choosing taps, two of them behind a clock gate; the corrected attach step checked on K9's tree: SRAMs -11.4 to +64.9 ps after their earliest launching register, against up to +95.0 at FF in K9; not adopted
     -
     -
     -
     -
     -
     -
     - `tree-3.rst`
   * - P16
     - ``d1721c1``
     - placement from synthesis on a new machine, empty build folder, 8 threads: 35 min; repeats P15 to the figure
     - +7.6
     - 0
     - +11.6 (ideal clock)
     -
     -
     - 28,676
     - `route-6.rst`
   * - K11
     - ``d1721c1``
     - clock tree, balance and repair, 8 threads: tree 13 min, repair 12 min; repeats K9 (skew 142.7 ps at SS, 86.9 ps at FF; 305 hold buffers)
     - +3.6
     - 0
     - -26.6 (74 endpoints)
     -
     -
     - 30,033
     - `route-6.rst`
   * - G16
     - ``d1721c1``
     - global route stage, 8 threads, 40 min; repeats G15 (first route setup -168.0 ps, 1,419,998 um)
     - -168.0 (first route)
     - -26,779
     - -72.4
     - 0
     -
     - 30,214
     - `route-6.rst`
   * - G16r
     - ``d1721c1``
     - the repaired placement routed again, 8 threads, 6 min; repeats G15r (1,427,325 um)
     - -11.9 (38 endpoints)
     - -164
     - -12.8 (74 endpoints)
     - 0
     -
     - 30,214
     - `route-6.rst`
   * - K12
     - trial of ``d1721c1``'s tree stage with ``flow/sram_clock.tcl`` (K10's script) wired in ahead of the clock balance, 8 threads, on P16
     - tree stage: SRAMs 45.8 ps late to 12.5 ps ahead at SS against 100 ps ahead aimed at; register skew 160.7 ps at SS, 105.2 ps at FF (K11: 142.7, 86.9); not adopted
     -
     -
     -
     -
     -
     - 29,229
     - `tree-3.rst`
   * - K13
     - trial: the SRAMs hung on after the clock balance, taps within 80 um, the wire measured in three passes, 6 threads, on P16
     - tree and repair: seven SRAMs ahead of or within 18 ps of their launching registers at FF, banks 1 and 2 at +131.6 and +110.9 ps; 585 hold buffers (K11: 305); skew 158.1 ps at SS; not adopted
     - +6.6
     - 0
     - -54.1 (159 endpoints)
     -
     -
     - 29,930
     - `tree-3.rst`
   * - R10
     - ``d1721c1``
     - detailed route of G16r, 8 threads: clean after 27 iterations in 1 h 37 min, peak 41.4 GB (30,639 violations after iteration 0, 3,618 after iteration 1); antenna check 0
     -
     -
     -
     -
     - 0
     - 30,214
     - `route-6.rst`
   * - E1
     - ``d1721c1``
     - ECO stage on R10, 7 threads: first extraction setup -42.3 ps (102 endpoints, TNS -1,285 ps), ``rf_read`` -25.7 ps, hold -10.7 ps (22 endpoints); 379 cells to SLVT took setup to -18.4 ps; repair 187 buffers for slew, 93 hold buffers, 542 nets to route again; killed by the kernel for memory in the router's iteration 0 (41.3 GB)
     - -42.3 (extracted)
     - -1,285
     - -10.7
     -
     -
     -
     - `route-6.rst`
   * - E2
     - ``137eb0c``
     - ECO repair as E1 (9_eco.odb), then its route in a session of its own, 8 threads: 556 nets to route; killed for memory at 20% of iteration 0 (49.0 GB)
     - -42.3 (extracted)
     - -1,285
     - -10.7
     -
     -
     -
     - `route-6.rst`
   * - E3
     - trial of E2's route session at 4 threads
     - 37.8 GB at 20% of iteration 0 after 10 min, the machine's memory used up after it; stopped
     -
     -
     -
     -
     -
     -
     - `route-6.rst`
   * - E4
     - ``a5b6ba5``'s ECO route on E2's 9_eco.odb: every signal net routed again from its guides, 8 threads
     - 31,255 violations after iteration 0 in 24 min 49 s, peak 39.2 GB (R10: 30,639); stopped in iteration 1 when the work ended
     -
     -
     -
     -
     -
     -
     - `route-6.rst`
   * - E5
     - ``d77a384``'s ECO route (as E4) on E2's 9_eco.odb, 8 threads
     - final: 31,255 violations after iteration 0, 3,613 after iteration 1, 0 at iteration 25, 1 h 35 min, peak 42.1 GB; antennas 0; fill, final.odb and final.spef; 121,446 cells, 6.1% SLVT
     - -67.9 (extracted)
     - -425
     - -26.3
     -
     - 0
     - 30,236
     - `route-6.rst`
   * - F3
     - ``d77a384`` (E5 layout)
     - ``make signoff SIGNOFF_ARGS=--record``: GDS, views, sign-off command and own checks; SIGNOFF FAIL (failed: slack, clocks, and routing, drc, lvs and rebuilt on stale pending rows and views only; open: electrical); routing, deck and LVS clean; IR 2.05% VDD, 1.18% VSS at 93.8 mW; own checks pass
     - -67.9
     - -425
     - -26.3
     -
     - 0 (routing), 0 (deck, beyond stock rules), 0 (LVS)
     - 30,236
     - `signoff-3.rst`
   * - W2
     - ``d77a384`` (F3's views of E5)
     - ``flow/check_views.py`` at 4 threads: 54 passed, 0 failed; views and block agree within 0.84 ps
     -
     -
     -
     -
     -
     -
     - `views-1.rst`
   * - E6
     - ``1fa0da3``'s ECO stage on R10 and its route, 8 threads
     - final: SLVT swaps at 15 ps margin (1,141 cells), 192 slew buffers, setup repair with edited nets estimated from placement (+13.1 ps by its figure), 182 hold buffers; route 31,187 then 3,731 violations, 0 at iteration 20, 1 h 26 min, peak 42.1 GB; 121,845 cells, 6.6% SLVT
     - -20.9 (extracted)
     - -105
     - +6.6
     -
     - 0
     - 30,281
     - `route-6.rst`
   * - F4
     - ``1fa0da3`` (E6 layout)
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL (failed: slack, and rebuilt on E5's committed views; open: clocks, electrical); hold, port budgets, routing, deck, LVS, IR (2.05% VDD, 1.18% VSS) pass; own checks pass
     - -20.9
     - -105
     - +6.6
     -
     - 0 (routing), 0 (deck, beyond stock rules), 0 (LVS)
     - 30,281
     - `signoff-4.rst`
   * - M1
     - ``42ae83e`` (``flow/estimate_error.tcl`` on R10)
     - placement estimate against extraction, net by net at SS: wire capacitance 1.04 to 1.08 times the estimate at the median, 1.21 to 1.23 at the 90th percentile; wire delay of nets over 12 fF 0.94 to 0.98 times at the median, 1.32 to 1.61 at the 90th percentile
     -
     -
     -
     -
     -
     -
     - `route-6.rst`
   * - E7
     - ``42ae83e``'s ECO stage on R10 and its route, 8 threads
     - final: 45 clock buffers splitting 30 long leaves, SLVT swaps at 20 ps margin (1,636 cells), 491 slew buffers at 10% margins, setup repair with edited nets estimated at M1's 90th percentile (+4.6 ps by its figure), 164 hold buffers; route 31,052 then 3,893 violations, 0 at iteration 25, 1 h 39 min, peak 42.3 GB; 122,400 cells, 7.2% SLVT; clock slew 39.0 ps at TT; skew 176.2 ps at SS
     - +0.6 (extracted)
     - 0
     - +5.8
     -
     - 0
     - 30,358
     - `route-6.rst`
   * - F5
     - ``42ae83e`` (E7 layout)
     - ``make signoff SIGNOFF_ARGS=--record`` with E7's views and no pending row: SIGNOFF PASS, 29 passed; own checks pass; IR 2.07% VDD, 1.19% VSS at 93.9 mW; clock slew 39.0 ps; no data slew over the limit
     - +0.6
     - 0
     - +5.8
     -
     - 0 (routing), 0 (deck, beyond stock rules), 0 (LVS)
     - 30,358
     - `signoff-5.rst`
   * - W3
     - ``42ae83e`` (F5's views of E7)
     - ``flow/check_views.py`` at 4 threads: 54 passed, 0 failed; views and block agree within 0.80 ps
     -
     -
     -
     -
     -
     -
     - `views-1.rst`
   * - F6
     - ``b11a27c`` (E7 layout), clean clone
     - ``make signoff SIGNOFF_ARGS=--release``, the release run of 1.0: SIGNOFF PASS, 29 passed (lock not applicable in the clone); record figures equal to F5's; own checks pass
     - +0.6
     - 0
     - +5.8
     -
     - 0 (routing), 0 (deck, beyond stock rules), 0 (LVS)
     - 30,358
     - `signoff-6.rst`
   * - C2
     - ``c9c2b20``
     - ``make ci`` through ``.ci/run``, empty HOME: passed in 42 min 6 s beside an 8-thread layout build (function checks with coverage 4 min 32 s, coverage 80 s; placement 25 min)
     -
     -
     -
     -
     -
     -
     -
   * - D1
     - ``2d76246``, GDS of the power grid stage's DEF
     - ``flow/check_spacing.py`` over the whole die: 1 marker, M5 gap 12.0 nm at (108.840, 0.000) to (108.852, 0.105) um, between ``scan_out[9]`` and ``clk``; exit 1; its self-test passed (6 markers at the 6 gaps under the minimum)
     -
     -
     -
     -
     - 1 (M5.S.1, own check)
     -
     - `spacing-1.rst`
   * - L1
     - ``2e8a940``
     - ``tests/lint/lint.py``: the RTL passes Verilator's -Wall with two kept warnings; with the scan output's tie-off removed it fails on UNDRIVEN ``scan_out``
     -
     -
     -
     -
     -
     -
     - `spacing-1.rst`
   * - C3
     - ``2d76246``
     - ``make ci`` through ``.ci/run``, empty HOME: passed in 27 min 14 s beside an 8-thread flow run (lint, design 14/14, bench 14/14, coverage 3/3, mutants 2/2, model checks, placement, early sign-off 4 passed, floorplan check 92 passed)
     -
     -
     -
     -
     -
     -
     - `spacing-1.rst`
   * - R11
     - ``2d76246`` (stages up to the route as ``42ae83e``), empty build folder, 8 threads
     - synthesis to detailed route from nothing: placement +7.6 ps (P16), tree and repair +3.6 / -26.6 ps (K11), first global route -168.0 ps and 1,419,998 um (G16), route 30,639 then 3,618 violations, 0 at iteration 27, 1 h 49 min, peak 41.7 GB (R10); 3 h 47 min in all
     -
     -
     -
     - 0
     - 0
     -
     - `spacing-1.rst`
   * - E8
     - ``9255788``'s ECO stage on R11 and its route session (renamed outputs: ``0023e7e``), 8 threads
     - the clock pin moved 12 nm east onto its M5 track, then the ECO as E7 (45 split buffers, 1,636 SLVT swaps, 491 slew and 164 hold buffers); route of every net 30,879 then 3,783 violations, 0 at iteration 27, 1 h 50 min, peak 43.0 GB, 1,220,235 um; the first start (``2d76246``) stopped at the supply pin VSS
     - -3.7 (extracted, 1 endpoint)
     - -3.7
     - +6.0
     -
     - 0
     -
     - `spacing-1.rst`
   * - E9
     - ``0023e7e``, the closing ECO (``flow/eco_vt.tcl``) on E8, 8 threads
     - final: 12 cells to their SLVT twins (5 data cells, 6 capture registers, the clock leaf buffer of ``read_addr_q[6]``), no wire moved; register skew 173.5 ps at SS, 107.5 ps at FF; 122,400 cells, 7.2% SLVT
     - +6.0 (extracted)
     - 0
     - +6.0
     -
     - 0
     - 30,358
     - `spacing-1.rst`
   * - D2
     - ``0023e7e``, GDS of E8 and of E9
     - ``flow/check_spacing.py`` over the whole die: no marker on M1 to M9 on either; the clock pin at 108.864 to 108.888 um, 24 nm from both neighbours
     -
     -
     -
     -
     - 0 (own check)
     -
     - `spacing-1.rst`
   * - T1
     - GDS of D1 with the power grid stage's database
     - ``signoff run --only drc --seed 100``: the deck on 119 of 594 windows reports ``rule/M5.S.1`` at (108.84, 0.04), the clock pin's gap (and ``gds/cells``, since that GDS is of an earlier run of the stage)
     -
     -
     -
     -
     - 2 (M5.S.1)
     -
     - `spacing-1.rst`
   * - W4
     - ``0023e7e`` (E9's views)
     - ``make check-views`` at 4 threads: 54 passed, 0 failed; views and block within 0.77 ps; outputs up to 308.9 ps (SS) and 263.3 ps (FF) earlier than the views' late clock-to-output
     -
     -
     -
     -
     -
     -
     - `spacing-1.rst`
   * - F7
     - ``0023e7e`` (E9 layout)
     - ``make signoff SIGNOFF_ARGS=--record`` with E9's views and the drc 'tool:' row pending: SIGNOFF PASS, 29 passed (the row's check passed, with a note); own checks pass, spacing over the whole GDS among them; IR 2.07% VDD, 1.19% VSS at 93.9 mW; clock slew 46.1 ps; port skew 33.3 ps
     - +6.0
     - 0
     - +6.0
     -
     - 0 (routing), 0 (deck on its windows, beyond stock rules), 0 (LVS), 0 (own spacing check)
     - 30,358
     - `signoff-7.rst`
   * - T2
     - ``0023e7e`` (E9 layout)
     - ``signoff run --only drc`` with ``--seed 1`` and ``--seed 2``, 4 threads each: both passed (42,131 and 39,958 stock markers, not judged); with F7's draw, 266 of the die's 594 windows read
     -
     -
     -
     -
     - 0 (deck on its windows, beyond stock rules)
     -
     - `signoff-7.rst`
   * - C4
     - ``b1c0f79``
     - ``make ci`` through ``.ci/run`` in a clean clone, empty HOME, alone on the machine: passed in 27 min 23 s (lint and its self-test, design 14/14, bench 14/14, coverage 3/3, mutants 2/2, model checks, placement, early sign-off 4 passed, floorplan check 92 passed)
     -
     -
     -
     -
     -
     -
     -

Areas count standard cells and macros (14,029 um2 of macros). The DRC column gives the detailed router's own violation count.
