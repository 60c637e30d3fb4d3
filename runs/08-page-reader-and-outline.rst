Page reader change, new outline and the second full pass
=========================================================

Runs 08, 12 and 14 missed setup on the page reader's AND-OR tree by 92, 315 and 116 ps. In run 14 the worst path ran from a read register in the channel of pages 0 and 1, over the south macros to an OAI22 in the channel of pages 2 and 3, on to an OR3 in the channel of pages 4 and 5 and into the output register near the east edge, on two wires of about 48 fF driven by BUFx2 repair buffers (``runs/paths.txt`` of run 14)::

    0.6177 v u_back.u_page_reader.capture_data[891]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    0.7074 v wire16850/Y (BUFx2_ASAP7_75t_L)        47.87 fF
    0.9510 ^ _57882_/Y (OAI22x1_ASAP7_75t_SL)
    1.0670 ^ wire16665/Y (BUFx2_ASAP7_75t_L)        48.75 fF
    1.4271 ^ _57885_/Y (OR3x1_ASAP7_75t_R)
    1.4595 ^ u_back.output_data[379]$_DFF_P_/D      slack -0.1165

Register stage with a cycle more (run 15)
-----------------------------------------

The first change put a register stage between the read registers and the output register, gathering the first two channels on their way east. It added a cycle to the read pipeline, and the DMA writer's lookup and request stages moved with it. Two of the twelve bench runs then failed::

    fail run/test=random,seed=1: ERROR 24808.500 ns bench: aggregator stalled: 1852 of 2026 beats offered
    fail run/test=status: ERROR 30438.500 ns bench: aggregator stalled: 1473 of 1500 beats offered

``test=status`` sends blocks of one crossing at full rate with completions of 1 to 150 cycles, so each page holds a few beats and the rate is set by the six pages' round trip. A monitor on the allocator showed no lost or unknown completion. The RTL before the change made its 1,500 commits by 30,072 ns of simulated time and passed, while the variant had made 1,473 by 30,573 ns. In the random run the host's credit ran out for long stretches, and the later errors (a drain that never reached idle, descriptors read before they were written) followed from the stall. The bench's limits were left as they are and the variant was dropped, since one cycle more on every page costs rate wherever the round trip binds. The variant was not committed.

Channel registers and a split output register (run 16)
------------------------------------------------------

The committed change (3f330c8) keeps the pipeline's depth. Each channel has one read register of 512 bits, loaded from whichever of its two pages was read, so the choice is made beside the pins. The output register is split: its west half takes the AND-OR of the first two channels, its east half the last channel and the descriptor, and the two halves meet in one OR ahead of the egress registers. The read and output registers take 2,560 flip-flops instead of 3,584. ``signoff run --only bench,coverage,mutants``: 16 of 16 bench items, 0.9846 data beats a cycle as before, 100% of 877 lines and 451 branches, mutants 30 of 30 and 20 of 20; ``make sim-xprop`` and ``make model-test`` pass.

=======================  ==============  ==============
Synthesis                Before (run 01) 3f330c8
=======================  ==============  ==============
Cells with macros        49,562          50,680
Cell area                7,649.11 um2    7,012.12 um2
Flip-flops               13,993          13,126
Clock gates              135             132
=======================  ==============  ==============

New outline
-----------

Under the old outline the new netlist's starting utilization is 48.3%, so ``flow/outline.tcl`` derives the outline again from this synthesis: 293.76 by 183.6 um, starting utilization 49.4%. The bump map follows the outline and now has eleven lattice columns, 12 VDD and 10 VSS bumps.

Legalization failures
---------------------

Three runs stopped in legalization, each on one cell with no free site within the default reach of 500 sites and 100 rows::

    [INFO DPL-0035]  clkbuf_0_u_control.u_regs.rdata_clk         (clock tree, netlist of run 15)
    [INFO DPL-0035]  wire4363                                     (placement, netlist of 3f330c8)
    [ERROR DPL-0036] Detailed placement failed.

