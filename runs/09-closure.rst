Closure: hold, slew, clock sinks, placement and the ECO round
==============================================================

The finish stage of run 21 missed sign-off on slack, electrical and clocks (runs 22 and 23). This record follows each class to its cause on that database, gives the change to the flow, and the figures of run 25, the first pass with the changes (commits 1243480 and 4d51611, ``make finish THREADS=8``). Trials on a copy of the checkout, which judged the changes at placement and global route, are runs 29 to 38 of the table.

Hold buffers and the input-port setup miss
------------------------------------------

Run 21 carried 15,262 HB delay cells: 6,485 from the tree stage's hold repair in the functional mode and 347 in the shift mode, both at 5 ps on placement parasitics, and 8,449 from the route stage at 20 ps, again on placement parasitics. The setup miss of run 23 was made by them. On the views' parasitics of the finish stage, ``agg_tdata[106]`` into ``u_front.u_ingress.skid_data[106]`` at SS::

    400.00  799.28 v input external delay
    153.99  961.38 v hold17381/Y (HB4xp67_ASAP7_75t_R)
    160.03 1121.41 v hold4978/Y (HB4xp67_ASAP7_75t_R)
     44.46 1165.87 v input8/Y (BUFx2_ASAP7_75t_L)
    140.39 1306.27 v hold4979/Y (HB4xp67_ASAP7_75t_R)
            -2.29   slack (VIOLATED)

The same input's hold check at FF shows why an input register needs any hold delay. The port delay refers to the register nearest the mean arrival (``u_back.request_addr[11]``), whose clock reaches it at 203.5 ps on the early (0.95) derate, while the capture register ``u_front.beat_data[106]`` sits behind the ingress clock gate and is clocked at 258.9 ps on the late (1.05) derate::

    203.46 ^ u_back.request_addr[11]$_SDFF_PN0_/CLK (reference)
      3.98  207.43 ^ agg_tdata[106] (in)
     55.71  263.14 ^ hold17381/Y (HB4xp67_ASAP7_75t_R)
     59.30  322.44 ^ hold4978/Y (HB4xp67_ASAP7_75t_R)
    258.93 ^ u_front.beat_data[106]$_DFF_P_/CLK
     98.80   slack (MET)

An input delay with a reference pin gets no common-path credit, so the derates act on the whole insertion of both clock paths, about 24 ps at FF and 40 ps at SS, and the gated subtree adds its own lead of some 30 ps. Two repairs on placement parasitics at different stages then stacked three delay cells on a path that needed one, and at SS the three cost 454 ps of a 400 ps margin.

The balance of the clock tree was not changed. Built again on run 18's placement in a trial, the tree put 90% of the registers' arrivals at SS between 420 and 483 ps, with 5,599 hold endpoints under 5 ps on placement parasitics, and the tree builder's ``-balance_levels`` gave the same tree. What changed is where hold is repaired: once, after global routing, at both corners, with a 5 ps margin over the SDC's 8 ps (global route to sign-off moved the worst functional hold by 0.9 ps in runs 21 and 23) and 20 ps of setup slack kept on every path it touches. A hold repair while the global route is live re-routes for every buffer; a stack sample of a trial showed the same frames as run 19::

    grt::FastRouteCore::getOverflow3D()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

so the route stage writes the global-route parasitics to SPEF and reads them back as fixed values, and only the nets that the repair changes fall back to placement estimates. The repair then takes seconds. A second pass follows the legalization and a new global route (the incremental route crashed in the legalizer on the nets that the repair made, ``grt::GlobalRouter::addDirtyNet``).

=============================  ==============  =============
Hold delay cells               Run 21          Run 25
=============================  ==============  =============
Tree stage, functional         6,485           none
Tree stage, shift              347             none
Route stage                    8,449           7,376 + 383
Total                          15,262          7,759
=============================  ==============  =============

Slew on routed wires
--------------------

Slew was repaired on estimated wires only, because ``repair_design`` on global-route parasitics had run for over ten minutes without a result. The route stage now keeps the scan_en tree (1,048 nets, some 13,000 loads) out of that repair, and the repair finishes in about two minutes (353 buffers in 259 nets in the first pass). Its longest wire is 145 um: a wire's own slew, 1.1 r c l^2 with the M2 and M3 values of 41 ohm and 0.17 fF a micron, stays within half the 320 ps limit at SS. The repair now works with a 20% margin. Without it a trial ended with some 60 pins over the limit (worst 407 ps, write-data nets) after the legalization's global route; run 25 ends the route stage with 2 pins over, the worst at 336 ps.

