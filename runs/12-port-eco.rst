Port ECO: every signal port's first cell at its pin
===================================================

Release 1.1 left port buffers far from their pins: the placement stage runs ``buffer_ports`` before its timing-driven placement, and the placer put each buffer anywhere on the line from its register to the pin (``dma_tag[4]`` 63 um away, ``apb_ready`` 89 um). A top sees that wire only through the abstract and the timing models, which hold it as a lumped capacitance. This record gives the ECO that moves every signal port's first cell to its pin on the released database, its own sign-off configuration and the figures before and after (runs 53 to 56). The RTL, the base flow's scripts, the page count and the outline are unchanged, so ``make`` still rebuilds the release 1.1 database as before.

The stage
---------

``flow/ports.tcl`` (``make ports``) runs on the hold stage's database ``build/flow/8_hold.odb`` in two sessions, as the ECO round does. Timing uses the hold stage's own extraction (``build/flow/8_hold.spef``, which no stage read before) for every net whose pins stayed, and placement estimates for the nets whose pins moved or that a repair adds.

- The functional session removes the filler and, for every signal port, takes the first cell found on the port's net: an input's load or an output's driver. A buffer or delay cell on a net of its own is moved to the pin's centre, pulled inside the core by the cell's size. The ten constant outputs shared one tie cell with a scan flop's input; each gets a copy of the tie cell at its pin. The clock ports ``clk`` and ``pclk`` are left out, since their trees are frozen, and the three ``apb_prot`` inputs reach no cell.
- The legalizer then runs with every other cell locked, so that only the moved and new cells find sites. The stage stops if a port's cell ends more than 5 um from its pin, or if a port no longer reaches the cell that was put there.
- Repair: ``repair_design`` with the ECO round's 10% margins, then setup repair with a margin of 45 ps and without buffer removal (which could take a port's buffer away from its pin), then hold repair with a 5 ps margin, and legalization again.
- The shift session repairs hold with the shift SDC, removes the wires of every net whose pins changed, routes them globally and in detail, and writes the database, DEF, GDS and its own SPEF. The database takes its name last, so that a session that stops after the route leaves no ``9_ports.odb`` for make to take as done.

