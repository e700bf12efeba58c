Partial sign-off runs Q1 to Q3
==============================

These runs took some of the sign-off command's checks to the databases of this build before routing, with a copy of ``signoff/adrift_ce.toml`` whose ``files.odb`` named the database. They are no sign-off (``--only``), and were run to find failures of the logic and layout checks early, at 4 threads beside the flow.

Q1: ``--only size,gatesim,equiv,rtl,structure`` on the P7 placement (``5_place.odb``), configuration of commit ``1b0512d``:

::

   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 164 s
           note: compared only with scan_en = 0
   FAIL  rtl          5 of 6 items passed, 841 s
           fail registers: 32 of 11264 registers' next states differ from the RTL: denoiser.gen_lane[0].lane.write_data[32], ...
           note: 4 registers of the RTL have no partner: denoiser.gen_lane[0].lane.keep_q[4][1], denoiser.gen_lane[0].lane.keep_q[3][1], ...
           note: 9 registers of the final netlist have no partner: denoiser.gen_lane[0].lane.keep_q[0][1], denoiser.gen_lane[0].lane.keep_q[0][3], ...
   PASS  gatesim      22 of 22 items passed, 869 s
   figures: synth_cells=97894

The butterfly lane's ``keep_q`` is an unpacked array of two-bit registers indexed 1 to 4 (``logic [1:0] keep_q [1:STAGES]``). Synthesis writes it as one vector, ``keep_q[0][0]`` to ``keep_q[0][7]``, so its registers find no partner by name, and the 32 write-data registers behind it differ. The gate-level runs of the bench passed on the same netlist. The configuration now lists ``denoiser.gen_lane*.lane.keep_q*`` under ``[[retimed]]`` with that reason (commit ``eab5af6``).

Q2: ``--only rtl`` on the same database with that entry:

::

   PASS  rtl          7 of 7 items passed, 847 s
           note: not a full proof: 164 of 35382 compare points rest on 20000 random cycles (denoiser.gen_lane[0].lane.chunk_q[0][10], ...)

Q3: ``--only placement,macros,grid,crossings,structure`` on the G3 database (``7_grt.odb``):

::

   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    6 of 6 items passed, 79 s
   FAIL  grid         6 of 7 items passed, 118 s
           fail pins: 47142 supply pins are on no net of their kind (global_connect ties cells that were added late): input1/VDD, input1/VSS, scan_out_gate_1/VDD, ...
   PASS  macros       11 of 11 items passed, 124 s
   PASS  crossings    2 of 2 items passed, 145 s
   figures: die_area_um2=58787 core_area_um2=56698 cell_area_um2=15644

The stages before routing add cells without ``global_connect``; the route stage runs it after fill, so the grid check is for the routed database to pass. That has not been seen yet.
