# Adrift-CE

Adrift-CE is the CSI-RS channel estimator of an NR handset modem, implemented as one flat ASAP7 hard macro (`adrift_ce`) on a single 1,105.92 MHz clock. It takes an occasion's reference REs from the RE demapper on a 256-bit AXI4-Stream port, removes the Gold scrambling, despreads the CDM groups in an eight-bank estimate store, denoises every port-antenna pair with a 64-point IDFT, delay window, threshold and DFT on two butterfly lanes, averages the result per subband and keeps it in a result SRAM that the codebook search reads. The function is specified in [doc/interface.rst](doc/interface.rst) and fixed bit for bit by the reference model in `model/`. The plan, with floorplan, clocking and budgets, is [doc/plan.rst](doc/plan.rst).

<img src="runs/route.png" width="320" alt="final layout E9 with fill: eight estimate banks in two columns on the west, result SRAM in the north-east, standard cells in the band between the bank columns and in the south-east">

The design is **signed off**: sign-off run F7, of commit `0023e7e` on the layout E9, gave `SIGNOFF PASS adrift_ce: 29 passed; not applicable: frozen, antenna, levels, faults, record` in modes `func` and `shift` at SS, TT and FF, and the project's own checks passed, among them the spacing check of every metal layer over the whole GDS ([runs/signoff-7.rst](runs/signoff-7.rst)). E9 is the flow built from an empty build folder (R11), the timing ECO with the clock pin moved onto its M5 track and the route of every net (E8), and a closing ECO by threshold voltage that moves no wire (E9) ([runs/spacing-1.rst](runs/spacing-1.rst)). Setup at SS is met by 6.0 ps, the thinnest figure of the run. F7 ran over a build folder whose every stage matches the commit's files by checksum; the one exception is stated in the record: the route session of E8 was not run again when its output files were renamed, and its outputs were renamed by hand. Figures in this README are from commit `0023e7e` (E9, F7, W4) unless a row names another.

Release 1.0 is commit `b11a27c` (tag `v1.0`), on the earlier layout E7 (sign-off runs F5 and F6, [doc/release.rst](doc/release.rst)). E7 breaks one design rule that the sign-off command did not report: its clock pin, which the floorplan places 12 nm off the M5 track grid, stands 12 nm from `scan_out[9]`'s pin, where M5's minimum spacing is 24 nm (M5.S.1 at x = 108.840 um on the south edge). The project's spacing check finds it (D1); E9 does not have it (D2). No release has been made of E9.

## Targets and results

