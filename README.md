# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of run r16 (`make signoff` from a clean clone, with the flow of commit `5449e30`), drawn by `scripts/gds_picture.py` (`make final_picture`): M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The RTL is frozen at its state since commit `9fd7814`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

**Release 1.0** is the layout of run r16 (flow of commit `5449e30`). The tag `v1.0` marks the commit that brought this README.

Run r16 (`runs/r16_release.rst`) is `make signoff` in a clean clone, with the flow of commit `5449e30`: the SRAM feeds of the tap table and transmit banks 6 and 7 aimed 40 ps ahead (func hold buffers 2,063 to 1,726), an ECO that takes its slack bounds in ps and swaps Vt for slew, setup and hold in every mode, and a slew stage that buffers the nets a Vt swap cannot mend. The clone took commit `3368964` before its ECO stage and `5449e30` before its slew stage, so every stage ran with the flow files of the final commit. On its final database `signoff run signoff/heron_orx.toml --record` ended in SIGNOFF PASS (28 checks passed, 1 h 48 min at -j 7) and wrote `runs/signoff.csv`, and `signoff run --release`, which compares the run with that record, then ended in SIGNOFF PASS (29 checks passed, record included, 1 h 41 min at -j 12). The sign-off half of r16's own `make signoff` had been stopped by the end of a session before its timing checks reported, so both runs were started on their own on the build that `make signoff` made. `make views` built all 13 views from the same database, and the project's own checks pass on it.

A rebuild in another clean clone (run r17, commit `ecf6a4b`, 8 threads) made the same reports as r16 at every stage that it ran, synthesis to ECO, and its routed and ECO databases are the same bytes as r16's. Its slew stage and finish were not run.

The figures below come from run r16's sign-off (`runs/r16_release.rst`) unless the row says otherwise. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r16 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r16 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1% (main bench alone) | r16 sign-off |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (27 by the main bench alone); the survivor, `largest[5]` of the divider, is equivalent | r16 sign-off, `tb/README.rst` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass | r16 sign-off |
| Placement, macros, grid, routing, DRC, LVS | pass | pass; 0 router violations | r16 sign-off |
| Setup, every mode and corner | 0 ps | func and capture: +9.95 ps SS (fold `coef_now[1][7]` to `part_sum[1][161]`), +172.6 TT, +241.9 FF; shift: +193.4 SS, +270.6 TT, +311.4 FF | r16 sign-off |
| Hold, every mode and corner | 0 ps | func and capture: +10.9 ps SS, +14.1 TT, +4.93 FF (fold coefficient scan hop); shift: +22.1 SS, +14.1 TT, +4.93 FF | r16 sign-off |
| Slew and load limits | 0.32 ns, Liberty loads | 0 pins over in every mode and corner; worst slew 0.32 ns at SS (on the limit), worst load 17.3 of 23.0 fF; clock slew 56.4 of 60 ps at TT | r16 sign-off |
| Port skew against the port budgets' mean | 5% of each period | SS: core 12.1 ps, tx 5.5, orx 9.2, cfg 6.0; FF: core 22.6 (limit 44.4), tx 18.8 (50.9), orx 7.0, cfg 6.5 | r16 sign-off |
| Placed setup at SS, func and capture | -45 ps | +10.7 ps after the placement repair (-190.4 ps before it) | r16 (r14 read the same), `make reports` |
| Func hold buffers after the tree | | 1,726 (scan SI 830, cfg to core 700, other 188, reset 1), against 2,063 in r15 | r16, `make hold_classes` |
| Planned size | about 50,000 cells | 68,166 after synthesis, 72,592 routed (without taps and fill); by unit in the specification's Size section | r16 |
| Standard-cell and macro area | | 10,017.6 um2 cells, 15,600.9 um2 in 17 macros | r16, `scripts/area_report.tcl` |
| Die area | at most 47,600 um2 | 266.33 x 178.47 um, 47,531.6 um2 | r16 |
| Starting utilization | 54% | 53.83% | r16 |
| Final utilization (no taps or fill) | | 55.00% | r16 |
| Detailed-route violations | 0 | 0 (route stage), 0 (slew stage), 0 in the sign-off | r16 |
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
| OCC on the layout, SS and FF | exact count, no runt | every count and width passes (programs 0 to 3 give 0, 1, 2, 2 pulses; narrowest core high 463.1 ps SS, 450.7 FF; tx 515.3 SS, 512.1 FF); at SS the first shift pulse after capture missed the tx leaf in 1 of 865 windows with `scan_en` raised exactly three tx periods ahead | `tests/occ/layout.sh` on the r16 netlist |
| Power over the workload, static IR drop | 3% drop | 115.3 mW at TT (macros 85.6 mW); drop 1.68% VDD, 1.76% VSS, at observation bank 6 | r16 sign-off |

