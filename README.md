# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 49,550 synthesized cells (61,128 after the clock tree and hold repair) and twelve fakeram7_64x256 macros on a 297.2 by 185.8 um outline.

![layout](doc/layout.png)

The picture is the routed design of the second ECO round (run 12, flow of commit 4f2288d), drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey. `doc/congestion.png` shows the track use per tile at global route (run 06), and `runs/paths.txt` the worst setup and hold path of each mode and corner of run 14.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and the whole flow to GDS, with two ECO rounds, run from a clean checkout. The routed design of the second ECO round (run 12) went through one whole `signoff run` in both modes at all three corners (run 13, configuration of commit 4f2288d, with `--record`, which wrote `runs/signoff.csv`). Run 13 ended `SIGNOFF FAIL` only because two pending rows, clocks and record, had nothing left to fail; with them removed, a second whole run (run 14, commit 311dfe4) compared its figures with the record and ended `SIGNOFF OPEN`: 27 checks pass, everything but timing and slew: function, coverage, mutants, equivalence, RTL against netlist, gate-level runs, structure, crossings, placement, routing, grid, power, IR drop, DRC, LVS, clocks, constraints and the record. Setup misses by 116.5 ps on 20 endpoints of the page reader's AND-OR tree, hold by 5 to 16 ps, and 487 pins break the slew limit at the slow corner; those stand in `signoff/pending` with their figures. The setup miss calls for an RTL change (a register stage inside the page tree, `runs/06-eco-rounds.rst`), which has not been made, so **RTL freeze is not declared**.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | signoff bench `test=workload`, run 14 | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | -116.5 ps, 20 endpoints (page reader tree) | signoff slack, run 14 | open |
| Hold at SS, TT and FF, both modes | slack at least 0 | -5.2 ps SS, -4.9 ps TT, -16.3 ps FF (82 endpoints, macro write data) | signoff slack, run 14 | open |
| Slew, capacitance | Liberty and SDC limits | 487 slew misses at SS (worst 1,048 ps); capacitance met | signoff electrical, run 14 | open |
| Clock-pin slew at TT | at most 60 ps | 43.1 ps, no pin over (port-register skew 47.9 ps of 50 ps at FF) | signoff clocks, run 14 | met |
| Cells | about 48,000 planned, at most 96,000 | 49,550 synthesized, 65,795 after repair | signoff size, `make check-vt`, run 12 | met |
| Starting utilization | 50% | 49.5% (54.5% routed) | floorplan check, run 04; `make check-util`, run 12 | met |
| SLVT share | at most 28% of cells | 2.63% | `make check-vt`, run 12 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.92% VDD (13.5 mV), 1.90% VSS (13.3 mV), 78.5 mW workload | `make ir-maps` on run 13's power table; signoff ir 1.60% at 1.0 times | met |
| Reserved M7 tracks | nothing of the block on them | clear: 5,910 signal and 57,660 supply shapes on M7, V6 and V7 and 1,238 GDS polygons, none in the 1,548 reserved windows | `make check-m7`, run 12 | met |
| Coverage | 90% of lines and branches | 100% and 100% (875 lines, 449 branches) | signoff coverage, run 14 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, run 14 | met |
| Equivalence, gate-level runs, LVS, routing | signoff | pass | run 14 | met |
| DRC | no class of error beyond a stock block's | pass: the flow's deck, 258 rules; GDS matches the database | signoff drc, run 14 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`. The static drop maps at 1.25 times load are `doc/ir_vdd.png` and `doc/ir_vss.png`.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the model's unit tests, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make eco` | Both ECO rounds on the routed design: repair on extracted parasitics, reroute, GDS |
| `make views` | Abstract, Liberty per corner, netlist, SPEF and SDC of the finish stage, read by the first ECO round |
| `make handoff` | The same views of the signed-off design |
| `make congestion` | The global-route congestion picture |
| `make signoff` | Everything to GDS and both ECO rounds, the hand-off views, the whole `signoff run`, and the project's own checks |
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
