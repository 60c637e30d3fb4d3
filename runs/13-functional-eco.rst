Functional ECO: the page wait count
===================================

Release 1.3 adds one read-only register, PAGE_WAIT_COUNT at 0x038, and raises the register map version in ID to 0x0101 (Design review, row I1). The change is made as on a taped-out block: a short RTL patch in ``eco/``, implemented on release 1.2's routed database (``build/flow/9_ports.odb``) without rebuilding it, and judged by its own sign-off configuration, ``signoff/obb_func.toml``. The RTL in ``rtl/`` stays release 1.2's, so ``make`` still rebuilds release 1.2's databases, and ``make check-release-db`` holds their DEFs to the digests of run 60 (``eco/release-1.2.sha256``). This record gives the patch, the stage, the trials on the build folder of runs 51 and 55 (runs 63 to RUNLAST) and the figures before and after.

The RTL patch
-------------

``eco/rtl.patch`` changes three modules. The top forms ``page_wait`` (``blk_valid`` high, ``blk_ready`` low), ``obb_control`` counts it in a 32-bit register on ``core_rst`` that stops at all ones, and the status word grows from 96 to 128 bits with the count in bits 127:96. ``obb_apb_regs`` decodes 0x038 and returns the snapshot's count, and ID reads 0x0B0B_0101. The count's increment is an operand of the adder rather than an enable, so synthesis gives it no clock gate of its own, and the new snapshot bits take the two clock gates of the status crossing. ``eco/bench.patch`` and ``eco/xprop.patch`` change the sign-off bench and the four-state bench; ``make eco-source`` applies all three to a copy in ``build/eco/src``, and ``eco/design.json`` names the patched design. ``make eco-synth`` synthesizes it with the base flow's settings: 51,431 cells against release 1.2's 50,680 (macros included), 96 registers more.

Finding the patch
-----------------

No tool here computes a functional patch, so ``scripts/eco_patch.py`` derives it from the patched synthesis and a dump of the routed database (``scripts/netlist_dump.tcl``). Both netlists are simulated on the same random values of every register output, macro output and input port, 262,144 patterns a run in chunks of 4,096 with their own bias, and with ``apb_addr`` counting through its 4,096 values, since the patch changes the APB address decode and random values seldom meet one address. A net of the new synthesis whose values equal a database net's in every pattern is taken from the database (a port's own net last, so that every port keeps its buffer at the pin). Registers are matched by name. A register whose next state differs is rewired: its input is fed by copies of the new synthesis's cells down to matched nets. New registers become scan flops of the same drive and flavour, each on the nearest clock leaf of the registers that share its clock in the new synthesis (at most four new sinks a leaf), and each is stitched into the nearest chain of its domain ahead of a register that is no synchronizer stage.

The patch is then checked in the script on two fresh sets of patterns, the database with the patch applied against the new synthesis, register by register. A register that differs joins the rewired ones, and a rewired one that still differs gets its cone copied whole, without matches. After the functional session ``scripts/eco_verify.py`` repeats the check on the session's own database, with repairs and the removed logic, and the stage stops on a difference. These are simulations; the proof is sign-off's ``equiv`` check against the patched synthesis and its ``rtl`` check against the patched RTL.

The first trial's patch (run 63) used 65,536 purely random patterns and rewired the 32 read-data registers only. ``scripts/eco_verify.py`` then failed on its functional session's database, ``register apb_slverr$_SDFF_PP0_ has another next state``: a read of 0x038 took an error response before the patch and none after, a case that random addresses had not met. With the address enumerated, the patch rewires 33 registers:

=====================================  ===================================================================================================================
Patch (``build/eco/patch.txt``)        Figure
=====================================  ===================================================================================================================
Registers rewired                      33: ``apb_rdata[31:0]`` and ``apb_slverr``
Registers added                        96: ``page_wait_count[31:0]``, ``u_status_cdc.held_word[127:96]``, ``status_held[127:96]``
Gates copied from the new synthesis    393 (111 OA22x2, 60 NOR2x1, 33 INVx1, 29 AND3x1, 23 OR3x1 and 137 others)
Nets added                             489
Existing nets that gain or lose a pin  595
Cells freed                            256 cells of the old read-data and error cones (85 OA22x2, 31 BUFx3, 21 BUFx2, 20 OA211x2, 20 NOR2x1 and 79 others)
Clock leaves that gain registers       24: eight of the core clock's ``clk_regs`` tree, eight each under the status crossing's held and capture gates
Scan chains                            chains 8 and 9 (core clock) from 844 to 876 registers, chain 15 (APB clock) from 469 to 501
=====================================  ===================================================================================================================

The stage
---------