Run names refer to the table in [runs/index.rst](runs/index.rst), which gives each run's commit. E9, F7 and W4 are the current flow (commit `0023e7e`; R11, the route that the ECO starts from, ran the stages of `42ae83e` up to the route, which no later commit changes); B2 and B3 are the function runs of the RTL.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 904.2 ps, WNS >= 0 | +6.0 ps (worst: the register file's read address `read_addr_q[6]` into lane 0's operand register), no failing endpoint; registers +161.0 ps at TT, +236.8 ps at FF; -3.7 ps after E8's route, before the closing ECO; -42.3 ps on R11's route before the ECO | F7, E8 | met |
| register file read (`rf_read`) | one cycle | +6.0 ps (-3.7 ps after E8's route, -25.7 ps before the ECO) | F7, E8 | met |
| hold at SS and FF | met | met in both modes at SS, TT and FF, worst +6.0 ps (FF) | F7 | met |
| port budgets | inputs 360 and 450 ps, outputs 400, 450 and 490 ps | met; worst output setup +47.5 ps (`s_axis_tready`, SS), output hold +44.3 ps (FF) | F7 | met |
| skew at the port registers | sign-off's limit, 45.2 ps | 33.3 ps at SS | F7 | met |
| register clock skew | about a tenth of the period | 173.5 ps at SS, 107.5 ps at FF (141.6 and 90.2 ps before the clock split that E7 introduced) | E9 | not met |
| SRAM clock against its launching registers | SRAM ahead (plan) | seven of the nine SRAMs clocked after their earliest launching register, by up to 73.8 ps at SS (bank 6) and 82.8 ps at FF (bank 0); banks 3 and 7 ahead | E9 | not met as planned |
| clock slew | 60 ps at TT (sign-off) | 46.1 ps, no pin over (147.6 ps on 68 pins before the split) | F7 | met |
| data slew and capacitance | 320 ps, the cells' limits | no pin over; worst 313.3 ps at SS, 19.9 of 23.0 fF at FF | F7 | met |
| lane latency | at most 7 cycles | 6 cycles (`rtl/bfly_lane.sv`, an assertion in every bench run) | B2, F7 | met |
| read latency | at most 4 cycles | 3 cycles, checked on every read in every bench run | B2, F7 | met |
| occasion latency, 32 ports, four antennas | 40,000 cycles and 60 us | 30,753 cycles, 27.8 us | F7 | met |
| coverage and mutants | at their bars | passed; the one surviving mutant (reset value of `band_valid_q`) is proved unobservable at smoothing's ports (`tests/formal/band_valid_reset.py`) | F7, B3 | met |
| utilisation and outline | 48% in a 1.25:1 rectangle | 48.1% of a 213.408 x 265.680 um core (1.245:1) at the floorplan, 53.8% on the final layout | F7, E9 | met at the floorplan |
| SLVT share | at most 28% of cells | 7.2% | E9 | met |
| cells | about 52,000 (estimate) | 107,996 synthesized, 122,400 on the final layout | F7, E9 | plan corrected |
| scan | 16 chains, every flop | 16 chains of 703 or 704 flops flushed on the final netlist | F7 | met |
| no control output unknown after reset | four-state simulation | passed on the final netlist | F7 | met |
| global route | no overflow | 0 overflow, 27.2% of the tracks | G16r | met |
| routing layers | signals M1 to M7 | signal wire on M2 to M7 only, clock on M4 to M7 | F7, E9 | met |
| static IR drop | 3% per rail | VDD 2.07% (14.5 mV), VSS 1.19% (8.3 mV), at 93.9 mW on the sustained workload | F7 | met |
| DRC, LVS, antennas | clean | the project's spacing check of M1 to M9 over the whole GDS: no marker (the clock pin now on its track, 24 nm from both neighbours); the sign-off command's deck clean on its windows but for the rules that stock blocks also break (three draws, F7 and T2, cover 266 of the 594 windows); routing and LVS clean; no antenna violation in the router's check (the kit has no antenna rules for sign-off) | F7, D2, T2 | met; the deck's rules other than spacing are judged on 45% of the die |

The cell count of the plan (52,000) was an estimate and is corrected by synthesis to about 108,000 (commit `c25c56e` and later; about 98,000 before the register file's read trees were kept). The locked ceiling for the synthesized netlist is 156,000 cells. L stays at 2, as the specification plans it and gives the occasion latency for it. At L = 1 an occasion takes about 57,000 cycles (51.5 us), within the 60 us but over the 40,000 cycles that the specification's latency goal states for L = 2, so the size estimate is corrected instead.

The figures that rest on the SRAMs' typical-only timing and power views (every path through an SRAM, power and IR drop) are estimates.

## What is closed and what is open

Closed: the interface specification, the reference model and its checks, the RTL of every unit at full size (outline frozen at `5a00112`, RTL changed once since, at `c25c56e`, with its reason from the layout in [runs/place-9.rst](runs/place-9.rst)), the testbench (eleven runs, all passing), coverage and mutants, the constraints of both modes, a flow from synthesis to GDS that `make` rebuilds from the checkout (about 6 h 20 min to the final layout at 8 threads in R11, E8 and E9, then about 50 min for GDS, views and sign-off), and sign-off: F7 passed every check of the sign-off command on E9, with the project's spacing, lint, scan shift, four-state reset and floorplan checks. The views in `views/` are built from E9, pass the sign-off command's `rebuilt` check and the integrator's check of `make check-views` (W4: 54 items, views and block within 0.77 ps); the integration manual's figures are from E9, F7 and W4.

What closed the last items: in E7 ([runs/route-6.rst](runs/route-6.rst)), the ECO splits every clock leaf whose register clock pins read over 45 ps at SS (45 buffers on 30 leaves of the estimate banks' gated clocks), judges the nets that it edits at the 90th percentile of the extraction against the placement estimate as measured on R10 (M1: 1.3 times the resistance, 1.2 times the capacitance), and repairs slew with a tenth of margin. From E8 the ECO stage moves every block pin that is off its layer's track grid onto its nearest track and checks the pins' spacing, which mends the clock pin's M5 gap. In E9 a closing stage (`flow/eco_vt.tcl`) mends what the route of every net leaves of setup by swapping cells to their SLVT twins, clock leaf buffers of launching registers included, with no wire moved and hold on the sped-up paths held at 5 ps or more.

Open (none of them a sign-off item):

- Setup at SS is met by 6.0 ps. The route of every net moved the worst path by 4 to 8 ps against the ECO stage's estimate (E7: +0.6 ps, E8: -3.7 ps on the same paths), so a change anywhere upstream must be expected to need both ECO stages again; the closing stage only reaches paths that have LVT cells, LVT capture registers or LVT launch leaves left.
- Register skew is 173.5 ps at SS, above the tenth of the period that closure aimed at; the split buffers added about 30 ps at the latest registers. The causes sit in placement: the capture registers of six estimate banks are drawn east of their SRAMs (mean x 113 to 155 um against SRAMs ending at x = 100 um), so their leaves and the read crossbar's selection cross the core. A region per bank column in the placement stage is the change that the records point to.
- The SRAM clocks: seven of the nine SRAMs are clocked after their launching registers, which costs hold buffers at their inputs. Hanging the SRAMs on the register tree after the clock balance (K13, [runs/tree-3.rst](runs/tree-3.rst)) brought seven SRAMs ahead but left banks 1 and 2 late, so no stage calls `flow/sram_clock.tcl`.
- The floorplan still places the clock pin 12 nm off the M5 track grid, 12 nm from `scan_out[9]`'s pin; the ECO stage moves it onto its track, and the router then needs about 25 iterations to clear the clock net's wires beside it (E8). Placing the pin on its track in the floorplan itself would change the placement and every stage after it, and waits for the next closure of the whole flow.
- The sign-off command's DRC reads 119 of the die's 594 windows of 10 um in a run; its default draw missed E7's gap at the clock pin, which the draw of `--seed 100` reports (T1). `signoff/pending` holds its 'tool:' row; the project's spacing check over the whole GDS stands in for spacing, and the deck's other rules are judged on sampled windows only: three draws (F7, T2) cover 266 of the 594 windows, 45% of the die, with no judged marker.
- The rebuild from an empty build folder (R11, E8, E9) ran the route session of E8 under its earlier output names; the renamed session (`0023e7e`) has not itself been run.
- Gate-level simulations are zero-delay, and the RTL assertions have had no four-state run, since Icarus rejects concurrent assertions.

`signoff/pending` holds one row, the 'tool:' row of the sign-off command's DRC.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the RTL lint and its self-test (`make lint`: `tests/lint/lint.py`, Verilator's -Wall with the two warnings that `tests/lint/waivers.vlt` keeps; an undriven output, which the bench cannot see since Verilator drives it with zero, fails it), `signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants,coverage` (coverage is in since the RTL freeze), the model's checks (`python3 model/check_model.py`), the flow through placement, `signoff run --early` on the placed database and the floorplan check. Run C4 (`.ci/run` of `b1c0f79` in a clean clone with an empty HOME, alone on the machine) passed in 27 min 23 s, and C3 (`2d76246`) in 27 min 14 s at low priority beside an 8-thread flow run; C2 (`c9c2b20`, before the lint) took 42 min 6 s beside a layout build, of which the function checks took 4 min 32 s and placement 25 min. That is over the 20-minute aim; placement of the full-size block, which CI has to run, is most of it.

`make signoff` builds every stage into `build/flow`, builds the integration views (`make views`, checked by `make check-views`; see [doc/integration.rst](doc/integration.rst)) and runs `flow/signoff.sh` (`SIGNOFF_ARGS=--record` passes `--record` to the sign-off command, `SIGNOFF_ARGS=--release` its release bars): the sign-off command on `signoff/adrift_ce.toml`, then the project's own checks, which are the spacing check of every metal layer over the whole GDS and its self-test (`flow/check_spacing.py`), the RTL lint, the floorplan and layout check (`flow/check_floorplan.tcl`, on the final database), the scan shift simulation and its self-test (`tests/scan/scan_shift.py`) and the four-state reset simulation with its self-test (`tests/reset/reset_sim.py`). Read latency and lane latency are checked by the testbench in every run. It takes hours.

Stage targets, each saving a database: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `tree`, `cts`, `grt` (the first global route, kept as `7_grt_first.odb`, and the repairs against it), `groute` (the repaired placement routed again from the start), `route` (the detailed route, in one session), `eco-route` (`flow/eco.tcl`: extraction, block pins moved onto their layer's tracks with their spacing checked, long clock leaves split (`flow/clock_split.tcl`), setup by threshold voltage, then the repair at SS and FF with edited nets estimated at the extraction's 90th percentile, and a global route of the block; `flow/eco_route.tcl`: the detailed route of every net from its guides, antenna check, fill and extraction), `eco` (`flow/eco_vt.tcl`: the closing ECO by threshold voltage on the routed database, and the final database, netlist and extraction, reported by `flow/final_report.tcl`) and `gds`, with `BUILD=` for the folder (default `build/flow`) and `THREADS=`. A stage is redone when the checksum of its own inputs changes. `make signoff-early` and `make check-floorplan` check a placed database; `make grt-usage` writes the first global route's usage against capacity in 10 um bins (`flow/grt_usage.tcl`) with a summary and a map (`flow/usage_map.py`), by which a placement is judged before detailed routing; `python3 flow/drc_map.py` maps the detailed router's report; `flow/estimate_error.tcl` with `flow/estimate_error.py` measures the placement estimate against the extraction on the routed database (M1); `python3 flow/port_table.py build/flow/check_views` prints the integration manual's port table from the tables of `make check-views`. `python3 model/make_cases.py` regenerates the test cases in `tests/cases/`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check, configured in `signoff/adrift_ce.toml` with the locked limits |
| OpenROAD-flow-scripts and Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, clock tree, routing, fill |
| Verilator | testbench runs, through `signoff`; the RTL lint (`tests/lint/`) |
| Icarus Verilog | the scan shift and four-state reset simulations |
| SymbiYosys with Yosys and `read_slang` | the proof that the surviving mutant is unobservable (`tests/formal/`) |
| Python 3 | reference model and test cases |
| KLayout | GDS merge (through the stock flow's step), layout pictures, the spacing check (`flow/check_spacing.py`) |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, except the crossbar lanes beside the estimate store |
| `tb/` | top-level testbench |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tests/unit/` | the denoiser's own bench |
| `tests/scan/`, `tests/reset/` | scan shift and four-state reset simulations of a gate-level netlist |
| `tests/lint/` | Verilator's -Wall lint of the RTL, with the warnings that the RTL keeps and their reasons |
| `tests/formal/` | formal proof about the surviving control mutant |
| `model/` | reference model, its checks and the twiddle ROM generator |
| `constraints/` | SDC for the flow and for modes `func` and `shift` |
| `flow/` | synthesis settings and the flow's own stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, integration manual, release notes, design review |
| `views/` | the abstract and the Liberty views, generated by `make views` |
| `runs/` | table of runs, run records and the layout picture |
