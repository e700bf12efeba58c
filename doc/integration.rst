Integration manual
==================

Adrift-CE is delivered as ``adrift_ce``, one flat ASAP7 hard macro of 122,400 placed cells (E9) with nine SRAMs, on one clock ``clk`` of 1,105.92 MHz (period 904.2 ps). This manual gives what the modem's top level needs to place, connect, time, test and power the block. Figures taken from the layout name the run that made them. The block is signed off on the layout E9 (sign-off run F7: ``SIGNOFF PASS``), and the views are built from that layout. Release 1.0's layout, E7, has a DRC fault that E9 corrects: its clock pin stands 12 nm from ``scan_out[9]``'s pin on M5, where the minimum spacing is 24 nm (see Pins). What else is open, none of it a sign-off item, is listed in the README, under "What is closed and what is open".

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the abstract's size)
     - 217.728 x 270.000 um
   * - core
     - 213.408 x 265.680 um, from (2.16, 2.16) um
   * - margin between outline and core
     - 2.16 um on every side
   * - orientation
     - R0 as delivered, for which the pin edges below are given

The block's own cells and rails stay inside the core. Signals are routed on M2 to M7 (the clock on M4 to M7), the SRAMs carry supply straps on M5 and M8, and the supply straps on M9 are the block's supply pins. The abstract obstructs every layer from M1 to M9 over the whole block, from the west, south and east edges up to y = 268.787 um, the highest shape of the layout. No routing layer up to M9 is left free above the block. The top reaches the supply pins from the Pad layer through V9, and the strip of 1.2 um between the obstructions and the north edge is empty.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pin centres (R4)
   * - west
     - M4
     - ``s_axis_*``, 260 pins
     - y = 122.652 to 147.516 um
   * - east
     - M4
     - ``cb_rd_*`` and ``stat_*``, 270 pins
     - y = 83.964 to 109.788 um
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, 35 pins
     - x = 96.924 to 109.692 um
   * - top of the block
     - M9
     - ``VDD``, ``VSS``, 20 straps each
     - straps from y = 2.15 to 267.85 um

Signal pins are 0.024 um wide on a pitch of 0.096 um and reach 0.084 um into the block from its edge. ``clk`` is the one pin at the middle of the south edge, 0.168 um deep, from x = 108.864 to 108.888 um: its centre, 108.876 um, is on an M5 track, 12 nm east of the die's middle, and it stands 24 nm, the layer's minimum spacing, from the pins on either side (``scan_out[9]`` and ``scan_en``). The floorplan places it 12 nm further west, off the track, and the timing ECO moves it (E8). On the west and east edges the pins stand in the order of their names, buses in bit order, and the south pins are spread by the pin placer. The other pins' positions are those of R4's abstract.

Keep-out
~~~~~~~~

The block needs no room of its own outside its outline, because its margin of 2.16 um already separates its cells from the edge. A placement halo of 1.08 um, as the block gives its own SRAMs, keeps the rows and end caps of the top clear of the pin stubs. The top must also leave a routing channel at the three pin edges, since 260 pins on the west edge and 270 on the east edge leave on M4 at twice the track pitch.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Every functional input is captured in a register before use, and every functional output comes from a register, through an AND gate with the reset register for ``s_axis_tready``, ``cb_rd_valid`` and the three status pulses. No port path passes through an SRAM.

