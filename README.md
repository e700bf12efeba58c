# Adrift-CE

Adrift-CE is the CSI-RS channel estimator of an NR handset modem, implemented as one flat ASAP7 hard macro (`adrift_ce`) on a single 1,105.92 MHz clock. It takes an occasion's reference REs from the RE demapper on a 256-bit AXI4-Stream port, removes the Gold scrambling, despreads the CDM groups in an eight-bank estimate store, denoises every port-antenna pair with a 64-point IDFT, delay window, threshold and DFT on two butterfly lanes, averages the result per subband and keeps it in a result SRAM that the codebook search reads. The function is specified in [doc/interface.rst](doc/interface.rst) and fixed bit for bit by the reference model in `model/`. The plan, with floorplan, clocking and budgets, is [doc/plan.rst](doc/plan.rst).

<img src="runs/route.png" width="320" alt="detailed route R10, before the ECO and fill: eight estimate banks in two columns on the west, result SRAM in the north-east, standard cells in the band between the bank columns and in the south-east">

The design is **not signed off**. The last sign-off run, F4, read the layout E6 (commit `1fa0da3`: the route stage's clean route R10, the timing ECO, its route to zero violations, and fill): `SIGNOFF FAIL adrift_ce (not signed off): 25 passed; failed: slack, rebuilt; open: clocks, electrical`. Routing, the deck, LVS, hold in both modes at every corner, the port budgets, port register skew, the power grid and static IR drop pass on that layout, as do function, equivalence, crossings, coverage and mutants, and the project's own checks. Setup misses by 20.9 ps on 11 endpoints, and clock and data slew are over their limits on 68 and 87 pins ([runs/signoff-4.rst](runs/signoff-4.rst)). `rebuilt` failed only because the committed views were the previous layout's; they are now E6's, and a second run of the failed checks with them and with F4's pending rows gave `rebuilt` PASS and `slack`, `clocks` and `electrical` open, so every miss is listed. The run before, F3 on E5, missed setup by 67.9 ps and hold by 26.3 ps, because the ECO then read every net that it edited without wire ([runs/signoff-3.rst](runs/signoff-3.rst)). Figures in this README are from commits up to `1fa0da3` unless a row names another.

## Targets and results

Run names refer to the table in [runs/index.rst](runs/index.rst), which gives each run's commit. R10, E6 and F4 are the current flow (commit `1fa0da3` for E6 and F4; R10 ran the stages of `98ebcd2`; E5 and F3 are the previous ECO and its sign-off, of `d77a384`); B2 and B3 are the function runs of the RTL.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 904.2 ps, WNS >= 0 | -20.9 ps, 11 of 23,982 endpoints, TNS -0.105 ns, on the register file's read address and the denoiser's `unload_data`; -42.3 ps on 102 endpoints on R10 before the ECO, -67.9 ps after the previous ECO | F4, E1, F3 | not met |
| register file read (`rf_read`) | one cycle | -20.9 ps, 3 endpoints (-25.7 ps before the ECO) | E6, E1 | not met |
| hold at SS and FF | met | met in both modes at SS, TT and FF, +6.6 ps | F4 | met |
| port budgets | inputs 360 and 450 ps, outputs 400, 450 and 490 ps | met | F4 | met |
| skew at the port registers | sign-off's limit | met | F4 | met |
| register clock skew | about a tenth of the period | 141.6 ps at SS, 90.2 ps at FF | E6 | not met at SS |
| SRAM clock against its launching registers | SRAM ahead (plan) | seven of the nine SRAMs clocked after their earliest launching register, by up to 76.7 ps at SS (bank 6) and 81.3 ps at FF (bank 0); banks 3 and 7 ahead | E6 | not met as planned |
| clock slew | 60 ps at TT (sign-off) | 147.6 ps, 68 of 11,252 clock pins | F4 | not met |
| data slew | 320 ps | 87 pins over at SS (worst 363.4 ps), 12 at TT, 23 at FF | F4 | not met |
| lane latency | at most 7 cycles | 6 cycles (`rtl/bfly_lane.sv`, an assertion in every bench run) | B2, F4 | met |
| read latency | at most 4 cycles | 3 cycles, checked on every read in every bench run | B2, F4 | met |
| occasion latency, 32 ports, four antennas | 40,000 cycles and 60 us | 30,753 cycles, 27.8 us | F4 | met |
| coverage and mutants | at their bars | passed; the one surviving mutant (reset value of `band_valid_q`) is proved unobservable at smoothing's ports (`tests/formal/band_valid_reset.py`) | F4, B3 | met |
| utilisation and outline | 48% in a 1.25:1 rectangle | 48.1% of a 213.408 x 265.680 um core (1.245:1) at the floorplan, 53.7% on the final layout | F4, E6 | met at the floorplan |
| SLVT share | at most 28% of cells | 6.6% | E6 | met |
| cells | about 52,000 (estimate) | 107,996 synthesized, 121,845 on the final layout | F4, E6 | plan corrected |
| scan | 16 chains, every flop | 16 chains of 703 or 704 flops flushed on the final netlist | F4 | met |
| no control output unknown after reset | four-state simulation | passed on the final netlist | F4 | met |
| global route | no overflow | 0 overflow, 27.2% of the tracks | G16r | met |
| routing layers | signals M1 to M7 | signal wire on M2 to M7 only, clock on M4 to M7 | E6 | met |
| static IR drop | 3% per rail | VDD 2.05% (14.3 mV), VSS 1.18% (8.3 mV), at 93.8 mW on the sustained workload | F4 | met |
| DRC, LVS, antennas | clean | routing and LVS clean; the deck clean but for the 16 rules that stock blocks also break; no antenna violation in the router's check (the kit has no antenna rules for sign-off) | F4, E6 | met |

The cell count of the plan (52,000) was an estimate and is corrected by synthesis to about 108,000 (commit `c25c56e` and later; about 98,000 before the register file's read trees were kept). The locked ceiling for the synthesized netlist is 156,000 cells. L stays at 2, as the specification plans it and gives the occasion latency for it. At L = 1 an occasion takes about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles that the specification's latency goal states for L = 2, so the size estimate is corrected instead.

The figures that rest on the SRAMs' typical-only timing and power views (every path through an SRAM, power and IR drop) are estimates.

## What is closed and what is open

Closed: the interface specification, the reference model and its checks, the RTL of every unit at full size (outline frozen at `5a00112`, RTL changed once since, at `c25c56e`, with its reason from the layout in [runs/place-9.rst](runs/place-9.rst)), the testbench (eleven runs, all passing), coverage and mutants, the constraints of both modes, a flow from synthesis to GDS that `make` rebuilds from the checkout (about 5 h to the final layout at 8 threads, then 45 min for GDS, views and sign-off), a clean detailed route of the block in 1 h 26 min to 1 h 37 min, hold and the port budgets, and on the final layout the sign-off command's routing, deck, LVS, grid, IR, power, placement, macro, constraint, crossing, equivalence and corner checks, with the project's scan shift, four-state reset and floorplan checks. The views in `views/` are built from E6 and pass the sign-off command's `rebuilt` check; those of E5 passed the integrator's check of `make check-views` (W2: 54 items, views and block within 0.84 ps), which has not yet run on E6's.

Open, in the order of the next work:

- Setup, -20.9 ps on 11 endpoints (F4), and data slew, 87 pins at SS (F4). The ECO's repair judges the nets that it edits by the placement estimate, which uses the kit's wire resistance and capacitance and reads long nets faster than their route (103.3 ps estimated against 147.2 ps routed on one stage of E5), so it stops short: the worst path now runs through two buffers of its own in the register file's read-address tree. The next step is to scale the estimate to the extraction, measured over the nets of R10, and run the ECO again ([runs/route-6.rst](runs/route-6.rst)).
- Placement of the estimate store's read side: on E6 the 128 capture registers of banks 0 and 4 stand beside their SRAMs (mean x 22 and 16 um), but those of the other six banks are drawn east, to a mean x of 113 to 155 um and 35 to 60 flops each beyond x = 150 um, while their SRAMs end at x = 100 um. The read crossbar's AND-OR cells follow them, so its selection crosses the core through about 300 um of buffered wire (the worst path of E5), and the SRAM read data runs the same distance. Keeping each bank's capture registers beside the bank needs a region per bank column, a change of the placement stage.
- Clock slew at TT, 147.6 ps on 68 pins (F4), the worst on a leaf of bank 5's capture clock with 24.8 fF of wire to those same east-edge flops; the leaf is to be split, or the flops placed beside their bank.
- The SRAM clocks: seven of the nine SRAMs are clocked after their launching registers, which costs hold buffers at their inputs. Hanging the SRAMs on the register tree after the clock balance (K13, [runs/tree-3.rst](runs/tree-3.rst)) brought seven SRAMs ahead but left banks 1 and 2 late, so no stage calls `flow/sram_clock.tcl`; banks 0 to 2 need a branch of their own from an early point of the tree.
- The clock pin sits half a track off the M5 grid, and the router spends about twenty iterations on its neighbours before it clears them (R10, E5, E6).
- `make check-views` on E6's views, the per-port figures of the integration manual from them, and the release (`v1.0`), which waits for a signed-off layout.
- Gate-level simulations are zero-delay, and the RTL assertions have had no four-state run, since Icarus rejects concurrent assertions.

Each open item that the sign-off command judges stands in `signoff/pending` with its figure from F4.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants`, the model's checks (`python3 model/check_model.py`), the flow through placement, `signoff run --early` on the placed database and the floorplan check. It takes about half an hour on 15 cores.

`make signoff` builds every stage into `build/flow`, builds the integration views (`make views`, checked by `make check-views`; see [doc/integration.rst](doc/integration.rst)) and runs `flow/signoff.sh` (`SIGNOFF_ARGS=--record` passes `--record` to the sign-off command): the sign-off command on `signoff/adrift_ce.toml`, then the project's own checks, which are the floorplan and layout check (`flow/check_floorplan.tcl`, on the final database), the scan shift simulation and its self-test (`tests/scan/scan_shift.py`) and the four-state reset simulation with its self-test (`tests/reset/reset_sim.py`). Read latency and lane latency are checked by the testbench in every run. It takes hours.

Stage targets, each saving a database: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `tree`, `cts`, `grt` (the first global route, kept as `7_grt_first.odb`, and the repairs against it), `groute` (the repaired placement routed again from the start), `route` (the detailed route, in one session), `eco` (`flow/eco.tcl`: extraction, setup by threshold voltage, then, if anything is still missed, the repair at SS and FF and a global route of the block; `flow/eco_route.tcl`: the detailed route of every net from its guides, antenna check, fill and the final database, netlist and extraction) and `gds`, with `BUILD=` for the folder (default `build/flow`) and `THREADS=`. A stage is redone when the checksum of its own inputs changes. `make signoff-early` and `make check-floorplan` check a placed database; `make grt-usage` writes the first global route's usage against capacity in 10 um bins (`flow/grt_usage.tcl`) with a summary and a map (`flow/usage_map.py`), by which a placement is judged before detailed routing; `python3 flow/drc_map.py` maps the detailed router's report. `python3 model/make_cases.py` regenerates the test cases in `tests/cases/`.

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
