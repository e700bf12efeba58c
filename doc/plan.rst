Implementation plan
===================

Adrift-CE is the CSI-RS channel estimator of an NR handset modem. It is one flat ASAP7 hard macro, ``adrift_ce``, on one clock of 1,105.92 MHz (18 x 61.44 Msps, period 904.2 ps). The modem has one estimator, which serves its carriers in turn. The function seen at the ports is specified in the interface specification, and the reference model in ``model/`` fixes every result bit. This document gives the units, memories, clocking, floorplan and the budgets that the implementation is held to.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - clock
     - 904.2 ps, setup at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - scan shift
     - 10 ns, 16 chains
   * - ingress budget
     - input delay 360 ps, ``s_axis_tready`` output delay 400 ps
   * - read port budget
     - input delay 450 ps, output delay 490 ps, latency at most 4 cycles
   * - status outputs
     - output delay 450 ps
   * - register file read
     - registered address to lane operand in one cycle, path group ``rf_read``
   * - lane latency
     - at most 7 cycles from file read to write-back
   * - occasion latency
     - at most 40,000 cycles and 60 us, 32 ports, four antennas, last RE to ``stat_done``
   * - Vt mix
     - SLVT at most 28% of cells
   * - outline
     - 48% utilisation, 1.25:1 portrait rectangle
   * - routing
     - signals on M1 to M7, power straps on M8 and M9
   * - static IR drop
     - 3% of the supply on each rail

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - ingress
     - ``ingress``
     - AXI4-Stream slave, skid buffer, configuration parser, shadow set, RE position counter and address map
   * - descrambler
     - ``descramble``, ``gold_seq``
     - Gold sequences of the four symbol slots, multiplication by the conjugate QPSK symbol
   * - estimate store
     - ``est_store``, ``bank_xbar``, ``read_lane``, ``write_lane``, ``sram_256x128``
     - eight banks, rotating crossbars, bank address and data registers, read capture registers, bank write clock gates
   * - despreader
     - ``despread``
     - 8-point Walsh network on one tile per pass, written back in place
   * - denoiser
     - ``denoise``, ``regfile``, ``bfly_lane``, ``twiddle_rom``, ``fft_seq``
     - 64-entry working file, two butterfly lanes, IDFT, window and threshold, DFT
   * - smoothing
     - ``smooth``
     - subband averages, result word packing
   * - result memory
     - ``result_mem``, ``sram_256x256``
     - result SRAM, read port, arbitration, ownership
   * - control
     - ``occ_ctrl``
     - occasion sequencing, status pulses, settings copies
   * - wrappers
     - ``sram_256x128``, ``sram_256x256``, ``clock_gate``
     - kit SRAM macros and ICG cells

The lane count L is 2. The register file then has four read and four write ports.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - estimate store
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 8
     - one RE or one estimate on four antennas
   * - result memory
     - ``fakeram7_256x256`` (33.25 x 84 um)
     - 1
     - eight subbands of one port-antenna pair
   * - working file
     - flip-flops
     - 1
     - 64 x 32 bits
   * - twiddles
     - constants
     - 1
     - 32 x 32 bits, generated from ``model/twiddle.py``

The kit macros are single-port and have no write mask. The kit's simulation models OR a write into the old word, so the project keeps its own models under the kit's module names in ``tests/models/``, in which a write replaces the word and a read with ``ce_in`` low returns unknown data. Both macros have a typical-only Liberty view. Their arcs carry a 10% derate in every corner, and every figure that depends on them is an estimate.

The tile crossbars of the store take their rotation from registers beside their multiplexers. Each read lane (``read_lane``) and each bank's write input (``write_lane``) decodes the next cycle's rotation into a one-hot register of its own, and the despreader gives the rotations one cycle ahead. One shared select, fanned out to about 1,500 multiplexer inputs across the band, cost 400 ps of wire buffers in placement P4.

Store access schedule
~~~~~~~~~~~~~~~~~~~~~

Each phase of an occasion owns the store alone, so the only conflicts that the bank map must avoid are those within one phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Banks per cycle
     - Cycles for 32 ports, N = 64
   * - ingress
     - two writes, one per RE of the beat
     - 1,024 beats
   * - despreading
     - eight reads of one tile, then eight writes
     - 2 x 256
   * - pair load
     - four reads of one pair
     - 16 per pair, 128 pairs

Occasion latency
----------------

The latency runs from the transfer of the last RE beat to ``stat_done``. The denoiser processes one pair in 16 load, 96 IDFT, 16 window, 96 DFT and 16 unload cycles, and the next pair's load overlaps the current unload, so a pair takes 224 issue cycles plus the pipeline drain between phases. The budget at L = 2 for 32 ports and four antennas is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - despreading, 256 tiles
     - 600
   * - 128 pairs at 260 cycles
     - 33,280
   * - last unload, smoothing and write
     - 100
   * - total
     - 33,980