Both are buffers placed over a macro. ``flow/settings.tcl`` now has a proc ``legalize`` that retries with a reach of 3,000 sites and 500 rows, used by placement, the clock tree and the route stage (commit dd89da5). The placement of run 17 took the retry once; the placement of the new outline did not need it.

Placement and clock tree (runs 17 and 18)
-----------------------------------------

Run 17 placed and built the tree on the old outline (setup -25.0 ps, hold +3.4 ps after the tree); its route was stopped a few minutes in, when the outline was derived again. Run 18 (commit 085c3ad) is the new outline: the floorplan and scan check passes all 13 items, placement has 51,216 cells (1.3% SLVT) and setup -7.9 ps on placement parasitics, and the tree ends at setup +1.9 ps, hold +4.7 ps in the functional mode and +5.0 ps in the shift mode.

Route stage
-----------

The route stage now repairs with margins of 20 ps. Its first version repaired hold inside the incremental global-route session, as setup is repaired. Setup repair took 35 buffers, but the hold repair found 9,215 endpoints at the 20 ps margin and had printed nothing after about 25 minutes. A stack sample showed the router counting the whole design's overflow for each buffer::

    grt::FastRouteCore::getOverflow3D()
    grt::FastRouteCore::run()
    grt::GlobalRouter::findRouting(...)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

The run was stopped (run 19). Hold is now repaired on placement parasitics, where it took a few seconds for 8,449 buffers, and the design is routed globally again. Setup then read -89.2 ps and hold -0.7 ps at global route (run 20, stopped), so a second setup repair follows the hold buffers.

Run 21, the full pass
---------------------

With the second setup repair, global route ended with no overflow (usage 37% on M2, 1.3% on M7), setup +3.7 ps and hold -0.7 ps, and the page reader was no longer among the worst ten endpoints; the worst was the egress skid gate's enable. Detailed routing needed five passes::

    [INFO DRT-0199]   Number of violations = 23716.
    [INFO DRT-0199]   Number of violations = 4652.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 drc markers

It took 1 hour 7 minutes on 10 threads with a peak of 39.3 GB, against 1 hour 57 minutes on 8 threads and 29,018 first-pass violations in run 07. The wire length fell from 1.047 to 0.786 m (sign-off figures of runs 14 and 22).

Sign-off of the finish stage (runs 22 and 23)
---------------------------------------------