Run 55 (the committed stage, on run 51's database):

=====================================================  =============================================================
Step                                                   Result
=====================================================  =============================================================
Port cells                                             1,345 moved (584 HB4 delay cells, 732 BUFx2, 29 larger buffers), 10 tie cells added; 6 ended on their old site, so sign-off counts 1,339 moved
Legalization                                           worst 2.12 um from its pin (``apb_addr[6]``); 49 cells legalized after repair, the farthest moved 23.6 um (a repair buffer)
Functional session, its own view                       setup +52.0 ps before, +20.0 ps after the move, +45.9 ps after repair; hold +5.0 ps throughout
``repair_design``                                      21 slew misses: 39 buffers in 20 nets, 1 cell resized
Setup repair (margin 45 ps)                            4 endpoints, 3 cells to a faster threshold flavour
Hold repair, both modes                                no endpoint under 5 ps on the session's parasitics
Global route                                           2,673 nets, overflow 0, 9 s
Detailed route                                         1 h 8 min on 8 threads, peak 38.4 GB, 0 markers
Own extraction, shift mode                             setup +832.0 ps, hold +0.8 ps (``apb_rdata[2]$_SDFF_PN0_/D`` at FF)
=====================================================  =============================================================

Trials before it, on the same database:

- Run 53: setup repair with the ECO round's margin of 10 ps. Moving an output's buffer to its pin hands the long wire to the cell ahead of it: the inverter ahead of ``dma_tag[4]``'s buffer then drove 12.2 fF at a slew of 190 ps, and the worst setup slack in the session's view fell from 52.0 to 19.4 ps, over the repair's margin, so nothing was repaired. The shift session was stopped by hand in its global route. The margin was raised to 45 ps, under the release's worst of 52.0 ps in that view, so that only paths that the move made slower are repaired.
- Run 54: the legalizer locked every cell that kept its name and master, and a moved cell keeps both, so it moved only the ten new tie cells. The moved cells stayed where they were put, off their sites; the shift session's ``check_placement`` stopped it before the route (DPL-0033: 1,341 cells off their sites, 3 overlaps). The distance report had read each cell before it was legalized, so it showed 0.2 to 0.4 um. The moved cells are now named to the legalizer, and the distances are taken after it.

Port wires
----------

``make check-port-wires`` (``scripts/check_port_wires.tcl``) reads a SPEF and takes, for every signal port, the resistance along the resistor tree from the port's node to its first cell: an input's farthest load, an output's driver. The bound is 250 Ohm (integration notes, Port wires). Each signal pin of the DEF must be in the SPEF; a resistance unit other than the ohm, an inout port, a loop of resistors on a port's net or an unread resistor line stops it. ``make check-port-wires-fault`` runs it on the base design's extraction and passes only if the check fails on its bound. The check's SPEF reader (``scripts/port_wires.tcl``) also replaces the Liberty check's own reader; on ``8_hold.spef`` both gave the same resistance for each of the 702 outputs that the old reader found, and the new one finds the ten constant outputs on the shared tie net as well.

==============================  ==========================  ==========================
Signal ports (1,355)            Release 1.1 (8_hold.spef)   Port ECO (run 55)
==============================  ==========================  ==========================
Over 250 Ohm                    368                         0
Over 500 Ohm                    171                         0
Over 1,000 Ohm                  50                          0
Worst                           2,296.8 (``dma_tready``)    173.6 (``apb_wdata[4]``)
``clk`` pin (not judged)        2,236.9                     2,231.3
``pclk`` pin (not judged)       2,031.4                     2,031.4
==============================  ==========================  ==========================

The worst ten, in Ohm::

    release 1.1                                   port ECO (run 55)
    dma_tready      I  2296.8  input624/A         apb_wdata[4]    I  173.6  wire8055/A
    dma_tdata[87]   O  2117.7  output1231/Y       apb_wdata[28]   I  143.0  input605/A
    dma_tag[3]      O  2085.7  output732/Y        agg_tdata[369]  I  141.5  hold12213/A
    dma_tag[4]      O  2057.7  output733/Y        apb_strb[3]     I  141.2  wire8071/A
    dma_tdata[467]  O  1862.5  output1141/Y       agg_tdata[74]   I  141.0  hold12610/A
    rst_n           I  1753.5  input626/A         agg_tdata[76]   I  139.9  hold13579/A
    apb_wdata[14]   I  1729.6  wire12202/A        agg_tdata[465]  I  135.2  hold12367/A
    dma_tag[0]      O  1722.1  output729/Y        agg_tdata[441]  I  134.9  hold13299/A
    apb_wdata[27]   I  1652.8  input604/A         apb_strb[2]     I  134.2  wire8073/A
    apb_wdata[28]   I  1643.0  input605/A         scan_en         I  134.0  hold15499/A

With the wires short, the Liberty check's allowance with 5 fF at the top (each output's wire resistance times 5 fF) shrinks with them. The worst clock-to-output below the block's timing with 5 fF is now 0.31, 0.30 and 0.32 ps at SS, TT and FF (``dma_tdata[390]``), against 3.7, 4.2 and 4.8 ps on the release 1.1 models (``make check-liberty``, run 56).

``doc/ports.png`` (``make port-picture``) shows each signal port's first cell in release 1.1 (red, with a line to its pin) and after the ECO (blue, at the pins), over the outline and the macros. Cells are drawn at least 1 um wide.

.. image:: ../doc/ports.png

Sign-off
--------

``signoff/obb.toml`` still judges the base design, and ``signoff/obb_ports.toml`` the ECO's database: both include ``signoff/obb.design.toml``, which holds what they share. The ECO's configuration adds a ``[frozen]`` table with the release database as its start, keeping logic, ports, pins, outline and the clock tree, two goals on the frozen figures, and the ``[[rebuilt]]`` entries of the hand-off views, which now follow the ECO's database.

Run 56 is the sign-off part of ``make signoff`` on run 55's database in this checkout's build folder: ``make handoff``, ``make update-views``, then ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, which ran both sign-off runs side by side with four jobs each and the own checks beside them. Both ended PASS::

    SIGNOFF PASS obb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS obb_ports: 30 passed; not applicable: antenna, levels, faults, record

Each run took about 52 minutes side by side (a run alone took 26 minutes in run 51). The drop maps at the end failed once: they read the power table of sign-off's run, which the parallel run had not yet written, and the base configuration, which no longer holds the macros' budget. ``make ir-maps`` now reads the ECO's power table and the shared configuration after both runs, and ran so by hand after run 56.

