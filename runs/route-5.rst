Route stage on P13: going on from a saved route, repairs before the route, threshold-voltage ECO
================================================================================================

These runs are on P13 (``place-9.rst``) and its tree K6, with the RTL and placement stage of ``c25c56e``. All at 8 threads unless stated.

R7: going on from the router's first iteration
----------------------------------------------

R7 ran the route stage of ``63fb030`` (``flow/route.tcl``, the rest of the route from ``8_route_1.odb``) on R6's database, the router's iteration 0 on P13's first global route. The router redid its pin access, started its schedule at iteration 0 again, and stopped 12 minutes into that iteration, at 20% and 32.9 GB, with ``DRT-1231`` on four pins that it found without an access point, all flop inputs of nets that R6 had routed (``denoiser/file/gen_entry[44].value_q[27]/D``, ``store/load_rot_q[3]/D``, ``store/gen_bank[5].high_q[53]/D`` and ``despreader/mid_q[260]/SI``; the commit message of ``bc06a49`` says five, which is the count of lines naming the message). It ran at R6's pace (20% in 12 minutes against 57 minutes for the whole iteration), so its iteration 0 routes every net anew and the saved first iteration saves nothing.

Changes (``bc06a49``): the route stage runs in one session from the global route, and ``flow/route_first.tcl`` and ``8_route_1.odb`` are gone. Every call of the router in the route and ECO stages goes through ``route_detailed`` (``flow/route_violations.tcl``), which reads the router's messages and, on ``DRT-1231``, removes the wires of the named pins' nets and runs the router again, up to four times; any other error stops the stage. Tried on the stock gcd example (wire removal and a clean route after it) and on R6's database with R7's four pin names (each found and its net's wire removed); not yet seen on a real ``DRT-1231``.

G12: the global route stage without repairs
-------------------------------------------

G12 ran the stage of ``2a0fd3b``, which then held only the first route and its reports, on K6 (``make grt``): 15 min 19 s, 3.8 GB, no overflow, 1,493,393 um, setup -120.7 ps (1,069 endpoints, TNS -35.7 ns), ``rf_read`` -105.1 ps, hold -52.2 ps (394 endpoints), all as G11's first route; its DEF and its guides are equal to those written from G11's first route, so R6 ran on what this stage writes. 480 lines of slew violations in its electrical report, the worst 504 ps against 320 ps, on the register file's select nets.

Its clock report at SS: register insertion 464.6 to 617.7 ps, skew 153.1 ps (K6 at placement: 141.5 ps); at FF 90.6 ps. The SRAMs of banks 0, 1 and 2 are clocked 116.6, 88.7 and 47.9 ps after their earliest launching register at SS, and 139.8, 112.4 and 84.9 ps after at FF, where the tree stage had set them ahead: their clock wires are longer routed than estimated. The worst hold endpoints are bank 1's SRAM inputs (-52.2 ps).

Where the hold buffers come from
--------------------------------

Read on K6's tree before its repair (``6_tree.odb``, placement parasitics, SS and FF loaded; a script outside the repository), endpoints with less than the tree stage's hold margin of 15 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - under 15 ps
     - under 0 ps
     - worst
     - missing delay at 15 ps margin
     - at 5 ps margin
   * - scan inputs
     - 3,192
     - 852
     - -68.4 ps
     - 33.0 ns
     - 15.5 ns
   * - data inputs
     - 956
     - 334
     - -87.0 ps
     - 28.9 ns
     - 21.1 ns
   * - SRAM inputs
     - 468
     - 303
     - -77.1 ps
     - 16.0 ns
     - 12.2 ns
   * - scan enables
     - 99
     - 61
     - -58.7 ps
     - 2.3 ns
     - 1.5 ns

80.3 ns of missing delay in all, against K6's 10,124 hold buffers: about 8 ps a buffer. 258 of the data inputs that miss are the ingress port register ``port_in/in_q`` (about -87 ps each: the input's minimum delay of 0 counts from the registers' mean clock arrival, and this register is clocked later than that mean; the cause is not yet traced further); the SRAM inputs are those of banks whose clock arrives late. The 15 ps margin doubles the scan share. Not changed yet: the tree stage's margin, the port register's clock and the SRAM lead are the causes to work on.

The cells under R6's M2 violations
----------------------------------

R6's 22,489 M2 violations, each counted at the standard cell under the centre of its marker (``flow/drc_map.py``'s report read against P13's DEF, a script outside the repository):

.. list-table::
   :header-rows: 1

   * - Cell
     - cells
     - M2 violations
     - per cell
   * - AO221x1
     - 3,279
     - 5,573
     - 1.70
   * - OA33x2
     - 110
     - 121
     - 1.10
   * - OA222x2
     - 91
     - 59
     - 0.65
   * - AO32x1
     - 3,862
     - 2,462
     - 0.64
   * - OA211x2
     - 3,437
     - 1,516
     - 0.44
   * - SDFHx1
     - 10,538
     - 2,843
     - 0.27
   * - AO21x1
     - 7,450
     - 1,388
     - 0.19
   * - AO22x1
     - 6,659
     - 1,144
     - 0.17

AO221x1 has five inputs on five neighbouring M1 columns, each a stub over about three M2 tracks; AO32x1, OA33x2 and OA222x2 have five or six inputs laid out the same way. Inside the register-file array AO221x1 takes 1.79 violations a cell, outside it 1.54, so it is the cell rather than the array. Of the 11,214 violations listed over the array (the report keeps at most 10,000 of a type), 8,970 are on M2, and 3,690 of those lie over AO221x1 and 2,028 over AO32x1 cells, which are the file's read selections; 801 lie over its flops. The earlier reading that the flops cause the array's violations came from the few markers that name a cell (760 of 799 name a scan flop); most markers name only nets. P14 (``place-10.rst``) synthesises without these cells.

T1: the ECO's threshold-voltage step on R6
------------------------------------------

T1 read R6's database (iteration 0, with its violations, unrepaired since the tree) with its own extraction at SS and FF, and ran the ECO stage's new first step, ``flow/vt_swap.tcl`` of ``504b252`` (2 threads, a script outside the repository that sources the stage's procedures):

- before: setup -191.1 ps on 1,099 endpoints (TNS -57.1 ns), ``rf_read`` -178.9 ps, hold -23.3 ps on 45 endpoints, 6.7% SLVT;
- after 9 rounds: setup -158.0 ps on 581 endpoints (TNS -30.4 ns), ``rf_read`` -158.0 ps, hold -23.3 ps, 9.7% SLVT (3,538 cells swapped); no LVT cell left on a failing path;
- left: 1,032 slew violations, on the register file's select nets, and the file's read paths, which need buffers.

Register skew on this extraction: 106.7 ps at FF; banks 0 and 1 clocked 83.1 and 71.6 ps after their earliest launching register at FF.

So P13 cannot be closed by threshold voltage after the route: the electrical repair and the setup repair with buffers have to come before it. The threshold-voltage step stays in the ECO stage, for what is left after a repaired route, since it needs no new route.

R8: the route stage in one session
----------------------------------

R8 ran the one-session route stage of ``bc06a49`` on G12's route. It was stopped by hand 10 minutes into iteration 0 (at 10%), once T1 showed that the route needs the repairs before it.

Stage change (``e49185e``): the global route stage repairs against its first route outside an incremental route (``repair_design``, setup with a 5 ps margin, ``repair_design`` again, hold to 0 ps), legalises and writes ``7_grt.odb``; a new stage, ``flow/groute.tcl`` (``make groute``), routes that repaired placement from the start in a session of its own and writes ``7_groute.odb``, from which the detailed route starts. The first route is kept as ``7_grt_first.odb``, by which ``make grt-usage`` judges the placement.

G13: the global route stage with its repairs outside an incremental route
-------------------------------------------------------------------------

G13 is ``make grt`` of ``e49185e`` on K6: 1 h 14 min, 4.2 GB at its peak. Its first route equals G12's (setup -120.7 ps on 1,069 endpoints, hold -52.2 ps). ``repair_design`` inserted 110 buffers in 58 nets (as G11), the setup repair took setup from -116.1 to -67.1 ps on 97 endpoints (TNS -1,556 ps; 431 buffers, 1,845 resized cells of which 1,469 by threshold voltage, 69 clones, 497 pin swaps), the worst at lane 0's ``chunk_q``; the second ``repair_design`` found nothing, and hold repair to 0 ps inserted 1,299 buffers for 398 endpoints (G11 at 10 ps: 1,872 for 511). 118,736 cells, 16,085 um2, 7.7% SLVT. The stage's figures after the repair are read with placement parasitics and the platform's clock wire estimate, which the tree was not built against (setup -57.9 ps, hold -57.8 ps on 778 endpoints), so they do not measure the repair; the route of the next stage does.

G13r: the repaired placement routed again
-----------------------------------------

``make groute`` on G13's database: 14 min, no overflow, 1,501,657 um (28.80% of the tracks). Setup -65.7 ps on 255 endpoints (TNS -3.22 ns), the worst again lane 0's ``window_q`` to ``chunk_q``; ``rf_read`` +6.4 ps; hold -21.5 ps on 24 endpoints; 19 slew violations left, the worst 348 ps against 320 ps in the store. Register skew 154.3 ps at SS and 86.4 ps at FF. So a full route in a session of its own reads the repair's figures (-67.1 ps after the setup repair), where G7's second route inside the repairing session had read -513.6 ps.

K8: a clock buffer at each SRAM's clock pin (trial, not adopted)
----------------------------------------------------------------

Bank 0's clock path on R6's extraction at FF (a script outside the repository) ends in ``clkbuf_leaf_3_clk``, a BUFx8 at the core's north edge (x 108.9 um) that drives the clock pins of banks 0, 1 and 2 (x 17.3, 50.7 and 66.9 um, each pin on the macro's top corner) and one balance buffer: 89.6 fF on the net, of which the three SRAM pins take 25 fF each, and 137.9 ps of wire delay with 309.5 ps of slew at bank 0's pin. The tree was built and balanced against the M5 estimate, which does not show this.

K8 ran the tree stage with a BUFx12 inserted 1 um outside each SRAM's clock pin after the SRAM-only delay buffers are removed, then the tree repair and the first global route, on P13's placement (4 threads, from a working copy of ``2fc229f`` with that change in ``flow/cts.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - K6 and G12
     - K8 and its first route
   * - after the tree's repair: setup, hold buffers
     - -46.0 ps, 10,124
     - -58.7 ps, 12,539
   * - SRAMs after their earliest launching register at SS, after the repair
     - -20.0 to +63.8 ps
     - +42.0 to +84.6 ps
   * - the same at FF on the first route, banks 0, 1, 2
     - +139.8, +112.4, +84.9 ps
     - +50.4, +99.8, +71.3 ps
   * - the same at FF on the first route, the other six SRAMs
     - -19.7 to +18.0 ps
     - +32.9 to +47.4 ps
   * - register skew at SS, FF on the first route
     - 153.1, 90.6 ps
     - 155.3, 98.4 ps

The buffer takes the SRAM pins' load off the long wire, which cuts bank 0's routed lateness by 89 ps at FF, but it adds its own delay to every SRAM, and the balance, which can only delay branches, does not bring the SRAMs back ahead: all nine are later than before and the hold repair needs 2,415 more buffers. Not adopted (``flow/cts.tcl`` unchanged). The form that follows from it feeds each SRAM's buffer from an earlier level of the tree, as the plan has it, so that the buffer's delay replaces part of the tree's instead of adding to it.

R9: the route stage on the repaired P13
---------------------------------------

R9 is ``make route`` of ``e49185e`` on G13r's database, 8 threads:

- iteration 0: 44,265 violations in 1 h 15 min, peak 38.7 GB; 31,790 on M2 (18,594 end-of-line keep-outs, 4,257 shorts), 7,599 on M3. R6 on the unrepaired placement had 44,399, 22,489 on M2;
- iteration 1: 8,512 violations in 1 h 38 min, peak 41.9 GB; 6,113 on M2 (4,257 end-of-line keep-outs), 1,764 on M3;
- iteration 2 was at 20% when the working session ended and stopped the run, so R9 has no database.

It falls by a factor of five in its first iteration, but two iterations took 2 h 53 min, so the route does not finish in the issue's four hours. The placement goes back a step: P14's cells (``place-10.rst``) are the first change to route.
