# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of release 1.2 (run r20), drawn by `scripts/gds_picture.py` (`make final_picture`): M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.44 x 178.47 um and the core 264.28 x 176.31 um.

## Status

**Release 1.2** is the layout of run r20 (`runs/r20_release12.rst`). It was built with `make gds THREADS=8` in a clean clone of the flow and RTL of commit `cda86e3`, then signed off in that clone at later commits that change no input of the build (the stages found themselves up to date). The release commit is the one that brought this README. Releases 1.0 (commit `91aaee0`) and 1.1 (commit `ed51f02`) build from their own commits. ECO 1's scripts (`eco/`) and its sign-off configuration (`signoff/heron_orx_eco1.toml`) stay in the tree for release 1.1. They run at `ed51f02` and are no longer part of the build or CI.

The RTL changed for release 1.2 in commit `59cd1f5` and is otherwise as it was since `9fd7814`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

Release 1.2 mends three faults of release 1.1 in one new layout (review rows R23 to R25):

- `USED_COUNT` could show a count that no fit pass of the running alignment produced: a leftover from power-up at the end of the capture, the count from before a cfg reset, or the previous alignment's count after an aborted capture. Core now clears its count at `START` and marks the reports that follow a solve (`result_solved`), and cfg takes the count only from those.
- `GAIN_I` and `GAIN_Q` kept the previous gain after `START`, until the starting delay was published or for good after an aborted capture. cfg now clears both at `START`.
- The two flops of the tx wake synchronizer were on the tx chain, although they take every free-running `tx_clk` edge in capture. They are now left out of scan like the other root flops ahead of the gates (tx chain 607 flops). The capture-mode exceptions between domains and the sign-off's capture crossing waiver now name only the registers for which their reason holds, and `tx_wake` into the synchronizer keeps the func crossing's bound and is checked as a synchronizer in capture too.

ECO 1's change is now made by the place stage: each `se_meta` flop of the core and tx roots takes `scan_en` from a buffer of its own beside the pin, ahead of the scan enable tree. The arrival at SS is 125.2 ps (core) and 154.2 ps (tx), against bounds of 560 and 810 ps.

In run r20 the sign-off with `--record` ran first (by hand, `signoff run signoff/heron_orx.toml -j 6 --record`, 61 min): `SIGNOFF PASS heron_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Then `make signoff THREADS=8 SIGNOFF_JOBS=6` in the same clone at commit `2870d7e` found the build up to date, ran the sign-off beside `make own_checks` and ended in 58 min with `SIGNOFF PASS heron_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record's 18 figures within 2%) and every own check passing. `signoff run signoff/heron_orx.toml --release`, run in the same clone at commit `00167f1` with its own output folder and partly beside `make signoff` (51 min), ended in `SIGNOFF PASS heron_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the record's 18 figures within 2%. Setup/hold slack in ps by mode and corner: func SS +10.14/+14.31, TT +185.76/+18.93, FF +249.48/+3.93; shift SS +179.93/+26.89, TT +255.96/+13.59, FF +300.19/+3.61; capture SS +10.14/+14.31, TT +185.76/+16.89, FF +249.48/+3.16.

