# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: about 50,600 placed cells and twelve fakeram7_64x256 macros on a 297.2 by 185.8 um outline.

![layout](doc/layout.png)

The picture is the routed design of commit d97ef54, drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey.

## Status

The design is **not signed off**, and no whole `signoff run` has been made. The RTL, testbench, models, constraints and the flow through global routing are complete and run from a clean checkout. The placed design meets setup at the slow corner with ideal clocks, and global routing ends without overflow. The first detailed route (run 07) did not converge within its session: it left 4,397 violations after two optimization iterations, at about 20 minutes an iteration, because placement packed the west units into a third of the band (see `runs/04-first-full-pass.rst`). There is therefore no routed database, GDS or hand-off view yet, and every check that needs them stands in `signoff/pending`. The RTL is not frozen: the outline is derived, but the routed timing has not yet said whether the RTL must change.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | bench `test=workload`, commit a705cbd | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | +1.6 ps | placement, ideal clocks, run 04, commit d97ef54 | open |
| | | -42.9 ps (3 clock-gate enables) | after the clock tree, run 05 | open |
| | | -35.0 ps, TNS -143 ps | global route, run 06 | open |
| Hold at SS and FF, both modes | slack at least 0 | +2.7 ps func, +4.5 ps shift | after the clock tree, run 05 | open |
| | | -16.2 ps func | global route, run 06 | open |
| Cells | about 48,000 planned, at most 96,000 | 49,562 synthesized, 50,576 placed, 59,957 after hold repair | runs 04 and 05 | met |
| Starting utilization | 50% | 49.5% | floorplan check, commit d97ef54 | met |
| SLVT share | at most 28% of cells | 1.6% | `make check-vt` on the placed database | met at placement |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.2% VDD, 1.3% VSS (estimate at an assumed 70 mW, quick placement) | grid sizing runs, commit f64d167 | open until sign-off |
| Reserved M7 tracks | nothing of the block on them | clear on the placed database | `make check-m7`, `make check-floorplan` | open until routing |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit a705cbd | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, commit a705cbd | met |
| Routing, DRC, LVS, power, drop, clocks, electrical | signoff | not run | | open |

Figures that rest on the SRAM's typical-only timing with a 10% derate are estimates. Run numbers refer to `runs/runs.rst`.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the model's unit tests, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make views` | Abstract, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | Everything to GDS, the whole `signoff run`, and the project's own checks |
| `make faults` | Each own check on a planted fault, which it must fail |
| `make model` | The Murphi models of the page, tag and credit protocol |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, and the model of fakeram7_64x256 |
| `tb/` | Self-checking top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages, power grid and bump map |
| `scripts/` | Own checks and simulations, with their fault cases |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