The budgets are the input and output delays of the block's constraints in mode ``func``. They are the share of the period taken outside the block, counted from the clock's arrival at the block's registers (the register nearest the mean arrival) rather than from the ``clk`` pin, with a minimum of 0 ps on every port. Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints, and every output drives 5 fF. The last column gives the first rising edge at which the port is served after a reset, with R0 the first edge that samples ``rst_n`` low and E0 the first edge that samples it high again.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget in ``func``
     - Driver or load
     - After reset
   * - ``clk``
     - in
     - 1
     - south
     - clock, 904.2 ps
     - ``BUFx4_ASAP7_75t_L``
     - runs through the reset
   * - ``rst_n``
     - in
     - 1
     - south
     - 450 ps
     - ``BUFx4_ASAP7_75t_L``
     - sampled at every edge
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - 360 ps
     - ``BUFx4_ASAP7_75t_L``
     - first transfer at E0 + 2
   * - ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1 each
     - west
     - 360 ps
     - ``BUFx4_ASAP7_75t_L``
     - first transfer at E0 + 2
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - 400 ps
     - 5 fF
     - low from R0, first high in the cycle after E0 + 1
   * - ``cb_rd_en``, ``cb_rd_addr``
     - in
     - 1, 8
     - east
     - 450 ps
     - ``BUFx4_ASAP7_75t_L``
     - a read sampled at E0 + 1 is served
   * - ``cb_rd_done``
     - in
     - 1
     - east
     - 450 ps
     - ``BUFx4_ASAP7_75t_L``
     - sampled from E0 + 1
   * - ``cb_rd_valid``, ``cb_rd_data``
     - out
     - 1, 256
     - east
     - 490 ps
     - 5 fF
     - valid low from R0 to the edge after E0, first read data at E0 + 4
   * - ``stat_done``, ``stat_release``, ``stat_error``
     - out
     - 1 each
     - east
     - 450 ps
     - 5 fF
     - low from R0, can pulse from E0 + 2
   * - ``scan_en``
     - in
     - 1
     - south
     - held at 0 (4 ns in ``shift``)
     - ``BUFx4_ASAP7_75t_L``
     - not reset
   * - ``scan_in``
     - in
     - 16
     - south
     - 450 ps (4 ns in ``shift``)
     - ``BUFx4_ASAP7_75t_L``
     - not reset
   * - ``scan_out``
     - out
     - 16
     - south
     - low in ``func`` (4 ns in ``shift``)
     - 5 fF
     - low while ``scan_en`` is 0

A read presented with ``cb_rd_en`` high at an edge returns its word with ``cb_rd_valid`` high three cycles later. The protocol of each port is given in the interface specification.

Clocking
--------

