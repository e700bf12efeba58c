Detailed route run R1 (not finished)
====================================

R1 is ``make route`` on the G3 database, with the flow of commit ``eab5af6`` at 8 threads: pin access, ``detailed_route -droute_end_iter 64`` with signals on M2 to M7 and the clock on M4 to M7, up to three rounds of antenna repair, fill cells of both flavours, and extraction for the stage's report. It was stopped unfinished, in its second iteration, to leave the machine to the checks before landing. No GDS has been streamed from a routed database, and ``flow/signoff.sh`` has not run.

Times and memory
----------------

The router's own lines:

::

   [INFO DRT-0267] cpu time = 01:28:31, elapsed time = 00:11:10, memory = 1959.49 (MB), peak = 2098.13 (MB)   (pin access)
   [INFO DRT-0184] Done with 612311 vertical wires in 8 frboxes and 434254 horizontal wires in 10 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:31, memory = 13028.99 (MB).
       Completing 30% with 15724 violations.
       elapsed time = 00:12:39, memory = 29342.49 (MB).
       Completing 60% with 28878 violations.
       elapsed time = 00:33:02, memory = 33455.73 (MB).
       Completing 80% with 45020 violations.
       elapsed time = 01:02:14, memory = 38907.49 (MB).
       Completing 90% with 45020 violations.
       elapsed time = 01:10:21, memory = 38839.36 (MB).

The first iteration ended after 1 h 41 min of routing (13 h 4 min of CPU time) with 68,688 violations, more than half of them on M2:

::

   [INFO DRT-0199]   Number of violations = 68688.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    791      0    809      0     46      0     42      0
   EOL                  0      0   4561      0   1421      0    636      0    131      0     26      0      3
   Metal Spacing      127      0   1814      0   2380      0    950      0    895      0    788      0    116
   Recheck             23      0   4677      0   3002      0   1246      0    493      0     78      0     18
   Short                0      1   6241    332   4769     30    821     83    534      6    103     22     27
   eolKeepOut           0      0  22269      0   4396      0   3096      0    666      0    167      0     52
   [INFO DRT-0267] cpu time = 13:04:18, elapsed time = 01:41:00, memory = 40026.62 (MB), peak = 42738.21 (MB)
   Total wire length = 1375979 um.
   Total number of vias = 1564156.

M2 holds 39,562 of the violations (58%), 22,269 of them end-of-line keep-outs and 6,241 shorts, and M3 another 15,968. M2 carries 213,582 um of wire and 813,991 vias up from it, against 433,642 um on M3. M2 is the first routing layer over the cells' M1 pins, and the global route had it at 37% of its tracks after the platform's 0.25 adjustment. The second iteration reached 10% after 7 minutes (``Completing 10% with 68688 violations``, 41.3 GB), and was stopped there, so how fast the count falls is not known yet. The first iteration alone took longer than the whole global route stage, and the router held up to 42.7 GB of the machine's 47 GB, so no other run can go beside it at 8 threads.

Where the cells are
-------------------

A density map of the G3 database in 10 um bins (standard-cell and tap area over the area that macros leave free; ``M`` marks a bin under a macro) shows the block at 40 to 70% in most bins. The densest bins are the westmost column between about 100 and 150 um up the core, at 81 to 96%: the ingress port's input buffers, packed against the west edge where its 260 pins land. The denoiser fence (115.5 to 203.5 um by 48.3 to 177.7 um) reads 45 to 84%, and the bins beside the SRAM columns up to 77%. Which of these the violations sit in is not known yet: the stage writes its violation report only at its end.

Stage times of the whole build
------------------------------

From an empty build folder, at 8 threads, this session:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 10 min
   * - floorplan, power grid, scan insertion
     - 4 min
   * - placement with timing repair
     - 40 min
   * - clock tree, then repair at SS and FF
     - 7 and 27 min
   * - global route with its two repairs (G3)
     - 98 min
   * - detailed route (R1)
     - pin access 11 min, first iteration 101 min, then stopped unfinished

With a sign-off run of its own (about an hour, by the parts tried so far), a rebuild from nothing to a signed-off verdict does not fit one working session at these times.

Probe G3a
---------

G3a repeated the first global route on the G3 database with M2 at a 0.5 adjustment (the other layers at 0.25), pin access first, at 6 threads. It was still clearing overflow at extra iteration 24 of 50 when it was stopped for landing, where G3's first route had needed 17. Halving M2's capacity leaves the global route short of tracks somewhere; where is not known yet.

Next
----

- Run the route stage with a violation report after each of the first iterations (``-drc_report_iter_step``), so that the places of the violations are seen before the run ends, and read them against the density map and the global route's congestion.
- If they sit where the cells are densest, spread the ingress port's input buffers off the west edge; if they spread over the block, give M2 less of the global route's capacity so that more of the signal wiring starts on M3, and judge that by the global route's overflow first.
