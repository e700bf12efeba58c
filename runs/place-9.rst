Register-file wiring: placement runs P12 and P13, function run B4
=================================================================

Finding 2 of the closure work: the register file's wiring, not its cell density, fills the denoiser fence. G6b's global route ran at 80 to 92% of capacity over the file (x 140 to 200 um) while the file's cells took about 30% of the rows there, and R5's first router iteration left its densest violations in the same strip.

Cause
-----

Half-perimeter wire length of the signal nets (clock nets left out), summed by the units that a net joins, on the placed databases (``5_place.odb``), read by an OpenROAD script over the database:

.. list-table::
   :header-rows: 1

   * - Nets within
     - P10
     - P11 (array)
     - P12q
     - P13q
   * - register file
     - 423,357 um
     - 379,975 um
     - 249,102 um
     - 108,351 um
   * - lanes
     - 114,847 um
     - 119,008 um
     - 108,575 um
     - 83,998 um
   * - despreader
     - 89,768 um
     - 91,903 um
     - 93,211 um
     - 65,434 um
   * - estimate store (crossbars)
     - 556,667 um
     - 610,556 um
     - 610,255 um
     - 583,170 um
   * - all signal nets
     - 1,506,171 um
     - 1,533,240 um
     - 1,388,306 um
     - 1,140,608 um

P10 and P11 ran the placement stage with timing repair, P12q and P13q without it (``PLACE_TIMING=0``, as in CI), so the last two columns lack the repair's resizing and buffers; the file's share is the point of the comparison.

On P11, where ``flow/rf_place.tcl`` had placed the file's flops as rows of entries in index order, the file's nets still summed to 380,000 um. Two causes were read from that database:

