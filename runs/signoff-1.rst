Sign-off run F1
===============

F1 is ``bash flow/signoff.sh --record -j 13`` on the R3 layout (``build/flow/final.odb`` and the GDS that ``make gds`` streamed from it in 76 s), with the configuration of commit ``6f221b4`` (``patience = 2``) and no ``signoff/pending``: the sign-off command on both modes (``func`` at 904.2 ps, ``shift`` at 10 ns) at SS, TT and FF, then the project's own checks. It is the first run of every check on a detailed-routed layout.

The command's own lines, in the order they ended:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 107 s
   PASS  size         2 of 2 items passed, 129 s
   PASS  structure    6 of 6 items passed, 167 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  bench        14 of 14 items passed, 180 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  crossings    2 of 2 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  macros       11 of 11 items passed, 718 s
   PASS  gatesim      22 of 22 items passed, 894 s
   FAIL  electrical   7 of 13 items passed, 1158 s
           fail slew/func/SS: 1293 pins over; worst denoiser/file/_25181_/A2 0.4073 ns (at most 0.32), ...
           fail slew/func/TT: 27 pins over; worst denoiser/file/_23144_/A2 0.3692 ns (at most 0.32), ...
           fail slew/func/FF: 10 pins over; worst denoiser/file/_23144_/A2 0.3551 ns (at most 0.32), ...
           (the same three in mode shift)
   PASS  parasitics   3 of 3 items passed, 1163 s
   FAIL  slack        31 of 36 items passed, 1167 s
           fail setup/func/SS: -0.10812 ns (at least 0), denoiser/file/read_addr_q[20]$_DFF_P_/QN to
                denoiser/unload_data[107]$_DFFE_PP_/D; 240 of 23982 endpoints miss, by 7.171 ns in all
           fail hold/func/SS: -0.004644 ns (at least 0), scan_in[14] to denoiser/gen_lane[0].lane/addr_q[0][15]$_DFF_P_/SI;
                3 of 23982 endpoints miss, by 0.00862 ns in all
           fail hold/func/FF: -0.004675 ns (at least 0), store/gen_bank[4].capture_q[70]$_DFF_P_/QN to
                store/gen_bank[4].high_q[15]$_DFF_P_/SI; 6 of 23982 endpoints miss, by 0.01211 ns in all
           (hold/shift/SS and hold/shift/FF the same)
   PASS  corners      11 of 11 items passed, 1168 s
   FAIL  lvs          6 of 7 items passed, 1225 s
           fail shorts: 2849 shorts: VDD to VSS to beat_data[239] to cb_rd_data[207], net11481 to net2252 to
                s_axis_tdata[120], ... and 2844 more
   PASS  power        3 of 3 items passed, 1321 s
   PASS  rtl          7 of 7 items passed, 1829 s
           note: not a full proof: 170 of 35382 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2035 s
   FAIL  drc          3 of 26 items passed, 2182 s
           fail rule/M4.S.2: 626 of 'Min. horizontal spacing between M4 : 40nm' at (166.45, 139.84), ...
           fail rule/M4.AUX.3: 190 of 'M4 may not bend' ...   fail rule/M4.S.1: 190 ...
           fail rule/M6.S.1: 154 ...   fail rule/M5.S.2: 134 ...   fail rule/M6.AUX.3: 60 ...
           fail rule/M6.W.2: 25 of 'Max. vertical width of M6 : 640nm' at (68.72, 51.26), (68.00, 58.86), ...
           ... 23 rules in all
           note: the deck ran on 119 of the die's 594 windows; --seed draws others
           note: 63531 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 2432 s
   FAIL  clocks       7 of 10 items passed, 2433 s
           fail port_skew/func/SS/clk: 0.05024 ns (at most 0.04521), store/gen_bank[4].low_q[48]$_DFF_P_/CLK at 0.3769,
                mean 0.4272; 1 of 546 port registers over
           fail slew/func/TT: 65.284 ps (at most 60), store/gen_bank[4].low_q[5]$_DFF_P_/CLK; 25 of 11252 pins over
           fail slew/shift/TT: (the same)
   PASS  constrained  19 of 19 items passed, 2433 s
   PASS  sdc          20 of 20 items passed, 2435 s

The IR step's own lines: VDD worst drop 11.3 mV of 0.7 V (1.62%, against the specification's 3%), with the supplies fed ideally over their 20 pin shapes on M9, at 94.2 mW of total power from the workload run.

Not finished
------------

The ``routing`` check (the router's own rule checker over the whole layout, in five strips at each of three tile sizes) had ended its first tile size and was in its second when the run was stopped, after 50 minutes, for landing; ``levels``, ``goals``, ``faults`` and ``record`` were waiting on it. So F1 is not a whole run: it has no verdict line and wrote no ``runs/signoff.csv``. ``routing`` is certain to fail on this layout, since the router itself left 68,688 violations (R3).

Own checks
----------

Run beside F1 on the same ``final.v`` and ``final.odb``, since ``flow/signoff.sh`` runs them only after the command ends:

- scan shift (``tests/scan/scan_shift.py``): 17 passed, 0 failed, in 233 s; every flop of the 16 chains on the routed netlist.
- reset (``tests/reset/reset_sim.py --self-test``): 22 passed, 0 failed; the self-test fails as it must (``rst_n never asserted``).
- layout (``flow/check_floorplan.tcl`` on ``final.odb``): failed on its own faults, which the routed database showed for the first time. It counted the fill cells as logic (98.1% utilisation) and walked the wires with a method that ``dbWire`` does not have. Both are fixed (fill and decap cells left out; wires read with ``dbWireDecoder``). Run again on the same ``final.odb``, the check passed every item, utilisation included, and found no signal wire above M7; on a copy of the database with one wire added on M8 it failed (``FAIL: no signal wire above M7 (3 found)``, exit 1).

What the failures have in common
--------------------------------

All but the M6 width markers and the clock port skew sit in or trace to the register file's window, where R3 left a third of its violations: the setup misses start at its read address registers, the slew misses are on its read-selection gates, the shorts and the deck's markers are the router's unresolved ones. The M6 width markers at x = 68 um lie over the first SRAM column's channel, away from the file, and are not traced yet. The clock misses are one leaf of the tree over estimate bank 4. Each stands in ``signoff/pending`` with its figure.
