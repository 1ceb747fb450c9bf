# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of run r14 (a clean build of commit `27b3764` from synthesis), drawn by `scripts/gds_picture.py`: M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The RTL is frozen at its state since commit `9fd7814`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

Run r14 is the last run **signed off** in full: `signoff run signoff/heron_orx.toml` on its final database, GDS, netlist and SPEF ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable (r14 sign-off, run on commit `76e70e6`, whose flow is that of `27b3764`; 45 min at `-j 8`). A second run with `--release` also ended in SIGNOFF PASS (29 passed, record included; 52 min). The project's own checks pass on the same database.

Run r16 (`runs/r16_release.rst`) is `make signoff` from a clean clone, with the flow of commit `5449e30`: SRAM feeds of the tap table and transmit banks 6 and 7 aimed 40 ps ahead (func hold buffers 2,063 to 1,726), an ECO that now takes its slack bounds in ps and swaps Vt for setup, slew and hold in every mode, and a slew stage that buffers the nets a Vt swap cannot mend. Its flow reached setup +10.3 ps and hold +4.9 ps in every mode before the slew stage. Its sign-off had not ended when this README was written, so the release is not declared here.

The figures below come from run r14 unless the row says otherwise. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r14 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r14 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1% (main bench alone) | r14 sign-off |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (27 by the main bench alone); the survivor is equivalent | r14 sign-off, `tb/README.rst` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass (24, 6, 7, 13 and 6 items) | r14 sign-off |
| Placement, macros, grid, routing, DRC, LVS | pass | pass; 0 routing violations, 0 opens, 0 shorts | r14 sign-off |
| Setup at SS, func and capture | 0 ps | +8.7 ps (`u_solver.wide_a_q[40]` to `determinant1_q[24]`) | r14 sign-off |
| Hold, every mode and corner | 0 ps | +3.0 ps (FF, fold coefficient scan path); +4.5 ps at SS (`occ_core_pulses[0]`) | r14 sign-off |
| Slew and load limits | 0.32 ns, Liberty loads | 0 pins over; worst 0.318 ns at SS, 19.5 of 23.0 fF | r14 sign-off |
| Port skew against the port budgets' mean | 5% of each period | core 11.5 ps, tx 8.7 ps, cfg 5.4 ps, orx 10.3 ps (SS) | r14 sign-off |
| Placed setup at SS, func and capture | -45 ps | +10.7 ps after the placement repair (-190.4 ps before it) | r14, `make reports` |
| Planned size | about 50,000 cells | 68,166 after synthesis, 69,996 placed, 73,034 routed (without taps and fill) | r14 |
| Standard-cell and macro area | | 10,049.5 um2 cells, 15,600.9 um2 in 17 macros | r14, `scripts/area_report.tcl` |
| Starting utilization | 54% | 53.83% | r14 |
| Final utilization (no taps or fill) | | 55.07% | r14 |
| Detailed-route violations | 0 | 0 after 7 passes | r14 |
| Core insertion delay | 350 ps | 317.0 ps | r14 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 55.9 ps | same |
| tx insertion delay and skew | 350 ps, 80 ps | 236.3 ps, 40.5 ps | same |
| Core to cfg skew at the crossings | 80 ps | 36.6 ps at 943 crossing registers | same |
| SLVT share | 32% of cells | 9.87% of 73,034 cells | r14 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 609, orx 353 | r14 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r14 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r14 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.6% (r14 SPEF) | `tests/power/run.sh` on the r14 netlist |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| Power over the workload, static IR drop | 3% drop | 115.3 mW (TT); drop 1.68% VDD, 1.76% VSS | r14 sign-off |

The sign-off's notes that bear on this: paths through the SRAMs are estimates on typical-only views; the DRC deck ran on 98 of the die's 486 windows and leaves 14 rules that stock blocks break unjudged; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL checks compare with `scan_en` at 0. The one false path inside a clock (`constraints/exceptions_shift.sdc`, shift_clk into the D pins of scan flops with `scan_en` high) rests on the scan flop's function and on the scan shift simulation. What is still open beyond the sign-off: the block has no LEF abstract or Liberty model yet, no pattern-generation protocol file, and the ECO swaps Vt only.

Open sign-off items would be listed in `signoff/pending`, each with its reason; it has none at r14. The run table and the record of each run that decided something are in `runs/`; `runs/signoff.csv` holds the figures that the r14 sign-off wrote.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the tap-table macro, which the kit ships without one |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench and a test-mode bench for the OCC windows |
| `tests/` | generated bench cases (`tests/gen_cases.py`), unit tests, the OCC, reset, scan shift and idle power simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, clock trees, hold repair, route, ECO, finish, GDS, reports |
| `scripts/` | the floorplan and scan check, clock skew and insertion, utilization and SLVT share, the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,coverage,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and setup repair, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` with an empty HOME took 15 min 14 s on 15 cores at commit `0aa428a`, at the lowest priority beside a routing run.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts_trial` (insertion and skew of the trees before repair), `cts` (trees, setup repair at SS, hold repair at SS and FF in func, capture and then shift), `route` (global route, setup and hold repair, detailed route), `eco` (Vt swaps for slew, setup and hold on the routed database, one session a mode), `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (the picture above, from the final GDS), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `hold_classes` (func hold buffers by the class of their endpoint), `worst_paths` (the 20 worst setup and hold endpoints of every mode at SS and FF, by class), `unit_size` (cells and area by unit from a synthesis that keeps the hierarchy), `views` and `check_views_damaged` (the hand-off views and the rejection of damaged ones), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the final netlist) and `signoff`, which builds everything from a clean checkout to GDS and runs `signoff run signoff/heron_orx.toml` (with `SIGNOFF_ARGS`, for example `--record`) and `own_checks`. Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `tests/occ/layout.sh NETLIST SPEF` (the OCC on the layout), `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
