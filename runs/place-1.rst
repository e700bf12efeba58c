Placement run P1
================

The first placement of the whole design, with timing-driven global placement, ``repair_design`` and ``repair_timing``, ended far from the target.

::

   setup_wns_ps -1428.2
   setup_tns_ps -6186256.6
   rf_read_wns_ps -212.0
   hold_wns_ps 9.8
   cells 110724

``repair_timing`` took most of an hour. Nearly all of the -1,428 ps came from ``scan_en`` to the SE pins of the scan flops, timed against the functional period because the flow leaves ``scan_en`` free. The flow's own SDC now bounds ``scan_en`` by the shift budget (``set_max_delay 5973``, 10 ns less 4 ns outside and 27 ps), and the sign-off modes hold it by case analysis instead.

The next worst paths had the same shape in every unit. A control or address register drives a chain of six to nine BUFx2 cells, each with a fanout of ten, before any logic. These chains come from synthesis, and placement-based repair only resized them:

::

   denoiser/file/read_addr_q[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)    105.9
   denoiser/file/_21967_/Y (INVx1_ASAP7_75t_L)                      319.6
   denoiser/file/_21968_/Y (BUFx2_ASAP7_75t_L)                      412.8
   denoiser/file/_21969_/Y (BUFx2_ASAP7_75t_L)                      499.4
   denoiser/file/_21970_/Y (BUFx2_ASAP7_75t_L)                      599.8
   denoiser/file/_21971_/Y (BUFx2_ASAP7_75t_L)                      757.6

The same chains fed the lane's partial products from the window-mode register (-568 ps), the descrambler's write data from the ingress position counters (-717 ps) and the smoothing subband registers (-572 ps). Run P2 tests how much of the remaining slack the chains cost, and P3 is the next full placement.