This is 30.7 us, against the limits of 40,000 cycles and 60 us (66,355 cycles). The budget assumes that the codebook search returns the result memory with ``cb_rd_done`` before the next occasion's first result word is due. L = 2 is the lane count that the specification plans and for which it gives the 40,000 cycles. At L = 1 a pair takes 441 cycles and the occasion about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles.

The issue order keeps dependent butterflies at least 8 cycles apart. The tightest boundaries are the first IDFT stage boundary and the last DFT stage boundary, where the span is widest, so a lane latency of 7 cycles never stalls. ``model/check_model.py`` checks the order against the latency declared in ``rtl/bfly_lane.sv``.

Clocking and reset
------------------

There is one clock, ``clk``, and no crossing. Mode ``func`` times it at 904.2 ps and mode ``shift`` at 10 ns with ``scan_en`` at 1. The clock enters in the middle of the south edge.

Clock gates (``ICGx2_ASAP7_75t_L`` behind ``clock_gate``) sit on each of the 64 register-file entries, enabled by the write-port address match, and on each bank's write-data register. Their test enable is ``scan_en``.

The SRAM inputs need 50 ps of hold at every corner, so the macro clock pins are fed ahead of the registers that launch into them, rather than padding the 1,370 macro inputs with hold buffers. Hanging each SRAM clock pin on the register tree one buffer above the leaf of its earliest launching register delayed that whole subtree through the long wire to the macro, and the SRAMs ended up to 288 ps late at SS (trial T1 in the run records). The tree builder's own macro tree, left to pad itself with delay buffers up to the registers' insertion, clocked them up to 195 ps after their earliest launching register (K2), and hold repair then added about 3,000 buffers at the SRAM inputs.

The tree builder's delay buffers that lead to SRAM clock pins only are therefore removed, and the tree is balanced afterwards by ``flow/clock_balance.tcl``, at SS with placement parasitics:

- Each branch is delayed as a whole, by BUFx4 cells ahead of its buffer or clock gate, until its latest register reaches the 99th percentile of the registers' arrivals. A clock gate then moves with the registers that it clocks. The tree builder balances gated branches against free ones only coarsely, and the early branches set the 164 to 251 ps of register skew of K1 and K2.
- Every register clock net whose mean arrival is still more than half a cell below that percentile less 60 ps gets a chain ahead of its driver. Where the net also feeds other tree cells, its registers are first split off behind a BUFx8 of their own.
- Each SRAM is set 100 ps ahead of its earliest launching register, within 20 ps, by cells ahead of its clock pin. At FF this is about 60 ps, which covers the 50 ps of hold with the launching register's own delay. At SS it stays inside the 196 ps that the SRAM's clock to output gives its capture registers at the early derate. The balance can delay an SRAM but never bring it forward.

``flow/clock_report.tcl`` reports each SRAM's arrival against its launching registers at SS and FF after every stage from the tree on, and the skew at FF on the SRAM inputs stays a checked item.

``rst_n`` is synchronous. It is registered once at the south edge, and that register resets every control flop in the next cycle and gates the handshake and status outputs. Data-path registers have no reset.

Scan
~~~~

Every flop is replaced by an SDFH cell after synthesis and stitched by placement into 16 balanced chains, from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. Each chain reaches its output through an AND with ``scan_en``, so ``scan_out`` is low in functional mode, as in the RTL, and never unknown after reset. ``scan_en`` drives the scan multiplexers and the clock-gate test pins directly, so it is the one functional input without a pin register. The SRAMs are not scanned.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - input pin to its register
     - 904.2 - 360 - 27 = 517 ps for the ingress, 427 ps for the other inputs, less the register's setup
   * - register to output pin
     - 904.2 - 400 - 27 = 477 ps for ``s_axis_tready``, 387 ps for the read data, 427 ps for status
   * - register file read
     - about 600 ps from the address register through decode and a 64:1 selection to the operand register
   * - lane
     - operand, partial products, final add and rounding, add and subtract with halving, write-back, at most 7 cycles
   * - SRAM access
     - address and data registers beside the bank pins, read data captured beside the bank

The register file read is the widest path. Each read port is a 64-way selection over 32 bits and fans out into the twiddle multipliers, so the file and the two lanes are placed as one cluster. Each selection is built as a tree over consecutive entries (four, then sixteen, then all 64), and the file is placed as an array of entries in rows and bits in columns, so that every level of the tree reads neighbouring rows and each entry's clock gate, read selects and write hits run along one row.

Floorplan
---------

The outline is a portrait rectangle of aspect 1.25:1 at 48% utilisation, counting standard cells and macros over the core. The macros take 8 x 16.72 x 84 + 33.25 x 84 = 14,029 um2. With the first estimate of the standard-cell area the core was about 200 um wide and 250 um high. It was derived from the synthesized area, counting every flop at the size of its scan replacement, and is frozen with the RTL at commit ``5a00112``: 13,245.8 um2 of cells and 14,028.8 um2 of macros give a core of 213.408 x 265.680 um (48.1%, 1.245:1) inside a die of 217.728 x 270.000 um. The core width is a whole number of M4 pitch pairs (0.432 um) and the height a whole number of row pairs (2.16 um).

