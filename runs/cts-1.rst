Clock tree run K1
=================

K1 is ``make cts`` on the P7 placement (commit ``5a00112``): the tree builder's tree with its macro tree for the SRAMs (``flow/cts.tcl``), then setup repair with 10 ps of margin and hold repair with 15 ps of margin at SS and FF together (``flow/cts_repair.tcl``). Wire RC is estimated from placement, with M5 for the clock.

::

   ss registers 11252 insertion_min_ps 357.5 insertion_mean_ps 472.5 insertion_max_ps 521.1 skew_ps 163.6
   ff registers 11252 insertion_min_ps 230.5 insertion_mean_ps 292.7 insertion_max_ps 319.0 skew_ps 88.5
   [INFO RSZ-0046] Found 6181 endpoints with hold violations.
   final | 0 | 16704 | 0 | +4.3% | 15.001 | 0.000 | port_in/entry0_q[25]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 16704 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after repair
   * - setup WNS at SS
     - -80.4 ps
     - -6.1 ps
   * - failing setup endpoints
     - 456
     - 1
   * - ``rf_read`` worst slack
     - +5.4 ps
     - +24.8 ps
   * - hold WNS, SS and FF
     - -81.4 ps
     - +3.8 ps
   * - failing hold endpoints
     - 2,355
     - 0
   * - cells
     - 102,886
     - 119,627
   * - utilisation
     -
     - 52.2%

Each SRAM is clocked after its earliest launching register, by 72 to 126 ps at SS and 44 to 83 ps at FF, so the SRAM inputs take part of the hold buffers. The rest pad the scan shift paths (QN to SI), since neighbouring flops of a chain sit on branches up to 164 ps apart at SS, and the input registers behind the ports. 16,704 hold buffers add 4.3% of cell area. A chain order that follows the tree's leaves, and an SRAM clock fed from higher up its macro tree, are the obvious ways to cut that number and are not tried yet.
