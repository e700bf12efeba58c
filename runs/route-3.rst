Routability: why R3 failed, and run P8
======================================

R3 (``runs/route-2.rst``) left 68,688 violations after one router iteration, a third of those in its report over the denoiser's register file. This record reads why, from the R3 and G3 databases and logs, and gives the placement that the findings led to (P8, with its tree K2 and global route G4).

The router's report is capped
-----------------------------

The report held 45,547 entries against the router's count of 68,688. The router keeps its markers in the database's marker categories and writes the report from them; read back from ``8_route.odb``, each category holds at most 10,000 markers:

::

   CAT DRC 45547 max 10000
     SUB Short 10000            SUB Lef58EolKeepOut 10000     SUB Recheck 9537
     SUB Metal Spacing 7070     SUB Lef58SpacingEndOfLine 6778
     SUB Lef58CutSpacingTable 1688                            SUB Cut Short 474

The router's own table counts 12,495 metal shorts and 30,646 end-of-line keep-outs; the report kept the first 10,000 of each in the router's order, which runs roughly from west to east, so none of the kept shorts lies east of x = 171 um and none of the kept keep-outs east of x = 152 um. The map of ``runs/route-2.rst`` therefore under-counts the register file's window for those two types. ``flow/drc_map.py`` now names a type at the cap as counted only in part, and the route stage's line says that its count is capped. The sign-off ``routing`` check (F2, ``runs/signoff-2.rst``) counts without a cap.

Global-route usage predicts the router's trouble
-----------------------------------------------

``flow/grt_usage.tcl`` (``make grt-usage``) sums the global router's usage and capacity of M2 to M7 from the database's gcell grid in 10 um bins. On G3, against R3's report counted in the same bins (capped as above, so the high bins are if anything under-counted):

::

   usage / capacity   bins   violations a bin
   0.30 to 0.35         96        1.1
   0.50 to 0.55         34       62.9
   0.70 to 0.75         49       87.3
   0.80 to 0.85         95       64.9
   0.85 and over        44      337.6

Of the 44 bins at 85% or more, 34 lie over the register file (x 150 um and east) and ten beside the SRAM columns (x = 30 to 80 um). In the file's window (x 160 to 190 um, y 60 to 160 um) M2 stands at 89%, M3 at 94%, M4 at 86% and M5 at 92% of capacity, against 72%, 71%, 60% and 61% over the whole die. The global router reported no overflow there, so overflow alone does not show this: from here a placement is judged by the bins at 85% or more before the detailed router runs.

The denoiser fence was full
---------------------------

The fence was sized for 50% density from the denoiser's area with scan flops. The global placer then pads every cell by one site on each side and congestion inflation grows cells further; its log of P7 shows that the fence ran out of white space:

::

   [INFO GPL-0059] Movable instances area:       8444.469 um^2 (+7.44%)     (region denoise)
   [INFO GPL-0058] White space area:            11390.610 um^2
   [INFO GPL-0060] Total filler area:               0.000 um^2 (-100.00%)
   [INFO GPL-0079] New target density: 0.7413535

The region reached 74% against the 62% target outside it, where the cells take about 24% of the free area (at synthesis area), and the placer ended its routability iterations after the third, when the region's target density reached 0.802, over the 0.8 ceiling that the place stage sets. In the G3 placement the register file's flops stood in a column at x = 175 um at 70 to 103% cell density, with its read selection at 45 to 60% to the west and 20 to 45% to the east.

Scan order and hold buffers
---------------------------

