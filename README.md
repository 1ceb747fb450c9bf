# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of release 1.1 (run r19, ECO 1 on the release 1.0 database), drawn by `scripts/gds_picture.py` (`make final_picture` draws release 1.0's the same way): M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The RTL is frozen at its state since commit `9fd7814`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit message.

**Release 1.1** is release 1.0 with ECO 1, built by run r19 (`runs/r19_release11.rst`) with the flow and ECO of commit `1564dc7`. The release commit is the one that brought this README. Release 1.0 is the layout of run r16 (flow of commit `5449e30`, release commit `91aaee0`), and `make` still rebuilds it unchanged: the rebuilds of r18 and r19 gave the same final database, DEF and netlist as r16, byte for byte.

ECO 1 mends the one miss that release 1.0 left open. `scan_en` reached the `se_meta` flops of the core and tx root synchronizers through the scan enable tree, 778 ps (core) and 1,049 ps (tx) after the pin at SS, so with `scan_en` raised exactly three tx periods before the first shift edge, as the tester rules allow, the OCC simulation on the layout lost that shift pulse at the tx leaf in 1 of 865 windows. The specification's Clock root section now derives the latest arrival that the three-period rule allows (560 ps core, 810 ps tx at SS). The ECO gives each `se_meta` a BUFx6f of its own beside the `scan_en` pin, fed from the port net ahead of the tree, and routes only the five nets it touches. Nothing else moves. The arrival is now 137.5 ps (core) and 191.4 ps (tx), and the OCC simulation passes at SS and FF. The ECO's router holds every other net as special wiring and does not check corner spacing against it, so the ECO routes in rounds: the router's own rule check runs on the spliced layout round the five nets, and a marker on one of them is blocked in the next round. In r19 the first round gave r18's route with its one M3 corner spacing miss, and the second routed `eco1_se_tx` round it.

![ECO 1 nets](doc/eco1_nets.png)

The five nets of ECO 1 (`make eco1_picture`, `scripts/eco_picture.py`): `eco1_se_core` green, `eco1_se_tx` violet, `scan_en` blue, and the two tree nets that lost a load, `net1693` orange and `net1635` red. The buffers beside the pin and the two `se_meta` flops are marked in black, and the SRAMs are grey.

Run r19 is `make THREADS=8 gds` in a clean clone of `c0da2ab` (whose release flow is that of `91aaee0`), which rebuilt release 1.0, then `make signoff THREADS=8 SIGNOFF_JOBS=6` in the same clone fast-forwarded to `1564dc7`, which found release 1.0 up to date and built ECO 1, and `signoff run signoff/heron_orx_eco1.toml -j 6 --record` by hand, since the sign-off refuses `--record` together with `--release` and that make had asked for both. On ECO 1 that run ended in `SIGNOFF PASS heron_orx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` and wrote the ECO's figures to `runs/signoff.csv`. Setup/hold slack in ps by mode and corner: func SS +10.05/+10.55, TT +172.89/+14.08, FF +241.94/+4.93; shift SS +193.44/+21.94, TT +270.70/+14.08, FF +311.53/+4.93; capture SS +10.05/+10.55, TT +172.89/+14.08, FF +241.94/+4.93. `[frozen]`: cells_added=2, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=5. `signoff run --release` on ECO 1, which had passed the 16 checks from lock to IR, was stopped before its verdict when the session ended, so the release bars of 1.1 are not yet shown. The project's own checks pass on both layouts, and `make eco1_release_fails` shows that the arrival check and the OCC simulation still fail on release 1.0.

