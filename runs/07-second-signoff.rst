Sign-off of the second ECO round
================================

The database and GDS of run 12 (``8_eco.odb``, ``8_eco.gds``; flow of commit 4f2288d) were judged by two whole runs, ``signoff run signoff/obb.toml -j 15``, both modes at SS, TT and FF, with the bump feed points as ``power.sources``. Each took 18 minutes.

Run 13 (``--record``) wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL obb (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

Both failures were pending rows whose checks had passed (``nothing fails under the pending row obb:clocks: remove the row``, and the same for record). The rows were removed, the slack and electrical rows given this run's figures, and run 14 (commit 311dfe4) ended::

    SIGNOFF OPEN obb (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure within its band (``setup_slack_ns -0.11646, recorded as -0.11646``).

==============  ===================================================================================
Check           Result (run 14)
==============  ===================================================================================
bench           12 of 12 runs pass, 0.9846 data beats a cycle
coverage        100% of 875 lines and 449 branches
mutants         30 of 30, 20 of 20 control
equiv, rtl      pass
gatesim         24 of 24 items
clocks          worst clock-pin slew 43.1 ps at TT (limit 60), none over; port-register skew 44.0, 42.4 and 47.9 ps at SS, TT and FF (limit 50)
power           78.49 mW on the workload at TT
ir              1.60% (11.2 mV) VDD and 1.58% VSS at 1.0 times (limit 2.4%)
drc             the flow's deck, 258 rules; no wire, via, pin or cell differs between GDS and database
lvs, routing    pass
slack           open: setup -116.5 ps at SS on 20 endpoints (0.84 ns in all); hold -5.2 ps SS, -4.9 ps TT, -16.3 ps FF (82 endpoints), both modes
electrical      open: 487 slew pins at SS (299 TT, 254 FF), worst 1,048 ps; capacitance met
==============  ===================================================================================

The worst setup and hold path of each mode and corner are in ``runs/paths.txt`` (``scripts/path_excerpts.py`` on run 14's reports; the same paths as run 13's). The setup paths are those of the page reader's tree (record ECO rounds on the routed design). The fast-corner hold misses are on the macros' write-data pins of page 0, which the second round's hold repair met only on its estimates (+3.9 ps at a 10 ps margin); the slow- and typical-corner misses are one scan input and two scan paths.

The clock-pin slew that failed run 08 (137.6 ps) is met after the leaf clones of both rounds. The port-register skew at FF, 47.9 ps against 50 ps, has 2 ps to spare: a later change to the tree must keep it.

The project's own checks on the same database and GDS (``make check-m7 check-vt check-util sim-scan check-floorplan ir-maps``):

==========================  =====================================================================================
Check                       Result
==========================  =====================================================================================
``make check-m7``           5,910 signal and 57,660 supply shapes on M7, V6 and V7, 1,238 M7 polygons in the GDS, none in the 1,548 reserved windows
``make check-vt``           2.63% SLVT (LVT 19,181, RVT 44,884, SLVT 1,730 of 65,795)
``make check-util``         48.03% at the floorplan, 54.54% routed
``make check-floorplan``    every item passes on the routed database
``make sim-scan``           all 16 chains shift a 48-bit pattern through intact
``make ir-maps``            13.5 mV VDD (1.92%) and 13.3 mV VSS (1.90%) at 1.25 times the workload's power (limit 3%)
``make handoff``            abstract, netlist, SDC and one Liberty and SPEF per corner of the signed-off database
==========================  =====================================================================================

``make faults`` then planted each own check's fault in a copy of this database (the floorplan check's in a copy of the placed one), and each of the six checks failed on its bad input. Correction (runs 61 and 62): the M7 case's fault script stops with a segmentation fault on a routed database before its check runs, and the faults rule then took the stop for a failing check, so the M7 check was most likely not seen to fail here (port ECO record, "The M7 fault case").