``flow/eco_func.tcl`` (``make eco-func``) runs on ``build/flow/9_ports.odb`` in two sessions, as the earlier ECOs do. The steps that they share, the net and master snapshots, the changed nets, the parasitics (the start database's extraction with placement estimates for changed nets), the legalization with every other cell locked, the route of the changed nets with its DRT-1231 retry, and the outputs, are in ``flow/eco_steps.tcl``. ``flow/eco.tcl`` and ``flow/ports.tcl`` still hold their own copies: moving them onto the shared file changes stamped inputs of release 1.2's ECO round and port ECO, and showing that their databases come out DEF-equal needs both stages run again (about two hours of detailed routing), which was not done.

- The functional session removes the filler, applies the patch, sweeps the cells that no longer drive anything from the rewired inputs back, places each new cell at the mean of what it connects to and legalizes with every other cell locked (since run 70 with six free sites on each side of a new cell). It repairs slew and load with 10% margins, setup with a 20 ps margin and without buffer removal, and hold to 5 ps, on the release's extraction (``9_ports.spef``) with estimates for the changed nets.
- The shift session repairs hold to 5 ps in the shift mode, removes the wires of the changed nets and of ``net20987`` (the repair wire of ``apb_wdata[29]`` beside the read-data clock leaf, runs/12-port-eco.rst), routes them and writes ``10_func.odb``, DEF, GDS and its own extraction.

Functional session (run 65, the same in runs 69 and 70 up to the padding): 256 cells of the old logic removed, as the patch predicted. In the session's own view hold fell to -74.6 ps with the new cells placed (the new scan links, register to register) and setup stayed at +51.8 ps. ``repair_design`` put 21 buffers on 11 nets, setup repair found nothing under its margin, and hold repair inserted 32 buffers, after which hold stood at +5.04 ps; the shift session added 2 or 3 more. ``scripts/eco_verify.py`` passed on the session's database: ``PASS eco-verify: 13222 registers and every output agree on 524288 fresh patterns``.

Holding the clock tree's wires
------------------------------

The port ECO's detailed route re-routed 252 clock nets that it had not changed (236 by ``scripts/route_diff.py``, which counts shapes rather than text; 16 differ only in a TAPER flag). The router rips up neighbours of the nets it routes whatever their wire type. The stage of commit f7d842c could therefore hold wires: each held net got a copy of its wires as special wires (``dbSBox`` from each path shape), its global-route guides were cleared, and it counted as special during the detailed route, which only avoids special nets; its own wires stayed in the database and returned when the copies were dropped. The trials:

- Run 65: the router stopped in its set-up with ``[ERROR DRT-0218] Guide is not connected to design for net _41311_``: the held nets kept their guides from the release's route, and a special net's guide names no pins. The guides were then cleared.
- Runs 66 and 67 (every clock net but the 24 changed leaves held, 1,604 nets; then the 1,142 within 10 um of a changed net's cells) and run 68 (none held): each was killed by the kernel for memory in the first pass of the detailed route, at 47.8, 48.3 and 49.0 GB, with 28 GB at a tenth of the pass against the port ECO's 18 GB. All three also routed ``net20987`` under a non-default rule of three times the spacing, meant to keep it off the read-data clock leaf's track. Run 69, with neither, had 18.4 GB at a tenth and a peak of 38.8 GB, so the rule is the likely cause of all three; whether holding the wires alone fits in memory was not measured again.

The stage now routes with nothing held, ``net20987`` is only routed again without a rule, and the hold code is no longer in ``flow/eco_steps.tcl`` (commit 13477ec).

The routed trial (run 69)
-------------------------

Run 69 removed the wires of 353 changed nets and of ``net20987``, routed 892 nets globally (overflow 0) and started the detailed route at 02:46. At 03:15, in its third pass, it stopped on ``[ERROR DRT-1231] Pin u_front.packed_data[85]$_DFF_P_/SE does not have access point``; the stage removed the wires of 142 nets around that cell and routed again. The second route ran all 64 passes and ended at 04:36 with 3,741 markers: 8,511 after its first pass, 3,748 after the sixth, 3,741 from the ninth to the last. Most are shorts between new and kept wires (803 between a new net and a kept signal net, 623 between kept signal nets, 161 with a clock net) and end-of-line keep-outs; 2,145 lie in the 40 by 40 um from (140, 100) to (180, 140) um, where the new registers and the new read-data logic were legalized into the free sites nearest their places. A global route of a routed database counts no demand for the kept wires, so the guides of the new nets ran through wiring that the detailed router could not clear. The port ECO's new nets ran from cells at the die's edge to their pins, where the router could clear them.

Run 70 legalized the new cells with six free sites on each side, which spreads them over about three times the area. Its detailed route stopped on the same pin as run 69's, 24 minutes in and still in its first pass, before any pass had ended (3,689 markers at nine tenths of it; the port ECO's first pass ended with 2,422 and its next with 493). ``u_front.packed_data[85]$_DFF_P_`` stands at (122.5, 102.6) um; its scan enable net ``net2721`` keeps its 14 pins, and no cell within 2.5 um of it along its row and the rows beside it is new or moved. The second route in the same session was stopped by hand.

A second route in the same session is what run 69 could not finish, so the stage now stops on DRT-1231 and names the pin, and make runs the shift session again from its start, with the wires of that pin's net and of every net of the cells within 2 um of its cell removed before the global route (four attempts at most).

The routed ECO (run 72)
-----------------------

Run 72 is that second attempt, run by hand with the committed stage of commit 13477ec on run 70's functional database: the shift session from its start with ``ECO_FUNC_CLEAR_PINS`` naming run 70's pin (142 nets lost their wires around it). The detailed route took 1 h 9 min on 8 threads, peak 38.9 GB, and ended with no marker (4,864, 1,007, 911, 111, 25 and 0 after its passes); the stage wrote ``10_func.odb``, DEF, GDS and its own extraction at 06:32 UTC. On that database:

================================================  ==========================================================================================================================================================================================================================
Check                                             Result
================================================  ==========================================================================================================================================================================================================================
``scripts/eco_verify.py`` on the routed netlist   ``PASS eco-verify: 13222 registers and every output agree on 524288 fresh patterns``
Port wires (``scripts/check_port_wires.tcl``)     pass: 0 of 1,355 over 250 Ohm, worst ``apb_wdata[4]`` 173.6 Ohm, as in release 1.2
SLVT share and utilization                        pass: 1.66% SLVT (1,068 of 64,363 cells), 54.46% of the core routed
``make route-diff`` (9_ports.def to 10_func.def)  ``FAIL route-diff: 175 clock nets rerouted, over the bound of 0``; the 24 leaves that gain registers and the 1,129 nets that the ECO changed are routed again, and so are 386 of 64,685 signal nets that it did not change
Stage's own extraction, shift mode                setup +831.7 ps; hold -5.03 ps at FF, ``u_front.u_framer.sequenced_data[47]$_SDFF_PN0_/SI`` from ``skid_data[0]``, with the capture clock at 255.3 ps against the launch's 218.7
Stage's own extraction, slew                      three read-data register inputs over the 320 ps limit: ``apb_rdata[29]`` 353 ps, ``apb_rdata[24]`` 350 ps, ``apb_rdata[28]`` 329 ps
================================================  ==========================================================================================================================================================================================================================

``doc/eco_func.png`` (``make eco-picture``, run 72's database against the port ECO's) shows the 96 new registers in dark red, the 448 other new cells (the 393 copied gates and the repairs' buffers) in red and the 256 removed cells in blue where they stood; each is drawn 0.4 um larger on each side.

So the database routes but would not pass sign-off: the shift-mode hold miss and the three slews are misses that the stage's repair, which ran on placement estimates for the changed nets before the route, did not see. The hold miss lies on a framer scan path far from the patch, whose capture clock the router made later, which is the cost of re-routing clock nets that the route-diff check counts. The slews are on the new read-data logic, which the patch placed at the mean of its inputs, about 60 um south of the read-data registers on the north edge.

Not done, and what follows
--------------------------

- Of the functional ECO's sign-off only the function checks (run 71) and ``frozen`` with the goals (runs 73 and 74, ``--only frozen,goals``) have run; ``equiv`` and ``rtl`` against the patched synthesis and RTL, timing, DRC and LVS have not. Run 73 failed ``clock_tree`` on exactly the 96 new registers (``u_control.page_wait_count[0]$_SDFF_PN0_ (added)`` and 95 more), which ``[frozen] except`` now names one by one; run 74 passed ``frozen`` (ports, pins, pin order, outline, clock tree) and the four ECO goals: 544 cells added (at most 810), 256 removed (at most 256), 0 moved and 0 resized (at most 321), 1,714 nets routed again (at most 1,726). The goals were derived from the patch before runs 69 to 72; the nets figure lies 12 under its bound, since the router's 175 clock and 386 signal nets count in it. The two locked goals had no figure in a run with ``--only``.
- The hand-off views were not written from the ECO's database, ``make check-liberty`` and ``make check-abstract`` did not run on them, and ``views/`` holds release 1.2's views. The scan shift simulation, the M7 check and the floorplan check did not run on run 72's database, and neither did ``make faults`` with the two new fault targets (``route-diff-fault``, ``check-release-db-fault``); ``scripts/def_digest.py`` was seen to fail on a DEF with one coordinate moved, and ``scripts/route_diff.py`` on release 1.1 against 1.2 (236 clock nets).
- The Makefile's loop over DRT-1231 attempts has not run as a whole; run 72 ran its second attempt by hand.
- The stage needs a repair on its own extraction after the route, in both modes, and a route of what that repair changes; the read-data logic's places should weigh the register it feeds; and holding the clock wires should be tried again without the spacing rule. The figures of the target at ``apb_rdata[2]`` (hold at FF of 5 ps in both modes, no clock pin over 50 ps at TT) were not measured on run 72.
- Release 1.3 needs all of that, then one clean ``make signoff`` of the release commit.