- **Read trees paired entries at random.** Synthesis builds each port's 64-way selection as it likes. Of the gates that read two flops of the file, 2,934 joined 1,048 different pairs of entries (for example entry 5 with 53, 0 with 24, 25 with 49), so in an array ordered by entry most first-level read gates join rows far apart. A flop's output net spanned 48.7 um on average (1,865 nets, 90,800 um); entry 40's bit 20 at (175, 101) um fed two gates at (190, 30) um.
- **Synthesis buffers.** 3,009 buffers in the file, each driving 5 to 16 loads over 66 um on average, held 199,600 um. Traced to their roots, they are the write-data broadcasts (roots in the denoiser's write selection, 61,000 um), the decoded read selects and write hits, and the read addresses. Synthesis buffers a net without knowing where its loads will lie.

Changes
-------

- **RTL** (``rtl/regfile.sv``): each read port's selection is written as a tree over consecutive entries, four entries, then sixteen, then 64, with the decoded selects and both tree levels kept (``(* keep *)``), and each entry's write hits kept, so that synthesis builds the tree that the array needs. The function is unchanged (B4). The file grows from 16,501 cells and 2,266 um2 to 24,234 cells and 2,698 um2 at synthesis (4,411 of them buffers), the block from 97,894 to 106,011 cells.
- **Floorplan** (``flow/floorplan.tcl``): the 11,247 synthesis buffers are removed before the fences are drawn, and the placement stage's ``repair_design`` buffers each net after global placement. In P13q it inserted 6,074 buffers in 2,160 nets.
- **Placement** (``flow/place.tcl``): ``flow/rf_place.tcl`` is now part of the flow. It pre-places the 2,048 flops, the 64 entry gates and the lanes' 128 operand registers as in P11, and they are released after global placement.

P12q has the RTL change and the array; P13q has all three. In P13q the file's nets sum to 108,351 um, a quarter of P10's, and all signal nets to 1,140,608 um, 24% less than P10. Flop output nets span 6.0 um on average (1,452 nets with 5 to 16 loads), the write selection's output reaches its flop in 1.8 um (2,048 nets, against 17.4 um on P11), and the buffer trees in the file hold 42,400 um (1,320 buffers, against 199,600 um).

Run details
-----------

- P12q: synthesis of this commit's RTL (``make synth``, 4 threads), the flow's floorplan, grid and scan, then the placement stage with ``flow/rf_place.tcl`` added, ``PLACE_TIMING=0``, 4 threads. 109,351 placed cells, 14,396 um2, 50.4%.
- P13q: the same synthesis, with this commit's floorplan (buffers removed) and placement, ``PLACE_TIMING=0``, 4 threads, 28 minutes. 101,417 placed cells, 14,358 um2, 50.4%. On its database ``signoff run --early`` passed (lock, placement, exceptions, constrained, sdc: 5 passed) and ``flow/check_floorplan.tcl`` passed 92 checks, 0 failed, with 16 chains of 703 or 704 flops and 0.0% SLVT.
- P13: ``make place`` of this commit (synthesis reused from P12, whose RTL and settings are the same), 8 threads, 68 minutes from the floorplan. Setup -23.9 ps on 10 endpoints (TNS -101.7 ps), ``rf_read`` +25.8 ps, hold +11.5 ps (ideal clock), 103,034 cells, 14,563 um2, 50.7%, SLVT 5.9%. Its signal nets sum to 1,175,707 um (file 107,703 um, lanes 81,638 um, despreader 65,221 um, estimate store 586,999 um), 22% less than P10's, whose placement gave -17.0 ps, ``rf_read`` +34.1 ps and 102,518 cells.

Function run B4
---------------

On this commit's RTL: ``signoff run --only design,bench`` passed 14 and 14 items (occasion of 32 ports and four antennas in 30,753 cycles, as in B2), and ``--only coverage,mutants`` passed: lines 792 of 792, branches 412 of 412, mutants 30 of 30 in the general set and 19 of 20 in the control set, the survivor being the reset value of ``smoothing.band_valid_q`` as in B2 and B3, which ``tests/formal/band_valid_reset.py`` proves unobservable.

Tree K6
-------

The flow's tree stage (``flow/cts.tcl`` with its balance) and repair stage (``flow/cts_repair.tcl``) on P13, ``make grt`` of ``d62dcca``, 8 threads. Against K4, the same stages on P10 (``flow/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - K4 (P10)
     - K6 (P13)
   * - register insertion at SS: earliest, mean, latest; skew
     - 439.1, 553.2, 609.1 ps; 170.0 ps
     - 459.4, 560.1, 600.9 ps; 141.5 ps
   * - register skew at FF
     - 112.4 ps
     - 92.1 ps
   * - registers' late arrivals at SS before the balance
     -
     - 523.1 to 600.9 ps (the balance delayed no leaf)
   * - SRAM clock pin against its earliest launching register at SS
     - -26.5 to +79.2 ps
     - -20.0 to +63.8 ps (banks 0 and 1 the latest)
   * - after repair: setup WNS, endpoints, TNS
     - -26.7 ps, 16, -191 ps
     - -46.0 ps, 81, -1,631 ps
   * - ``rf_read`` WNS
     - +36.8 ps
     - +14.0 ps
   * - hold WNS, hold buffers
     - +9.6 ps, 10,177
     - +9.9 ps, 10,124
   * - cells, cell area
     - 116,100, 15,538 um2
     - 116,857, 15,914 um2

The array's entry gates each drive one row, and the register skew falls by 29 ps at SS and 20 ps at FF. Hold repair still adds 10,124 buffers, so the skew is not what drives them. Setup after repair is worse than K4's: the worst paths are lane 0's ``window_q`` to ``chunk_q`` (-46.0 ps) and smoothing's ``present_q[3]`` to the band sums ``value_q[30]`` (-45.5 to -44.1 ps), none in the file; the five worst ``rf_read`` paths keep +14.0 to +26.7 ps.

Scan and reset simulations V4
-----------------------------

On K6's database, written with ``write_verilog -remove_cells {TAPCELL*}`` as for V1 to V3: ``tests/scan/scan_shift.py`` passed 17, failed 0 (16 chains of 703 or 704 flops shifted through, 156 s), its self-test 7 passed, 0 failed; ``tests/reset/reset_sim.py`` passed 22, failed 0, and its self-test failed without reset as it should (5 failed).
