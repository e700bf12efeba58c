Register-file array trials P9R and P11
======================================

Placed by the global placer alone, each of the register file's 64 entries lay as a column about 12 um wide and 146 um tall (P9, P10), so that every entry's gated clock net, the write-data broadcast and the decoded read selects ran the length of the file. ``flow/rf_place.tcl`` pre-places the file's 2,048 flops, its 64 entry gates and the lanes' 128 operand registers in an array inside the denoiser fence, fixed during global placement and released before legalisation:

- Entries lie along rows and bits down columns, at a column pitch of 2.376 um and five cell rows an entry. An entry's gate sits at the middle of its row, so its clock net, its read selects and its write hits reach its 32 flops along one row. Each bit's four read trees and write data run down one column.
- Lane 0 reads ports 0 and 1 and takes the north edge of the array, lane 1 the south edge, with each operand bit at the head of its column.
- The array takes the file's share of the fence at the fence's mean density (76.0 x 86.4 um, 37.1% against the fence's 36.8%) and stands against the fence's east edge.

::

   rf_place: 64 entries x 32 bits, 76.032 x 86.400 um from (127.494, 46.710), column pitch 2.376 um,
             5 rows an entry, file 2434.3 um2 at 37.1%, fence at 36.8%, 2240 cells fixed

The script was not part of the flow at the time of these trials; it is since commit ``c25c56e`` (``place-9.rst``). P9R placed P9's scan database with it (4 threads), and P11 placed P10's (6 threads), each with the placement stage of its commit otherwise unchanged. P9R went on through the tree and repair of the flow of that time (K3's balance, described in the tree record), and its global route had not finished when this record was written. P11 went on through the tree and repair of the flow (K5).

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - P9
     - P9R
     - P10
     - P11
   * - setup WNS
     - -88.8 ps
     - -9.1 ps
     - -17.0 ps
     - -13.1 ps
   * - ``rf_read`` WNS
     - -11.0 ps
     - +72.8 ps
     - +34.1 ps
     - +38.2 ps
   * - entry gate net, half perimeter (mean of 64)
     - 159.5 um
     - 73.1 um
     - 158.4 um
     - 73.1 um
   * - an entry's flops, width x height (mean)
     - 10.3 x 148.9 um
     - 73.8 x 0.2 um
     - 12.7 x 145.5 um
     - 73.8 x 0.2 um

After its tree and repair, P9R had setup -46.6 ps on 29 endpoints, ``rf_read`` +57.8 ps, hold +9.8 ps with 10,291 hold buffers and 120,168 cells. Its entries' flops arrived within 473 to 498 ps at SS against a mean of 486 ps over all registers.

K5, the flow's tree on P11, and its repair, against K4 on P10 (``flow/clock_report.tcl``, SS and FF):

.. list-table::
   :header-rows: 1

   * - Figure after the tree's repair
     - K4 (P10)
     - K5 (P11)
   * - setup WNS, endpoints, TNS
     - -26.7 ps, 16, -191 ps
     - -27.8 ps, 7, -56 ps
   * - ``rf_read`` WNS
     - +36.8 ps
     - +69.9 ps
   * - hold WNS, hold buffers
     - +9.6 ps, 10,177
     - +13.6 ps, 9,480
   * - cells, cell area
     - 116,100, 15,538 um2
     - 114,924, 15,342 um2
   * - register insertion at SS: min, mean, max; skew
     - 439.1, 553.2, 609.1 ps; 170.0 ps
     - 503.8, 657.2, 679.9 ps; 176.1 ps
   * - register skew at FF
     - 112.4 ps
     - 125.2 ps
   * - SRAM hold skew at SS (clock pin against its launching registers)
     - -26.5 to +79.2 ps
     - -60.0 to +43.2 ps

On P10's floorplan the array's gain shows after the tree more than at placement: ``rf_read`` keeps 70 ps against 37, setup misses on 7 endpoints against 16, and 700 fewer hold buffers. The tree is about 100 ps longer (the array's 64 entry gates each drive one row, behind a deeper tree), with the same skew.

On P9's floorplan the array took ``rf_read`` from -11 to +73 ps and kept the rest of the denoiser out of the file's way. On P10's floorplan, where the fence and the despreader's fence had already brought ``rf_read`` to +34 ps, it gained 4 ps, and halved the entries' gated clock nets in both. Whether it lowers the usage over the file is judged at global route, which neither trial has reached, so it is not yet adopted. The orientation chosen keeps each bit's 64:1 selection in one 85 um column, while an entry's clock net still spans 74 um and needs a buffer under its gate, which keeps the gate's clock pin ahead of the registers that launch its enable (the entry-gate enable paths of K4, in the tree record).