The configuration's ``[files]`` were pointed at ``6_final.odb`` and ``6_final.gds`` for both runs, since the ECO round has not run on this design; that edit was not committed. Run 22 (``signoff run signoff/obb.toml -j 12 --record``, 15 minutes) wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL obb (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks had no pending row. The rows were brought up to date (commit f7869cb) and run 23 (15 minutes) ended::

    SIGNOFF OPEN obb (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure within its band.

==============  ===================================================================================
Check           Result (run 23)
==============  ===================================================================================
bench           16 of 16 items, 0.9846 data beats a cycle
coverage        100% of 877 lines and 451 branches
mutants         30 of 30, 20 of 20 control
slack           open: setup -24.2 ps at SS on 9 endpoints (agg_tdata into ``u_front.u_ingress.skid_data``), shift mode met; hold -1.6 ps at FF in the functional mode (5 scan paths), -10.2, -16.4 and -23.0 ps at SS, TT and FF in the shift mode (``scan_en`` into the scan enables of ``u_back.u_page_store.write_data``)
electrical      open: 1,675 slew pins at SS (112 TT, 50 FF), worst 622 ps at ``_54160_/B2``; capacitance met
clocks          open: one of 13,126 clock pins over 60 ps at TT, 117.0 ps at ``capture_data[1161]``; port-register skew 38.3, 33.0 and 29.8 ps at SS, TT and FF (limit 50)
power, ir       77.96 mW on the workload at TT; drop 1.10% VDD and 1.15% VSS at 1.0 times (limit 2.4%)
drc             pass (the deck on 114 of the die's 570 windows); lvs, routing, equiv, rtl, gatesim, structure, crossings pass
==============  ===================================================================================

The worst setup path is no longer inside the block's pipeline but an input port's, and the hold misses lie on the ``scan_en`` tree in the shift mode, which the route stage's hold repair on placement parasitics left short. These, the slew misses on wires that were repaired on estimates only, and the one far clock sink are the ECO round's work.

The project's own checks on the same database: ``make check-m7`` clear (2,560 signal and 56,910 supply shapes on M7, V6 and V7, 566 GDS polygons, none in the 1,530 reserved windows), ``make check-vt`` 1.73% SLVT of 68,804 cells, ``make check-util`` 48.90% at the floorplan and 55.76% routed, ``make check-floorplan`` all 13 items, ``make sim-scan`` all 16 chains intact, and the IR maps at 1.25 times (``flow/ir.tcl`` on run 22's power table) 8.96 mV VDD (1.28%) and 9.68 mV VSS (1.38%), limit 21 mV. The map's load is 74.5 mW, 1.25 times the table's 59.6 mW; the 18.4 mW that sign-off adds for the macros' power budget (``macro_mw``) is not in the table, so the maps leave it out.

``make faults`` on the same database: each of the six own checks failed on its planted fault. Correction (runs 61 and 62): the M7 case's fault script stops with a segmentation fault on a routed database before its check runs, and the faults rule then took the stop for a failing check, so the M7 check was most likely not seen to fail here (port ECO record, "The M7 fault case"). Not run to its end: the ECO round (run 24, below); not run: the hand-off views of a signed-off database (``make handoff``).

ECO round (run 24, stopped)
---------------------------

``make eco`` (``flow/eco.tcl`` of commit 3c1daff, 6 threads) ran on the finish stage's database with the views' parasitics, the functional SDC only. It read setup -10.2 ps (TNS -12.5 ps) and hold -1.6 ps, then::

    eco: 1 of 21 sinks of clknet_leaf_10_u_back.u_page_reader.g_channel\[2\].capture_clk moved to eco_clock_clone_0: {u_back.u_page_reader.capture_data\[1161\]$_DFF_P_}
    [INFO RSZ-0034] Found 856 slew violations.
    [INFO RSZ-0038] Inserted 949 buffers in 840 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    eco: wires removed from 1980 changed nets

The repair, legalization and global route of the changed nets took 2 minutes. Seven minutes into detailed routing the router stopped on ``[ERROR DRT-1231] Pin u_back.page_orbit\[11\]$_DFF_P_/SE does not have access point``, a register that the round left in place; the script removed the wires of the 170 nets around it and started the router again, as designed. The first attempt's first pass had advanced at about 10% in 3.5 minutes, and the second attempt had just begun its first pass when the run was stopped by hand, 25 minutes after the start, because the session had no time left for the route, the extraction and another whole sign-off run. Since the round reads only the functional SDC, its hold repair would not have reached the shift mode's ``scan_en`` misses either.

Weaknesses
----------

- ``flow/eco.tcl`` in its single-round form has run only up to its detailed route (run 24). It repairs hold in the functional mode alone, so the shift mode's hold misses on ``scan_en`` need a pass with the shift SDC.
- The route stage's hold repair works on placement parasitics with a 20 ps margin. It added 8,449 buffers (60,315 cells after the tree, 68,804 routed) and still left the shift mode's ``scan_en`` paths short after routing, so the margin is too large for most endpoints and too small for those.
- With eleven bump columns the map has 12 VDD and 10 VSS bumps, and parts of the die lie up to 98 um from a VSS bump. The drop still passes (1.15% at 1.0 times in run 23).
- The own IR maps take the instance power table as it is, without the macros' budget that sign-off adds to its power figure (18.4 mW of 77.96 mW).
- The filler list stands in ``flow/route.tcl`` and ``flow/eco_steps.tcl``, and the congestion picture is an estimate from the global-route guides.
- ``flow/route.tcl`` runs the same setup repair (incremental global route, repair, legalization) twice, before and after the hold repair.
- Runs 21 and 24 used 10 and 6 threads, while make's default is 8. After runs 22 and 23 a comment in ``flow/route.tcl`` was corrected (the stopped hold repair of run 19 had run about 25 minutes, not 40), which changes the route stage's content stamp, so the next ``make`` routes the design again before the ECO round.
