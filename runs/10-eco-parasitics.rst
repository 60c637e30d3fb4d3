ECO parasitics, leftover hold endpoints and the Liberty check
==============================================================

Run 28 left setup -8.6 ps, hold -4.7 ps and ten scan ports without a buffer on the ECO round of run 26, and the project's Liberty check failed on that round's models. This record gives the cause of each, the change, and the figures of run 39, the whole flow from placement to sign-off with the scan port buffers of commit c74a93f (``make signoff THREADS=8 SIGNOFF_ARGS=--record``). Runs 40 to 42 are trials of the ECO round's functional session on a copy of the checkout.

Parasitics of the ECO round's own changes
-----------------------------------------

The flow's own timing reproduces sign-off's exactly when it reads sign-off's parasitics, and also on its own extraction of the ECO round (run 26's database, functional mode)::

    signoff SS.spef and FF.spef     worst slack max -8.55   worst slack min -4.73
    build/flow/7_eco.spef           worst slack max -8.55   worst slack min -4.73

The misses were therefore made inside the round. It read the finish stage's SPEF and nothing else, so every net that a repair or a clock clone adds or reconnects had no parasitics at all. On the finish stage the page 4 write-data path read -18.84 ps through the broadcast's BUFx10 chain (``place11412`` into ``place11411``, 178 ps). The round's ``repair_design`` split that net with ``load_slew20035``, the new nets read as bare pins, and ``repair_timing -setup`` reported ``RSZ-0098 No setup violations found``. Routed, the path read -8.6 ps.

