# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture shows the placed design of commit `ce2320c` (run r08): macros in orange, standard-cell density in blue (dark above 60% of a 4 um tile). The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The observation channels and a strip before the tap table are kept free of cells, and global placement keeps out of the transmit channels.

## Status

The design is **not signed off**, and no full `signoff run` has been made yet. The flow builds the clock trees, repairs setup and hold, and routes globally without overflow. Both routed runs (r07 and r08) stopped in the first pass of detailed routing with DRT-0255 on the pins of observation banks 0 and 4 and of the tap table. Keeping the pin channels free of cells (r08) did not cure it. The pins of the failing banks have an M5 track over them and no M3 track, and placing the banks on the track grid is the next step (see `runs/r08_pin_channels.rst`). GDS, the post-route checks and the sign-off in all three modes at SS and FF are open.

The figures below come from run r07 (RTL of commit `c05d6a8`, flow of commit `42e6bd8`) unless the row says otherwise. Timing and clock figures after the tree use placement parasitics and are estimates. Figures that rest on the SRAM macros' typical-only Liberty (every timing figure) are estimates too. Run r08, with the committed floorplan, read worse clock figures (core insertion 407.4 ps and skew 116.5 ps, tx 337.7 ps and 67.4 ps, core to cfg skew 77.0 ps) and setup of -50.9 ps after hold repair, because the blocked channels push the bank logic further out.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, commit `c05d6a8` |
| Longest pass | 4,200 cycles | 4,119 cycles | bench `test=workload`, commit `c05d6a8` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only bench`, commit `c05d6a8` |
| RTL lines and branches covered | 90% each | 98.6% and 97.3% (main bench alone) | `signoff run --only coverage`, commit `c05d6a8` |
| Mutants caught, all modules | 26 of 30 | 28 of 30 | `signoff run --only mutants`, commit `c05d6a8` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings | pass | pass on the placed database | `signoff run --only gatesim,equiv,rtl,structure,crossings -D final=3_place`, commit `c05d6a8` |
| OCC pulses, no truncated pulse | exact count | exact, 0 runts | `tests/occ/run.sh`, commit `a4ce079` |
| Planned size | about 50,000 cells | 67,889 after synthesis, 73,760 after the tree and repair | r07 |
| Starting utilization | 54% | 53.96% | r07, `scripts/area_report.tcl` |
| Setup, func, SS, placed | -45 ps | -167.4 ps (open) | r07a |
| Setup after the tree and repair, SS and FF | 0 ps | -15.3 ps, 9 endpoints (open) | r07, `flow/hold.tcl` |
| Hold after repair, SS and FF | 0 ps | +14.4 ps | r07 |
| Global route overflow | 0 | 0 | r07 |
| Core insertion delay | 350 ps | 398.8 ps (open) | r07, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 94.7 ps (open) | r07 |
| tx insertion delay and skew | 350 ps, 80 ps | 242.8 ps, 18.5 ps | r07 |
| Core to cfg skew at the crossings | 80 ps | 48.8 ps | r07 |
| SLVT share | 32% of cells | 11.3% | r07 |
| Scan chains | 16, core within 10% | core 12 x 528 or 529, cfg 2 x 336, tx 606, orx 350 | r07 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r06 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r06 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.0% (placement parasitics) | `tests/power/run.sh` on the r06 netlist |
| Static IR drop, DRC, LVS, antenna, routed timing in three modes at SS and FF | see the specification | not yet run | |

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

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching and detailed placement, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` took 7 min 28 s on 15 cores at commit `ce2320c`, and 10 min 46 s at commit `42e6bd8` beside a routing run.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts` (trees, setup repair at SS, hold repair at SS and FF), `route`, `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the final netlist) and `signoff`, which builds everything from a clean checkout to GDS and runs `signoff run signoff/heron_orx.toml` and `own_checks`. Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
