# Adrift-CE

Adrift-CE is the CSI-RS channel estimator of an NR handset modem, implemented as one flat ASAP7 hard macro (`adrift_ce`) on a single 1,105.92 MHz clock. It takes an occasion's reference REs from the RE demapper on a 256-bit AXI4-Stream port, removes the Gold scrambling, despreads the CDM groups in an eight-bank estimate store, denoises every port-antenna pair with a 64-point IDFT, delay window, threshold and DFT on two butterfly lanes, averages the result per subband and keeps it in a result SRAM that the codebook search reads. The function is specified in [doc/interface.rst](doc/interface.rst) and fixed bit for bit by the reference model in `model/`. The plan, with floorplan, clocking and budgets, is [doc/plan.rst](doc/plan.rst).

<img src="runs/route.png" width="320" alt="clean detailed route R10, before the ECO and fill: eight estimate banks in two columns on the west, result SRAM in the north-east, standard cells in the band between the bank columns and in the south-east">

The design is **not signed off**. The outline is frozen with the RTL of commit `5a00112`; the RTL has changed once since, with its reason from the layout (commit `c25c56e`: the register file's read selections written as trees over consecutive entries, [runs/place-9.rst](runs/place-9.rst)). The whole sign-off run F2 of both modes read the R3 layout (one router iteration on the P7 placement): `SIGNOFF FAIL adrift_ce (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical`, with every miss listed in `signoff/pending`. Those misses gather where the router did not finish. The flow has since been reworked at their causes: a placement density derived from the free rows, strips beside the SRAM pin edges cut from the rows, fences for the denoiser and the despreader, M9 straps that give every bank channel both supplies and a clock balance after the tree (commit `ab13c15`); then, since the register file's wiring filled the denoiser fence (up to 92% of the global router's capacity in G6b, and the densest violations of the first router iteration R5), the file's read trees kept over consecutive entries, the synthesis buffers removed before placement and the file placed as an array of entries and bits, which cut its placed nets from 423,000 um (P10) to 108,000 um (P13) and all signal nets by 22% (commit `c25c56e`); and a global route stage in the stock form, one route and the repairs inside an incremental route, which ran to its end on K4 (G10, [runs/grt-3.rst](runs/grt-3.rst)) where the earlier form had stopped (G7). P13 is the current flow's placement and K6 its tree. P13's first global route uses 28.7% of the tracks against 39.5% (G11), and the router's first iteration on it leaves 44,399 violations in 57 minutes against 68,312 in 1 h 44 min (R6, [runs/grt-4.rst](runs/grt-4.rst)). The global route stage now repairs against its first route outside an incremental route, whose route after the repairs had failed on P13 (G11) as on K4 (G7), and a stage of its own routes the repaired placement again from the start: on P13 that reads setup -65.7 ps and hold -21.5 ps with no overflow (G13, G13r, commit `e49185e`, [runs/route-5.rst](runs/route-5.rst)). The route stage runs in one session, since going on from a saved route stopped with DRT-1231 (R7), and the ECO stage first repairs setup by threshold voltage alone, which keeps the route (T1: -191.1 to -158.0 ps on the router's first iteration of the unrepaired P13, the rest needing buffers). The detailed route of the repaired P13 (R9) went from 44,265 violations after iteration 0 (1 h 15 min) to 8,512 after iteration 1 (1 h 38 min, peak 41.9 GB) and was still in iteration 2 when this work stopped, so it did not finish. No layout of the current flow is routed to the end, so F2's sign-off figures stand. Commit `98ebcd2` bars AO221, AO32, OA33 and OA222 cells from synthesis and the resizer, the cells that carried the most M2 violations of R6, as the trial P14 did. The build folder was empty, so the flow ran again from synthesis: its placement and tree (P15, K9) repeat P14 and K7 to the figure, and its first global route (G15) repeats G14's, 1,419,998 um and 27.08% of the tracks against P13's 1,493,393 um and 28.65%; the global route stage's setup repair took that route from -141.0 to -8.5 ps, where P13's had stopped at -67.1 ps (G13), and inserted 1,440 hold buffers, in 30 minutes against 1 h 14 min; routed again from the start, it reads setup -11.9 ps on 38 endpoints and hold -12.8 ps with no overflow (G15r, against G13r's -65.7 ps on 255); the detailed route of this flow has not run ([runs/place-11.rst](runs/place-11.rst)).

