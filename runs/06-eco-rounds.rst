ECO rounds on the routed design
===============================

The routed database of run 07 (``6_final.odb``, commit d97ef54) failed sign-off on setup (-92.4 ps), hold (-24.8 ps), 2,856 slew pins and 5 clock pins over 60 ps at the typical corner (run 08, record First sign-off of the routed design). The ECO stage was to repair them on the extracted parasitics and route only what changed. This record covers the attempts at an incremental route, the first round that routed the design anew, and the second round that kept the wires.

Incremental global route
------------------------

Three runs of the stage added the repair buffers and then called ``global_route -end_incremental`` for the changed nets (2,269 nets in the first, 3,993 in the two later ones). None finished: the first ran for over 30 minutes of processor time, and the two later ones were stopped after about 6 and 9 minutes of a single busy thread with nothing in the log after::

    eco: wires removed from 3993 nets
    [INFO GRT-0009] rerouting 6527 nets.
    [INFO GRT-0001] Minimum degree: 2
    [INFO GRT-0002] Maximum degree: 37

A stack sample of the second one, taken 5 minutes in, showed the router in its maze passes::

    grt::FastRouteCore::mazeRouteMSMD(...)
    grt::FastRouteCore::run()
    grt::GlobalRouter::findRouting(...)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    grt::GlobalRouter::endIncremental(bool)

The last run had ``-congestion_iterations 10 -allow_congestion`` on the incremental call, which did not bound it. A plain global route of the routed database, run before the repair in one of these attempts, reported ``Minimum degree: 2147483647``, ``Routed nets: 0`` and no demand on any layer: the router skips nets that have wires and counts none of their use. The script variants of these attempts were not committed; the first round's script states the outcome.

First round: repair, then the whole design routed again
-------------------------------------------------------

``flow/eco.tcl`` of commit 4edbca8, 14 threads (the detailed router's peak was 46.3 GB of the machine's 47 GB; later rounds use 10 threads).

Nine clock leaf nets had a sink over 55 ps at the slow corner; each farthest sink and its neighbours within 20 um moved to a clone of the leaf buffer. The worst was an APB clock gate 100 um from its leaf buffer, at 154 ps::

    eco: 1 of 4 sinks of clknet_1_1__leaf_pclk_int moved to eco_clock_clone_7: u_control.u_regs.u_rdata_gate.u_icg
    eco: 7 of 12 sinks of clknet_1_1_0_u_back.u_page_reader.g_page\[3\].capture_clk moved to eco_clock_clone_2: ...

Repair on the finish stage's extracted parasitics (new nets on wire-load estimates):

==========================  ====================================================
Step                        Result
==========================  ====================================================
``repair_design``           1,298 slew and 43 capacitance violations; 1,429 buffers, 542 cells resized
Setup repair                31 endpoints, -32.95 ps to +5.58 ps
Hold repair, 10 ps margin   1,906 endpoints, -44.76 ps to +10.01 ps, 1,810 hold buffers
Legalization                every new cell placed with the others locked
==========================  ====================================================

All wires were then removed (3,993 nets had changed, 63,951 were routed) and the design routed again. Global route: no overflow, 67,199 nets, 1,184,095 um. Detailed route::

    [INFO DRT-0199]   Number of violations = 29455.
    [INFO DRT-0199]   Number of violations = 5399.
    [INFO DRT-0199]   Number of violations = 4307.
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:13:02, elapsed time = 01:06:00, memory = 39805.43 (MB), peak = 46274.66 (MB)

1,046,602 um of wire and 825,692 vias, 64,376 standard cells, utilization 54.29%, SLVT 2.54%. The round's own extraction then read::

    worst slack max -315.37
    worst slack min -70.07
    tns max -5896.30
    eco: 01:19:25 done: 5 clock pins over 55 ps at the slow corner

The worst path is the page reader's select into the AND-OR tree again, now through a repair buffer whose input wire costs 357 ps and an OAI22x1 driving 38.6 fF at 622 ps of slew::

    473.9  u_back.u_page_reader.capture_select[4]$_SDFFE_PN0P_/CLK
     88.2  562.1 v capture_select[4]/QN (SDFHx4_ASAP7_75t_L)
     97.2  659.3 v wire2208/Y (BUFx12f_ASAP7_75t_R)
    357.5 1016.8 v wire2207/Y (BUFx16f_ASAP7_75t_SL)
     58.6 1075.4 v load_slew2201/Y (BUFx16f_ASAP7_75t_R)
    242.4 1317.8 ^ _57206_/Y (OAI22x1_ASAP7_75t_R)
    298.6 1616.3 ^ _57207_/Y (OR3x1_ASAP7_75t_R)
                1639.4 data arrival time, -315.4 ps slack

