# Adrift-CE

Adrift-CE is the CSI-RS channel estimator of an NR handset modem, implemented as one flat ASAP7 hard macro (`adrift_ce`) on a single 1,105.92 MHz clock. It takes an occasion's reference REs from the RE demapper on a 256-bit AXI4-Stream port, removes the Gold scrambling, despreads the CDM groups in an eight-bank estimate store, denoises every port-antenna pair with a 64-point IDFT, delay window, threshold and DFT on two butterfly lanes, averages the result per subband and keeps it in a result SRAM that the codebook search reads. The function is specified in [doc/interface.rst](doc/interface.rst) and fixed bit for bit by the reference model in `model/`. The plan, with floorplan, clocking and budgets, is [doc/plan.rst](doc/plan.rst).

<img src="runs/place.png" width="320" alt="placed design: eight estimate banks in two rows on the west, result SRAM in the north-east, denoiser fence in the middle">

The design is **not signed off**. It has been taken through placement. Clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures are from commit `28fc8f2` unless a row says otherwise. Run names refer to the table in [runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| clock, setup at SS, 5% OCV, 27 ps uncertainty | 904.2 ps, WNS >= 0 | WNS -90.0 ps, TNS -3,341 ps, ideal clocks, placement | P4 | open |
| placement milestone | WNS no worse than -45 ps | -90.0 ps | P4 | open |
| register file read (`rf_read`) | one cycle | met at placement, worst slack +32.5 ps | P4 | met at placement |
| hold at FF | met | not run (no clock tree) | | open |
| lane latency | at most 7 cycles | 6 cycles (`rtl/bfly_lane.sv`, checked by an assertion in every bench run) | B1 | met |
| read latency | at most 4 cycles | 3 cycles, checked on every read in every bench run | B1 | met |
| occasion latency, 32 ports, four antennas | 40,000 cycles and 60 us | 30,753 cycles, 27.8 us | B1 | met |
| utilisation | 48% in a 1.25:1 rectangle | 48.1% of a 211.2 x 263.5 um core (1.247:1) at the floorplan, 49.2% after placement | P4 | met at the floorplan |
| SLVT share | at most 28% of cells | 4.3% | P4 | met |
| cells | about 52,000 (estimate) | 94,392 synthesized, 96,373 placed | S2, P4 | plan corrected |
| scan | 16 chains, every flop | 16 chains of 690 or 691 flops, 11,049 flops | C1 | met at placement |
| routing layers | signals M1 to M7 | signals limited to M2 to M7 in the flow | P4 | set, not yet routed |
| global route overflow | none | 0 on every layer, on the P3 placement | P3 | met |
| static IR drop | 3% per rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

The cell count of the plan (52,000) was an estimate for L = 2 and is corrected by the first synthesis to about 94,000, with about 13,000 um2 of standard-cell area. The locked ceiling for the synthesized netlist is 156,000 cells. L stays at 2, because L = 1 cannot meet the occasion latency.

## What is closed and what is open

Closed: the interface specification, the reference model and its checks, the RTL of every unit at full size, the testbench (eleven runs, all passing), mutants at their bars, the constraints of both modes, and a flow through placement that CI runs on every landing.

Open, in the order of the next work:

- Setup at placement misses the -45 ps milestone by 45 ps (WNS -90.0 ps). The worst paths carry quasi-static settings into the despreader, whose fanouts run to thousands of loads. They are analysed in [runs/place-3.rst](runs/place-3.rst) and [runs/place-4.rst](runs/place-4.rst).
- Clock tree, timing repair after the tree, hold at FF, routing, GDS and every check of a whole sign-off run.
- One surviving mutant in smoothing (a reset value of `band_valid_q`) needs a better test.
- The project's own checks that the command does not make (a scan shift simulation through every chain, a four-state reset simulation and the Vt-mix script) are not written yet.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants`, the model's checks (`python3 model/check_model.py`), the flow through placement, `signoff run --early` on the placed database and the floorplan check. It takes about half an hour on 15 cores.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place` (build in `build/flow`), `make signoff-early` and `make check-floorplan`. `python3 model/make_cases.py` regenerates the test cases in `tests/cases/`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check, configured in `signoff/adrift_ce.toml` with the locked limits |
| OpenROAD-flow-scripts and Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, power grid, scan, placement |
| Verilator | testbench runs, through `signoff` |
| Python 3 | reference model and test cases |
| KLayout (Python module) | layout pictures |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/cases/` | test cases written by `model/make_cases.py` |
| `tests/models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tests/unit/` | the denoiser's own bench |
| `model/` | reference model, its checks and the twiddle ROM generator |
| `constraints/` | SDC for the flow and for modes `func` and `shift` |
| `flow/` | synthesis settings and the flow's own stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs, run records and the layout picture |