K1's hold repair added 16,704 buffers. Traced in the G3 database, the loads of the buffers named ``hold*`` are: 4,494 scan inputs (SI), 5,448 other hold buffers, 285 data inputs and about 1,200 other gates. So most hold buffers sit on scan shift paths. A shift from a flop to one under another clock gate crosses the tree's skew between the two branches (112 ps at FF on G3), with no logic to absorb it; in P7, 3,719 of 11,234 shifts crossed a branch (counted by the clock net at each flop's clock pin), 1,946 of them in the register file, whose 64 entries each have their own gate.

P8: the fixes
-------------

P8 is the placement stage of commit ``8cd45c9`` (``make grt BUILD=build/p5 THREADS=8``, from P7's synthesis) with two changes:

- the denoiser fence sized for 40% density: 88.1 x 161.5 um from (115.45, 16.20), against 88.1 x 129.3 um from (115.45, 48.33); it grows south into the east half of the block, where the cells stood at about 24%;
- scan chains ordered in 8 um bands of y, and inside a band by clock net, so that consecutive flops share a gate where they can. On P7's placement this ordering gave 1,720 crossing shifts against 3,843 by y alone, for 27 mm of scan wire against 24.

The grid change of the same commit (``runs/signoff-2.rst``) came after P8's grid stage and is not in P8.

P8 itself:

::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0564   (P7: 1.1909, last iteration)
   setup_wns_ps 5.4    rf_read_wns_ps 25.5    cells 100668    utilisation_pct 49.4    slvt_pct 3.6
   P7:  setup 5.9 ps, 99,921 cells, 49.1%

It has 1,858 crossing shifts of 11,234 (P7: 3,719). The floorplan check passed all 90 items, ``signoff run --early`` passed its five checks, and the scan shift simulation on P8's placed netlist passed 17 of 17 (228 s).

K2: the tree on P8
------------------

``flow/cts.tcl`` and ``flow/cts_repair.tcl`` of the same commit on P8:

::

                      K1 (on P7)                       K2 (on P8)
   tree, SS           insertion 357.5 to 521.1 ps      344.9 to 596.2 ps
                      skew 163.6 ps                    skew 251.2 ps
   tree, FF           skew 88.5 ps                     skew 152.5 ps
   after the tree     setup -80.4 ps                   setup -142.0 ps
   after repair       setup -6.1 ps, hold +3.8 ps      setup -7.0 ps, hold +13.9 ps
                      16,704 hold buffers              16,169 hold buffers
                      119,627 cells, 52.2%             119,905 cells, 52.5%

The tree is worse on P8. Read with placement parasitics at SS, grouped by the gate that each register's clock comes from, K1's latest registers were smoothing's band gates at 572 ps and its median 523 ps; K2's latest are the register file's 64 entry gates at 636 to 647 ps and its median 556 ps. Each entry's 32 flops lie in a narrow column across the whole file (6.7 x 110.8 um on average in K1, 11.3 x 137.5 um in K2), so spreading the file lengthened every entry's gated clock net, and the tree builder did not delay the other branches to match.

The hold buffers, each traced forward through other hold buffers to the first pin that is not one:

::

   chains ending at        K1       K2
   scan inputs (SI)     7,125    5,254
   buffer and gate A    5,565    6,379
   SRAM inputs          2,544    3,034
   data inputs (D)        817      875
   others                 653      627

The scan order took 26% off the buffers before scan inputs, and the wider skew added them back elsewhere. The README's earlier "about half on scan shift paths" read the names of top-level buffers only; 43% is the figure for K1.

G4: global route of K2
----------------------

``flow/grt.tcl`` of the same commit on K2. Both routes ended with no overflow; G4's first route needed 5 extra iterations and G3's 17, and the two full routes took 4 min 15 s and 5 min 33 s against 15 min 35 s and 11 min 8 s. The stage's figures against G3:

::

                      G3 (on K1)                   G4 (on K2)
   setup, SS          -7.3 ps, 5 endpoints         -11.7 ps, 2 endpoints, TNS -12.9 ps
   rf_read            +5.3 ps                      +9.6 ps
   hold               +0.9 ps                      +10.2 ps
   skew, SS / FF      174.3 / 104.2 ps             289.1 / 185.0 ps
   cells              121,362                      121,250
   usage, M2 to M7    32.1%                        34.0%
   wirelength         1,603,390 um (first route)   1,676,756 um (first route)

``make grt-usage`` on both, in 10 um bins of M2 to M7 together:

::

                                       G3       G4
   bins at 85% or more                 44       14
     of them east of x = 150 um        34        3
   fullest bin                      0.903    0.894
   file window (x 150 to 200 um,
   y 50 to 170 um), mean / fullest  0.824 / 0.903   0.802 / 0.863
   file window (x 160 to 190 um, y 60 to 160 um), mean by layer:
     M2                             0.892    0.839
     M3                             0.935    0.920
     M4                             0.856    0.760
     M5                             0.922    0.917
   whole die, M2 to M7              0.612    0.623

By the measure that picked out R3's violations, the register file's window is no longer the crowded part of the block; its vertical layers M3 and M5 are still over 90%. The fullest bins are now beside the SRAM columns (x = 30 to 80 um, y = 40 to 70 and 190 to 220 um), where R3 left thin lines of violations along the macros' pin edges. Wire grew 4.6%, from the spread fence and the longer scan chains, and the tree's skew grew with the file's spread (K2 above).

R4: one router iteration on G4
------------------------------

R4 is ``flow/route.tcl`` of commit ``8cd45c9`` run by hand on G4 (``BUILD_DIR=build/p5 openroad -threads 8 flow/route.tcl``): ``make route`` would have rebuilt from the grid stage, whose script changed after P8. One iteration, as in R3. The router's own lines:

::

   [INFO DRT-0199]   Number of violations = 60750.
   [INFO DRT-0267] cpu time = 13:02:02, elapsed time = 01:41:08, memory = 41432.15 (MB), peak = 43287.92 (MB)
   Total wire length = 1454598 um.     Total number of vias = 1549266.

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    570      0    791      0     45      0     39      0
   EOL                  0      0   4261      0   1119      0    445      0    101      0     13      0      1
   Metal Spacing      145      0   1574      0   1779      0    710      0    886      0    469      0     42
   Recheck             19      0   4718      0   3236      0   1340      0    433      0     78      0     14
   Short                0      1   5079    227   3939     24    542    100    611      6     57     12     25
   eolKeepOut           0      0  21180      0   3465      0   2112      0    445      0     75      0     21

60,750 violations against R3's 68,688 (-11.6%), in 1 h 41 min against 1 h 51 min, with a peak of 43.3 GB; wire 1,454,598 um against 1,375,979 um. Shorts fell from 12,969 to 10,623 and end-of-line keep-outs from 30,646 to 27,298.

The stage's timing, on its extraction read back for SS and FF (as for R3 in ``runs/route-2.rst``):

::

   setup_wns_ps -92.4    setup_violations 231    setup_tns_ps -6820.9    (R3: -108.1, 240, -7170.6)
   rf_read_wns_ps -64.5                                                  (R3: -71.3)
   hold_wns_ps -5.7      hold_violations 4                               (R3: -4.7)
   ss registers insertion 316.6 to 598.8 ps, skew 282.2 ps               (R3: 327.5 to 512.8, 185.3)
   ff registers insertion 196.9 to 370.5 ps, skew 173.6 ps               (R3: 212.8 to 325.1, 112.3)

The worst paths still start at the register file's read address registers (``denoiser/file/read_addr_q[...]`` to the lanes' operand registers).

In the report's uncapped types (all but shorts and end-of-line keep-outs, which stop at 10,000 each), counted in the same windows:

::

                                          R3       R4
   register file, x 150 to 200 um,     12,438    7,760
     y 50 to 170 um
   beside the SRAM columns,             6,173    6,147
     x 20 to 100 um
   elsewhere                            6,936    9,292
   all                                 25,547   23,199

``python3 flow/drc_map.py`` on R4's report (``runs/route-drc-r4.png``, same scale as ``runs/route-drc.png``): the busiest bins are still in the denoiser, now at x 150 to 180 um and y 60 to 130 um, at 420 to 621 a bin against R3's 500 to 1,066. So the file's window lost 38% of its uncapped violations and its peak, which the usage measure foretold, but the rest of the block did not improve, and the router's first iteration is still far from clean: in R3 the bins at 50 to 85% usage held 60 to 90 violations each and most of the total, and those are what the next iterations must clear, and each iteration costs about 1 h 40 min and 43 GB at 8 threads on this machine.

Where this leaves the route
---------------------------

- The fence change is kept: it did what the usage measure said, and the tree's skew that came with it is for the tree, not the placement, to fix.
- The router cannot reach a clean route on this machine in one stage of a session: 60,750 after one iteration, with about 1 h 40 min an iteration. The next step is to lower the baseline everywhere, not only in the file: the placement density of 0.62 and the global route's layer adjustment of 0.25 on M2 to M7 give 62% mean usage and 85% or more in 14 bins; both are to be set from the usage map, judged at global route, before the next detailed route.
