# obb: orbit block builder and DMA writer

`obb` takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats with a header, a trailer and a CRC-32, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the DMA write port of a PCIe Gen5 x16 controller. It is one flat block in ASAP7 at 1.0 GHz: 50,668 synthesized cells (64,075 routed, with the clock tree and hold buffers, in release 1.2's run 60) and twelve fakeram7_64x256 macros on a 293.76 by 183.6 um outline.

![layout](doc/layout.png)

The picture is the port ECO's database (`build/flow/9_ports.odb`, run 55, which runs 58 and 60 rebuilt with the same DEF), drawn by `make picture PICTURE_DB=build/flow/9_ports.odb` (scripts/unit_map.py; the default database is now the functional ECO's). Macros are dark grey in two rows of three facing pairs. Registers are coloured by unit: ingress blue, compactor cyan, framer green, page writer olive, page reader orange in the macro channels, allocator and DMA writer red, egress purple, control pink. Synthesis flattens the logic, so the other cells are light grey. `doc/ports.png` shows each signal port's first cell before the port ECO (red, with a line to its pin) and after it (blue, at the pins). `doc/congestion.png` shows the track use per tile at the route stage's last global route (run 39), `doc/bumps.png` the bump map, `doc/ir_vdd.png` and `doc/ir_vss.png` the static drop at 1.25 times the peak workload's power (drawn again, unchanged, in run 60), and `runs/paths.txt` the worst setup and hold path of each mode and corner of run 60's sign-off of the port ECO.

## Status

Release 1.2 (commit ad4d51e) is the signed-off release. It is one `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean checkout of that commit (run 60: a fresh clone beside the specification's locked limits, an empty build folder and HOME, not moved between commits while it ran, 19:47 to 00:15 the next day UTC). It rebuilt the base design and the port ECO, wrote the hand-off views, ran every own check and judged both designs with the release bars:

- `signoff run signoff/obb_ports.toml --release`, the final design: the port ECO, with release 1.1's database as its frozen start. `SIGNOFF PASS obb_ports: 31 passed; not applicable: antenna, levels, faults` (lock, record and the goals included).
- `signoff run signoff/obb.toml --release`, the base design: `SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.
- Every own check passed on the port ECO's database, the port wire check among them (0 of 1,355 signal ports over 250 Ohm). The hand-off views that it built equal the committed ones in `views/`.

Since commit 7abfe4f the sign-off bench also holds every STATUS read against the DMA port: IDLE may read high only if the port was free within the snapshot's 70 ns, so an IDLE that rises while the back end still holds a page fails. With it, release 1.2's RTL passes the bench, coverage and mutants (run 98: 12 runs, lines and branches 100%, mutants 30 of 30 and 20 of 20), and 9 of the 12 runs fail when the back end's idle register is never loaded (`runs/14-status-idle.rst`). Run 60, release 1.2's sign-off, ran the bench before that commit.

Release 1.2 supersedes release 1.1 (commit bc6d10f, runs 51 and 52), whose database is its start. Release 1.1's placer had left port buffers anywhere between their register and their pin (368 signal port wires over 250 Ohm, up to 2.30 kOhm). `flow/ports.tcl` (`make ports`) moves every signal port's first cell to its pin, repairs what the move made slower, and routes the changed nets again. Every signal port's wire is now within 174 Ohm, and the clock tree, the logic, the ports and the outline are release 1.1's (`runs/12-port-eco.rst`). Release 1.0 (commit 6c283eb, run 49) was superseded by release 1.1, since its models held the SDC's output load. RTL freeze stands: the RTL of commit 3f330c8, the page count of six and the outline of 293.76 by 183.6 um are fixed, and the outline is one of the specification's locked limits.

Release 1.3 is in progress and not released. It adds PAGE_WAIT_COUNT at 0x038, the core cycles in which the page writer waited for a free page, and raises the register map version in ID to 0x0101 (Design review, row I1), as a functional ECO on release 1.2's routed database (`runs/13-functional-eco.rst`):