The figures below come from run r20 and its sign-off unless the row says otherwise. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| `USED_COUNT` and gain after `START`, a cfg reset and an aborted capture | as the interface's Registers section | pass; release 1.1 fails with seven misses | bench `test=errors`, r20 sign-off |
| Capture patterns on the netlist, every chain cell | edges and values of the one-domain rule | pass on the final netlist: every chain cell saw exactly its domain's pulses and unloaded the predicted value in 24 patterns (3,545 s) and in the one round of `make own_checks` (`u_tx_ingress.running_q` predicted from the capture edge, see below); release 1.1 fails on the wake synchronizer in every pattern | `tests/scan/capture.sh`, r20 netlist |
| `scan_en` at the `se_meta` D pins, SS | 560 ps core, 810 ps tx (Clock root section) | 125.2 ps core, 154.2 ps tx | `make scan_en_arrival`, r20 |
| OCC on the layout, SS and FF | exact count, no runt, every shift pulse | 865 of 865 shift pulses at both leaves and corners with `scan_en` at the limit of the tester rule; programs 0 to 3 give 0, 1, 2, 2 pulses; narrowest core high 464.4 ps SS, 452.1 FF; tx 515.9 SS, 512.2 FF; 0 runts | `tests/occ/layout.sh`, r20 |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload` |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r20 sign-off |
| RTL lines and branches covered | 90% each | 98.5% and 97.9% | r20 sign-off |
| Mutants caught, all modules | 26 of 30 (85%) | 29 of 30 (96.7%) with the test-mode bench; 27 of 30 (90%) by the main bench alone, which binds at a release (survivors: `largest[5]` of the divider, which is equivalent, the core gate request held at 1 and the core gate's test enable held at 0) | r20 sign-off, `--record` and `--release` |
| Mutants caught, control logic | 14 of 20 (70%) | 20 of 20 | r20 sign-off |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass (gatesim 24 of 24, crossings 13 of 13) | r20 sign-off |
| Placement, macros, grid, routing, DRC, LVS | pass | pass (routing 6 of 6, DRC 0 violations of 258 rules on its sample, LVS 7 of 7) | r20 sign-off |
| Setup, every mode and corner | 0 ps | +10.14 ps at SS (func and capture), slack check 54 of 54 items | r20 sign-off |
| Hold, every mode and corner | 0 ps | +3.16 ps at FF (capture, `s_axil_wdata[1]`), +3.61 (shift), +3.93 (func) | r20 sign-off |
| Slew and load limits | 0.32 ns, Liberty loads | 0 pins over in every mode and corner; worst slew 0.319 ns at SS | r20 sign-off |
| Port skew against the port budgets' mean | 5% of each period | passes in every mode and corner; SS func: core 21.0 ps, tx 14.6, orx 10.9, cfg 8.7 | r20 sign-off |
| Placed setup at SS, func | -45 ps | +10.6 ps after the placement repair (-269.8 ps before it) | r20 `reports/place.txt` |
| Planned size | about 50,000 cells | 68,530 after synthesis, 72,998 routed (without taps and fill) | r20 |
| Standard-cell and macro area | | 10,045.5 um2 cells, 15,600.9 um2 in 17 macros | r20, `scripts/area_report.tcl` |
| Die area | at most 47,600 um2 | 266.44 x 178.47 um, 47,550.8 um2 | r20 |
| Starting utilization | 54% | 53.86% | r20 |
| Final utilization (no taps or fill) | | 55.04% | r20 |
| Detailed-route violations | 0 | 0 (route stage), 0 in the sign-off | r20 |
| Core insertion delay | 350 ps | 322.4 ps | r20 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 68.7 ps | same |
| tx insertion delay and skew | 350 ps, 80 ps | 231.8 ps, 28.5 ps | same |
| Core to cfg skew at the crossings | 80 ps | 40.6 ps at 945 crossing registers | same |
| SLVT share | 32% of cells | 9.70% of 72,998 cells | r20 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 607, orx 353 | r20 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r20 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r20 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.6% (1.268 against 34.746 mW at TT) | `tests/power/run.sh` on the r20 netlist and SPEF |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| Power over the workload | | 115.1 mW at TT, 85.6 mW of it in the macros | r20 sign-off |
| Static IR drop | 3% | 1.91% VDD, 1.96% VSS | r20 sign-off |
| Hand-off views | | GDS, LEF, netlist, SPEF, Liberty at SS, FF and TT, SDC of the three modes; each written SDC times the layout like its source | `make views`, r20 |

The sign-off's notes that bear on this: paths through the SRAMs are estimates on typical-only views; the DRC deck ran on a sample of the die's windows and leaves rules that stock blocks break unjudged; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL checks compare with `scan_en` at 0. The one false path inside a clock (`constraints/exceptions_shift.sdc`, shift_clk into the D pins of scan flops with `scan_en` high) rests on the scan flop's function and on the scan shift simulation.

What is closed: release 1.2's sign-off (SIGNOFF PASS with `--record` and with `--release`, run r20), the three faults of release 1.1 with a test for each that fails on release 1.1, the `scan_en` arrival at both root synchronizers and the OCC simulation on the layout, the project's own clock, area, reset, scan-shift, capture and idle-power checks on the r20 layout, and the hand-off views of release 1.2.

What is open:

- Release 1.2 was built from a clean clone of `cda86e3` and signed off in that clone after it followed main to `2870d7e`, since no later commit changes an input of the build; a fully clean clone of the release commit was not rebuilt after that.
- `u_tx_ingress.running_q` takes the level of the unscanned wake synchronizer. In a tx capture pattern that level settles to `tx_wake` (a core chain flop) two `tx_clk` edges after the tx test mux switches, so pattern generation must model the synchronizer or mask that capture. The capture simulation predicts that one cell from its D at the capture edge. There is no test protocol file for pattern generation.
- Hold at FF is +3.2 ps in capture and +3.6 ps in shift, and the worst signal slew is 0.319 ns at SS against 0.32 ns. A chip that times the block flat may read a few ps less hold inside it, so the margin is thin.
- At a release only the main bench counts. A main-bench check of the idle gates once caught the mutant that holds the core gate request at 1, but the sign-off's design check refuses a bench that reaches inside the design, so the check is not in the bench (`tb/README.rst`).
- The Liberty models of `make views` carry no derates or clock uncertainty and have scalar arcs.
- `scan_en` is constant in every mode, so no sign-off check bounds its path to the root synchronizers. `make scan_en_arrival` is the only check of it, and it measures SS alone.
- The capture simulation takes about 15 to 20 minutes a round of six patterns in Icarus, so `make own_checks` runs one round; the four-round runs on the placed and final netlists of r20 were made by hand. It runs without delays, so the window's timing is checked only by the order of events.
- The flow's port-skew lines and the sign-off's do not agree to the ps: on the same SPEF the flow's arrivals are later and its register sets smaller (`runs/r16_release.rst`). Both pass with room.
- A clean rebuild needs about 30 GB in detailed route, and a sign-off needs 8 to 18 GB, so two sign-offs fill most of the 47 GB.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the tap-table macro, which the kit ships without one |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench and a test-mode bench for the OCC windows |
| `tests/` | generated bench cases (`tests/gen_cases.py`), unit tests, the OCC, reset, scan shift, scan capture and idle power simulations |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, clock trees, hold repair, route, ECO, finish, GDS, reports |
| `eco/` | ECO 1 of release 1.1, on the release 1.0 database (runs at commit `ed51f02`, outside the build) |
| `scripts/` | the floorplan and scan check, clock skew and insertion, utilization and SLVT share, the `scan_en` arrival check, the layout pictures (`eco_picture.py` draws ECO 1's nets at `ed51f02`) |
| `signoff/` | the sign-off configuration of the release, that of ECO 1 (runs at `ed51f02`), their shared settings, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,coverage,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and setup repair, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` with an empty HOME took 6 min 24 s on 15 cores at commit `1defe43`, with little else running.

