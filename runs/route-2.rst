Detailed route runs R2 and R3
=============================

Both are ``make route`` on the G3 database at 8 threads, with signals on M2 to M7 and the clock on M4 to M7. R1 had been stopped in its second iteration with no violation report, so these runs bound the router's iterations, keep the database it ends with (``8_route.odb``) and read its report.

R2: two iterations, stopped
---------------------------

R2 ran ``detailed_route -droute_end_iter 1``. The router ends after the iteration whose number is the limit, so 1 gave a second iteration, where one was meant. Its first iteration repeated R1's to the last figure (68,688 violations). The second ran slower than the first and came near the machine's memory, and was stopped so that a one-iteration run could end in time to be read:

::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 68688 violations.
       elapsed time = 00:05:41, memory = 41930.33 (MB).
       Completing 20% with 68688 violations.
       elapsed time = 00:20:33, memory = 42015.15 (MB).
       Completing 30% with 55785 violations.
       elapsed time = 00:38:25, memory = 43269.00 (MB).

The first iteration reached 30% in 13 min, the second in 38 min.

R3: one iteration, with its report
----------------------------------

R3 ran the route stage of commit ``6f221b4``: ``detailed_route -droute_end_iter 0``, which ends after the first iteration, then ``write_db 8_route.odb``, the count of the router's report, fill, ``global_connect``, and extraction and the stage's reports. Antenna repair was skipped, since each of its rounds routes again and the route is not clean. The router's own lines:

::

   [INFO DRT-0199]   Number of violations = 68688.
   [INFO DRT-0267] cpu time = 14:19:35, elapsed time = 01:51:22, memory = 41830.88 (MB), peak = 44018.16 (MB)
   Route: 45547 violations after 0 iterations

The iteration gave the same violations, wire (1,375,979 um) and vias (1,564,156) as R1's first, in 1 h 51 min against R1's 1 h 41 min (an early sign-off run shared the machine for 7 min), with a peak of 44.0 GB of the 47 GB. The report that the router writes holds 45,547 entries against its own count of 68,688; the difference has not been traced.

Timing of the routed layout
---------------------------

The stage's own report after R3 read +69.0 ps setup and -81.0 ps hold, with the register insertion down from 369 to 543 ps at global route to 194 to 362 ps. Those figures had no wire at all: ``extract_parasitics`` keeps its result in the database, and the stage never wrote it out and read it back, so timing ran on pin loads alone. The stage now writes ``final.spef`` and reads it for each corner. A session of its own on ``final.odb`` with that step (same extraction rules, SS and FF) gave:

::

   setup_wns_ps -108.1      setup_violations 240     setup_tns_ps -7170.6
   rf_read_wns_ps -71.3     hold_wns_ps -4.7         hold_violations 2
   ss registers 11252 insertion_min_ps 327.5 insertion_mean_ps 455.8 insertion_max_ps 512.8 skew_ps 185.3
   ff registers 11252 insertion_min_ps 212.8 insertion_mean_ps 285.3 insertion_max_ps 325.1 skew_ps 112.3

The sign-off run F1 (``runs/signoff-1.rst``) found the same setup figure to the picosecond. Every one of the worst paths starts at a read address register of the denoiser's register file (``denoiser/file/read_addr_q[...]``) and ends at an unload or lane operand register: the read selection, whose nets the router detoured through the congested window below. At global route the same paths had -7.3 ps.

Where the violations are
------------------------

``python3 flow/drc_map.py`` on the report, with the placement's DEF for the instance names, in 10 um bins of the die (x to the east, y to the north):

::

   by layer:  M2 24,275   M3 11,599   M4 4,079   M5 2,097   M6 1,006   V4 892   V3 821   V2 332   M7 179   M1 150
   M2: Lef58EolKeepOut 8,151, Short 5,072, Recheck 4,677, Lef58SpacingEndOfLine 4,561, Metal Spacing 1,814
   M3: Short 3,803, Recheck 3,002, Metal Spacing 2,380, Lef58SpacingEndOfLine 1,421

   busiest bins (x, y in um: count):
     (160, 130): 1066   (170, 130): 986   (170, 80): 844   (170, 110): 771   (160, 80): 760
     (160, 110): 709    (170, 100): 680   (160, 140): 674  (160, 70): 649    (160, 90): 625

The map (``runs/route-drc.png``, 2 um a pixel, redder where more lie) shows three kinds of place. Most bins of the block hold 50 to 250 violations. Thin vertical lines run along the west edges of the SRAM columns, where the macros' pins lie on M4, and along the die's west edge, where the ingress pins land. The two columns from x = 160 to 180 um, between y = 50 and 160 um, hold 500 to 1,066 each, about a third of all. Those bins are not the densest in cells (45 to 84% in the density map of G3); the west-edge column of ingress buffers (81 to 96%) holds 89 to 260 a bin. Of the 7,055 cells that the placement put in that window, 6,548 belong to the denoiser's register file (``denoiser/file``, 16,628 cells in all): 1,523 of its 2,048 ``value_q`` flops, AO221 and AO32 cells of its read selection, and buffers. The file has 64 entries of 32 bits, four read ports that each select one entry of 64 through an AND-OR tree, and four write ports; every entry bit feeds all four read trees. Its wiring, not its cell area, is what the router cannot fit at this density.

Next
----

Spread the register file's cells over more area than the placer gives them now: padding for the file's cells in global and detailed placement, inside the denoiser fence, which has room (45 to 70% in most of its bins). Judge it at global route by the usage of M2 and M3 in the gcells of that window, which G3's routing did not show as overflow, and then by the first router iteration's count there.
