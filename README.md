# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 50,668 synthesized cells (63,822 routed, with the clock tree and hold buffers) and twelve fakeram7_64x256 macros on a 293.76 by 183.6 um outline.

![layout](doc/layout.png)

The picture is the final design, the ECO round's routed database of run 26 (flow of commit 39d134b), drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey. `doc/congestion.png` shows the track use per tile at the route stage's last global route (run 25), `doc/bumps.png` the bump map, `doc/ir_vdd.png` and `doc/ir_vss.png` the static drop at 1.25 times the peak workload's power, and `runs/paths.txt` the worst setup and hold path of each mode and corner of run 28.

## Status

The design is **not signed off**. RTL freeze is declared: the RTL of commit 3f330c8, the page count of six and the outline of 293.76 by 183.6 um are fixed, and the outline is one of the specification's locked limits.

The closure work of this revision (`runs/09-closure.rst`) followed each class of miss of run 23 to its cause. Hold was repaired three times, on placement parasitics at the tree and route stages, which stacked 15,262 delay cells and made the input-port setup miss; it is now repaired once, at both corners, on global-route parasitics, with 7,759 delay cells. Slew is repaired on global-route parasitics with the scan_en tree kept out of the repair. The clock tree stage clones a leaf for any sink far from its buffer. Placement is timing- and routability-driven at a density from the utilization plan, and the aggregator pins are spread over the west edge. The ECO round runs a functional and a shift-mode session. Run 25 (commit 4d51611, `make finish THREADS=8`) routed the design with no DRC marker in 1 h 12 min at a peak of 37.1 GB, and run 26 (commit 39d134b, `make eco`) repaired and rerouted 741 nets in 1 h. Sign-off run 27 (`signoff run --record`, which wrote `runs/signoff.csv`) and run 28 judged the ECO round's database in both modes at all three corners. Run 28 ended `SIGNOFF OPEN`: 28 checks pass, and slack and electrical are open, each in `signoff/pending` with its figures.

What is open:

- Slack: setup -8.6 ps at SS on 43 endpoints, page 4's write enable into its south macro's write data through a hold delay cell on the broadcast; hold -4.7 ps at FF (4 scan paths of the APB read data) and -4.1 ps at SS in the shift mode (one path). The ECO round repairs on the finish stage's parasitics and leaves new nets without any until they are routed.
- Electrical: 10 scan ports have no port buffer, because the chains are stitched after `buffer_ports` in the new placement order. `flow/place.tcl` buffers every scan port from commit c74a93f on, checked through placement only; the routed design predates it.
- The project's Liberty check (`make check-liberty`) fails on the hand-off models of run 26 at every corner: 105, 99 and 95 of 3,970 arcs at SS, TT and FF, all clock-to-output, with the model up to 88 ps below the block's own timing. On run 21's database every arc was within the tolerance. The cause is not found.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | signoff bench `test=workload`, run 28 | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | -8.6 ps, 43 endpoints (0.18 ns in all), page 4 write enable into its south macro's write data; shift mode met | signoff slack, run 28 | open |
| Hold at SS, TT and FF, both modes | slack at least 0 | functional: -4.7 ps at FF (4 endpoints); shift: -4.1 ps at SS (1), -4.7 ps at FF (4); TT met | signoff slack, run 28 | open |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | slew, capacitance and fanout met; 10 scan ports without a buffer | signoff electrical, run 28 | open |
| Clock-pin slew at TT, port-register skew | at most 60 ps; within 50 ps of the mean | none over 60 ps, worst 39.2 ps; port-register skew 42.0, 32.1 and 26.5 ps at SS, TT and FF | signoff clocks, run 28 | met |
| Cells | about 48,000 planned, at most 96,000 | 50,668 synthesized, 63,822 routed | signoff size, run 28; `make check-vt` on run 26 | met |
| Outline | at most 53,935 um2 (293.76 by 183.6 um) | 53,934 um2 | signoff goals, run 28 | met |
| Starting utilization | 50% | 49.4% (54.3% routed) | floorplan check, run 25; `make check-util` on run 26 | met |
| SLVT share | at most 28% of cells | 1.61% | `make check-vt` on run 26 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.21% VDD (8.45 mV), 1.37% VSS (9.57 mV) at 96.38 mW, 1.25 times the workload's 58.74 mW and the macros' 18.36 mW; sign-off 0.97% and 1.09% at 1.0 times | `make ir-maps` on run 26 with run 28's power table; signoff ir at 1.0 times, run 28 | met |
| Reserved M7 tracks | nothing of the block on them | clear: 656 signal and 56,910 supply shapes on M7, V6 and V7 and 190 GDS polygons, none in the 1,530 reserved windows; abstract: 1,530 strips, every reserved track open | `make check-m7`, `make check-abstract` on run 26 | met |
| Hand-off timing models | within the stated tolerance of the block's own timing | SS, TT and FF fail: 105, 99 and 95 of 3,970 clock-to-output arcs, the model up to 88 ps below the block's own timing | `make check-liberty` on run 26 | open |
| Coverage | 90% of lines and branches | 100% and 100% (877 lines, 451 branches) | signoff coverage, run 28 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, run 28 | met |
| Equivalence, gate-level runs, LVS, routing, power | signoff | pass; power 77.1 mW on the workload at TT | run 28 | met |
| DRC | no class of error beyond a stock block's | pass: the flow's deck on 114 of 570 windows; GDS matches the database | signoff drc, run 28 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`. Runs 25 and 26 are the flow of commits 4d51611 (placement to finish) and 39d134b (ECO round); runs 27 and 28 judged the ECO round's database and GDS with the sign-off configuration of this revision, run 27 before the electrical row joined the pending list. The own checks on the final database (`make checks`, `make check-floorplan`, `make check-abstract`) pass, `make check-liberty` fails as listed, and each of the eight fault cases of `make faults` failed its check. Release 1.0 has not been made, since a release may have nothing open.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result. Figures in this file come from runs with `THREADS=8`, make's default, which pins the tools' thread count so that a run repeats exactly.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the model's unit tests, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make eco` | The ECO round on the routed design, a functional and a shift-mode session: repair on extracted parasitics, reroute of the changed nets, GDS |
| `make views` | Abstract, Liberty per corner, netlist and SPEF of the finish stage, read by the ECO round |
| `make handoff` | The hand-off views of the final design: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, a self-contained SDC per mode |
| `make update-views` | Copies the abstract and the Liberty models into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make congestion` | The global-route congestion picture |
| `make signoff` | Everything to GDS and the ECO round, the hand-off views, the whole `signoff run`, and the project's own checks |
| `make faults` | Each own check on a planted fault, which it must fail |
| `make ir-maps`, `make bump-picture` | Static IR maps at 1.25 times the peak workload's power, macros included, and the bump map over the outline |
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
| `views/` | Abstract and Liberty models handed to integration, rebuilt by `make handoff` |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