===========================================  ==========================  ==========================
Figure (limit)                               Release 1.1 (run 51)        Port ECO (run 56)
===========================================  ==========================  ==========================
Setup, func SS / TT / FF (0)                 +31.4 / +155.6 / +224.2 ps  +32.3 / +159.5 / +225.7 ps
Output setup, func SS                        +102.9 ps (``dma_tag[4]``)  +87.4 ps (``dma_tag[1]``)
Hold, func SS / TT / FF (0)                  +6.0 / +6.2 / +5.0 ps       +6.1 / +6.4 / +0.8 ps
Setup, shift SS                              +837.2 ps                   +832.0 ps
Hold, shift SS / TT / FF (0)                 +5.6 / +6.2 / +5.0 ps       +3.6 / +6.4 / +0.8 ps
Clock-pin slew at TT (60 ps)                 39.9 ps                     58.0 ps (``apb_rdata[2]$_SDFF_PN0_/CLK``)
Port-register skew, clk SS / TT / FF (50)    38.6 / 29.5 / 24.3 ps       38.6 / 29.5 / 24.3 ps
Slew, capacitance, port buffers              pass                        pass (worst slew 289.1 ps at ``input619/A``, 320 limit)
Cells placed                                 64,026                      64,075
Cell area, utilization                       10,404.3 um2, 54.35%        10,414.3 um2, 54.37%
Wire length, M7 signal wire                  791,048 um, 1,053 um        792,157 um, 737 um
Power (workload, TT)                         77.12 mW                    77.17 mW
IR drop at 1.0 times, VDD / VSS (2.4%)       0.95% / 1.09%               0.95% / 1.09%
DRC, LVS, routing, equivalence, gatesim      pass                        pass
Frozen (logic, ports, pins, outline, tree)   not judged                  pass
===========================================  ==========================  ==========================

Frozen figures (sign-off, run 56): 49 cells added (the 39 repair buffers and 10 tie cells), none removed, 4 resized (1 by ``repair_design``, 3 by threshold flavour), 1,339 moved, 3,082 nets routed again. The goals hold ``cells_moved`` at 1,345, one for each signal port with a cell of its own, and ``nets_rerouted`` at 3,082: the 2,673 nets whose pins the ECO changed and 409 that the detailed router routed again around them. A comparison of the two DEFs (each net's routing text) finds 252 of the 1,628 clock nets and 173 signal nets with other routing beyond the 2,624 whose wires the stage removed. The goals were first checked with ``signoff run signoff/obb_ports.toml --only frozen,goals`` (both passed; the limits' two goals need figures from checks that such a run leaves out), and then in run 57, where all four passed.

Figures that moved, and why:

- Hold at FF fell from +5.0 to +0.8 ps in both modes, and the clock-pin slew rose from 39.9 to 58.0 ps at TT, both at ``apb_rdata[2]$_SDFF_PN0_``. Its clock leaf ``clknet_2_0_0_u_control.u_regs.rdata_clk`` kept its routing (the same text in both DEFs), but its capacitance rose from 19.7 to 25.2 fF. At FF the leaf's wire delay rose from 11.5 to 17.6 ps, the register's clock slew from 37.5 to 55.2 ps and its hold time from 3.2 to 5.1 ps. The data path to its input is unchanged apart from 0.9 ps. Its cells are all of the slowest flavour already, so the hold stage's remedy does not apply. The cause is coupling to a net that the ECO's own repair made, as sign-off's extraction shows (below).
- Hold in the shift mode at SS fell from +5.6 to +3.6 ps, at the same endpoint as in release 1.1 (``u_control.status_held[6]$_SDFF_PP0_/D``). The launch path is the same to 0.1 ps, and the capture clock arrives 2.0 ps later. The ECO's detailed route re-routed the capture clock's trunk ``clknet_0_u_control.u_status_cdc.capture_clk`` (its routing differs between the two DEFs), which added 73 Ohm from its driver to four of its eight leaf buffers, ``clkbuf_3_1__f`` among them, at an unchanged 5.6 fF.
- Setup rose by 0.9 ps at SS; the worst output setup moved from ``dma_tag[4]`` to ``dma_tag[1]`` (+87.4 ps), whose register now drives the wire to the pin.