The figures below come from the sign-off of ECO 1 in run r18 (configuration `signoff/heron_orx_eco1.toml`) unless the row says otherwise. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate, and so are power and IR drop.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| `scan_en` at the `se_meta` D pins, SS | 560 ps core, 810 ps tx (Clock root section) | 137.5 ps core, 191.4 ps tx (release 1.0: 778.0 and 1,048.8 ps) | `make scan_en_arrival`, r19 |
| OCC on the layout, SS and FF | exact count, no runt, every shift pulse | 865 of 865 shift pulses at both leaves and corners, with `scan_en` at the limit of the tester rule; programs 0 to 3 give 0, 1, 2, 2 pulses; narrowest core high 463.1 ps SS, 450.7 FF; tx 515.3 SS, 512.1 FF (release 1.0: 864 of 865 at SS, OCC LAYOUT FAIL) | `tests/occ/layout.sh`, r19 |
| Size of ECO 1 | its own goals | 2 cells added, 0 removed, 0 resized, 0 moved, 5 nets rerouted; pins, outline, logic, clock tree and placement of release 1.0 kept | r18 sign-off, `[frozen]`; r19 `[frozen]` 7 of 7 passed |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r18 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the two test-mode runs) | r18 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1%, as release 1.0 (the RTL and bench are unchanged) (main bench alone) | r16 sign-off; r18 coverage check passed |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (27 by the main bench alone); the survivor, `largest[5]` of the divider, is equivalent | r16 sign-off, `tb/README.rst` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | r16 sign-off |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass | r18 sign-off |
| Placement, macros, grid, routing, DRC, LVS | pass | release 1.0: pass (r18). ECO 1: pass (routing 6 of 6, DRC 3 of 3 on its sample, placement, macros, grid, LVS); in r18 routing and DRC had failed on one M3 corner spacing miss, routed round in r19 | r19 sign-off of ECO 1 |
| Setup, every mode and corner | 0 ps | every mode and corner passes (slack check 54 of 54 items, r18 and r19); release 1.0 at SS +9.95 ps (func and capture), and the ECO touches no timed path | r18 and r19 sign-off |
| Hold, every mode and corner | 0 ps | every mode and corner passes (54 of 54 items); release 1.0 +4.93 ps at FF | r18 sign-off |
| Slew and load limits | 0.32 ns, Liberty loads | 0 pins over in every mode and corner (electrical check, 19 of 19 items); the new `scan_en` nets reach 232.8 ps at SS with the scan_en case analysis lifted | r18 sign-off |
| Port skew against the port budgets' mean | 5% of each period | passes in every mode and corner; release 1.0 SS: core 12.1 ps, tx 5.5, orx 9.2, cfg 6.0 | r18 sign-off |
| Placed setup at SS, func and capture | -45 ps | +10.7 ps after the placement repair (-190.4 ps before it) | r16 and r18 (same reports), `make reports` |
| Func hold buffers after the tree | | 1,726 (scan SI 830, cfg to core 700, other 188, reset 1), against 2,063 in r15 | r16, `make hold_classes` |
| Planned size | about 50,000 cells | 68,166 after synthesis, 72,594 routed (without taps and fill) | r18 |
| Standard-cell and macro area | | 10,017.9 um2 cells, 15,600.9 um2 in 17 macros | r18, `scripts/area_report.tcl` |
| Die area | at most 47,600 um2 | 266.33 x 178.47 um, 47,531.6 um2 | r18 |
| Starting utilization | 54% | 53.83% | r18 |
| Final utilization (no taps or fill) | | 55.00% | r18 |
| Detailed-route violations | 0 | 0 (route stage), 0 (slew stage), 0 (ECO 1, both rounds, and the rule check after round 2), 0 in the sign-off | r19 |
| Core insertion delay | 350 ps | 316.1 ps | r18 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 73.0 ps (transmit bank 7, fed 40 ps early, is the earliest sink) | same |
| tx insertion delay and skew | 350 ps, 80 ps | 239.1 ps, 38.5 ps | same |
| Core to cfg skew at the crossings | 80 ps | 33.6 ps at 943 crossing registers | same |
| SLVT share | 32% of cells | 9.92% of 72,594 cells | r18 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 609, orx 353 | r18 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r18 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r18 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 3.6% (1.269 against 35.002 mW at TT) | `tests/power/run.sh` on the r18 netlist and SPEF |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| Power over the workload, static IR drop | 3% drop | passes (power 7 of 7, IR 2 of 2); release 1.0 115.3 mW at TT, drop 1.68% VDD, 1.76% VSS | r18 sign-off |

The sign-off's notes that bear on this: paths through the SRAMs are estimates on typical-only views; the DRC deck ran on a sample of the die's windows and leaves rules that stock blocks break unjudged; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; equivalence and the RTL checks compare with `scan_en` at 0. The one false path inside a clock (`constraints/exceptions_shift.sdc`, shift_clk into the D pins of scan flops with `scan_en` high) rests on the scan flop's function and on the scan shift simulation.

What is closed: ECO 1's configuration (locked limits, `[frozen]` table, size goals) ended in SIGNOFF PASS in run r19 (`--record`), the `scan_en` arrival at both root synchronizers, the OCC simulation on the layout at SS and FF, and the project's own clock, area, reset, scan-shift and idle-power checks on both layouts in run r19. Release 1.0's sign-off passed in runs r16 (`--release`) and r18 on the same bytes that r19 rebuilt.

What is open:

- `signoff run --release` on ECO 1 has not reached a verdict: r19's run was stopped when the session ended, after passing the 16 checks from lock to IR.
- `make signoff` has not yet ended in SIGNOFF PASS for both configurations in one run by itself. In r19 the ECO's part was asked for `--record` and `--release` together, which the sign-off refuses, and release 1.0's sign-off was stopped 40 minutes in (all it had run passed) to leave memory for the ECO's two runs. With the ECO's figures now in `runs/signoff.csv`, a plain `make signoff` compares both with the record; it was not run.
- `make views` builds the hand-off views of release 1.0 only. For release 1.1 the GDS, netlist, SPEF and DEF are those in `build/heron_orx_eco1`. Its LEF abstract, Liberty models and written SDC were not built; the pins and outline are unchanged (sign-off `[frozen]`), and the Liberty models give `scan_en` no arcs, but they were not compared.
- At a release only the main bench counts, and the mutant that holds the core gate request at 1 survives it. A main-bench check of the idle gates caught it, but the sign-off's design check refuses a bench that reaches inside the design, so the check is not in the bench (`tb/README.rst`).
- The Liberty models of `make views` carry no derates or clock uncertainty and have scalar arcs.
- There is no test protocol file for pattern generation.
- The worst signal slew is on the 0.32 ns limit at SS (0 pins over), and hold at FF is +4.9 ps; a chip that times the block flat may read a few ps less hold inside it, so the margin is thin.
- `scan_en` is constant in every mode, so no sign-off check bounds its path to the root synchronizers. `make scan_en_arrival` is the only check of it, and it measures SS alone.
- The flow's port-skew lines and the sign-off's do not agree to the ps: on the same SPEF the flow's arrivals are about 8% later and its register sets smaller (`runs/r16_release.rst`). Both pass with room.
- 830 func hold buffers serve scan SI hops between leaf clusters and 700 serve cfg registers into core, most of them the tap table's write data (run r16's record names the causes).
- The slew stage's router sweeps the whole die each pass, so the stage takes about an hour for one buffer.
- A clean rebuild needs about 30 GB in detailed route, and a sign-off needs 8 to 18 GB, so two sign-offs fill most of the 47 GB. A sign-off run beside the routing of r18 was killed twice by the out-of-memory killer, and a third sign-off beside two others in r19 once (each had been marked to go first).
- The ECO's rule check between routing rounds covers only the tiles round the five nets; the sign-off's routing check covers the whole die.
- The ECO's finish phase and the arrival check repeat lines of `flow/finish.tcl` and `scripts/port_skew_spef.tcl`, because moving them into the shared flow library would change the inputs of every release stage.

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
| `eco/` | ECO 1 on the release 1.0 database: the patch, the router session that routes only the touched nets, the splice of their wiring, and the routing rounds with the router's rule check on the spliced layout |
| `scripts/` | the floorplan and scan check, clock skew and insertion, utilization and SLVT share, the `scan_en` arrival check, the layout pictures |
| `signoff/` | sign-off configurations of release 1.0 and of ECO 1, their shared settings, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,coverage,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching, detailed placement and setup repair, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` with an empty HOME took 20 min 1 s on 15 cores at commit `543ecc9`, at low priority beside a detailed-routing run and a sign-off.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts_trial` (insertion and skew of the trees before repair), `cts` (trees, setup repair at SS, hold repair at SS and FF in func, capture and then shift), `route` (global route, setup and hold repair, detailed route), `eco` (Vt swaps for slew, setup and hold on the routed database, one session a mode), `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (release 1.0's final GDS, drawn as the picture above), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `hold_classes` (func hold buffers by the class of their endpoint), `worst_paths` (the 20 worst setup and hold endpoints of every mode at SS and FF, and the worst of each class), `port_skew_spef` (the flow's port-skew lines under a given SPEF), `unit_size` (cells and area by unit from a synthesis that keeps the hierarchy), `views` and `check_views_damaged` (the hand-off views of release 1.0 and the rejection of damaged ones), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the release 1.0 netlist), `eco1` (ECO 1 on the release 1.0 database, into `build/heron_orx_eco1`), `scan_en_arrival` (the arrival of `scan_en` at both `se_meta` D pins at SS against its bound, by default on the ECO's layout), `eco1_checks` (that check, the OCC simulation on the layout, and the clock, area, reset, scan shift and idle power checks on the ECO's layout), `eco1_release_fails` (the arrival check and the OCC simulation on the release 1.0 layout, which must both fail), `eco1_picture` (the picture of the ECO's nets) and `signoff`, which builds release 1.0 and ECO 1 from a clean checkout and then runs `signoff run` on both configurations beside the own checks of both layouts and `eco1_release_fails` (`SIGNOFF_ARGS`, for example `--record`, goes to both sign-offs and `ECO1_SIGNOFF_ARGS` to the ECO's alone). Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `tests/occ/layout.sh NETLIST SPEF` (the OCC on the layout), `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
