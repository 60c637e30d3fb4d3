# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 49,550 synthesized cells (61,128 after the clock tree and hold repair) and twelve fakeram7_64x256 macros on a 297.2 by 185.8 um outline.

![layout](doc/layout.png)

The picture is the routed design of commit d97ef54, drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and the whole flow to GDS run from a clean checkout, and the first routed design (run 07, commit d97ef54) has been judged by `signoff` in five parts (run 08). Function, equivalence, structure, crossings, placement, routing, grid, power, IR drop, DRC and LVS pass on it. Setup misses by 92 ps, hold by up to 25 ps, 2,856 pins break the slew limit and 5 clock pins the clock-slew limit; those stand in `signoff/pending` with their figures. The ECO stage now runs in two rounds (`make eco`, record `runs/06-eco-rounds.rst`): the first (run 10) repaired on the routed parasitics but routed the whole design again, which undid its timing repairs (setup -315 ps); the second repairs on the first round's wires and reroutes only the changed nets, and is the design that `make signoff` judges. The RTL is not frozen.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | bench `test=workload`, commit a705cbd | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | -92.4 ps, 67 endpoints | signoff timing, run 08 | open |
| Hold at SS and FF, both modes | slack at least 0 | -24.8 ps SS, -19.0 ps FF | signoff timing, run 08 | open |
| Slew, capacitance | Liberty and SDC limits | 2,856 slew and 9 capacitance misses | signoff electrical, run 08 | open |
| Clock-pin slew at TT | at most 60 ps | 137.6 ps on 5 of 14,153 pins | signoff clocks, run 08 | open |
| Cells | about 48,000 planned, at most 96,000 | 49,550 synthesized, 61,128 placed after hold repair | signoff size and placement, run 08 | met |
| Starting utilization | 50% | 49.5% (53.7% routed) | floorplan check, run 04; signoff placement, run 08 | met |
| SLVT share | at most 28% of cells | 2.3% | `make check-vt` on run 07's database | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.90% VDD, 1.88% VSS (77.8 mW workload) | `make ir-maps` on run 08's power table; signoff ir 1.58% at 1.0 times | met |
| Reserved M7 tracks | nothing of the block on them | clear: 4,409 signal and 57,660 supply shapes on M7, V6 and V7 and 940 GDS polygons, none in the 1,548 reserved windows | `make check-m7` on run 07's database and GDS | met |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit a705cbd | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, commit a705cbd | met |
| Equivalence, gate-level runs, LVS, routing | signoff | pass | run 08 | met |
| DRC | no class of error beyond a stock block's | pass on 114 of 570 windows | signoff drc, run 08 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`. The static drop maps at 1.25 times load are `doc/ir_vdd.png` and `doc/ir_vss.png`.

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