``clk`` is the block's one clock, with no generated clock and no crossing. All registers capture on the rising edge, and the constraints use the default waveform (50% duty cycle). The tree holds 110 clock gates (``ICGx2_ASAP7_75t_L``): one on each of the 64 register-file entries and the 16 smoothing bands, three on each estimate bank (the two halves of its write data and its read capture) and six on other register groups. Its insertion delay to the 11,252 registers, from E9's clock report (the final layout with its extraction and the block's 5% derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - SS
     - 428.5 ps
     - 539.1 ps
     - 602.0 ps
     - 173.5 ps
   * - FF
     - 269.9 ps
     - 331.6 ps
     - 377.4 ps
     - 107.5 ps

The latest registers are those behind the 45 buffers that the timing ECO added to split long leaves of the estimate banks' gated clocks (runs E7 and E8 in the run records). The Liberty views carry the insertion as their minimum and maximum clock tree path, without derates: 409.7 and 555.8 ps at SS and 253.3 and 352.4 ps at FF in E9's views (rising edge, W4).

The block assumes of its clock source:

- The source is a clean clock of 904.2 ps in mode ``func`` and 10 ns in mode ``shift``, driven as by a ``BUFx4_ASAP7_75t_L``.
- The block's timing sets aside 27 ps of uncertainty for setup and 8 ps for hold, within which the source's jitter must fit.
- The port budgets count from the mean clock arrival at the block's registers, so the top must balance its tree to the ``clk`` pin as to a sink with the block's insertion delay. The registers of the top that talk to the block then see the clock within the budgets' reach of the block's own registers. The top's clock tree synthesis can take the insertion from the Liberty views.

Reset
-----

``rst_n`` is active low and synchronous, and is not synchronised inside the block. It is sampled at every rising edge into one reset register, so it must meet the input budget like any other port, and the clock must run during a reset. One edge that samples ``rst_n`` low is enough.

While the reset register is set, every control register takes its reset value at the next edge and holds it, and ``s_axis_tready``, ``cb_rd_valid``, ``stat_done``, ``stat_release`` and ``stat_error`` are gated low. Data-path registers have no reset, and the estimate store and the result memory keep their contents but are not trusted after a reset. From power-up until edge R0 these outputs are undefined, and from R0 to the first edge after E0 they are low. A beat that transferred at R0 is discarded and none can transfer before E0 + 2, a read sampled at or before E0 is dropped, as is one in flight at R0, and a status pulse due between R0 and E0 is lost.

An occasion cut by a reset is lost. After the reset the shadow configuration is empty, the estimate store is free and the result memory belongs to the writer, so RE beats are discarded until the next configuration beat. A reset has no effect on the scan chains.

Scan
----

Every flop is an ``SDFH`` scan flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, all on the south edge. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Polarity at ``scan_out``
   * - 0 to 3
     - 704
     - as shifted in
   * - 4 to 15
     - 703
     - inverted

The 11,252 flops are cut into chains by their position, each chain climbing one strip of the block and coming back down to the south edge. The chain order is given by the netlist (``SI`` of each flop on the ``QN`` of the one before it). No scan DEF is delivered.

Shift is timed in mode ``shift`` at 10 ns (100 MHz), with 4 ns outside the block on every input and output and ``scan_en`` at 1. What ATPG needs to know:

- ``SDFH`` has only the inverted output ``QN``, which feeds the next flop's ``SI``, so the data inverts at every flop of a chain. A chain of 704 flops returns its pattern as shifted in, one of 703 inverted.
- Each chain reaches ``scan_out`` through an AND with ``scan_en``, so ``scan_out`` is low in functional mode and in every capture cycle.
- ``scan_en`` has no pin register. It drives the ``SE`` pin of every flop, the test enable of every clock gate and the AND gates at ``scan_out``. Its wiring is held to 5,973 ps (the shift period less the 4 ns outside and the uncertainty), so ``scan_en`` must change at least one shift period before the capture edge, and the block offers no at-speed launch from ``scan_en``.
- While ``scan_en`` is 1 every clock gate passes the clock. In a capture cycle each gate follows its functional enable.
- There is no lockup latch and no asynchronous set or reset. ``rst_n`` is an ordinary input through the reset register, which is itself on a chain.
- The nine SRAMs are not scanned and must be black boxes to ATPG. Their read data is captured in registers beside each memory, and logic that only an SRAM observes is tested only through a write and a read of the memory.

The chains were flushed in a zero-delay simulation of the final netlists of E9 (F7), E7 (F5), E6 (F4) and E5 (F3), and before that on the netlists after the tree (V2), after global routing (V3) and of F2.

Power
-----

``VDD`` and ``VSS`` are the only supplies, at 0.7 V nominal. Each has 20 straps on M9, 1.6 um wide at a pitch of 10.8 um and running from y = 2.15 to 267.85 um, the two nets alternating across the block. The straps are the block's supply pins, and their positions are those of the abstract. The top connects them from above, through V9.

Inside, the rails run on M1 and M2 and reach the M9 straps through via stacks two cuts wide. Over each SRAM, M5 straps at a pitch of 4.32 um join its M4 supply pins, and M8 straps at 10.8 um join those to M9. M8 is used over the SRAMs only.

.. list-table::
   :header-rows: 1

   * - Figure (run F7, on the E9 layout)
     - Value
   * - power on the sign-off workload at TT
     - 93.9 mW, of which 66.2 mW in the macros, 10.2 mW in the clock and 1.48 mW leakage
   * - static IR drop, ``VDD``
     - 2.07% (14.5 mV) of the 3% limit, 0.93 points (6.5 mV) left for the levels above
   * - static IR drop, ``VSS``
     - 1.19% (8.3 mV) of the 3% limit, 1.81 points (12.7 mV) left for the levels above

The drop was computed with the supplies fed over the block's M9 pins, so the top's grid and package must keep the drop up to those pins within the share that is left. The worst points of both nets lie at the middle of the north edge (x 109 um, y 267 um), at the clock buffers above the bank columns. The macro power is what the SRAMs' typical-only Liberty views give on the workload, 66.2 mW for the nine, above the 38 mW that the specification assumes for analysis (4 mW for each estimate bank and 6 mW for the result memory), so the drop is read on the high side. Both power and drop are estimates.

Views
-----

``make views`` builds the views from the flow's final database into the build folder's ``views/``, and ``make check-views`` checks them as an integrator reads them. The LEF and the two Liberty files are also kept in the repository's ``views/``, and the sign-off run fails when they differ from the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Scope
   * - layout
     - ``adrift_ce.gds``
     - merged with the cell layouts and fill. The kit's fakeram SRAMs have no layout, so their nine instances are empty cells.
   * - abstract
     - ``adrift_ce.lef``
     - size, pins with their shapes, obstructions of M1 to M9, supply pins on M9
   * - timing model
     - ``adrift_ce_ss.lib``, ``adrift_ce_ff.lib``
     - mode ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``adrift_ce.v``, ``adrift_ce_physical.v``
     - without and with taps, fillers and decaps (the second with supply connections)
   * - parasitics
     - ``adrift_ce.spef``
     - the flow's one extraction, with the kit's rules file, for every corner
   * - constraints
     - ``func.sdc`` with ``adrift_ce.sdc``, and ``shift.sdc``
     - the committed constraints of both modes

There is no typical-corner view and no timing model of mode ``shift``. The constraints source the clock-arrival helper of the sign-off installation (``/opt/signoff/sdc.tcl``) for their port budgets.

Each Liberty file is written in a session that has only its corner's libraries loaded, with the extraction read, from a copy of the ``func`` constraints without the driving cell. It has no derate and no clock uncertainty, which the top applies with its own. Setup and hold at the inputs are single values for a sharp edge at the pin, counted from the clock edge at the ``clk`` pin, and clock-to-output is a table over the load. The setup figures are negative and the hold figures large because the tree's insertion delay lies between the pin and the registers. The worst figure of each port group in E9's views, with the block's earliest output change taken from the routed block with its extraction (W4; generated by ``python3 flow/port_table.py`` from the tables that ``make check-views`` writes). The scan ports are timed in mode ``func`` only where a path exists there: ``scan_in`` reaches the flops' scan inputs, and ``scan_out`` is held low by ``scan_en`` under case analysis.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS / FF
     - Hold, SS / FF
     - Clock to output, late, SS / FF
     - Clock to output, early, SS / FF
   * - ``s_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``
     - -275.1 / -193.8 ps
     - 368.0 / 248.6 ps
     -
     -
   * - ``cb_rd_en``, ``cb_rd_addr``, ``cb_rd_done``
     - -297.8 / -207.0 ps
     - 364.5 / 243.5 ps
     -
     -
   * - ``rst_n``
     - -313.8 / -211.0 ps
     - 367.5 / 236.5 ps
     -
     -
   * - ``scan_en``, ``scan_in``
     - -275.9 / -176.7 ps
     - 383.0 / 252.9 ps
     -
     -
   * - ``s_axis_tready``
     -
     -
     - 905.4 / 625.0 ps
     - 596.6 / 361.7 ps
   * - ``cb_rd_valid``, ``cb_rd_data``
     -
     -
     - 758.3 / 492.9 ps
     - 579.2 / 356.1 ps
   * - ``stat_done``, ``stat_release``, ``stat_error``
     -
     -
     - 833.1 / 554.6 ps
     - 642.5 / 381.0 ps
   * - ``scan_out``
     -
     -
     - no timed path in ``func``
     - no timed path in ``func``

The Liberty views give each output one clock-to-output for each edge, the late one, and a top that reads them takes it for hold too. On E9's views the block's outputs can change up to 308.9 ps (SS) and 263.3 ps (FF) sooner than the views say, at ``s_axis_tready`` (W4; E7's views: 314.2 and 268.4 ps). Hold at the top's registers that capture the block's outputs must therefore be checked with the block's netlist and extraction, or with the early figures above, and not with the views alone.

``make check-views`` times each view in a wrapper as the top would, and the routed block with its extraction under the same conditions, at each corner. Setup and hold at every input and the late clock-to-output at every output must agree within 2 ps. On E9's views (W4, 54 items passed) the largest difference was 0.77 ps at SS (clock-to-output of ``cb_rd_data[6]``) and 0.77 ps at FF (of ``s_axis_tready``), both from the load table, and setup and hold agreed within 0.01 ps. The check prints the early gap as a note without judging it. It also requires the FF view to be faster than the SS view on every clock-to-output arc and on the clock tree path (setup and hold at the inputs move the other way, since the tree shortens more than the input paths), and checks the abstract's size, pin edges and layers, supply pins and obstructions against the floorplan, the GDS's top cell and extent, and that the views agree on the ports.

The following figures rest on the typical-only Liberty of the fakeram SRAMs, whose arcs carry a 10% derate at every corner, and are estimates until real SRAM views replace them: the block's own setup and hold on the paths into and out of the SRAMs, the macro share of the power, and the IR drop that follows from it. The views' port arcs do not pass through an SRAM.

Reference model
---------------

The function is fixed bit for bit by the Python model in ``model/`` (``adrift_model.py``, with ``make_cases.py`` for test vectors). It covers the configuration beat with every field of the interface specification and its rejection rules, the packing of RE beats (two REs a beat, four antennas a RE, I in the low half of each sample), descrambling, despreading, denoising, smoothing, the result word layout, and the count of ``stat_error`` and ``stat_done`` pulses of a stream of beats. It does not model cycles, ``s_axis_tready``, the read port or reset, which the testbench checks. ``python3 model/check_model.py`` runs the model's own checks.

A configuration is a ``Config`` whose fields are named as in the interface specification. ``Config.pack`` gives its beat's ``tdata`` and ``Config.unpack`` reads one back, and ``model.rejections`` lists the rules that a configuration breaks (an empty list for one that the block accepts). Vectors for a configuration are made with ``make_cases.py``, from the repository's root. ``setup`` fills in the row's port count and CDM type, ``channel_occasion`` draws a multipath channel and returns the configuration beat and the RE beats as ``(tuser, tlast, tdata)``, and ``write_case`` runs the model and writes the files:

::

   PYTHONPATH=model python3 - <<'EOF'
   import random
   from pathlib import Path
   import make_cases as cases

   config = cases.setup(18, rb_start=0, rb_count=64, slot=7, l0=2, n_id=301,
                        win_late=12, win_early=2, threshold=50, sb_log2=2)
   beats = cases.channel_occasion(random.Random(1), config, noise=40)
   folder = Path("/tmp/occasion")
   folder.mkdir(exist_ok=True)
   cases.write_case(folder, beats, 0)
   EOF

This occasion has 1,025 beats and 256 result words. Several occasions can be sent as one stream by joining their lists of beats, and the last argument of ``write_case`` is the number of leading occasions whose results are not expected, as after a reset.

.. list-table::
   :header-rows: 1

   * - File
     - One line for each
     - Format
   * - ``beats.hex``
     - beat, in order
     - one hex digit of ``2 tuser + tlast``, then 64 hex digits of ``tdata``
   * - ``expect.hex``
     - result word of each completed occasion
     - two hex digits of the occasion's number, two of the word's address, then 64 of the word
   * - ``meta.hex``
     - figure
     - eight hex digits each: beats, result words, completed occasions, ``stat_error`` pulses, occasions, then the index of the configuration beat of each occasion

A result memory read back through the read port can be compared with the model. With the dump as 256 lines of 64 hex digits in address order, the words that the last occasion wrote are checked by:

::

   PYTHONPATH=model python3 - /tmp/occasion/dump.hex <<'EOF'
   import sys
   from pathlib import Path
   import adrift_model as model

   beats = []
   for line in Path("/tmp/occasion/beats.hex").read_text().split():
       flags = int(line[0], 16)
       beats.append((flags >> 1 & 1, flags & 1, int(line[1:], 16)))
   words = model.run(beats).occasions[-1].words
   dump = [int(line, 16) for line in Path(sys.argv[1]).read_text().split()]
   wrong = [address for address in sorted(words) if dump[address] != words[address]]
   print(f"{len(words) - len(wrong)} of {len(words)} words agree",
         *(f"word {address:02x} differs" for address in wrong))
   EOF

Words of ports at or above the occasion's port count are not written by it and are not compared. An occasion that ended early on ``s_axis_tlast`` is marked ``truncated`` in the model's result, and its words are undefined.