Both causes were read from sign-off's extraction of the two databases (``build/signoff/obb/parasitics`` and ``build/signoff/obb_ports/parasitics`` of run 56) with ``scripts/net_coupling.py``, which gives a net's ground and coupling capacitance, the aggressors whose coupling changed most and the resistance from the driver to each load::

    net clknet_2_0_0_u_control.u_regs.rdata_clk, fF   before   after    (TT)
      total              13.71   19.16
      ground              7.67    6.13
      coupling            6.04   13.03
      net20987                                   0.000   8.380
      apb_wdata[16]                              1.296   0.000

    net clknet_0_u_control.u_status_cdc.capture_clk, fF   before   after    (SS)
      total               5.61    5.60
    driver to load, ohm
      clkbuf_3_1__f_u_control.u_status_cdc.capture_clk:A   508.0   580.9

``net20987`` joins two buffers that ``repair_design`` put on ``apb_wdata[29]`` after its input buffer had moved to its pin on the north edge: ``wire21049`` at (60.9, 177.1) um and ``wire21048`` at (134.0, 155.0) um. Its 72 um of M6 run on the track beside the read-data clock leaf's 83 um on M6 (y = 176.464 and 176.400 um in the DEF). This record first named the read-data wires to the north pins as the likely cause, but none of them is among the aggressors that gained. Apart from ``net20987`` these gain 1.2 fF together, 0.96 fF of it on ``apb_enable``'s input net.

Every figure stays within its limit. The hold margin of 5 ps that the flow kept for flat timing at the top is no longer there at ``apb_rdata[2]``.

The release bars on the same build (run 57)
--------------------------------------------

The Makefile's ``signoff`` target now starts the base design's sign-off run beside the hand-off views, since that run reads only the hold stage's database; the port ECO's run and the own checks follow the views, and the drop maps come last. Run 57 tried that order, and the release bars, on commit 36e1446 in the project's checkout with the build folder of runs 51 and 55: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``. Every stage was up to date, so only the sign-off part ran, from 12:31 to 13:24 UTC. Both runs passed, with the lock compared and the record within its bounds::

    SIGNOFF PASS obb_ports: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 56's (setup +32.3 ps, hold +0.8 ps, clock-pin slew 58.0 ps, 1,339 cells moved, 3,082 nets routed again), the own checks passed, and the drop maps were rewritten unchanged. Run 57 is not release 1.2: it is not a clean checkout, and its database was built by runs 51 and 55 rather than by the same ``make``.

The clean run for release 1.2 (runs 58 and 59)
-----------------------------------------------

