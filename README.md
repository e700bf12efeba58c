# Adrift-CE

Adrift-CE is the CSI-RS channel estimator of an NR handset modem, implemented as one flat ASAP7 hard macro (`adrift_ce`) on a single 1,105.92 MHz clock. It takes an occasion's reference REs from the RE demapper on a 256-bit AXI4-Stream port, removes the Gold scrambling, despreads the CDM groups in an eight-bank estimate store, denoises every port-antenna pair with a 64-point IDFT, delay window, threshold and DFT on two butterfly lanes, averages the result per subband and keeps it in a result SRAM that the codebook search reads. The function is specified in [doc/interface.rst](doc/interface.rst) and fixed bit for bit by the reference model in `model/`. The plan, with floorplan, clocking and budgets, is [doc/plan.rst](doc/plan.rst).

<img src="runs/route.png" width="320" alt="layout after one router iteration and fill (R3): eight estimate banks in two columns on the west, result SRAM in the north-east, denoiser between them">

The design is **not signed off**. The RTL and the outline are frozen at commit `5a00112`. The frozen design has been placed (P7), given a clock tree with repair at SS and FF (K1), globally routed with repair (G3, setup -7.3 ps on five endpoints, hold met, no overflow) and detailed-routed for one router iteration (R3), which leaves 68,688 violations. From that layout a GDS was streamed, and the whole sign-off run of both modes F2 reached its verdict: `SIGNOFF FAIL adrift_ce (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical`. The function, logic, grid, power, IR and constraint checks pass; `record` failed only on a pending row that the run itself made stale, since removed. The violations, the setup misses and the slew misses gather in the denoiser's register file, which the placement packed too tightly for its wiring. Every miss is listed in `signoff/pending`. A second placement (P8, commit `8cd45c9`) gives the denoiser more room and orders the scan chains by clock gate; its tree (K2) came out with more skew, and its global route and one router iteration on it (R4) are described below.

## Targets and results

Run names refer to the table in [runs/index.rst](runs/index.rst). P7 and K1 ran the flow of commit `c3506e8`, G3 that of `eab5af6`, R3, F1 and F2 that of `6f221b4` (which rebuilt synthesis, placement and the tree with the same figures as P7 and K1), and P8, K2, G4 and R4 that of `8cd45c9` from P7's synthesis, with the grid of the commit before it; all on the frozen RTL. The flow as committed (fence at 40%, scan order by clock net, and the macro grid's four rows of cuts together) has not been run to the end yet, so the targets below give the sign-off figures of F2 on the R3 layout; the function figures come from B2, which ran `signoff --only design,bench` and then `--only coverage,mutants` on `5a00112`.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps uncertainty | 904.2 ps, WNS >= 0 | +5.9 ps at placement (ideal clocks); -6.1 ps after the tree; -7.3 ps, five endpoints, at global route; -108.1 ps, 240 endpoints, TNS -7.171 ns on the one-iteration route | P7, K1, G3, F2 | not met |
| setup at placement | WNS no worse than -45 ps | +5.9 ps | P7 | met |
| register file read (`rf_read`) | one cycle | +24.8 ps after the tree, +5.3 ps at global route, -71.3 ps on the one-iteration route | K1, G3, R3 | not met |
| hold at SS and FF | met | +3.8 ps after hold repair (16,704 hold buffers); +0.9 ps at global route; -4.7 ps, 3 endpoints at SS and 6 at FF, on the one-iteration route | K1, G3, F2 | not met |
| clock skew at the registers | as small as the tree gives | 174.3 ps at SS, 104.2 ps at FF at global route; 185.3 ps at SS, 112.3 ps at FF, insertion 328 to 513 ps at SS, on the one-iteration route; port register skew 50.2 ps against sign-off's 45.2 ps, clock slew 65.3 ps against 60 ps at TT on 25 pins | G3, R3, F2 | recorded; sign-off's clock items not met |
| SRAM clock against its launching registers | SRAM ahead (plan) | SRAMs 75 to 139 ps after their earliest launching register at SS, 47 to 97 ps at FF; padded by hold repair | G3 | not met as planned, see `runs/tree-1.rst` |
| lane latency | at most 7 cycles | 6 cycles (`rtl/bfly_lane.sv`, checked by an assertion in every bench run) | B2 | met |
| read latency | at most 4 cycles | 3 cycles, checked on every read in every bench run | B2 | met |
| occasion latency, 32 ports, four antennas | 40,000 cycles and 60 us | 30,753 cycles, 27.8 us | B2 | met |
| coverage | 90% of lines and branches | 100% and 100% | B2 | met |
| mutants | at their bars | 100% of the general set, 95% of the control set | B2 | met |
| utilisation and outline | 48% in a 1.25:1 rectangle | 48.1% of a 213.408 x 265.680 um core (1.245:1) at the floorplan, 49.1% after placement, 52.2% after hold repair, 52.7% at global route and on the routed layout | P7, K1, G3, F2 | met at the floorplan |
| SLVT share | at most 28% of cells | 3.1% after placement, 3.2% after the tree, 3.7% at global route | P7, K1, G3 | met |
| cells | about 52,000 (estimate) | 97,903 synthesized, 99,921 placed, 119,627 after the tree, 121,362 at global route | P7, K1, G3 | plan corrected |
| scan | 16 chains, every flop | 16 chains of 703 or 704 flops, 11,252 flops, flushed in simulation after the tree, after global route and on the routed netlist (17 passed, 0 failed) | V2, V3, F2 | met |
| no control output unknown after reset | four-state simulation | 22 passed, 0 failed on the netlists after the tree, after global route and on the routed netlist | V2, V3, F2 | met |
| global route | no overflow | 0 overflow, 32.1% of the tracks | G3 | met |
| routing layers | signals M1 to M7 | signals on M2 to M7, clock on M4 to M7 in global route | G3 | met in global route |
| static IR drop | 3% per rail | VDD 1.62% (11.3 mV), VSS 2.77% (19.4 mV, beside estimate bank 0) at 94.2 mW, supplies fed over their M9 pins | F2 | met, VSS with 0.23 points to spare |
| DRC, LVS, antennas | clean | router: 68,688 violations after its first iteration; sign-off routing check: 55,631 markers in 40 rule items and 10,156 shorts, no open net; deck: 23 rules, 1,730 markers in 119 of 594 windows; LVS: 2,849 shorts; antennas: the kit has no rules for sign-off, 0 at global route | R3, F2 | not met |

