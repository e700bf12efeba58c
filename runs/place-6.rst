Placement run P6
================

P6 is ``make place`` on commit ``5a00112``, the frozen RTL, with both crossbar selects registered per lane and per bank. The flow removed the synthesis buffers before global placement, as in P5, and the stitch step now ends each chain through an AND with ``scan_en`` (the earlier stitch left the RTL's constant driving ``scan_out`` beside the chain in the written netlist, which the new scan shift simulation found).

::

   [INFO RSZ-0026] Removed 9410 buffers.
   0*    | ... | -661.778 | ... | 4542 | denoiser/gen_lane\[1\].lane/chunk_q\[3\]\[59\]$_DFF_P
   final | ... | -127.901 | ... | 1040 | denoiser/gen_lane\[1\].lane/chunk_q\[3\]\[17\]$_DFF_P

   setup_wns_ps -124.0
   setup_tns_ps -11187.5
   setup_violations 506
   rf_read_wns_ps -28.0
   hold_wns_ps 9.5
   cells 96567
   slvt_pct 4.7
   utilisation_pct 49.9

Synthesis gave 97,903 cells and 26,185 um2 with the macros. The floorplan stage sized the core at 213.408 x 265.680 um for 48.1%, and this outline is the one frozen with the RTL.

Neither crossbar is among the failing paths any more. The failing endpoints are now mostly in the butterfly lanes (``chunk_q``, ``top_chunk_q``), with smaller groups in the despreader (``mid_q``, ``tile_wr_data``), the denoiser's unload data and the shadow settings. The worst path starts at a lane's window register and crosses a serial chain of eight BUFx24 buffers (280 ps) that ``repair_design`` built for the register's fanout, before the multiplier and the final adder:

::

   denoiser/gen_lane[1].lane/window_q[0][0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)    42.7
   denoiser/gen_lane[1].lane/load_slew6371/Y (BUFx24_ASAP7_75t_SL)              282.2
   ...
   denoiser/gen_lane[1].lane/chunk_q[3][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      973.2
   slack (VIOLATED)                                                              -124.0

In P4, which kept the synthesis buffers, no lane path failed. P7 places the same netlist with the synthesis buffers kept, to separate the two changes.

The floorplan check passed on this placement with 90 items, including the new SLVT share item (4.7%). That item was seen to fail on a copy of this placement in which every third LVT cell had been swapped to SLVT (36.5%).