Run 58 was meant to make release 1.2: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 7e3df66 beside the lock, with an empty build folder and an empty HOME, from 14:26 to 18:28 UTC. Nothing else heavy ran beside it. Every stage ran and reproduced the earlier databases exactly. The DEFs of the finish stage, the ECO round, the hold stage and the port ECO equal those of runs 51 and 55 byte for byte (an earlier version of this record said apart from their date line, but the flow's DEFs hold no date). So do the logs of those stages apart from times, and the final SPEF apart from its header. The hand-off abstract and timing models equal the committed ones.

=====================  ===========  ==========================================
Stage                  Ended (UTC)  Note
=====================  ===========  ==========================================
Synthesis to scan      14:29        50,668 cells
Placement, tree        14:40
Route and finish       16:01        detailed route 1 h 5 min, peak 37.5 GB
ECO round              17:04        detailed route 54 min, peak 37.5 GB
Hold stage             17:07
Port ECO               17:58        detailed route 45 min, peak 37.9 GB, 0 markers
Base design sign-off   18:28        beside the hand-off views
=====================  ===========  ==========================================

The base design's sign-off passed with the release bars::

    SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off failed before that run ended::

    cp build/flow/9_ports.gds build/handoff/obb.gds
    cp: cannot create regular file 'build/handoff/obb.gds': No such file or directory
    make[2]: *** [Makefile:194: build/handoff/obb.gds] Error 1

``make handoff`` runs as a sub-make of ``make signoff``, which shares the parent's two job slots, so the GDS copy ran beside the first timing view. Only the views' rules made the folder, and in a clean build folder the copy came first. In run 57 the folder was already there. The timing views were still built (make's ``-k``), but the port ECO's sign-off, the own checks and the drop maps did not run, and make ended with an error, so run 58 is not release 1.2. Commit 8dbbd73 makes the copy create its folder.

Run 59 then ran the same command in run 58's clone and build folder, moved to 8dbbd73, with run 58's hand-off folder moved aside, from 18:29 to 19:10. Every stage was up to date, so only the sign-off part ran::

    SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS obb_ports: 31 passed; not applicable: antenna, levels, faults
    signal ports: 1355; 0 over 250 ohm, 0 over 500 ohm, 0 over 1000 ohm
    port wire check, bound 250 ohm: PASS

Every figure of the port ECO's report equals run 57's, and every own check passed (M7 tracks, SLVT 1.60%, utilization 54.37%, four-state simulation, 16 scan chains, the six Liberty sessions with the 5 fF shortfall at 0.31, 0.30 and 0.32 ps at SS, TT and FF, the abstract, the port wires and the floorplan). The rebuilt hand-off views equal run 58's and the committed ones, and the drop maps and their pictures came out unchanged (VDD 8.33 mV, VSS 9.51 mV at 96.46 mW). The clone's working tree was clean after both runs. Run 59 was moved between commits, which the release forbids, so release 1.2 is still to be made by one clean run of a commit with the fix. By run 58's stage times and run 59's sign-off part, that takes about 4 h 15 min on 8 threads. Run 60 is that run.

Release 1.2 (run 60)
--------------------

Run 60 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit ad4d51e beside the lock, with an empty build folder under ``/var/cache`` and an empty HOME (``env -i PATH="$PATH" HOME=``), started at 19:47 UTC and not moved between commits. Beside it ran only the two ``make faults`` runs of the next section (on the other checkout's build folder, during its synthesis, placement and the start of its route) and read-only comparisons.

=============================  ===========  ================================================
Stage                          Ended (UTC)  Note
=============================  ===========  ================================================
Synthesis to scan              19:48        50,668 cells
Placement, tree                19:56
Route and finish               21:09        detailed route 1 h 1 min, peak 37.6 GB
ECO round                      22:09        detailed route 53 min, peak 37.5 GB
Hold stage                     22:14
Port ECO                       23:18        detailed route 57 min, peak 38.0 GB, 0 markers
Hand-off views                 23:28
Base design sign-off           00:04        beside the views and the port ECO's sign-off
Port ECO sign-off              00:11        beside the own checks
Drop maps                      00:15
=============================  ===========  ================================================

The DEFs of the finish stage, the ECO round, the hold stage and the port ECO equal run 58's byte for byte (the flow's DEFs hold no date, so the earlier wording, apart from the date line, was wrong), and the port ECO's detailed route took the same number of violations through each iteration as run 58's. Both sign-off runs passed with the release bars::

    SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS obb_ports: 31 passed; not applicable: antenna, levels, faults
    signal ports: 1355; 0 over 250 ohm, 0 over 500 ohm, 0 over 1000 ohm
    port wire check, bound 250 ohm: PASS

Every own check passed: M7 tracks (226 GDS polygons, none in the 1,530 reserved windows), SLVT 1.60% of 64,075 cells, utilization 48.90% and 54.37%, the four-state simulation, 16 scan chains, the six Liberty sessions, the abstract, the port wires and the floorplan. The log holds no make error, and the clone's working tree was clean afterwards. The hand-off abstract and the three timing models equal the committed ones byte for byte, and the drop maps came out at VDD 8.33 mV and VSS 9.51 mV at 96.46 mW with the pictures unchanged. Every figure of both sign-off reports equals run 59's, the simulation time apart, and so does the instance power table; ``runs/paths.txt`` was written again from run 60 with the same paths. Release 1.2 is commit ad4d51e with run 60. The commits after it change the Makefile's ``faults`` rule and one fault script (next section), documents and records, nothing that ``make signoff`` runs.

What failed or was not checked
------------------------------

- Runs 53 and 54 failed as above. In run 56 the drop maps failed in ``make signoff`` and ran by hand after it; the Makefile now runs them after both sign-off runs.
- The accessed-page drop cases (``flow/ir.tcl`` with ``IR_ACTIVE_PAGES``) were not run in runs 55 to 57. They ran afterwards on run 55's database with run 56's power table (integration notes, Static drop at 1.25 times load): worst VSS 13.88 mV (1.98%) with pages 4 and 5, against 13.86 mV on the base design.
- The ECO's detailed route re-routed 252 clock nets and 173 signal nets that the ECO did not change. ``[frozen]`` keeps the clock tree's cells, places and sinks, not its wires. Holding the clock wires during the route (as special nets in a scratch session) was not tried.
- Repairs ran on placement estimates for the changed nets, and nothing is repaired after the detailed route: the routed hold of +0.8 ps was found by sign-off and the stage's own report, not repaired.
- Run 58, the first clean run for release 1.2, stopped at the hand-off's GDS copy, and run 59, which passed, was moved to the fix's commit. Run 60 made the release.
- ``make faults`` ran on run 55's database after run 56 and reported all nine cases as failing their checks, the port wire case on its bound. That was not so for the M7 case: run 62 (below) found that its fault script stops with a segmentation fault before the check runs.

The M7 fault case (runs 61 and 62)
----------------------------------

Run 62, ``make faults`` on run 55's database at commit ad4d51e, again reported all nine cases as failing. Its log of the M7 case holds no line of the check: ``scripts/faults/m7_shapes.tcl`` stopped with a segmentation fault in ``dbWireEncoder::begin``, before it wrote its database. The script puts its planted wires on existing nets (``agg_tvalid``, ``agg_tlast``, ``apb_sel``, ``apb_write``), and ``dbWire_create`` gives no wire for a net that is already routed, so the encoder began on a null wire. The same happens on the hold stage's database. The faults rule counted any stop of the target as the check failing, so it reported the case as passing. The case's log kept in the older build folder, written on 26 December at 22:12 UTC on the hold stage's database, shows the same crash. The logs of the earlier ``make faults`` runs are gone. The script is unchanged since it was written, and those nets were routed in every database that it ran on, so the M7 case most likely never planted its shapes (reasoned from the cause, not seen for those runs). The statements that the M7 check failed on its planted fault in the records "First sign-off of the routed design", "Sign-off of the second ECO round", "Page reader change, new outline and the second full pass", "ECO parasitics, leftover hold endpoints and the Liberty check" and "Timing models without the SDC's output load, and one make signoff from a clean checkout" are therefore not supported; each now says so.

The fix, after the release commit (it changes nothing that ``make signoff`` runs):

- The fault script creates a net of its own for each planted wire and stops with an error if a net or a wire cannot be made.
- ``make faults`` passes a case only when make stops and the case's log holds a ``FAIL`` line of the check itself, and prints that line. ``FAULT_TARGETS`` selects cases. With the old script the new rule reports ``FAIL check-m7-fault: stopped without a failing check line``.

Run 61 is ``make faults`` with both changes on run 55's database. Every case failed its check with a line of the check's own, and the M7 check now fails on the planted shapes in the database and in the stream::

    fault: two legal and six illegal M7 shapes planted
    fault: stream build/checks/fault_m7.gds with two legal and three illegal M7 shapes
    FAIL signal_wires: 4 of 838 shapes on reserved tracks, first signal fault_m7_reserved on M7 at x 192.000 to 192.032 um, reserved track at 192.016 um
    FAIL special_wires: 1 of 56912 shapes on reserved tracks, first special VSS on M7 at x 192.384 to 192.544 um, reserved track at 192.400 um
    FAIL pins: 1 of 1 shapes on reserved tracks, first pin apb_ready on M7 at x 192.576 to 192.608 um, reserved track at 192.592 um
    PASS instances: 0 cell and macro shapes on M7, V6 and V7, none on a reserved track
    FAIL fill: 1 of 1 shapes on reserved tracks, first fill without net on M7 at x 192.816 to 192.848 um, reserved track at 192.784 um
    FAIL gds: 4 M7 areas on reserved tracks, first at x 192.000 to 192.032 um, y 10.000 um
    m7 reserved check: FAIL

The counts are those of the illegal shapes: on signal wires the wire on a reserved track, the cut and M7 end of the via and the patch; one of the two supply straps (the VSS strap, not the legal VDD one); in the stream the wire, the pin and the 160 nm strap, which reaches two reserved windows. The check reports only the first offender of each kind, so that the legal wire is not among the four is read from the geometry (it and its via lie on a free track, whose wire edge is 48 nm from the nearest reserved centre, where the window ends), not from the report. The other eight cases failed as in run 55's ``make faults``, each with its check's line (floorplan: the turned macro; SLVT 34.40%; utilization 90.61%; four-state: ``agg_tready`` unknown at 5 ns; scan: chain 5 one flop short; Liberty: 3,928 of 3,970 arcs; abstract: an M7 obstruction on a reserved track; port wires: 368 over 250 Ohm).