The flow of `98ebcd2` now routes clean. On a new machine `make groute` repeated P15, K9, G15 and G15r to the figure (P16, K11, G16, G16r), and the route stage took G16r to 0 violations in 27 router iterations, 1 h 37 min at 8 threads and a peak of 41.4 GB, with no antenna violation (R10, [runs/route-6.rst](runs/route-6.rst)). Its first extraction reads setup -42.3 ps on 102 endpoints, `rf_read` -25.7 ps and hold -10.7 ps on 22 endpoints; threshold-voltage swaps alone take setup to -18.4 ps, and the rest needs 187 buffers for slew, setup repair and 93 hold buffers, whose 556 nets are routed again (E1). With the other nets' wires kept, that route ran out of the machine's 47 GB inside the ECO stage (E1), in a session of its own at 8 threads (E2) and at 4 threads (E3), so the ECO's route session now removes every signal wire and routes the block again from its guides, the route stage's workload: E4 left 31,255 violations after iteration 0 in 25 min at 39.2 GB, as R10 did, and was stopped in iteration 1 when this work ended. Figures in this README are from commits up to `a5b6ba5`. No sign-off run has read a layout of this flow yet, so the sign-off figures below are still F2's.

## Targets and results

Run names refer to the table in [runs/index.rst](runs/index.rst). P7 and K1 ran the flow of commit `c3506e8`, G3 that of `eab5af6`, R3, F1 and F2 that of `6f221b4`, P8, K2, G4 and R4 that of `8cd45c9`, and P9, K3, P10 and K4 that of `ab13c15` (P9 and K3 with its first forms of the fences and the balance, described in their records), G7, G8, G9 and R5 that of `cc88c76` (G9 a trial form of the global route stage, R5 on G6b's database), all these on the RTL of `5a00112` and P7's synthesis; G10, a trial of the global route stage's stock form on K4's database; B4, P12q, P13q and P13 that of `c25c56e`, and K6, G11 and R6 that of `d62dcca`, whose placement stage is the same (R6 on G11's first route); R7 that of `63fb030` on R6's database; G12 that of `2a0fd3b`; R8 that of `bc06a49`; T1, a trial of the ECO's first step of `504b252` on R6's database; G13, G13r and R9 that of `e49185e` on K6; P14, K7 and G14 a trial of `2a0fd3b` with AO221, AO32, OA33 and OA222 cells barred from synthesis ([runs/place-10.rst](runs/place-10.rst)); K8, a trial of the tree stage of `2fc229f` with a clock buffer at each SRAM's clock pin ([runs/route-5.rst](runs/route-5.rst)); P15, K9 and G15 that of `98ebcd2`, and K10 a trial of its tree stage with the SRAM clock pins taken off the clock net before the tree and hung on the register tree after it ([runs/tree-3.rst](runs/tree-3.rst)); P16, K11, G16, G16r and R10 that of `d1721c1`, whose stages up to the route are `98ebcd2`'s, with K12 and K13 trials of its tree stage with the SRAM clocks hung on ([runs/tree-3.rst](runs/tree-3.rst)); E1 the ECO stage of `d1721c1` and E2 that of `137eb0c` on R10 ([runs/route-6.rst](runs/route-6.rst)). The sign-off figures are F2's on the R3 layout, the function figures B2's (`signoff --only design,bench`, then `--only coverage,mutants` on `5a00112`) and B3's (the same on `aba41e8`, whose RTL differs only in assertion code, which now waits for the first reset; 85 random-start runs of the bench are clean).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps uncertainty | 904.2 ps, WNS >= 0 | -108.1 ps, 240 endpoints, TNS -7.171 ns on the one-iteration route (F2); current flow: -23.9 ps, 10 endpoints, at placement (P13), -46.0 ps, 81 endpoints, TNS -1.631 ns, after the tree and repair (K6); the global route stage's form on K4: -72.5 ps after its repairs (G10); -65.7 ps, 255 endpoints, TNS -3.220 ns on the repaired P13 routed again (G13r); the flow of `98ebcd2`, with the five- and six-input AO and OA cells barred: +3.6 ps after the tree and repair (K9), -168.0 ps, 1,069 endpoints, at its first global route before repair (G15), -11.9 ps, 38 endpoints, TNS -0.164 ns, on its repaired placement routed again (G15r); on the clean route's extraction -42.3 ps, 102 endpoints, TNS -1.285 ns, and -18.4 ps on 10 endpoints after threshold-voltage swaps (R10, E1) | F2, P13, K6, G10, G13r, K9, G15, G15r, E1 | not met |
| setup at placement | WNS no worse than -45 ps | +5.9 ps (P7), -23.9 ps (P13, current flow); +7.6 ps with those cells barred (P15) | P7, P13, P15 | met |
| register file read (`rf_read`) | one cycle | -71.3 ps on the one-iteration route (R3); current flow: +25.8 ps at placement (P13), +14.0 ps after the tree and repair (K6), +6.4 ps at the repaired global route (G13r); with those cells barred: +34.3 ps at placement (P15), +12.3 ps after the tree and repair (K9), -129.5 ps at the first global route before repair (G15), -1.8 ps on the repaired placement routed again (G15r); -25.7 ps on the clean route's extraction (E1) | R3, P13, K6, G13r, P15, K9, G15, G15r, E1 | not met |
| hold at SS and FF | met | -4.7 ps, 3 endpoints at SS and 6 at FF, on the one-iteration route (F2); current flow: +9.9 ps after repair with 10,124 hold buffers (K6), against 16,169 after K2; +1.5 ps after the global route stage's repairs on K4 (G10); -21.5 ps on 24 endpoints at the repaired global route of P13 (G13r), whose repair inserted 1,299 more hold buffers (G13); with those cells barred: -26.6 ps on 74 endpoints after the tree's repair (K9, RSZ-0064), -72.4 ps at the first global route before repair (G15), -12.8 ps on 74 endpoints after the repairs, routed again (G15r); -10.7 ps on 22 endpoints on the clean route's extraction (E1) | F2, K6, G10, G13, G13r, K9, G15, G15r, E1 | not met |
| clock skew at the registers | about a tenth of the period | 185.3 ps at SS, 112.3 ps at FF on the one-iteration route (R3); port register skew 50.2 ps against sign-off's 45.2 ps, clock slew 65.3 ps against 60 ps at TT on 25 pins (F2); current flow: 141.5 ps at SS, 92.1 ps at FF with the file placed as an array (K6), against 170.0 and 112.4 ps on P10 (K4); K4's grew to 225.7 ps at SS with routed clock wires (G10); K6's to 154.3 ps at SS and 86.4 ps at FF at the repaired global route (G13r); with those cells barred: 142.7 ps at SS and 86.9 ps at FF after the tree (K9), 143.6 and 92.1 ps at the first global route (G15) | R3, F2, K4, K6, G10, G13r, K9, G15 | not met |
| SRAM clock against its launching registers | SRAM ahead (plan) | 75 to 139 ps after at SS (G3); current flow: from 20.0 ps ahead to 63.8 ps after at SS, 29.4 ps ahead to 85.2 ps after at FF, banks 0 and 1 the latest (K6); with routed wires banks 0, 1 and 2 at 116.6, 88.7 and 47.9 ps after at SS (G12), since one leaf buffer drives their clock pins, 25 fF each, over about 90 um; with those cells barred, at the first global route: banks 0, 1 and 2 at 119.3, 97.0 and 67.7 ps after their earliest launching register at SS (G15) | G3, K6, G12, G15 | not met as planned |
| lane latency | at most 7 cycles | 6 cycles (`rtl/bfly_lane.sv`, checked by an assertion in every bench run) | B2 | met |
| read latency | at most 4 cycles | 3 cycles, checked on every read in every bench run | B2 | met |
| occasion latency, 32 ports, four antennas | 40,000 cycles and 60 us | 30,753 cycles, 27.8 us | B2 | met |
| coverage | 90% of lines and branches | 100% and 100% | B2 | met |
| mutants | at their bars | 100% of the general set, 95% of the control set; the survivor (reset value of `band_valid_q`) proved unobservable at smoothing's ports by `tests/formal/band_valid_reset.py` | B2, B3 | met |
| utilisation and outline | 48% in a 1.25:1 rectangle | 48.1% of a 213.408 x 265.680 um core (1.245:1) at the floorplan, 52.7% on the routed layout (F2); 50.7% after placement in the current flow (P13) | F2, P13 | met at the floorplan |
| SLVT share | at most 28% of cells | 3.7% at global route (G3); 5.9% after placement and 6.7% after the tree and repair in the current flow (P13, K6); 7.7% after the global route repairs (G13); 4.7% after placement and 5.0% after the tree with those cells barred (P15, K9) | G3, P13, K6, G13, P15, K9 | met |
| cells | about 52,000 (estimate) | 97,903 synthesized at `5a00112`, 121,362 at global route (G3); current flow: 106,020 synthesized with the register file's kept trees (`c25c56e`), 103,034 placed once the synthesis buffers are removed and placement has buffered again (P13), 116,857 after the tree and repair (K6), 118,736 after the global route repairs (G13); with those cells barred: 105,064 placed (P15), 119,173 after the tree and repair (K9) | G3, P13, K6, G13, P15, K9 | plan corrected |
| scan | 16 chains, every flop | 16 chains of 703 or 704 flops, 11,252 flops, flushed in simulation after the tree, after global route and on the routed netlist (17 passed, 0 failed), and on the current RTL's netlist after the tree (K6) | V2, V3, F2, V4 | met |
| no control output unknown after reset | four-state simulation | 22 passed, 0 failed on the netlists after the tree, after global route and on the routed netlist, and on the current RTL's netlist after the tree (K6) | V2, V3, F2, V4 | met |
| global route | no overflow | 0 overflow, 32.1% of the tracks (G3); current flow: first route 0 overflow after 3 extra iterations, 28.7% of the tracks, 1,493,393 um, mean usage of M2 to M7 57.2% with 1 bin at 85% of capacity or more, against 66.9% and 44 bins on P10 (G11, G6b, [runs/grt-4.rst](runs/grt-4.rst)); the stage's form ran to its end on K4 with 2 overflowing edges after its repairs (G10), on P13 its incremental route after the repairs wrapped the overflow counters and stopped the stage (G11); the current stages, repairs outside an incremental route and the repaired placement routed again: 0 overflow, 28.80% of the tracks (G13r); with those cells barred, the first route: 0 overflow, 27.08% of the tracks, 1,419,998 um (G15, as the trial G14); its repaired placement routed again: 0 overflow, 27.20% of the tracks (G15r) | G3, G6b, G10, G11, G13r, G15, G15r | met |
| routing layers | signals M1 to M7 | signals on M2 to M7, clock on M4 to M7 in global route | G3 | met in global route |
| static IR drop | 3% per rail | VDD 1.62% (11.3 mV), VSS 2.77% (19.4 mV, beside estimate bank 0) at 94.2 mW (TT), supplies fed over their M9 pins; the current flow's straps, which give every bank channel both supplies, are not yet measured | F2 | met, VSS with 0.23 points to spare |
| DRC, LVS, antennas | clean | router: 68,688 violations after its first iteration (R3); current flow: 44,399 after the first iteration in 57 min on P13's first global route (R6), against 68,312 in 1 h 44 min on P10's (R5), now mostly M2 pin access over the register-file array; sign-off routing check on R3: 55,631 markers in 40 rule items and 10,156 shorts, no open net; deck: 23 rules, 1,730 markers in 119 of 594 windows; LVS: 2,849 shorts; antennas: the kit has no rules for sign-off, 0 at global route; the current flow's route: 0 violations after 27 iterations and 0 antenna violations (R10), not yet read by the sign-off decks | R3, F2, R5, R6, R10 | router clean, decks not run |

The cell count of the plan (52,000) was an estimate and is corrected by synthesis to about 106,000, with about 13,700 um2 of standard-cell area counting flops at their scan size (commit `c25c56e`; about 98,000 and 13,200 um2 before the register file's read trees were kept). The locked ceiling for the synthesized netlist is 156,000 cells. L stays at 2, as the specification plans it and gives the occasion latency for it. At L = 1 an occasion takes about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles that the specification's latency goal states for L = 2, so the size estimate is corrected instead.

## What is closed and what is open

Closed: the interface specification, the reference model and its checks, the RTL of every unit at full size (outline frozen at `5a00112`, RTL changed once since, at `c25c56e`), the testbench (eleven runs, all passing), coverage and mutants at their bars with the one survivor proved unobservable at smoothing's ports (B3, and B4 on the current RTL), the constraints of both modes, placement that meets the setup target, the project's scan shift and four-state reset simulations, a flow through placement that CI runs on every landing, the integration views and their check (W1, on R4's database), and, on the routed netlist and layout of F2, the sign-off command's function, logic, grid, macro, placement, power, IR, constraint and corner checks.

Open, in the order of the next work:

- The ECO's route and the sign-off run. The route stage gives a clean route of the current flow in 1 h 37 min (R10). The ECO stage's repair on it (E1) changes 303 cells, whose 556 nets the router must route again; with the other nets' wires kept, that route used up the machine's 47 GB in its first iteration three times (E1 to E3), so `flow/eco_route.tcl` now routes every signal net again from its guides, which takes about as long as the route stage (E4 did not finish in this work). Then `make signoff`: GDS, views, the sign-off command and the own checks on the final layout.
- Setup: -42.3 ps on 102 endpoints on the clean route's extraction (E1), -18.4 ps on 10 after threshold-voltage swaps; the resizer's repair reports +0.1 ps, to be confirmed on the extraction after the ECO's route. Each class that remains is to be read at its cause on that extraction.
- The clock tree and the SRAMs: register skew 154.3 ps at SS and 86.4 ps at FF at the repaired global route (G13r). With routed wires banks 0, 1 and 2 are clocked 116.6, 88.7 and 47.9 ps after their earliest launching register at SS (G12), since one leaf buffer at the core's north edge drives their three clock pins, 25 fF each, over about 90 um (138 ps of wire delay and 310 ps of slew at bank 0's pin at FF on R6's extraction). A buffer at each SRAM's clock pin (K8) cut bank 0's lateness at FF from 139.8 to 50.4 ps on the first route but made all nine SRAMs later and needed 2,415 more hold buffers, so it is not adopted. The next form, `flow/sram_clock.tcl`, takes the SRAM clock pins off the clock net before the tree and hangs each on the register tree afterwards behind a buffer of its own, from a tap found through buffers only. Hung on ahead of the clock balance (K12), the SRAMs moved with the branches that the balance delayed and came out up to 45.8 ps late at SS. Hung on after the balance, with taps within 80 um and the wire measured in three passes (K13), seven SRAMs come ahead of, or within 18 ps after, their earliest launching register at FF, but banks 1 and 2 find only late leaf buffers near the core's north edge (+131.6 and +110.9 ps at FF), register skew grows to 158.1 ps at SS and the repair needs 585 hold buffers against 305, so no stage calls it. A lead for banks 0 to 2 needs a branch of their own from an early point of the tree ([runs/tree-3.rst](runs/tree-3.rst)).
- Hold buffers: 10,124 at the tree (K6) and 1,299 more at global route (G13). Read before the repair on K6, the 15 ps margin of the tree stage asks 80.3 ns of delay, 33.0 ns of it at scan inputs (15.5 ns at a 5 ps margin), 28.9 ns at data inputs, of which 258 are the ingress port register at about -87 ps each, and 16.0 ns at SRAM inputs ([runs/route-5.rst](runs/route-5.rst)). The tree stage's margin, the port register's clock and the SRAM clock are the causes to work on.
- The timing ECO stage (`flow/eco.tcl`, `make eco`): extraction, setup by threshold voltage (`flow/vt_swap.tcl`, tried on R6 as T1), then, only where setup, hold or an electrical limit is still missed, repair at SS and FF, legalisation with unchanged cells locked, the nets of changed cells routed again, antenna repair and fill. Its repair part ran on R4's database up to its incremental global route (setup -88.3 to 0.0 ps by the resizer's figure with 430 resizes); that incremental route is the kind that failed in G7 and G11, and the new detailed route after it costs about as much as the route stage, since the router's iteration 0 routes every net anew (R7). F2's misses stand in `signoff/pending` (setup, hold, slew, routing, LVS shorts, 23 DRC rules, port register skew, clock slew).
- Static IR drop: VSS dropped 2.77% against 3% in F2, at the far end of the west bank channel, where the VSS strap overhung the bank halo and got no via stack. The M9 straps now alternate every 5.4 um, so every bank channel holds one of each net; the drop has not been measured on a layout of the current flow.
- The views in `views/` are W1's, built from R4's database, so the sign-off run's `rebuilt` check fails until they are built again from the final layout. The Liberty views carry only the late clock to output (up to 266 ps later than the earliest output change at SS on R4), so hold at the top's capturing registers must be checked with the block's netlist and extraction ([runs/views-1.rst](runs/views-1.rst)).
- Gate-level simulations are zero-delay, and the RTL assertions have had no four-state run, since Icarus rejects concurrent assertions. The scan shift and four-state reset simulations of the current RTL have run on the netlist after the tree (V4), not yet on a routed one.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants`, the model's checks (`python3 model/check_model.py`), the flow through placement, `signoff run --early` on the placed database and the floorplan check. It takes about half an hour on 15 cores.

`make signoff` builds every stage into `build/flow`, builds the integration views (`make views`, checked by `make check-views`; see [doc/integration.rst](doc/integration.rst)) and runs `flow/signoff.sh` (`SIGNOFF_ARGS=--record` passes `--record` to the sign-off command): the sign-off command on `signoff/adrift_ce.toml`, then the project's own checks, which are the floorplan and layout check (`flow/check_floorplan.tcl`, on the final database), the scan shift simulation and its self-test (`tests/scan/scan_shift.py`) and the four-state reset simulation with its self-test (`tests/reset/reset_sim.py`). Read latency and lane latency are checked by the testbench in every run. It takes hours.

Stage targets, each saving a database: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `tree`, `cts`, `grt` (the first global route, kept as `7_grt_first.odb`, and the repairs against it), `groute` (the repaired placement routed again from the start), `route` (the detailed route, in one session), `eco` (setup by threshold voltage, then, only if anything is still missed, the repair with a new detailed route; fill and the final database, netlist and extraction) and `gds`, with `BUILD=` for the folder (default `build/flow`) and `THREADS=`. A stage is redone when the checksum of its own inputs changes. `make signoff-early` and `make check-floorplan` check a placed database; `make grt-usage` writes the first global route's usage against capacity in 10 um bins (`flow/grt_usage.tcl`) with a summary and a map (`flow/usage_map.py`), by which a placement is judged before detailed routing; `python3 flow/drc_map.py` maps the detailed router's report. `python3 model/make_cases.py` regenerates the test cases in `tests/cases/`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check, configured in `signoff/adrift_ce.toml` with the locked limits |
| OpenROAD-flow-scripts and Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, fill |
| Verilator | testbench runs, through `signoff` |
| Icarus Verilog | the scan shift and four-state reset simulations |
| SymbiYosys with Yosys and `read_slang` | the proof that the surviving mutant is unobservable (`tests/formal/`) |
| Python 3 | reference model and test cases |
| KLayout | GDS merge (through the stock flow's step), layout pictures |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, except the crossbar lanes beside the estimate store |
| `tb/` | top-level testbench |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tests/unit/` | the denoiser's own bench |
| `tests/scan/`, `tests/reset/` | scan shift and four-state reset simulations of a gate-level netlist |
| `tests/formal/` | formal proof about the surviving control mutant |
| `model/` | reference model, its checks and the twiddle ROM generator |
| `constraints/` | SDC for the flow and for modes `func` and `shift` |
| `flow/` | synthesis settings and the flow's own stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, integration manual, design review |
| `views/` | the abstract and the Liberty views, generated by `make views` |
| `runs/` | table of runs, run records and the layout picture |