Diagnosis: the repair fitted the finish stage's wires, and routing every net again gave other wires, so the repairs no longer matched them. Repair is only worth its name on the wires that stay. Hold at the fast corner (-70 ps on scan inputs of the page reader's read registers) moved for the same reason.

Fix: a second round on this round's database and extraction that keeps every unchanged net's wires (below).

Second round: repair on the first round's wires, changed nets rerouted
----------------------------------------------------------------------

``flow/eco2.tcl``, 10 threads. It reads ``7_eco.odb`` with the first round's extraction, so the repair sees the wires that stay.

==========================  ====================================================
Step                        Result
==========================  ====================================================
Clock leaves                2 clones (an APB gate, and a gate on a delay-buffer net)
``repair_design``           615 slew violations; 320 buffers, 83 cells resized
Setup repair, every         119 endpoints, -215.2 ps to -7.9 ps (one endpoint left,
endpoint                    the enable of the egress skid bank's clock gate)
Hold repair, 10 ps margin   1,200 endpoints, -70.07 ps to +3.88 ps (``RSZ-0064``)
Legalization                every new cell placed with the others locked
==========================  ====================================================

The wires of the 1,756 changed nets were removed and a plain global route gave guides to the 3,175 nets without wires, with no overflow (86,843 um). The first run of this round (run 11, a script variant without the handling below) stopped in the third pass of the detailed router, 50 minutes in::

    [INFO DRT-0199]   Number of violations = 17670.
    [INFO DRT-0199]   Number of violations = 1507.
    [ERROR DRT-1231] Pin u_back.u_page_reader.capture_data\[1442\]$_DFF_P_/D does not have access point

The register was not changed by the round. The stage now removes the wires of every net within 2 um of that pin's cell (145 nets) before the global route, and, should the router stop again on another pin, reads the pin from the log, does the same for it and routes again, three times at most.

Its second run routed in 1 h 18 min on 10 threads (peak 42.4 GB), with no further stop::

    eco: wires of 145 nets near u_back.u_page_reader.capture_data\[1442\]$_DFF_P_/D removed
    Number of violations = 18516, 1572, 1256, 104, 10, 10, 0
    eco: 04:50:23 detailed route, 0 drc markers
    worst slack max -116.46
    worst slack min -16.29
    tns max -920.67
    eco: 04:52:31 done: 0 clock pins over 55 ps at the slow corner

1,047,186 um of wire and 849,957 vias, 65,795 standard cells, utilization 54.54%, SLVT 2.63%. The kept wires held most of the repair: setup went from -315.4 ps to -116.5 ps, hold from -70.1 ps to -16.3 ps, and no clock pin is over 55 ps at the slow corner any more. The design of this round was then judged by a whole sign-off run (record Sign-off of the second ECO round).

Where it stands
---------------

Setup still misses on the page reader's AND-OR tree, whose 512 bits gather the read registers of six pages, which sit in the macro channels of both macro rows, into one output register. The worst path crosses the band twice on long wires, each driven by a repair buffer::

    0.5103 ^ capture_data[891]/CLK (SDFHx2_ASAP7_75t_R)
    0.6177 v capture_data[891]/QN
    0.7074 v wire16850/Y (BUFx2_ASAP7_75t_L)   47.9 fF
    0.9510 ^ _57882_/Y (OAI22x1_ASAP7_75t_SL)
    1.0670 ^ wire16665/Y (BUFx2_ASAP7_75t_L)   48.7 fF
    1.4271 ^ _57885_/Y (OR3x1_ASAP7_75t_R)     15.9 fF, 360 ps
    1.4595 data arrival, required 1.3430: -116.5 ps

Three routed versions of this path (runs 08, 10 and 12) missed by 92, 315 and 116 ps, each with a different repair. Another ECO round would trade one wire for another; the path calls for an RTL change: a register stage inside the tree, one per macro row beside its pages, so that each cycle crosses the band only once. That adds a cycle to the reader's pipeline. It has not been made, so RTL freeze is not declared.