The longest nets, the write-data broadcast and the read registers' outputs, take M2 to M4 in the global route: of the guides of the nets that the write-data registers drive, about 8,200 um lie on M2, 9,200 on M3 and 5,900 on M4, against 1,100 on M6 and none on M7. The plan's M6 and M7 for these nets is not enforced by the flow, and M7 is at 0.86% of its capacity.

Far clock sink
--------------

The clock pin of 117 ps at TT in run 23 was ``u_back.u_page_reader.capture_data[1161]``, a register in the north channel at (254.07, 134.19) um on a leaf whose buffer and other 20 sinks were in the south channel, 113 um away. The builder had hung a leftover sink of the gated ``g_channel[2]`` tree on a cluster of the other row. The tree stage now moves every sink over 50 um (the builder's own cluster diameter) from its leaf buffer, with its neighbours within 20 um, to a clone of the leaf fed from the same parent net. Run 25 made four clones::

    1 sinks of clknet_leaf_5_clk moved to cts_leaf_clone_0: {u_back.u_page_store.g_page\[1\].u_clock_gate.u_icg}
    2 sinks of clknet_leaf_36_clk_regs moved to cts_leaf_clone_1: {dma_tvalid$_SDFF_PN0_} {u_back.u_egress.keep_lower$_SDFFE_PN0P_}
    1 sinks of clknet_leaf_9_u_front.u_framer.output_clk moved to cts_leaf_clone_2: {blk_data\[255\]$_DFF_P_}
    2 sinks of clknet_leaf_14_u_back.u_page_reader.g_channel\[2\].capture_clk moved to cts_leaf_clone_3: ...

The ECO round keeps its slew-based clone as a last step.

Shift-mode hold on scan_en
--------------------------

The shift mode's misses (-23.0 ps at FF into the write-data scan enables) lay on paths that no repair saw, since every repair after the tree ran in the functional mode, where scan_en is held at 0. The route stage now lifts that case analysis and gives scan_en the shift mode's minimum delay against the core clock's mean arrival, without a maximum, so that its hold paths join the functional session's repair. The ECO round has a shift session of its own, which reads the shift SDC and repairs hold after the functional session.

Placement
---------

Global placement at a density of 0.60 and without timing packed the west third and left the middle of the band empty. The density now follows the utilization plan: routed cells took 11,165 of the 32,653 um2 that macros, halos and taps leave free (0.34), and the target is 0.40. Timing-driven placement stalled as in run 02. With the 38 nets of over 500 pins set don't-touch, the placer's own repair had not left its first iteration after about four minutes, and a stack sample showed it in ``rsz::RepairDesign::repairNet`` re-estimating nets (``est::EstimateParasitics::updateParasitics``); a second try with the 63 nets of over 100 pins set don't-touch was stopped after about a minute in the same place. An incremental timing-driven pass after the fanout trees skipped the design::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The stage therefore places once without timing, builds the fanout trees, unplaces every cell and places again, timing- and routability-driven, from scratch. The aggregator pins now lie at a pitch of 0.144 um over 81.5 um of the west edge instead of 0.096 um over 54.4 um.

===========================  =================  =================
Placement                    Run 18 (085c3ad)   Run 25
===========================  =================  =================
Worst setup, ideal clocks    -7.9 ps            +74.0 ps
Worst hold                   none               -3.7 ps
Cells                        51,216             52,297
SLVT share                   1.3%               1.1%
HPWL after legalization      618,299 um         654,095 um
===========================  =================  =================

Route stage, run 25
-------------------

=====================================  ===============  ===============
Global route                           Run 21           Run 25
=====================================  ===============  ===============
Worst setup at the end of the stage    +3.7 ps          -9.8 ps
Worst hold at the end of the stage     -0.7 ps          -15.8 ps
Hold endpoints under 0                 not counted      10
Slew pins over the limit               not reported     2
Overflow                               0                0
Cell area                              not reported     29,117 um2
=====================================  ===============  ===============

The one setup miss is the ingress clock gate's enable, from ``agg_tvalid`` through five gates into ``u_front.u_ingress.u_main_gate.u_icg/ENA``. The gate is clocked some 230 ps before its registers, since the tree balances the subtree behind it, and the gate's setup time is 64 ps at SS, so an input budget of 400 ps leaves about 270 ps for the port buffer and the logic. It was met at the tree stage of run 18, with the ingress packed against the west edge.

Detailed routing needed nine passes and ended clean::

    [INFO DRT-0199]   Number of violations = 19057.
    [INFO DRT-0199]   Number of violations = 2037.
    [INFO DRT-0199]   Number of violations = 1152.
    [INFO DRT-0199]   Number of violations = 19.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 drc markers

=====================================  ===============  ===============
Detailed route                         Run 21           Run 25
=====================================  ===============  ===============
Threads                                10               8
First-pass violations                  23,716           19,057
Run time                               1 h 7 min        1 h 12 min
Peak memory                            39.3 GB          37.1 GB
Wire length                            0.786 m          0.787 m
Wire on M7                             not read         1,224 um
=====================================  ===============  ===============

The congestion estimate from the guides (``scripts/congestion_map.tcl``) counts fewer crowded tiles: 11,513 tiles at 50 to 80% against 20,342 in run 21, 445 at 80 to 100% against 2,586, and 12 over 100% against 326 (worst 114% against 140%). The router's peak stays at about 37 GB of the machine's 47 GB, so only one detailed route runs at a time.

ECO round, run 26
-----------------

On the views' parasitics of run 25's finish stage the functional mode read setup -18.84 ps (TNS -723.8 ps) and hold -18.43 ps. The setup misses were the write data of page 4's south macro, through a hold delay cell on page 4's write-enable broadcast and a chain of BUFx10 repair buffers with 178 ps each::

    414.67 ^ u_back.u_page_store.g_page[4].u_north.write_enable$_SDFF_PN0_/CLK
    206.54  698.51 ^ hold14420/Y (HB4xp67_ASAP7_75t_R)
    178.14 1095.70 ^ place11411/Y (BUFx10_ASAP7_75t_L)
    177.80 1273.50 v _60816_/Y (NOR2x1_ASAP7_75t_R)
    1275.11 v u_back.u_page_store.g_page[4].u_south.u_ram/wd_in[2] (fakeram7_64x256)
     -18.84   slack (VIOLATED)

``make eco`` (commit 39d134b) then ran its two sessions. The functional session cloned three clock leaves (nine APB read-data registers, one more of them, and the gate of the held word), repaired 14 slew misses with 13 buffers, after which setup repair found no violation, and added 606 hold buffers for 589 endpoints; no clock gate's enable failed, so none changed flavour. It took under a minute. The shift session read -64.30 ps of hold with the parasitics of the new nets missing, added 204 hold buffers for 199 endpoints, removed the wires of 741 changed nets and routed them::

    [INFO DRT-0199]   Number of violations = 2367.
    [INFO DRT-0199]   Number of violations = 816.
    [INFO DRT-0199]   Number of violations = 746.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 15:44:32 detailed route, 0 drc markers

The detailed route took 59 min 34 s on 8 threads with a peak of 38.5 GB: the router's first passes cover the whole die even when few nets lack wires. After the round's own extraction the shift mode read setup +842.98 ps and hold -4.73 ps, with no slew or capacitance violator listed and three clock pins over 55 ps at SS.

Sign-off of the ECO round (runs 27 and 28)
------------------------------------------

``make handoff`` wrote the views of the ECO round's database and ``make update-views`` copied the abstract and the models to ``views/``. Run 27 (``signoff run signoff/obb.toml -j 8 --record``, 21 minutes) wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL obb (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, levels, faults, record

Slew, capacitance and fanout passed, and the clock checks passed for the first time. Electrical failed on an item that had passed before::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[5], scan_out[10], scan_out[12], scan_out[15], scan_out[2] and 5 more

The new placement stitches the chains after the second global placement, which comes after ``buffer_ports``, so the scan ports got no buffer, and only those that a later repair buffered by chance passed. Commit c74a93f buffers all 32 after stitching; it was run through placement on a copy of the checkout (32 ports buffered, 52,329 cells, the floorplan and scan check and the early sign-off run pass) but not routed, so the row stands in the pending list. Run 28 repeated the whole run with the pending list brought up to date.

=================  ===========================================  ===========================================
Check              Run 23 (finish stage of run 21)              Run 28 (ECO round of run 26)
=================  ===========================================  ===========================================
Setup, SS          -24.2 ps, 9 endpoints (input port)           -8.6 ps, 43 endpoints (page 4 write data)
Hold, func         -1.6 ps at FF, 5 endpoints                   -4.7 ps at FF, 4 endpoints
Hold, shift        -10.2 / -16.4 / -23.0 ps at SS / TT / FF     -4.1 ps at SS (1), -4.7 ps at FF (4), TT met
Slew pins, SS      1,675 (worst 622 ps)                         none
Clock pins, TT     1 over 60 ps (117.0 ps)                      none
Port buffers       pass                                         10 scan ports without one
Cells              68,804                                       63,822
Delay cells        15,262                                       7,759 + 810 in the ECO round
Utilization        55.76% routed                                54.30% routed
Power              77.96 mW                                     77.1 mW
=================  ===========================================  ===========================================

The remaining setup miss runs from page 4's write enable through a hold delay cell (206 ps at SS) that the route stage put on the broadcast for the macro's write-data hold, and through repair buffers of 178 ps each. The hold misses are a few picoseconds on scan paths of the APB read data and one held-word path in the shift mode; the ECO round repairs with a 5 ps margin on parasitics that the round itself changes.

Own checks and hand-off views
-----------------------------

On the ECO round's database: ``make check-m7`` clear (656 signal and 56,910 supply shapes on M7, V6 and V7, 190 GDS polygons, none in the 1,530 reserved windows), ``make check-vt`` 1.61% SLVT of 63,822 cells, ``make check-util`` 48.90% at the floorplan and 54.30% routed, ``make sim-xprop`` and ``make sim-scan`` (16 chains) pass, ``make check-floorplan`` passes, ``make check-abstract`` passes. ``make check-liberty`` fails at every corner::

    FAIL arcs: 105 of 3970 arcs outside the tolerance or missing, first apb_ready output rise to pclk: model 825.64 ps, timing 855.91 ps; ...
    worst difference output -88.411 ps at scan_out[4] rise

The models' clock-to-output lies below the block's own timing on 105, 99 and 95 arcs at SS, TT and FF, up to 88 ps on ``scan_out[4]``, 30 ps on ``apb_ready`` and 10 ps on ``dma_tag``. On the finish stage of run 21 every arc was within the tolerance, and the cause on this database is not found. The row ``views-liberty`` of the pending list holds it. Every fault case of ``make faults``, the two new ones included, failed its check (run on the ECO round's database; the floorplan case on run 25's placement). ``make ir-maps`` with run 28's power table, the macros' budget included: 96.38 mW at 1.25 times, VDD 8.45 mV (1.21%) and VSS 9.57 mV (1.37%), limit 21 mV; sign-off's own figures at 1.0 times are 0.97% and 1.09%. Clock-pin slew at TT is 39.2 ps at worst, and the port-register skew 42.0, 32.1 and 26.5 ps at SS, TT and FF (limit 50).

Not done, and weaknesses
------------------------

- Slack and electrical stay open, as above. A further pass of the whole flow, with the scan port buffers of c74a93f and the ECO round's clock-gate swap, was not run for time.
- The Liberty check's failure on run 26's models is not explained.
- The clock tree's spread was measured but not reduced: the input registers need hold delay because the derates act on the whole insertion of a reference-pin port delay, and the trial with ``-balance_levels`` changed nothing.
- The longest nets still take M2 to M4; M7 carries 1,224 um of signal wire.
- The ECO round's shift session has no parasitics for the nets that its functional session added, and its detailed route takes an hour because the router's first passes cover the whole die.
- The placement's second global placement starts from scratch, so the first one serves only to place the fanout trees; the stage took 6.5 minutes on 8 threads in run 25.
- The own IR maps treat each macro as one node tied to its pin shapes, and sign-off spreads the macros' budget evenly over all twelve, which hides the local VSS drop when the east pages are accessed (1.90% with pages 4 and 5 on run 21's database, against 1.44% averaged). The accessed-page cases were not repeated on the final database.
- The hand-off models leave out the SDC's derates (``write_timing_model`` drops them) and give one, late, clock-to-output arc; the integration notes state the share that the top must add.
- Release 1.0 was not made, since the block is not signed off.
