# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of run r16 (`make signoff` from a clean clone, with the flow of commit `5449e30`), drawn by `scripts/gds_picture.py` (`make final_picture`): M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The RTL is frozen at its state since commit `9fd7814`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

Run r16 (`runs/r16_release.rst`) is `make signoff SIGNOFF_ARGS=--release` in a clean clone, with the flow of commit `5449e30`: the SRAM feeds of the tap table and transmit banks 6 and 7 aimed 40 ps ahead (func hold buffers 2,063 to 1,726), an ECO that takes its slack bounds in ps and swaps Vt for slew, setup and hold in every mode, and a slew stage that buffers the nets a Vt swap cannot mend. When this README was written its release sign-off had passed lock, size, structure, design, bench, equiv, crossings, coverage, LVS, gatesim, mutants, DRC, rtl, power, grid, placement, IR and macros, and the timing checks (parasitics, slack, electrical, clocks, sdc, constrained, exceptions), routing, goals and record had not yet reported. r16 is therefore not signed off here, and Release 1.0 is not declared. The project's own checks (clocks, area, reset, scan shift, idle power) pass on r16's final database.

Run r14 remains the last run signed off in full: `signoff run` on its final database ended in SIGNOFF PASS with 28 checks passed, and a second run with `--release` also passed (29 checks, record included), on commit `76e70e6` with the flow of `27b3764`. `runs/signoff.csv` still holds r14's figures.

The figures below come from run r16 unless the row says otherwise (`runs/r16_release.rst`). Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r16 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r16 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1% (main bench alone) | r14 sign-off; coverage passed again in r16 |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (27 by the main bench alone); the survivor is equivalent | r14 sign-off, `tb/README.rst` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass | r16 sign-off |
| Placement, macros, grid, routing, DRC, LVS | pass | placement, macros, grid, DRC and LVS pass; routing not yet reported; 0 router violations in the flow | r16 sign-off |
| Setup at SS, func and capture | 0 ps | +10.0 ps in the flow's final report (r14 sign-off: +8.7 ps) | r16 flow, sign-off pending |
| Hold, every mode and corner | 0 ps | +4.9 ps in the flow's final report, every mode at SS and FF (fold coefficient scan hop at FF) | r16 flow, sign-off pending |
| Slew and load limits | 0.32 ns, Liberty loads | the one net that the Vt swaps left at 328 ps got a buffer in the slew stage; sign-off's electrical check not yet reported | r16 flow |
| Port skew against the port budgets' mean | 5% of each period | core 4.1 ps, tx 7.4 ps, orx 3.6 ps, cfg 3.5 ps over the flow's port registers at SS (r14 sign-off: core 11.5, tx 8.7, cfg 5.4, orx 10.3 ps) | r16 flow's final report |
| Placed setup at SS, func and capture | -45 ps | +10.7 ps after the placement repair (-190.4 ps before it) | r14, `make reports` |
| Func hold buffers after the tree | | 1,726 (scan SI 830, cfg to core 700, other 188, reset 1), against 2,063 in r15 | r16, `make hold_classes` |
| Planned size | about 50,000 cells | 68,166 after synthesis, 72,592 routed (without taps and fill); by unit in the specification's Size section | r16 |
| Standard-cell and macro area | | 10,017.6 um2 cells, 15,600.9 um2 in 17 macros | r16, `scripts/area_report.tcl` |
| Die area | at most 47,600 um2 | 266.33 x 178.47 um, 47,531.6 um2 | r16 |
| Starting utilization | 54% | 53.83% | r16 |
| Final utilization (no taps or fill) | | 55.00% | r16 |
| Detailed-route violations | 0 | 0 (route stage), 0 (slew stage) | r16 |
| Core insertion delay | 350 ps | 316.0 ps | r16 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 72.9 ps (transmit bank 7, fed 40 ps early, is the earliest sink) | same |
| tx insertion delay and skew | 350 ps, 80 ps | 239.1 ps, 38.5 ps | same |
| Core to cfg skew at the crossings | 80 ps | 33.6 ps at 943 crossing registers | same |
| SLVT share | 32% of cells | 9.92% of 72,592 cells | r16 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 609, orx 353 | r16 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r16 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r16 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.6% (1.269 against 35.001 mW at TT, r16 SPEF) | `tests/power/run.sh` on the r16 netlist |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| OCC on the layout, SS and FF | exact count, no runt | counts and widths pass; at SS the first shift pulse after capture missed the tx leaf in 5 of 865 windows with `scan_en` raised exactly three tx periods ahead | `tests/occ/layout.sh` on the r15 netlist |
| Power over the workload, static IR drop | 3% drop | power and IR checks pass in r16's sign-off; r14 sign-off: 115.3 mW (TT), drop 1.68% VDD, 1.76% VSS | r16 and r14 sign-off |

The sign-off's notes that bear on this: paths through the SRAMs are estimates on typical-only views; the DRC deck ran on a sample of the die's windows and leaves rules that stock blocks break unjudged; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL checks compare with `scan_en` at 0. The one false path inside a clock (`constraints/exceptions_shift.sdc`, shift_clk into the D pins of scan flops with `scan_en` high) rests on the scan flop's function and on the scan shift simulation.

What is open:

- r16's sign-off had not ended when this README was written (timing, routing, goals and record outstanding), so the block is not released and `runs/signoff.csv` is r14's. `make views` has built all 13 views only on r15's database.
- The OCC simulation on the layout ends in OCC LAYOUT FAIL: `scan_en` reaches the tx root about 0.97 ns late at SS, so the specification's minimum of three functional periods between raising `scan_en` and the next shift edge is about 0.15 ns short. The integration notes ask the tester for a full cycle. Either the rule or the `scan_en` distribution to the root synchronizers needs a change.
- At a release only the main bench counts, and the mutant that holds the core gate request at 1 survives it. A main-bench check of the idle gates caught it, but the sign-off's design check refuses a bench that reaches inside the design, so the check is not in the bench (`tb/README.rst`).
- The Liberty models of `make views` carry no derates or clock uncertainty and have scalar arcs. `make views` ran on r15's database, not yet on r16's.
- There is no test protocol file for pattern generation.
- 830 func hold buffers serve scan SI hops between leaf clusters and 700 serve cfg registers into core, most of them the tap table's write data (run r16's record names the causes).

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
