# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of run r13 (run r12's routed layout of commit `2963e20` after the ECO of commit `af6fdc5`), drawn by `scripts/gds_picture.py`: M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The design is **not signed off**. R13_STATUS

The figures below come from run r13 unless the row says otherwise; r13 differs from r12 only in the Vt of 11 cells. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r13 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r13 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1% (main bench alone) | r13 sign-off |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (27 by the main bench alone); the survivor is equivalent | r13 sign-off, `tb/README.rst` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | R13_FUNC | r13 sign-off |
| Placement, macros, grid, DRC, LVS | pass | R13_LAYOUT | r13 sign-off |
| Setup at SS, func and capture | 0 ps | R13_SETUP | r13 sign-off |
| Hold, every mode and corner | 0 ps | R13_HOLD | r13 sign-off |
| Slew and load limits | 0.32 ns, Liberty loads | R13_SLEW | r13 sign-off |
| Port skew against the port budgets' mean | 5% of each period | core 12.4 ps, tx 8.8 ps (r12) | r12 sign-off |
| Placed setup at SS, func and capture | -45 ps | +10.7 ps after the placement repair (-190.4 ps before it) | r12, `make reports` |
| Planned size | about 50,000 cells | 68,166 after synthesis, 73,031 routed (without taps and fill) | r12 |
| Standard-cell and macro area | | 10,049.2 um2 cells, 15,600.9 um2 in 17 macros | r12, `scripts/area_report.tcl` |
| Starting utilization | 54% | 53.83% | r12 |
| Final utilization (no taps or fill) | | 55.07% | r12 |
| Detailed-route violations | 0 | 0 after 8 passes | r12 |
| Core insertion delay | 350 ps | 317.3 ps | r13 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 56.1 ps | same |
| tx insertion delay and skew | 350 ps, 80 ps | 237.3 ps, 40.9 ps | same |
| Core to cfg skew at the crossings | 80 ps | 33.2 ps at 943 crossing registers | same |
| SLVT share | 32% of cells | 9.87% of 73,031 cells | r13 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 609, orx 353 | r12 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r13 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r13 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.6% (r13 SPEF) | `tests/power/run.sh` on the r13 netlist |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| Power over the workload, static IR drop | see the specification | R13_POWER | r13 sign-off |

Open items are listed in `signoff/pending`, each with its reason. The run table and the record of each run that decided something are in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the tap-table macro, which the kit ships without one |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench and a test-mode bench for the OCC windows |
| `tests/` | generated bench cases (`tests/gen_cases.py`), unit tests, the OCC, reset, scan shift and idle power simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, clock trees, hold repair, route, finish, GDS, reports |
| `scripts/` | the floorplan and scan check, clock skew and insertion, utilization and SLVT share, the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and setup repair, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` took 8 min 15 s on 15 cores at commit `d4b0513`, beside a sign-off run.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts` (trees, setup repair at SS, hold repair at SS and FF in func and then capture), `route` (global route, setup and hold repair, detailed route), `eco` (Vt swaps for slew and hold on the routed database, one session a mode), `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (the picture above, from the final GDS), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the final netlist) and `signoff`, which builds everything from a clean checkout to GDS and runs `signoff run signoff/heron_orx.toml` and `own_checks`. Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
