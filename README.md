# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: about 50,600 placed cells and twelve fakeram7_64x256 macros on a 297.2 by 185.8 um outline.

![layout](doc/layout.png)

The picture is the placed design of commit 5700264, drawn by `make picture PICTURE_DB=build/flow/3_place.odb` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and the flow through placement are complete, and the placed design meets setup at the slow corner with ideal clocks. The clock tree, routing and a whole `signoff run` are the open work; the items that fail stand in `signoff/pending` with their figures.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | bench `test=workload`, commit a705cbd | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | +1.6 ps placed, ideal clocks | placement run, commit 5700264 | open after routing |
| Setup after the clock tree | slack at least 0 | -42.9 ps (3 clock-gate enables) | clock-tree run, commit 5700264 | open |
| Hold at SS and FF, both modes | slack at least 0 | +2.7 ps func, +4.5 ps shift, after the tree | clock-tree run, commit 5700264 | open after routing |
| Cells | about 48,000 planned, at most 96,000 | 50,576 placed | placement run, commit 5700264 | met |
| Starting utilization | 50% | 49.5% | floorplan check, commit 5700264 | met |
| SLVT share | at most 28% of cells | 1.6% | placement run, commit 5700264 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.2% VDD, 1.3% VSS (estimate at an assumed 70 mW, quick placement) | power-grid sizing run, commit f64d167 | open until sign-off |
| Reserved M7 tracks | nothing of the block on them | clear after placement | `make check-m7`, `make check-floorplan`, commit 5700264 | open until routing |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit a705cbd | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, commit a705cbd | met |
| DRC, LVS, antennas, power, drop | signoff | not run | | open |

Timing figures at placement rest on typical-only SRAM timing with a 10% derate and are estimates.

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
