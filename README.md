# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 50,668 synthesized cells (68,804 routed, with the clock tree and hold buffers) and twelve fakeram7_64x256 macros on a 293.76 by 183.6 um outline.

![layout](doc/layout.png)

The picture is the routed design of the finish stage (run 21, flow of commit 231dd02), drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey. `doc/congestion.png` shows the track use per tile at global route (run 21), and `runs/paths.txt` the worst setup and hold path of each mode and corner of run 23.

## Status

The design is **not signed off**, and **RTL freeze is declared**: the RTL, the page count of six and the outline of 293.76 by 183.6 um are fixed, and a later RTL change needs a reason from a report, a review finding or a failing test.

The last RTL change (commit 3f330c8) answered the setup miss of runs 08, 12 and 14 in the page reader's AND-OR tree: the read registers now stand one per macro channel and the output register is split into a west and an east half, with the pipeline's depth and the bench's figures unchanged (`runs/08-page-reader-and-outline.rst`). The smaller netlist called for a new outline at the same 50% starting utilization (commit 085c3ad). The whole flow then ran again to the finish stage (runs 18 to 21). Its routed database and GDS went through two whole `signoff run`s in both modes at all three corners, with the configuration's `[files]` pointed at the finish stage (`6_final.odb`, `6_final.gds`): run 22 with `--record`, which wrote `runs/signoff.csv`, and run 23 after the pending list was brought up to date. Run 23 ended `SIGNOFF OPEN`: 26 checks pass, and slack, electrical and clocks are open, each in `signoff/pending` with its figures. The page reader's paths no longer appear among the worst; what is left is an input-port path of 24 ps, hold on scan paths in the shift mode, slew on estimated wires and one far clock sink. Those are what the ECO round (`make eco`, one round that keeps the wires of unchanged nets) is for. It has not yet run to its end on this design: run 24 repaired 856 slew misses, one setup endpoint and 54 hold endpoints and cloned the far clock sink's leaf buffer in two minutes, and was stopped in detailed routing for lack of time. It repairs hold in the functional mode only, so the shift mode's misses need a pass of their own. The configuration names the round's output, `7_eco.odb`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | signoff bench `test=workload`, run 23 | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | -24.2 ps, 9 endpoints (agg_tdata into the ingress skid registers); shift mode met | signoff slack, run 23 | open |
| Hold at SS, TT and FF, both modes | slack at least 0 | functional: -1.6 ps at FF (5 endpoints), SS and TT met; shift: -10.2 ps SS, -16.4 ps TT, -23.0 ps FF (scan_en into write-data scan enables) | signoff slack, run 23 | open |
| Slew, capacitance | Liberty and SDC limits | 1,675 slew misses at SS (worst 622 ps), 112 at TT, 50 at FF; capacitance met | signoff electrical, run 23 | open |
| Clock-pin slew at TT | at most 60 ps | one of 13,126 pins over, 117.0 ps (port-register skew 38.3 ps of 50 ps at SS) | signoff clocks, run 23 | open |
| Cells | about 48,000 planned, at most 96,000 | 50,668 synthesized, 68,804 routed | signoff size, run 23; `make check-vt`, run 21 | met |
| Starting utilization | 50% | 49.4% (55.8% routed) | floorplan check, run 18; `make check-util`, run 21 | met |
| SLVT share | at most 28% of cells | 1.73% | `make check-vt`, run 21 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.28% VDD (8.96 mV), 1.38% VSS (9.68 mV) at 74.5 mW, 1.25 times the power table's 59.6 mW (the macros' budget of 18.4 mW in sign-off's 77.96 mW is not in that table) | `flow/ir.tcl` on run 22's power table; signoff ir 1.10% VDD and 1.15% VSS at 1.0 times, run 23 | met |
| Reserved M7 tracks | nothing of the block on them | clear: 2,560 signal and 56,910 supply shapes on M7, V6 and V7 and 566 GDS polygons, none in the 1,530 reserved windows | `make check-m7`, run 21 | met |
| Coverage | 90% of lines and branches | 100% and 100% (877 lines, 451 branches) | signoff coverage, run 23 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, run 23 | met |
| Equivalence, gate-level runs, LVS, routing | signoff | pass | run 23 | met |
| DRC | no class of error beyond a stock block's | pass: the flow's deck; GDS matches the database | signoff drc, run 23 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`: run 21 is the flow of commit 231dd02, and runs 22 and 23 judged its database with the sign-off configuration of commits 231dd02 and f7869cb. The static drop maps at 1.25 times load are `doc/ir_vdd.png` and `doc/ir_vss.png`.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the model's unit tests, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make eco` | The ECO round on the routed design: repair on extracted parasitics, reroute of the changed nets, GDS |
| `make views` | Abstract, Liberty per corner, netlist, SPEF and SDC of the finish stage, read by the ECO round |
| `make handoff` | The same views of the signed-off design |
| `make congestion` | The global-route congestion picture |
| `make signoff` | Everything to GDS and the ECO round, the hand-off views, the whole `signoff run`, and the project's own checks |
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
