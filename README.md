# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 50,668 synthesized cells (64,026 routed, with the clock tree and hold buffers) and twelve fakeram7_64x256 macros on a 293.76 by 183.6 um outline.

![layout](doc/layout.png)

The picture is the final design, the hold stage's database (`build/flow/8_hold.odb`) of run 46, which run 51 rebuilt from a clean checkout with the same DEF, drawn by `make picture` (scripts/unit_map.py). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey. `doc/congestion.png` shows the track use per tile at the route stage's last global route (run 39), `doc/bumps.png` the bump map, `doc/ir_vdd.png` and `doc/ir_vss.png` the static drop at 1.25 times the peak workload's power, and `runs/paths.txt` the worst setup and hold path of each mode and corner of run 51's sign-off.

## Status

The design is **signed off**, and release 1.1 is commit bc6d10f. One `make signoff` from a clean checkout of commit c203896 (run 51: every stage from synthesis through the ECO round and the hold stage, the hand-off views, the whole sign-off run with `--record`, and the own checks) ended `SIGNOFF PASS obb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record` in both modes at SS, TT and FF, and every own check passed. Its lock check had nothing to compare in the clone, and `signoff run signoff/obb.toml --release` on bc6d10f in this checkout, on run 51's build, ended `SIGNOFF PASS obb: 30 passed; not applicable: frozen, antenna, levels, faults`, the lock and the record included (run 52). RTL freeze is declared: the RTL of commit 3f330c8, the page count of six and the outline of 293.76 by 183.6 um are fixed, and the outline is one of the specification's locked limits.

Run 51 took 4 h 14 min on 8 threads, 1 h 25 min of it in the route stage's detailed route (peak 37.2 GB) and 1 h 11 min in the ECO round's. Its stage logs equal those of runs 39, 43 and 46, which built the design step by step, and its figures equal those of sign-off run 48 (`runs/11-models-and-clean-run.rst`). Release 1.0 (commit 6c283eb) handed over timing models that held the SDC's output load. The models were written again without it (run 50), and run 51 rebuilt them equal to the committed ones. Release 1.1 carries them and supersedes release 1.0 for integration.

Nothing of the specification's targets is open. What is not done or stays weak:

- Run 51 started on commit 236d11d and was moved to c203896 during the route stage, before any stage that reads the change (the models, their check and records).
- The hold stage closes the last 3.57 ps of hold, left by the ECO round on four APB read-data registers, by threshold flavour (37 cells slowed) where the paths have setup slack to spare. The ECO round's own estimate of a routed clock clone's effect was some 9 ps short.
- The timing models of release 1.0 held the SDC's 5 fF inside their clock-to-output tables, so that a top adding its own load counted it twice (up to 16.5 ps late at SS, which hides as much of a hold miss at the top). The models in `views/` are written without it since run 50, and `make check-liberty` now bounds the clock-to-output at 1 ps either way and checks it with 5 fF at the top too (`runs/11-models-and-clean-run.rst`). The earlier note that the block's timing ignored the 5 fF was a misreading: it does count it.
- Some output port buffers sit far from their pins (`dma_tag[4]` 63 um, `apb_ready` 89 um; 27 output wires over 1 kOhm). With 5 fF at the top the models read up to 3.7, 4.2 and 4.8 ps early at SS, TT and FF, within the wires' Elmore share, which the integration notes ask the top to add.
- The Liberty check's bound with a load at the top is the Elmore share of each port's wire, which is loose against what was measured (10.6 ps allowed and 4.8 ps found on `dma_tdata[87]` at FF).
- The clock tree's spread is not reduced, the longest nets take M2 to M4 (M7 carries about 1 mm of signal wire), and the own IR maps treat each macro as one node.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | signoff bench `test=workload`, run 51 | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | +31.4 ps (ingress clock gate's enable from `agg_tvalid`); shift mode +837.2 ps | signoff slack, run 51 | met |
| Hold at SS, TT and FF, both modes | slack at least 0 | functional +6.0, +6.2 and +5.0 ps; shift +5.6, +6.2 and +5.0 ps at SS, TT and FF | signoff slack, run 51 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | no pin over a limit; every switching port buffered | signoff electrical, run 51 | met |
| Clock-pin slew at TT, port-register skew | at most 60 ps; within 50 ps of the mean | none over 60 ps, worst 39.9 ps; port-register skew 38.6, 29.5 and 24.3 ps at SS, TT and FF | signoff clocks, run 51 | met |
| Cells | about 48,000 planned, at most 96,000 | 50,668 synthesized, 64,026 routed | signoff size and `make check-vt`, run 51 | met |
| Outline | at most 53,935 um2 (293.76 by 183.6 um) | 53,934 um2 | signoff goals, run 51 | met |
| Starting utilization | 50% | 48.9% at the floorplan (54.35% routed) | `make check-util`, run 51 | met |
| SLVT share | at most 28% of cells | 1.60% | `make check-vt`, run 51 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.19% VDD (8.35 mV), 1.36% VSS (9.50 mV) at 96.40 mW, 1.25 times the workload's 58.76 mW and the macros' 18.36 mW; with pages 4 and 5 accessed, VSS 1.98% (13.86 mV); sign-off 0.95% and 1.09% at 1.0 times | `make ir-maps`, run 51; `flow/ir.tcl` with `IR_ACTIVE_PAGES` on run 46, whose DEF run 51 reproduced; signoff ir at 1.0 times, run 51 | met |
| Reserved M7 tracks | nothing of the block on them | clear: 745 signal and 56,910 supply shapes on M7, V6 and V7 and 209 GDS polygons, none in the 1,530 reserved windows; abstract: every reserved track open | `make check-m7`, `make check-abstract`, run 51 | met |
| Hand-off timing models | within the stated tolerance of the block's own timing | SS, TT and FF pass: 3,970 arcs each within 1 ps (worst 0.003 ps) with no load at the top; with 5 fF every clock-to-output within 1 ps above and the wire's Elmore share below (worst 3.7, 4.2 and 4.8 ps below) | `make check-liberty`, runs 50 and 51 | met |
| Coverage | 90% of lines and branches | 100% and 100% (877 lines, 451 branches) | signoff coverage, run 51 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, run 51 | met |
| Equivalence, gate-level runs, LVS, routing, power | signoff | pass; power 77.12 mW on the workload at TT | run 51 | met |
| DRC | no class of error beyond a stock block's | pass: the flow's deck, 258 rules; GDS matches the database | signoff drc, run 51 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`. Run 51 is `make signoff` from a clean checkout of c203896, with the sign-off configuration of this revision, and its own checks (`make checks`, `make check-liberty`, `make check-abstract`, `make check-floorplan`, `make ir-maps`) pass. `make faults`, which is not part of `make signoff`, ran on run 51's database after it, and each of its eight fault cases failed its check (the Liberty case on 3,927 of 3,970 arcs). Release 1.0 is commit 6c283eb: `signoff run signoff/obb.toml --release` on it (run 49) ended `SIGNOFF PASS obb: 30 passed; not applicable: frozen, antenna, levels, faults`, the record check included. Release 1.1 is commit bc6d10f (run 52, as above). Later commits change only this file, the run records and the integration notes.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result. Figures in this file come from runs with `THREADS=8`, make's default, which pins the tools' thread count so that a run repeats exactly.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the model's unit tests, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make eco` | The ECO round on the routed design, a functional and a shift-mode session: repair on extracted parasitics, reroute of the changed nets, GDS |
| `make hold` | The hold stage on the ECO round's routed database: hold endpoints within 5 ps take a slower threshold flavour of their launching cells, without routing; GDS and SPEF |
| `make views` | Abstract, Liberty per corner, netlist and SPEF of the finish stage, read by the ECO round |
| `make handoff` | The hand-off views of the final design: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, a self-contained SDC per mode |
| `make update-views` | Copies the abstract and the Liberty models into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make congestion` | The global-route congestion picture |
| `make signoff` | Everything to GDS, the ECO round and the hold stage, the hand-off views, the whole `signoff run`, and the project's own checks |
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