The cell count of the plan (52,000) was an estimate and is corrected by synthesis to about 98,000, with about 13,200 um2 of standard-cell area. The locked ceiling for the synthesized netlist is 156,000 cells. L stays at 2, as the specification plans it and gives the occasion latency for it. At L = 1 an occasion takes about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles that the specification's latency goal states for L = 2, so the size estimate is corrected instead.

## What is closed and what is open

Closed: the interface specification, the reference model and its checks, the RTL of every unit at full size, frozen at `5a00112` with the outline, the testbench (eleven runs, all passing), coverage and mutants at their bars, the constraints of both modes, placement that meets setup, the project's scan shift and four-state reset simulations, a flow through placement that CI runs on every landing, and, on the routed netlist and layout of F2 (and F1 before it), the sign-off command's function, logic, grid, macro, placement, power, IR, constraint and corner checks.

Open, in the order of the next work:

- A clean detailed route. R3 ([runs/route-2.rst](runs/route-2.rst)) ran the router for one iteration on G3 (1 h 51 min at 8 threads, 44.0 GB peak) and left 68,688 violations; a second iteration (R2) ran slower than the first and was stopped. The global route's usage, summed in 10 um bins (`make grt-usage`), predicts where: G3's 44 bins at 85% or more held 337 violations each against 60 to 90 elsewhere, 34 of them over the denoiser's register file (64 entries of 32 bits, four read and four write ports), though no bin overflowed ([runs/route-3.rst](runs/route-3.rst)). The cause was the denoiser fence, which the placer had filled to 74% against 62% outside it. P8 sizes the fence for 40%: at its global route (G4) 14 bins stand at 85% or more, 3 of them over the file, and the fullest lie beside the SRAM columns' pin edges. The file's spread lengthened its entries' gated clock nets, and the tree's skew rose from 174 to 289 ps at SS (setup -11.7 ps at G4 against -7.3 ps). R4, one router iteration on G4, left 60,750 violations against 68,688 (1 h 41 min, 43.3 GB): 38% fewer of the uncapped types over the file, none fewer elsewhere ([runs/route-drc-r4.png](runs/route-drc-r4.png)). At about 1 h 40 min an iteration the router cannot be run to the end in one session from that baseline. Next: lower the usage everywhere (placement density and the global route's layer adjustments, set from the usage map and judged at global route), the tree's balance of the file's gated branches (delay on the early branches after the tree), the channels beside the SRAM pins, then routing to the end with the timing ECO.
- The sign-off run. F2 ([runs/signoff-2.rst](runs/signoff-2.rst)) is the first whole run of the routed layout; `runs/signoff.csv` is the figures file that its `--record` wrote, committed as generated. Its misses stand in `signoff/pending`: setup, hold, slew, routing, LVS shorts, 23 DRC rules, and two clock items over estimate bank 4 (one port register 50.2 ps from the mean against 45.2 ps, 25 clock pins at 65.3 ps slew at TT against 60 ps). The deck's M6 width markers came from the macro grid's via stacks, and the grid no longer makes them (commit `8cd45c9`; the R3 layout predates it). The own checks passed on the routed netlist: layout, scan shift 17 of 17, reset 22 of 22.
- Weakness: VSS drops 2.77% against the 3% limit at the north-west corner beside estimate bank 0, 1.7 times VDD's drop. Read from the grid database: in the 15 um channel west of the bank columns, beside the banks, the rails reach M9 through one via stack a net, VDD's at x = 9.7 um near the channel's middle and VSS's at x = 4.8 um near its west end; the VSS strap at x = 14.9 um, which half overhangs the bank's halo, gets no stack there (it does in the rows between the bank rows). The cells at the channel's east end are thus 11 um of rail from VSS. The fix is a strap offset that puts both nets' straps inside the channel; not tried yet, since it changes the grid under every stage. The grid database also holds 316 markers of pdngen's "Via" category, which have not been read.
- Hold repair after the tree took 16,704 buffers (K1). Traced to the pin that each chain of them ends at, 7,125 end at scan inputs, 5,565 at buffer and gate inputs and 2,544 at SRAM inputs ([runs/route-3.rst](runs/route-3.rst)). Ordering the chains by clock gate (P8) halved the shifts that cross branches of the tree and cut the scan-input share to 5,254, but K2's tree had 251 ps of skew at SS against 164 ps, and the total stayed at 16,169. SRAM clocks taken from higher up the tree are not tried yet.
- One surviving control mutant in smoothing (the reset value of `band_valid_q`) is believed unobservable, which is not proved.
- RTL assertions in the register file and the FFT sequencer fire at time 0 when registers start random, before reset. signoff's RTL runs start from zero, and the gate-level runs have no assertions.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants`, the model's checks (`python3 model/check_model.py`), the flow through placement, `signoff run --early` on the placed database and the floorplan check. It takes about half an hour on 15 cores.