The sign-off's notes that bear on this: paths through the SRAMs are estimates on typical-only views; the DRC deck ran on a sample of the die's windows and leaves rules that stock blocks break unjudged; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL checks compare with `scan_en` at 0. The one false path inside a clock (`constraints/exceptions_shift.sdc`, shift_clk into the D pins of scan flops with `scan_en` high) rests on the scan flop's function and on the scan shift simulation.

What is closed: every check of the sign-off command at release on r16 (timing in all three modes at SS, TT and FF, electrical, clocks, port skew, routing, DRC on its sample, LVS by tracing, power, IR, coverage, mutants, the bench's alignment and pass goals, the die-area goal), the project's own clock, area, reset, scan-shift and idle-power checks, the views, and the OCC pulse counts and widths on the layout.

What is open:

- The OCC simulation on the layout ends in OCC LAYOUT FAIL: `scan_en` reaches the tx root's synchronizer through the scan enable tree 0.97 ns after the port at SS (r15's SDF), so the specification's minimum of three functional periods between raising `scan_en` and the next shift edge is about 0.12 ns short (3.17 against 3.05 ns in r15; 1 window of 865 missed in r16, 5 in r15). The integration notes ask the tester for a full cycle. Either the rule or the `scan_en` path to the two root synchronizers needs a change.
- At a release only the main bench counts, and the mutant that holds the core gate request at 1 survives it. A main-bench check of the idle gates caught it, but the sign-off's design check refuses a bench that reaches inside the design, so the check is not in the bench (`tb/README.rst`).
- The Liberty models of `make views` carry no derates or clock uncertainty and have scalar arcs.
- There is no test protocol file for pattern generation.
- The worst signal slew is on the 0.32 ns limit at SS (0 pins over), and hold at FF is +4.9 ps; a chip that times the block flat may read a few ps less hold inside it, so the margin is thin.
- The flow's port-skew lines and the sign-off's do not agree to the ps: on the same SPEF the flow's arrivals are about 8% later and its register sets smaller (`runs/r16_release.rst`). Both pass with room.
- 830 func hold buffers serve scan SI hops between leaf clusters and 700 serve cfg registers into core, most of them the tap table's write data (run r16's record names the causes).
- The slew stage's router sweeps the whole die each pass, so the stage takes about an hour for one buffer.
- A clean rebuild needs about 30 GB in detailed route; with the sign-off beside it the machine ran out of memory once (run r17).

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

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,coverage,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and setup repair, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` with an empty HOME took 11 min 15 s on 15 cores at commit `990dc9d`, at low priority beside a detailed-routing run.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts_trial` (insertion and skew of the trees before repair), `cts` (trees, setup repair at SS, hold repair at SS and FF in func, capture and then shift), `route` (global route, setup and hold repair, detailed route), `eco` (Vt swaps for slew, setup and hold on the routed database, one session a mode), `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (the picture above, from the final GDS), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `hold_classes` (func hold buffers by the class of their endpoint), `worst_paths` (the 20 worst setup and hold endpoints of every mode at SS and FF, and the worst of each class), `port_skew_spef` (the flow's port-skew lines under a given SPEF), `unit_size` (cells and area by unit from a synthesis that keeps the hierarchy), `views` and `check_views_damaged` (the hand-off views and the rejection of damaged ones), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the final netlist) and `signoff`, which builds everything from a clean checkout to GDS and runs `signoff run signoff/heron_orx.toml` (with `SIGNOFF_ARGS`, for example `--record`) and `own_checks`. Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `tests/occ/layout.sh NETLIST SPEF` (the OCC on the layout), `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
