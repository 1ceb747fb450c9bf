# Heron-ORX

Heron-ORX aligns the undersampled observation path of a 5G massive-MIMO transmitter to its transmit reference. It captures 8,192 transmit samples and 2,048 observation samples, folds the reference onto the observation's aliases with a fractional-delay filter decimated by four, fits delay, gain and phase by Gauss-Newton least squares in eight passes, and streams model and observed sample pairs to the DPD adaptation engine. It is one flat ASAP7 block, `heron_orx`, with a 1.125 GHz core clock, three more functional clocks, a scan clock and 17 SRAM macros.

![Placed layout](doc/layout_placed.png)

The picture shows the placed design of commit `1b95620` (run r05): macros in orange, standard-cell density in blue (dark above 60% of a 4 um tile). The eight transmit banks sit in mirrored pairs along the north edge, the tap table in the north-east corner and the eight observation banks along the south-west edge.

## Status

The design is **not signed off**. It has been taken through placement with stitched scan chains and a trial clock tree. Routing, GDS and the full `signoff run` are the next step. Setup timing after placement misses by 255.9 ps in `func` and `capture`, in the gain update behind the used-sample floor compare, the accumulator rows behind the core reset's fan-out, the performance counters and three solver stages (see `runs/r06_buffers_kept.rst`). Run r06 is the RTL of commit `a4ce079` with the flow of commit `39feaae`.

| Target | Limit | Measured | From |
| --- | --- | --- | --- |
| Alignment, first read of pass 1 to last beat | 38,000 cycles | 37,463 cycles | bench `test=workload`, commit `a4ce079` |
| Longest pass | 4,200 cycles | 4,116 cycles | bench `test=workload`, commit `a4ce079` |
| Bench runs passing | 12 of 12 | 12 of 12, 51 s | `signoff run --only bench`, commit `a4ce079` |
| RTL lines and branches covered by the bench | 90% each | 98.3% and 96.1% | `signoff run --only coverage`, commit `94846da` |
| Mutants caught, all modules | 26 of 30 | 23 of 30 (open) | `signoff run --only mutants`, commit `a4ce079` |
| Mutants caught, control logic | 14 of 20 | met | same run |
| OCC pulses, no truncated pulse | exact count | exact, 0 runts | `tests/occ/run.sh`, commit `a4ce079` |
| Planned size | about 50,000 cells | 67,221 placed cells | run r06 |
| Starting utilization | 54% | 53.95% | run r06 |
| Setup, func, SS, placed | 0 ps | -255.9 ps (open) | run r06 |
| Setup, capture, SS, placed | 0 ps | -255.9 ps (open) | run r06 |
| Setup, shift, SS, placed | 0 ps | +200.1 ps | run r06 |
| Hold, SS, placed | 0 ps | +11.2 ps | run r06 |
| Core insertion delay, trial tree | 350 ps | 397.9 ps (open) | run r06 |
| Core skew, trial tree | 80 ps | 88.1 ps (open) | run r06 |
| tx insertion delay, trial tree | 350 ps | 252.3 ps | run r06 |
| tx skew, trial tree | 80 ps | 28.9 ps | run r06 |
| SLVT share | 32% of cells | 9.0% | run r06 |
| Scan chains | 16, core within 10% | core 12 x 501 or 502, cfg 334 and 335, tx 606, orx 350 | run r06 |
| Core to cfg skew, idle power ratio, static IR drop, DRC, LVS | see the specification | not yet run | |

Figures that rest on the SRAM macros' typical-only Liberty (the transmit read path, every timing figure above) are estimates.

Open items are listed in `signoff/pending`, each with its reason. The run table and the record of each run that decided something are in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the tap-table macro, which the kit ships without one |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated bench cases (`tests/gen_cases.py`), unit tests, the OCC simulation |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow: synthesis, floorplan and grid, scan, placement, trial clock tree, reports |
| `scripts/` | the floorplan and scan check, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/heron_orx.toml --only lock,design,bench,mutants` beside the flow through synthesis, floorplan, power grid, scan swap, global placement with scan stitching and detailed placement, then `signoff run --early` on the placed database and the floorplan and scan check (`make check`). The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin. A clean run of `.ci/run` took 7 min 49 s on 15 cores at commit `39feaae`.

Other targets: `make synth`, `floorplan`, `grid`, `place`, `cts_trial`, `reports`, `picture`, `check_damaged` (shows that the check rejects a damaged database). Unit tests: `tests/unit/*/run.sh`, `tests/occ/run.sh`, `python3 -m model.selftest`, `python3 tests/gen_cases.py --check`.