- Banks 0 to 3 stand in a row flush with the north edge of the core and banks 4 to 7 in a row flush with the south edge, both in the west half. Each row is two back-to-back pairs (R0 and MY), so the pins face the channels between and beside the pairs. The macros block M1 to M4 only, and M5 to M7 carry the crossbar over them.
- The band between the two rows, the core height less 2 x 84 um, holds the crossbar and the despreader, with the ingress logic at its west end against the ingress pins.
- The denoiser cluster (file between the two lanes, twiddle ROM beside them) is placed in a fence east of the crossbar, which takes the whole height there below the result SRAM (88.1 x 175.5 um, 36.8% with flops at scan size). Sized for 40%, it was routed at 80 to 90% of the M3 and M5 capacity in G4 while the rest of the block ran at 40 to 80%, because the file's selections and the lanes' multipliers carry more wire per cell than the logic outside.
- The despreader is fenced at the east end of the band, between the crossbar and the denoiser fence, at 45% (52.5 x 95.3 um). Left free at the target density below, it drifted into the empty north-east of the core, 60 um from the banks, and its Walsh network missed setup by 89 ps at placement (P9).
- The result SRAM stands against the east edge in the north, pins facing west. Smoothing sits between the denoiser and it, and the read port and status registers sit at the east edge below it.
- ``clk`` enters at the middle of the south edge, with reset and scan beside it.

Every macro has a halo of 1.08 um, and on its pin side the rows are cut back further, so that the wires can leave the pins without competing with cell pins and hold buffers. All signal pins of a macro are on one edge, on M4, and each wire turns onto a vertical layer beside that edge to reach the band. The strip is sized to hold one M5 or M7 track for each pin, at pitches of 0.048 and 0.064 um (36.5 tracks per um):

.. list-table::
   :header-rows: 1

   * - Macro
     - Signal pins
     - Pin-side strip
   * - ``fakeram_256x128``
     - 267
     - 7.344 um
   * - ``fakeram7_256x256``
     - 523
     - 14.364 um

The channels beside the banks then carry these vertical wires:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Pin edges
     - Wires
     - M5 and M7 tracks
     - Share
   * - west and east of the bank columns
     - 15.12 um
     - 1
     - 267
     - 551
     - 48%
   * - between the bank pairs
     - 16.2 um
     - 2
     - 534
     - 590
     - 91%

The middle channel has no room for cells once both strips are cut, and its wires take M5 and M7 over the banks as well, since the macros block M1 to M4 only. The side channels keep 6.7 um of rows beside the core edge or the fence.

Placement
~~~~~~~~~

The global placer's target density is the share of the free rows that the cells will take once the tree and repair have added their 15%, counted with the placer's padding of one site on each side. At freeze the free rows are 35,564 um2 and the cells 13,246 um2 (16,100 um2 padded), which gives 0.53. The placer then spreads the logic over the whole core. At the earlier 0.62 it packed the band and the fence and left two fifths of the core empty (P7, P8).

Power grid
----------

Rails are on M1 and M2, and M9 straps cover the block, joined to the rails by narrow via stacks. The M9 straps are the block's supply pins. VDD and VSS straps alternate every 5.4 um (10.8 um for each net), so that every 14 um channel beside the banks holds one of each. With the pair 4.9 um apart, the VSS strap of the west channel overhung the bank halo and got no via stack, and VSS dropped 2.77% at the far end of that channel (F2). Each macro gets M5 straps over its M4 supply pins, joined by M8 straps to M9. M8 is kept to the macros, because M8 straps over the rows run parallel to the rails and block their via stacks (PDN-0178). Signals use M2 to M7.

The static IR drop is held to 3% of the supply on each rail, at the workload's power with 4 mW added for each 256x128 macro and 6 mW for the 256x256 macro. The macro share alone is 38 mW.

RTL freeze
----------

The RTL and the outline are frozen at commit ``5a00112``, after the two crossbar changes that placement called for. From there on an RTL change needs a reason from a report, a review or a failing test, and its record in ``runs/``. One such change since: the register file's read selections written as kept trees over consecutive entries (commit ``c25c56e``, record ``place-9.rst``), because synthesis had paired entries at random and the file's nets took 423,000 um of half-perimeter wire length on P10.

Sign-off
--------

The block signs off with the machine's ``signoff`` command on ``signoff/adrift_ce.toml``, which includes the specification's limits. The project's own scripts measure what the command does not, and ``make signoff`` runs them after it:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
   * - utilisation, aspect ratio, keep-outs, pin sides, macro orientation, routing layers, chain structure, Vt mix
     - ``flow/check_floorplan.tcl`` on the placed and on the final database
   * - chain flush
     - ``tests/scan/scan_shift.py`` on the final netlist, with its self-test
   * - no control output unknown after reset
     - ``tests/reset/reset_sim.py`` (Icarus) on the final netlist, with its self-test
   * - read latency and lane latency
     - the testbench, on every read and every butterfly of every run
   * - clock insertion, skew, SRAM clock against its launching registers
     - ``flow/clock_report.tcl``, reported by every stage from the tree on