- The change is kept as patches in `eco/` to the RTL, the bench and the four-state bench, which `make eco-source` applies to a copy in `build/eco/src`. `signoff/obb.toml` and `signoff/obb_ports.toml` read `design.json`, release 1.2's RTL in `rtl/`, which stays the base flow's input. `signoff/obb_func.toml` reads `eco/design.json`, the patched copy. `make check-release-db` holds the rebuilt release 1.2 DEFs to the digests of run 60; its command (`scripts/def_digest.py check`) passed on this build folder on 2026-12-28, run by hand.
- On the patched RTL the sign-off bench, coverage and mutants pass (run 71: 12 runs, 0.9846 data beats a cycle, lines and branches 100%, mutants 30 of 30 and 20 of 20), as do the page wait count's saturation bench and the four-state check.
- `scripts/eco_patch.py` derives the patch from the patched synthesis: 33 registers rewired (the read data and the error response), 96 added, 393 gates copied and 256 freed. Its simulation once matched a net that ORs the core reset with a 20-input AND to the reset alone; sign-off's `equiv` found the two count bits that it broke (run 77), and the patterns now have chunks in which every variable shares one bias, on which `scripts/eco_verify.py` fails on that database with the same two registers.
- `make eco-func` now routes the changed nets in a scratch session in which every other wire is held as special wires, and splices them into the stage's DEF; a second round repairs both modes on the first round's extraction. On run 80's database (the stage of commit dc179ec, continued by hand with the route step's freeing near markers that commit 880dfc7 holds) no clock net was routed again but the 24 leaves that gain registers, and 115 of 64,641 unchanged signal nets were (`make route-diff` passes; the port ECO's route re-routed 252 clock nets), every own check passed (port wires, M7, SLVT share, utilization, scan shift, four-state, hand-off models, abstract, floorplan), and in the stage's own extraction hold at FF is +5.0 ps in both modes and the read-data register `apb_rdata[2]` has +51.0 ps of hold at FF and 43.5 ps of clock slew. `doc/eco_func.png` shows that database's new cells (red, the 96 registers dark red) and the 256 removed ones (blue).
- Its sign-off (run 81, check lines in `runs/81-signoff.txt`) failed: `SIGNOFF FAIL obb_func (not signed off): 26 passed; failed: equiv, routing, drc, lvs, record`. LVS found 70 shorts, the routing check 470 markers and DRC 109 corner-to-corner spacings. Each of the routing check's markers lies between a wire that the ECO routed and one that its route held, or between a held wire and a new scan register, whose input pin is on M2: the router holds pins and held wires alike as fixed and reported none of them. `equiv` left 115 bits of the framer's `staged_term` undecided, with no register found different, and `rtl` passed against the patched RTL. Timing, power, IR drop, the frozen check and the four ECO goals passed (638 cells added, 256 removed, 0 moved, 1,406 nets routed again); hold at FF is +5.0 ps in both modes and the worst clock-pin slew at TT 48.7 ps, the two targets of the port ECO's lost margin (`runs/13-functional-eco.rst` has the figures before and after).
- Commit 880dfc7 frees the kept nets over the new cells before the route, checks the spliced DEF for shorts after each attempt (`scripts/def_shorts.py`, which passes on release 1.2's DEF and fails on run 80's with 169 pairs), and keeps the clock tree's M2 wires free of newly placed cells. Run 82, the stage at that commit, freed 136 held nets over the new cells before its first route, and both its rounds routed with no router marker and no short in that check.
- The router's own checker (`drt::check_drc`) then showed the cause of the remaining misses (run 87): on run 82's spliced DEF of round 2 it found 263 markers with a grid of 3 um, against 25 on release 1.2's DEF, 218 of them corner spacings, 200 of those between a net that a round routed and a held net, and on the scratch session's DEF, where the held nets are special, none. The scratch router checks shorts against held wires but not corner spacing, end-of-line or metal spacing. Commits 04ac760 and 28fdff6 check each spliced DEF with that checker against the round's start DEF (`flow/eco_route_loop.sh`, `scripts/drc_markers.py`) and route again only the nets that new markers name, with keep-out boxes where a routed net met a held wire above M2. Run 85 (`make eco-func` at that stage) did not converge: round 1's new markers fell from 208 to 49 in eight attempts, since each attempt's routed nets make new corner spacings against held wires at about half a marker a net, and make stopped there. The corner-spacing misses against held wires had no remedy that ends until commit 6e1aa3a (next item).
- The scratch router checks only shorts against special wires. Since commit 6e1aa3a, once a round's spliced DEF routes cleanly, the nets that the router's checker names are routed again with the held wiring near their guides marked FIXED (`scripts/def_fixed.py`): the router does not rip FIXED wiring up but checks every rule against it. In run 95 (`make eco-func THREADS=12`, stopped with the session) round 1 closed: 223 new checker markers, then 3, then none, where run 85's loop had gone 208, 103, 57, 49. Round 2 was still routing; there is no new database yet.
- Sign-off's `equiv` cannot decide 115 bits of the framer's `staged_term` (run 81), the CRC data term: ABC maps the whole flat design at once, so the patched synthesis groups those XOR trees otherwise than release 1.2's synthesis, from which the layout's come (all 128 cones differ in structure), and ABC with 40 and 400 times the check's conflict limit did not end in 40 minutes (run 88). `make anf-equiv` (`scripts/anf_equiv.py`) decides them exactly by their algebraic normal form over GF(2): 128 of 128 equal on run 80's database (run 89), and its fault case fails. `signoff/pending` lists `obb_func:equiv:registers` with a reason starting with 'tool:', and this check stands in for it. Tried again with signoff 1.6d (run 96): the same 115 registers undecided, shown as open under the pending row.
- `make faults` passed all 12 fault cases on run 80's database (run 84), `route-diff-fault`, `check-release-db-fault` and `def-shorts-fault` among them. `anf-equiv-fault`, added since, was run by its commands (run 89), not by `make faults`.
- Not yet done: a signed-off database of the ECO, its hand-off views (`views/` holds release 1.2's), and release 1.3's clean `make signoff`. A clean `make signoff` would now take about 6 h 20 min on 8 threads (run 60's 3 h 33 min to the port ECO, about 1 h 42 min for the ECO stage as runs 79 and 80 measured it, 7 min of hand-off and about 55 min of sign-off), over the 5 h 30 min budget. That estimate is from the machine of run 60. On the machine of run 97 the base design's route stage alone ran 2 h 56 min without finishing, and release 1.2 was not rebuilt there (`runs/13-functional-eco.rst`).

`make signoff` now builds the functional ECO and runs `signoff run` on `signoff/obb_func.toml` alone. The base design's and the port ECO's configurations still run by name (`make signoff-run-obb`, `make signoff-run-obb_ports`), but a clean `make signoff` no longer runs them: their databases are release 1.2's, which the digest check confirms, and running them beside the final design's sign-off would lengthen the release run. Until release 1.3 is made, `views/` holds release 1.2's views, and the functional ECO's `rebuilt` check compares its own hand-off with them, so it fails until they are replaced from a signed-off ECO database.

What is not done or stays weak:

- Release 1.3 is not made, and the functional ECO is not signed off (see above). `flow/eco.tcl` and `flow/ports.tcl` keep their own copies of the steps that `flow/eco_steps.tcl` now holds, since moving them needs both stages run again to show DEF-equal databases. The ECO stage's route attempts take 8 to 34 minutes each, however few nets they route, since the detailed router's passes cover the whole die; run 85's round 1 took 2 h 20 min in eight attempts and did not end clean (`runs/85-route.txt`).
- Sign-off's `equiv` leaves the framer's `staged_term` undecided (see above); an own check, `make anf-equiv`, stands in for it, and covers those 128 registers only.
- The patch is found and checked by simulation on matched registers, with the APB address enumerated because random addresses missed a changed decode (run 63's patch left `apb_slverr` wrong, which `scripts/eco_verify.py` caught), and with shared-bias chunks since run 77; only sign-off's `equiv` and `rtl` checks prove it.
- At full input rate PAGE_WAIT_COUNT rises by about one cycle a page even with timely completions once the page store is full (after about six pages with completions near 250 cycles, about 256 with immediate ones), because the DMA port carries 65 beats a page against the page writer's 64 (the same cycle makes the throughput 64/65). The bench asserts that figure rather than a count of zero.
- The port ECO (release 1.2) cost hold margin at one register: hold at FF fell from +5.0 to +0.8 ps in both modes, and its clock pin's slew rose from 39.9 to 58.0 ps at TT (limit 60), both at `apb_rdata[2]$_SDFF_PN0_`. Its clock leaf kept its routing, but its coupling capacitance rose from 6.0 to 13.0 fF at TT, 8.4 fF of it now to a wire that the ECO's own repair put on `apb_wdata[29]`, which runs 72 um on the next M6 track (sign-off's extraction, `scripts/net_coupling.py`). The data path's cells are of the slowest flavour already, and nothing is repaired after the ECO's detailed route. Shift-mode hold at SS fell from +5.6 to +3.6 ps because the ECO's route re-routed a clock trunk of the status capture registers, which added 73 Ohm ahead of their leaf buffer.
- The port ECO's detailed route also re-routed 252 clock nets and 173 signal nets that it did not change (236 and 174 when `scripts/route_diff.py` compares shapes rather than text); the frozen check keeps the tree's cells, places and sinks, not its wires.
- The port ECO's repairs ran on placement estimates for the changed nets.
- The hold stage closes the last 3.57 ps of hold, left by the ECO round on four APB read-data registers, by threshold flavour (37 cells slowed) where the paths have setup slack to spare. The ECO round's own estimate of a routed clock clone's effect was some 9 ps short.
- The timing models of release 1.0 held the SDC's 5 fF inside their clock-to-output tables (up to 16.5 ps late at SS); the models since run 50 are written without it.
- The own checks' fault cases run in `make faults`, outside `make signoff`, and the sign-off configurations hold no `[[fault]]` entry, so sign-off's faults check is not applicable. Until commit dfa835e, after the release commit, `make faults` took a crash of a fault script for a failing check, and the M7 case did crash (run 62).
- The clock tree's spread is not reduced, the longest nets take M2 to M4 (M7 carries about 0.7 mm of signal wire), and the own IR maps treat each macro as one node.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained throughput within an orbit block | at least 64 in 66 beats a cycle (0.9696) | 0.9846 | signoff bench `test=workload`, run 60 | met |
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 30 ps uncertainty, 5% OCV | slack at least 0 | +32.3 ps (ingress clock gate's enable from `agg_tvalid`); shift mode +832.0 ps | signoff slack, run 60 | met |
| Hold at SS, TT and FF, both modes | slack at least 0 | functional +6.1, +6.4 and +0.8 ps; shift +3.6, +6.4 and +0.8 ps at SS, TT and FF | signoff slack, run 60 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each switching port | no pin over a limit; every switching port buffered | signoff electrical, run 60 | met |
| Clock-pin slew at TT, port-register skew | at most 60 ps; within 50 ps of the mean | none over 60 ps, worst 58.0 ps; port-register skew 38.6, 29.5 and 24.3 ps at SS, TT and FF | signoff clocks, run 60 | met |
| Cells | about 48,000 planned, at most 96,000 | 50,668 synthesized, 64,075 routed | signoff size and `make check-vt`, run 60 | met |
| Outline | at most 53,935 um2 (293.76 by 183.6 um) | 53,934 um2 | signoff goals, run 60 | met |
| Starting utilization | 50% | 48.9% at the floorplan (54.37% routed) | `make check-util`, run 60 | met |
| SLVT share | at most 28% of cells | 1.60% | `make check-vt`, run 60 | met |
| Static IR drop per rail at 1.25 times peak-workload power | at most 3% of 0.7 V | 1.19% VDD (8.33 mV), 1.36% VSS (9.51 mV) at 96.46 mW, 1.25 times the workload's 58.81 mW and the macros' 18.36 mW; with pages 4 and 5 accessed, VSS 1.98% (13.88 mV); sign-off 0.95% and 1.09% at 1.0 times | `make ir-maps` in run 60; `flow/ir.tcl` with `IR_ACTIVE_PAGES` on run 55's database; signoff ir at 1.0 times, run 60 | met |
| Reserved M7 tracks | nothing of the block on them | clear: 830 signal and 56,910 supply shapes on M7, V6 and V7 and 226 GDS polygons, none in the 1,530 reserved windows; abstract: every reserved track open | `make check-m7`, `make check-abstract`, run 60 | met |
| Hand-off timing models | within the stated tolerance of the block's own timing | SS, TT and FF pass: 3,970 arcs each within 1 ps (worst 0.002 ps) with no load at the top; with 5 fF every clock-to-output within 1 ps above and the wire's Elmore share below (worst 0.31, 0.30 and 0.32 ps below) | `make check-liberty`, run 60 | met |
| Port wires (the ECO's own target) | no signal port over 250 Ohm from its pin to its first cell | 0 of 1,355 over; worst 173.6 Ohm (`apb_wdata[4]`); release 1.1: 368 over, worst 2,296.8 Ohm | `make check-port-wires`, run 60 | met |
| ECO frozen against release 1.1 | logic, ports, pins, outline and clock tree unchanged; at most 1,345 cells moved and 3,082 nets routed again | pass; 1,339 moved, 3,082 routed again, 49 added, 4 resized | signoff frozen and goals, run 60 | met |
| Coverage | 90% of lines and branches | 100% and 100% (877 lines, 451 branches) | signoff coverage, run 60 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, run 60 | met |
| Equivalence, gate-level runs, LVS, routing, power | signoff | pass; power 77.17 mW on the workload at TT | run 60 | met |
| DRC | no class of error beyond a stock block's | pass: the flow's deck, 258 rules; GDS matches the database | signoff drc, run 60 | met |

Figures that rest on the SRAM's typical-only timing with a 10% derate, and the macro power, are estimates. Run numbers refer to `runs/runs.rst`. The table's figures come from run 60, release 1.2's `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean checkout of commit ad4d51e. Every figure of both sign-off reports equals run 59's (only the simulation time differs), and runs 56, 57 and 59 judged the same port ECO: run 55's on run 51's database in this checkout, and run 58's from a clean checkout of commit 7e3df66, which stopped at the hand-off. Run 60's DEFs of the finish stage, the ECO round, the hold stage and the port ECO equal run 58's byte for byte (the flow's DEFs hold no date, so the earlier wording, apart from the date line, was wrong). The accessed-page drop cases ran on run 55's database with run 56's power table, and run 60's DEF and power table equal both. `make faults`, which is not part of `make signoff`, ran on run 55's database in run 61 (commit dfa835e), and each of its nine fault cases failed its check with a line of the check's own (the port wire case on its bound, 368 signal ports over 250 Ohm on the base design). Until that commit the M7 case's fault script crashed on a routed database before the check ran, and `make faults` took the stop for a failing check, so the earlier records' M7 fault results are not supported (`runs/12-port-eco.rst`, "The M7 fault case"). Release 1.0 is commit 6c283eb (run 49); release 1.1 superseded it, since its models held the SDC's output load.

## Building

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model` only, Rumur. `build/` holds every result. Figures in this file come from runs with `THREADS=8`, make's default, which pins the tools' thread count so that a run repeats exactly.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on release 1.2's RTL and `--only lock,design,bench` on the patched RTL, the model's unit tests, the four-state simulation of both, the page wait count's saturation bench, the flow through placement, the floorplan and scan check, the SLVT and utilization checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish` | Clock tree, routing, fill and GDS |
| `make eco` | The ECO round on the routed design, a functional and a shift-mode session: repair on extracted parasitics, reroute of the changed nets, GDS |
| `make hold` | The hold stage on the ECO round's routed database: hold endpoints within 5 ps take a slower threshold flavour of their launching cells, without routing; GDS and SPEF. Its database is the base design, release 1.1 |
| `make ports` | The port ECO on the hold stage's database: every signal port's first cell at its pin, repair, the changed nets routed again; database, GDS and SPEF of release 1.2 |
| `make eco-source`, `make eco-synth` | The patched design of release 1.3: a copy of `rtl/`, `tb/` and the four-state bench with the patches in `eco/` applied, in `build/eco/src`; its synthesis with the base flow's settings |
| `make eco-func` | The functional ECO on the port ECO's database: the patch from the patched synthesis (`scripts/eco_patch.py`), checked by simulation (`scripts/eco_verify.py`), placed with every other cell locked, repaired in both modes, the changed nets routed in a scratch session with every other wire held (`flow/eco_route.tcl`), spliced into the stage's DEF (`scripts/def_splice.py`) and checked for shorts (`scripts/def_shorts.py`); a second round repairs on the first round's extraction; database, GDS and SPEF of the final design |
| `make views` | Abstract, Liberty per corner, netlist and SPEF of the finish stage, read by the ECO round |
| `make handoff` | The hand-off views of the final design (the functional ECO's database): GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, a self-contained SDC per mode |
| `make update-views` | Copies the abstract and the Liberty models into `views/`, where sign-off holds them equal to the rebuilt ones |
| `make congestion` | The global-route congestion picture |
| `make signoff` | Everything to GDS, the ECO round, the hold stage, the port ECO and the functional ECO, the digest check of release 1.2's DEFs, the hand-off views, `signoff run` on the final design (`signoff/obb_func.toml`) beside the project's own checks, then the drop maps |
| `make signoff-run-obb`, `make signoff-run-obb_ports` | `signoff run` on the base design and on the port ECO (release 1.2), which `make signoff` no longer runs |
| `make check-release-db` | The DEFs of the finish stage, the ECO round, the hold stage and the port ECO against the digests of release 1.2's run (`eco/release-1.2.sha256`, written by `scripts/def_digest.py`) |
| `make route-diff` | The nets whose routing the functional ECO changed, by class: clock nets, signal nets that it changed, signal nets that it did not (`scripts/route_diff.py`) |
| `make anf-equiv` | The next states of the framer's `staged_term` in the functional ECO's database against the patched synthesis, by their algebraic normal form (`scripts/anf_equiv.py`); it stands in for the registers that sign-off's `equiv` leaves undecided |
| `make check-port-wires` | The port wire check on the final design's extraction: every signal port within 250 Ohm from its pin to its first cell |
| `make faults` | Each own check on a planted fault, which it must fail |
| `make ir-maps`, `make bump-picture`, `make port-picture`, `make eco-picture` | Static IR maps at 1.25 times the peak workload's power, macros included; the bump map over the outline; the port cells before and after the port ECO; the cells that the functional ECO added and removed |
| `make model` | The Murphi models of the page, tag and credit protocol |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, and the model of fakeram7_64x256 (release 1.2, the base flow's input) |
| `eco/` | Release 1.3's change as patches to the RTL, the bench and the four-state bench, the patched design's `design.json`, and the digests of release 1.2's DEFs |
| `tb/` | Self-checking top-level testbench (release 1.2's; the patched copy adds the page wait count's checks) |
| `tests/` | Four-state bench, cell models and saved cases of the own checks, and the page wait count's saturation bench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Synthesis settings and the Tcl stages, power grid and bump map |
| `scripts/` | Own checks and simulations, with their fault cases, and the functional ECO's patch tools |
| `signoff/` | Sign-off configurations (`obb.toml` the base design and `obb_ports.toml` the port ECO, both on `design.json`; `obb_func.toml` the functional ECO on `eco/design.json`; all three including `obb.design.toml`), locked limits and the pending list |
| `views/` | Abstract and Liberty models handed to integration, rebuilt by `make handoff` |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