The hold miss came from the clock clones. Two of the round's three clones hang on the parent net of the APB read-data clock, ``clknet_0_u_control.u_regs.rdata_clk``, and their wire raised the slew at the sibling leaf ``clkbuf_2_1_0``. At FF its input slew went from 35.4 to 87.1 ps and its arrival from 218.8 to 245.5 ps, while the launching leaf moved by 6 ps::

    finish stage (views' spef)   26.32  218.78 ^ clkbuf_2_1_0_u_control.u_regs.rdata_clk/Y   15.35 slack (MET)
    after the round (sign-off)   47.43  245.46 ^ clkbuf_2_1_0_u_control.u_regs.rdata_clk/Y   -4.73 slack (VIOLATED)

The round now gives every net a placement estimate, reads the SPEF over it, and reads it again after the clones, which are made in the database. Without the second read ``repair_design`` stopped with ``EST-0104 inconsistent parasitics state`` (run 40). With it, the functional session on run 26's finish database found 24 setup endpoints, removed one buffer and reached +39.6 ps in its own view (run 41). Both repairs keep 10 ps of setup slack, up from 5.

Hold endpoints that the repair leaves
-------------------------------------

With the scan ports buffered, ``repair_timing -hold`` left the first register of two chains short, behind the new port buffers, in the route stage (-26.2 ps) and in the ECO round (-10.97 ps at FF)::

    [INFO RSZ-0046] Found 562 endpoints with hold violations.
        final |  0 |  194 |  0 | +0.2% | -10.970 | -22.268 | u_back.u_page_reader.output_west[238]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

These paths have 271 ps of setup slack at SS. The round now puts a delay cell (HB1xp67) at each endpoint that stays within the 5 ps margin, once a round for at most three rounds, if the endpoint keeps 100 ps of setup slack. In run 43 it put three and read 5.01 ps afterwards. The reason the repair leaves these two endpoints was not found.

Routed, the round still read hold -3.57 ps at FF in both modes on four APB read-data registers (run 43, and sign-off run 44 the same). The clone on the read-data clock's parent net again moved the other leaves further than the placement estimate had said. A further routed round costs another detailed route of some 80 minutes, so the last step changes no wire. A cell and its slower threshold flavour share their layout, and the new hold stage (``make hold``, ``flow/hold_vt.tcl``) takes each hold endpoint within 5 ps to the next slower flavour of its launching register and the cells between, where every path out of the cell keeps 100 ps of setup slack at SS. It swapped 28 cells in the functional session and 9 in the shift session (36 from L to R, one from SL to L), and wrote the database, GDS and SPEF without routing.

The Liberty check
-----------------

``make check-liberty`` read every clock-to-output table of a model at the SDC's 5 fF. ``write_timing_model`` indexes that table by the whole load of the block's driver, and the output pin's capacitance in the model is the block's own net behind the port. A top adds its own load to that capacitance. On run 21's database every output pin was under 1.05 fF, and the two readings differed by at most 2.8 ps. On run 26's database 59 outputs were over 5 fF, up to 39.8 fF at the unbuffered ``scan_out[4]``, so the check read far down the load axis. Read at the pin capacitance, each model equals the block's timing on run 26's views::

    liberty check slow: PASS       worst difference output 0.000 ps at dma_tkeep[16] fall
    liberty check typical: PASS
    liberty check fast: PASS

``make check-liberty-fault`` still fails (3,898 of 3,970 arcs with the typical model at SS).

The block's own timing on extracted parasitics gives the same arrival at an output with the SDC's 5 fF as with none (``scan_out[7]`` at 528.8 ps at SS, with the SPEF read before or after the SDC), while 20 fF moves it. The cause was not found. Sign-off's timing reads the same parasitics and SDC, so its output slack may leave out up to some 30 ps at SS on ports that a register drives directly.

Run 39
------

Run 39 placed the design with the 32 scan ports buffered (52,329 cells, setup +74.0 ps and hold +0.5 ps on placement parasitics, as in run 38) and built the tree with four leaf clones. The route stage's global route had no overflow, and after its two repair passes it read setup +12.5 ps and hold -26.2 ps (the two chain heads above). The finish stage's database holds 7,959 HB delay cells (7,759 in run 25). The detailed route took 1 h 27 min 30 s on 8 threads with a peak of 37.3 GB and no DRC marker, for 0.791 m of wire (1,035 um of it on M7). Sessions of 2 to 4 threads for the trials of this record ran beside it for part of that time. On the views' parasitics the finish stage read setup -9.52 ps (TNS -116.9 ps) and hold -10.97 ps.

The ECO round (run 43) cloned two clock leaves, put 17 slew buffers, found 64 setup endpoints and removed one buffer (+52.6 ps in its own view), and put 194 hold buffers and three delay cells in the functional session and 9 hold buffers in the shift session. It rerouted 710 changed nets in 1 h 19 min 28 s with a peak of 37.9 GB and no DRC marker. Sign-off run 44 judged that database before the views were updated::

    SIGNOFF FAIL obb (not signed off): 27 passed; failed: rebuilt; open: slack; not applicable: frozen, antenna, levels, faults, record

Electrical passed with every scan port buffered, and the only misses were the four hold endpoints at -3.57 ps and the models in ``views/``, which were still those of run 26. The hold stage (run 46) and ``make handoff`` and ``make update-views`` followed, and run 47 judged the hold stage's database with ``--record``.

Run 47 judged the hold stage's database with the old slack row still in the pending list, and its slack check failed on that row alone::

    FAIL  slack        36 of 37 items passed, 662 s
            fail pending/*: nothing fails under the pending row obb:slack: remove the row

It was stopped there, the pending list was emptied, and run 48 (``signoff run signoff/obb.toml -j 8 --record``) judged the same database and GDS in both modes at all three corners::

    SIGNOFF PASS obb: 29 passed; not applicable: frozen, antenna, levels, faults, record

===============  =========================================  ====================================  =====================================
Check            Run 28 (ECO round of run 26)               Run 44 (ECO round of run 39)          Run 48 (hold stage of run 46)
===============  =========================================  ====================================  =====================================
Setup, SS        -8.6 ps, 43 endpoints (page 4 write data)  +31.4 ps (ingress clock gate enable)  +31.4 ps (ingress clock gate enable)
Hold, func       -4.7 ps at FF, 4 endpoints                 -3.57 ps at FF, 4 endpoints           +6.0 / +6.2 / +5.0 ps at SS / TT / FF
Hold, shift      -4.1 ps at SS (1), -4.7 ps at FF (4)       -3.57 ps at FF, 4 endpoints           +5.6 / +6.2 / +5.0 ps at SS / TT / FF
Port buffers     10 scan ports without one                  pass                                  pass
Clock pins, TT   39.2 ps worst                              39.9 ps worst                         39.9 ps worst
Port skew, clk   42.0 / 32.1 / 26.5 ps                      38.6 / 29.5 / 24.3 ps                 38.6 / 29.5 / 24.3 ps
Cells            63,822                                     64,026                                64,026
Delay cells      7,759 + 810 in the ECO round               8,726                                 8,726
Utilization      54.30% routed                              none                                  54.35% routed
Power            77.1 mW                                    77.12 mW                              77.12 mW
IR at 1.0 times  0.97% / 1.09%                              0.95% / 1.09%                         0.95% / 1.09%
Verdict          SIGNOFF OPEN                               SIGNOFF FAIL (rebuilt)                SIGNOFF PASS
===============  =========================================  ====================================  =====================================

Run 49 (``signoff run signoff/obb.toml -j 8 --release``) judged commit 6c283eb, which holds the views, the empty pending list and run 48's record, and is release 1.0::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS obb: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks on the hold stage's database: ``make check-m7`` clear (745 signal and 56,910 supply shapes on M7, V6 and V7, 209 GDS polygons, none in the 1,530 reserved windows), ``make check-vt`` 1.60% SLVT of 64,026 cells, ``make check-util`` 48.90% at the floorplan and 54.35% routed, ``make sim-xprop`` and ``make sim-scan`` (16 chains) pass, ``make check-abstract`` passes, ``make check-floorplan`` passes, and ``make check-liberty`` passes at SS, TT and FF (3,970 arcs each, worst clock-to-output difference 0.000 ps). ``make faults``: each of the eight fault cases failed its check (the floorplan case on run 39's placement). Correction (runs 61 and 62): the M7 case's fault script stops with a segmentation fault on a routed database before its check runs, and the faults rule then took the stop for a failing check, so the M7 check was most likely not seen to fail here (port ECO record, "The M7 fault case"). ``make ir-maps`` with run 48's power table, the macros' budget included: 96.40 mW at 1.25 times, VDD 8.35 mV (1.19%) and VSS 9.50 mV (1.36%). With the accessed pages' budget at their macros (``IR_ACTIVE_PAGES``) the worst case is VSS with pages 4 and 5, 13.86 mV (1.98%), against the limit of 21 mV.

Not done, and weaknesses
------------------------

- ``make signoff`` was not run from a clean checkout in one go. Run 39 ran it from placement until it was stopped in the ECO round's detailed route. A second ``make signoff`` on the same build folder ran the ECO round and was stopped after its sign-off run (run 44), and ``make hold handoff``, ``make update-views``, the sign-off runs 47 and 48 and the own checks then ran as separate targets.
- The ECO round's placement estimates still missed the routed skew of the read-data clock by some 9 ps. The clone of a leaf on a routed tree moves its siblings, and the round repairs before it routes. The hold stage closes what is left by flavour, which serves only where the launching path has setup slack to spare.
- The hold stage slows 37 cells to a higher threshold flavour. Its swaps keep 100 ps of setup slack on every path out of a swapped cell, so a path with less slack and a hold miss would be left, and reported.
- The hold stage's shift session keeps 100 ps of setup slack by the shift SDC only, so its 9 swaps were not checked against functional setup in the flow. Sign-off run 48 judged functional setup afterwards (+31.4 ps at SS, the same as before the stage).
- The hold stage writes ``build/flow/8_hold.spef``, which nothing reads (the hand-off views extract their own), and its session preamble (mode, database, settings, SDC, shift cases) repeats that of ``flow/eco.tcl``. A shared proc belongs in ``flow/settings.tcl``, which every stage's stamp covers, so it was left for the next full run.
- The Liberty check now reads a clock-to-output table at the output pin's capacitance in place of the SDC's 5 fF. Its tolerances are unchanged, and its fault case still fails.
- The route stage's hold repair leaves two chain heads behind their scan port buffers at -26 ps (RSZ-0064), and the ECO round's delay cells close them. The cause inside the repair is not known.
- The block's own timing on extracted parasitics does not see the SDC's 5 fF on an output (the same arrival with 0 and 5 fF, cause not found), and sign-off reads timing the same way. Output slack at SS may therefore be up to some 30 ps better than with the load.
- The tree spread, the long nets on M2 to M4 and the IR maps' treatment of the macros stand as in the previous record. The accessed-page IR cases were not repeated on the final database.
- The route stage's detailed route took 1 h 27 min, 15 minutes more than in run 25, with trial sessions running beside it.