Other targets: `make synth`, `floorplan`, `grid`, `place` (with the `scan_en` buffers of the root synchronizers), `cts_trial` (insertion and skew of the trees before repair), `cts` (trees, setup repair at SS, hold repair at SS and FF in func, capture and then shift), `route` (global route, setup and hold repair, detailed route), `eco` (Vt swaps for slew, setup and hold on the routed database, one session a mode), `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (the final GDS, drawn as the picture above), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `hold_classes` (func hold buffers by the class of their endpoint), `worst_paths` (the 20 worst setup and hold endpoints of every mode at SS and FF, and the worst of each class), `port_skew_spef` (the flow's port-skew lines under a given SPEF), `unit_size` (cells and area by unit from a synthesis that keeps the hierarchy), `views` and `check_views_damaged` (the hand-off views and the rejection of damaged ones), `scan_en_arrival` (the arrival of `scan_en` at both `se_meta` D pins at SS against its bound), `own_checks` (clock and area scripts, the `scan_en` arrival, the OCC simulation on the layout, reset, scan shift, one round of scan capture and idle power on the final netlist) and `signoff`, which builds the release from a clean checkout and then runs `signoff run` beside `own_checks` (`SIGNOFF_ARGS`, for example `--record`, goes to the sign-off). Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `tests/occ/layout.sh NETLIST SPEF` (the OCC on the layout), `tests/scan/capture.sh NETLIST CHAINS` (capture patterns, `CAPTURE_ROUNDS` rounds of six), `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