`make signoff` builds every stage into `build/flow` and runs `flow/signoff.sh` (`SIGNOFF_ARGS=--record` passes `--record` to the sign-off command): the sign-off command on `signoff/adrift_ce.toml`, then the project's own checks, which are the floorplan and layout check (`flow/check_floorplan.tcl`, on the final database), the scan shift simulation and its self-test (`tests/scan/scan_shift.py`) and the four-state reset simulation with its self-test (`tests/reset/reset_sim.py`). Read latency and lane latency are checked by the testbench in every run. It takes hours.

Stage targets, each saving a database: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `tree`, `cts`, `grt`, `route` and `gds`, with `BUILD=` for the folder (default `build/flow`) and `THREADS=`. A stage is redone when the checksum of its own inputs changes. `make signoff-early` and `make check-floorplan` check a placed database; `make grt-usage` writes the global route's usage against capacity in 10 um bins (`flow/grt_usage.tcl`), by which a placement is judged before detailed routing; `python3 flow/drc_map.py` maps the detailed router's report. `python3 model/make_cases.py` regenerates the test cases in `tests/cases/`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check, configured in `signoff/adrift_ce.toml` with the locked limits |
| OpenROAD-flow-scripts and Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, fill |
| Verilator | testbench runs, through `signoff` |
| Icarus Verilog | the scan shift and four-state reset simulations |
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
| `model/` | reference model, its checks and the twiddle ROM generator |
| `constraints/` | SDC for the flow and for modes `func` and `shift` |
| `flow/` | synthesis settings and the flow's own stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs, run records and the layout picture |
