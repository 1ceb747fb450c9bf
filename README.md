# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Routed layout](doc/layout_final.png)

The picture shows the final GDS of run r10 (layout of commit `9fd7814`, finished at commit `224745a`), drawn by `scripts/gds_picture.py`: M3 green, M4 red, M5 blue, M6 orange, M7 violet, SRAM outlines grey. The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge. The die is 266.33 x 178.47 um and the core 264.17 x 176.31 um.

## Status

The design is **not signed off**. Run r10 is the first layout to go through detailed routing (no violation left), fill, GDS and a full `signoff run signoff/heron_orx.toml` in `func`, `shift` and `capture` at SS, TT and FF. The run passed 27 checks and left six open (slack, electrical, clocks, parasitics, power, IR drop). Every other failure was a pending row under which nothing failed any more, and those rows are removed (not yet confirmed by a second run). The misses, each with its figure, are in `signoff/pending` and `runs/r10_first_signoff.rst`:

- Setup at SS: -72.8 ps in `func` and `capture` (5 endpoints in the report, worst in the fold's partial sum). Hold: +3.8 ps in `func`, -0.7 ps on one `capture` endpoint at FF.
- `scan_en` has no buffer tree. The flow repairs with `func`'s constraints, which hold `scan_en` at 0, so its 7,975 loads stay on one net (268 ns of slew at the sign-off).
- Parasitics, power and IR drop could not be judged: the sign-off's SPEF reader takes a node of the port net `s_axil_rdata[26]` for a pin of the output flop of the same name.
- Port skew at the OCC pulse-count registers on the ungated roots (core 242 ps against 44 ps).
- Core insertion delay is 362.4 ps against 350 ps on the routed layout. The tree committed since (run r11, same placement) reads 332.1 ps and 37.5 ps of skew at the tree stage, but has not been routed.
- Placed setup (issue of the trial netlist's step 8) is -166.4 ps against the -45 ps goal.

The figures below come from run r10 unless the row says otherwise. Every timing figure rests on the SRAM macros' typical-only Liberty and is an estimate.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,494 cycles | bench `test=workload`, r10 sign-off |
| Longest pass | 4,200 cycles | 4,119 cycles | same run |
| Bench runs passing | 12 of 12 | 12 of 12 (and the test-mode bench) | r10 sign-off |
| RTL lines and branches covered | 90% each | 98.2% and 97.1% (main bench alone) | r10 sign-off |
| Mutants caught, all modules | 26 of 30 | 27 of 30 | r10 sign-off |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | same run |
| Gate simulation, equivalence, structure, crossings, RTL checks | pass | pass on the final netlist and database | r10 sign-off |
| Placement, macros, grid, antenna, DRC, LVS | pass | pass (DRC on 98 of 486 windows; the SRAMs are black boxes) | r10 sign-off |
| Setup at SS, func and capture | 0 ps | -72.8 ps (open) | r10 sign-off |
| Hold at FF | 0 ps | +3.8 ps func, -0.7 ps capture (open) | r10 sign-off |
| Planned size | about 50,000 cells | 68,105 after synthesis, 74,153 routed (without taps and fill) | r10 |
| Standard-cell and macro area | | 10,092.6 um2 cells, 15,600.9 um2 in 17 macros | r10, `scripts/area_report.tcl` |
| Starting utilization | 54% | 53.83% | r10 |
| Final utilization (no taps or fill) | | 55.17% | r10 |
| Detailed-route violations | 0 | 0 after 7 passes | r10 |
| Core insertion delay | 350 ps | 362.4 ps (open); 332.1 ps at the tree stage of r11 | r10 with its SPEF, `scripts/clock_skew.tcl` |
| Core skew | 80 ps | 79.4 ps; 37.5 ps at the tree stage of r11 | same |
| tx insertion delay and skew | 350 ps, 80 ps | 239.4 ps, 31.4 ps | same |
| Core to cfg skew at the crossings | 80 ps | 63.4 ps | same |
| SLVT share | 32% of cells | 11.3% | r10 |
| Scan chains | 16, core within 10% | core 12 x 534 or 535, cfg 2 x 336, tx 609, orx 353 | r10 |
| Scan shift, every chain | pattern returned | all 16 at their lengths | `tests/scan/run.sh` on the r10 netlist |
| Four-state reset, control outputs | none unknown | none unknown (RTL and r10 netlist) | `tests/reset/run.sh` |
| Idle standard-cell power | 15% of full load | 4.1% (r10 SPEF) | `tests/power/run.sh` on the r10 netlist |
| OCC pulses and reset pins at every phase | exact count, no runt | exact, 0 runts | `tests/occ/run.sh` |
| Static IR drop, power | see the specification | not judged (SPEF name clash, open) | r10 sign-off |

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

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching and detailed placement, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` took 11 min 41 s on 15 cores at commit `8a96561`, beside a detailed-routing run.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts` (trees, setup repair at SS, hold repair at SS and FF), `route`, `finish`, `gds`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database), `final_picture` (the picture above, from the final GDS), `clock_area` and `check_clock_damaged` (the clock and area scripts and their rejection of bad input), `own_checks` (clock and area scripts, reset, scan shift and idle power simulations on the final netlist) and `signoff`, which builds everything from a clean checkout to GDS and runs `signoff run signoff/heron_orx.toml` and `own_checks`. Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
