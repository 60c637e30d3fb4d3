Functional ECO: the page wait count
===================================

Release 1.3 adds one read-only register, PAGE_WAIT_COUNT at 0x038, and raises the register map version in ID to 0x0101 (Design review, row I1). The change is made as on a taped-out block: a short RTL patch in ``eco/``, implemented on release 1.2's routed database (``build/flow/9_ports.odb``) without rebuilding it, and judged by its own sign-off configuration, ``signoff/obb_func.toml``. The RTL in ``rtl/`` stays release 1.2's, so ``make`` still rebuilds release 1.2's databases, and ``make check-release-db`` holds their DEFs to the digests of run 60 (``eco/release-1.2.sha256``). This record gives the patch, the stage, the trials on the build folder of runs 51 and 55 (runs 63 to 83) and the figures before and after.

The RTL patch
-------------

``eco/rtl.patch`` changes three modules. The top forms ``page_wait`` (``blk_valid`` high, ``blk_ready`` low), ``obb_control`` counts it in a 32-bit register on ``core_rst`` that stops at all ones, and the status word grows from 96 to 128 bits with the count in bits 127:96. ``obb_apb_regs`` decodes 0x038 and returns the snapshot's count, and ID reads 0x0B0B_0101. The count's increment is an operand of the adder rather than an enable, so synthesis gives it no clock gate of its own, and the new snapshot bits take the two clock gates of the status crossing. ``eco/bench.patch`` and ``eco/xprop.patch`` change the sign-off bench and the four-state bench; ``make eco-source`` applies all three to a copy in ``build/eco/src``, and ``eco/design.json`` names the patched design. ``make eco-synth`` synthesizes it with the base flow's settings: 51,431 cells against release 1.2's 50,680 (macros included), 96 registers more.

Finding the patch
-----------------

No tool here computes a functional patch, so ``scripts/eco_patch.py`` derives it from the patched synthesis and a dump of the routed database (``scripts/netlist_dump.tcl``). Both netlists are simulated on the same random values of every register output, macro output and input port, 262,144 patterns a run in chunks of 4,096, and with ``apb_addr`` counting through its 4,096 values, since the patch changes the APB address decode and random values seldom meet one address. A net of the new synthesis whose values equal a database net's in every pattern is taken from the database (a port's own net last, so that every port keeps its buffer at the pin). Registers are matched by name. A register whose next state differs is rewired: its input is fed by copies of the new synthesis's cells down to matched nets. New registers become scan flops of the same drive and flavour, each on the nearest clock leaf of the registers that share its clock in the new synthesis (at most four new sinks a leaf), and each is stitched into the nearest chain of its domain ahead of a register that is no synchronizer stage.

The patch is then checked in the script on two fresh sets of patterns, the database with the patch applied against the new synthesis, register by register. A register that differs joins the rewired ones, and a rewired one that still differs gets its cone copied whole, without matches. After the functional session ``scripts/eco_verify.py`` repeats the check on the session's own database, with repairs and the removed logic, and the stage stops on a difference. These are simulations; the proof is sign-off's ``equiv`` check against the patched synthesis and its ``rtl`` check against the patched RTL.

Until commit dc179ec every variable drew its own bias in each chunk (one of six, from mostly 0 to mostly 1). Run 77, sign-off's ``equiv`` on run 76's database, then failed on two registers, ``u_control.page_wait_count[25]`` and ``[31]``. The patch had taken the count's reset term from ``_15491_``, an existing AO21 that ORs the core reset with the AND of two 5-input ANDs of about twenty register outputs: with each variable's own bias that AND was 0 in every pattern, so the net looked equal to the reset alone. In half of the chunks now every variable shares one bias, mostly 1 or mostly 0 (six words ORed or ANDed), so that wide ANDs and ORs take both values. With these patterns ``scripts/eco_verify.py`` fails on run 76's database with exactly the two registers that ``equiv`` named (``FAIL eco-verify: 2 differences``), and the patch finder takes the reset from the reset's own buffer: the patch is the same in size but touches 596 existing nets instead of 595, and the mean places of the new registers, and so their clock leaves and chain positions, moved. The patterns remain a simulation: they make such a false match unlikely, not impossible, and only ``equiv`` proves the patch.

The first trial's patch (run 63) used 65,536 purely random patterns and rewired the 32 read-data registers only. ``scripts/eco_verify.py`` then failed on its functional session's database, ``register apb_slverr$_SDFF_PP0_ has another next state``: a read of 0x038 took an error response before the patch and none after, a case that random addresses had not met. With the address enumerated, the patch rewires 33 registers:

=====================================  ===================================================================================================================
Patch (``build/eco/patch.txt``)        Figure
=====================================  ===================================================================================================================
Registers rewired                      33: ``apb_rdata[31:0]`` and ``apb_slverr``
Registers added                        96: ``page_wait_count[31:0]``, ``u_status_cdc.held_word[127:96]``, ``status_held[127:96]``
Gates copied from the new synthesis    393 (111 OA22x2, 60 NOR2x1, 33 INVx1, 29 AND3x1, 23 OR3x1 and 137 others)
Nets added                             489
Existing nets that gain or lose a pin  596 (595 before commit dc179ec)
Cells freed                            256 cells of the old read-data and error cones (85 OA22x2, 31 BUFx3, 21 BUFx2, 20 OA211x2, 20 NOR2x1 and 79 others)
Clock leaves that gain registers       24: eight of the core clock's ``clk_regs`` tree, eight each under the status crossing's held and capture gates
Scan chains                            chains 8 and 9 (core clock) from 844 to 874 and 878 registers (876 each before commit dc179ec), chain 15 (APB clock) from 469 to 501
=====================================  ===================================================================================================================

The stage
---------

``flow/eco_func.tcl`` (``make eco-func``) runs on ``build/flow/9_ports.odb`` in two rounds. The steps that the ECO stages share, the net and master snapshots, the changed nets, the parasitics (the start database's extraction with placement estimates for changed nets), the legalization with every other cell locked, the database written with the changed nets unrouted, and the routed outputs, are in ``flow/eco_steps.tcl``. ``flow/eco.tcl`` and ``flow/ports.tcl`` still hold their own copies: moving them onto the shared file changes stamped inputs of release 1.2's ECO round and port ECO, and showing that their databases come out DEF-equal needs both stages run again (about two hours of detailed routing), which was not done.

- Round 1, functional session: it removes the filler, applies the patch, sweeps the cells that no longer drive anything from the rewired inputs back, places each new cell at the mean of what it connects to and legalizes with every other cell locked and six free sites on each side of a new cell (since run 70). It repairs slew and load with 10% margins, setup with a 20 ps margin and without buffer removal, and hold to 5 ps, on the release's extraction (``9_ports.spef``) with estimates for the changed nets. ``scripts/eco_verify.py`` checks its database.
- Round 1, shift session: hold to 5 ps in the shift mode, then the filler goes back and the database is written as a DEF with the wires of the changed nets and of ``net20987`` (the repair wire of ``apb_wdata[29]`` beside the read-data clock leaf, runs/12-port-eco.rst) removed, and two M6 keep-out strips two pitches either side of that leaf's M6 wire, for the route only.
- Route (``flow/eco_route.tcl``, "Routing with every other wire held" below): the nets without wires are routed in a scratch session in which every other net is held as special wires, and ``scripts/def_splice.py`` puts their wiring into the stage's DEF, which the load step reads, extracts and reports.
- Round 2 repairs both modes again in the same way on round 1's own extraction, and routes what it changed in the same way; its load step writes ``10_func.odb``, DEF, GDS and its own extraction. ``scripts/eco_verify.py`` checks the final database.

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

``doc/eco_func.png`` (``make eco-picture``, then run 72's database against the port ECO's; it now shows run 80's, with 96 new registers, 542 other new cells and 256 removed) shows the 96 new registers in dark red, the 448 other new cells (the 393 copied gates and the repairs' buffers) in red and the 256 removed cells in blue where they stood; each is drawn 0.4 um larger on each side.

So the database routes but would not pass sign-off: the shift-mode hold miss and the three slews are misses that the stage's repair, which ran on placement estimates for the changed nets before the route, did not see. The hold miss lies on a framer scan path far from the patch, whose capture clock the router made later, which is the cost of re-routing clock nets that the route-diff check counts. The slews are on the new read-data logic, which the patch placed at the mean of its inputs, about 60 um south of the read-data registers on the north edge.

Routing with every other wire held
----------------------------------

Run 72's database failed on what its route changed beyond its own nets, and repairs before the route saw only estimates. The stage therefore routes in a different way since commit 564ac59, as the sign-off tool's closing guide recommends for an ECO (section on ECOs): a scratch session holds the wiring, and the routed nets are spliced back.

- The shift session writes the stage's DEF with the changed nets unrouted (``write_unrouted`` in ``flow/eco_steps.tcl``) and a list of them.
- ``flow/eco_route.tcl`` reads that DEF into a scratch session. Every net that keeps its wires becomes a special net whose wires are special wires of the same shapes, so that the detailed router takes them as fixed and routes only the nets without wires. The wire path iterator leaves out the router's minimum-area patches (RECT entries of the DEF, about 100,000 here), which are read from the DEF's text and held too. The session routes globally and then in detail, 12 passes at most.
- A marker that the router cannot clear against held wires stays through every later pass. When the route ends with markers, the held signal nets that they name are listed as freed, and the next attempt (make runs up to six) routes them again with the changed nets; clock nets are never freed. When the markers name no held signal net (a changed net against a held clock wire), the held signal nets with a shape within 1 um of a marker are freed instead, since the same input would give the same route again.
- ``scripts/def_splice.py`` replaces the NETS entries of the changed and freed nets in the stage's DEF with the scratch session's, adds the via definitions that they use, and stops if a net joins other pins than in the stage's DEF, if a changed net was routed in the stage's DEF, or if a listed net is left unrouted. It was seen to fail on a made-up pair of DEFs (``net a joins other pins``, ``net b is missing``).
- The load step reads the spliced DEF, sets the supply connection rules again (a DEF holds none), extracts and reports both modes.

The trials, on run 70's functional database by hand (run 83, numbered after the others because it was recorded after them): held without the patches, the route stayed at 80 to 100 markers after its first passes against the unheld patches, and was stopped. With the patches held, 66,285 nets and 1,382,657 shapes, the first attempt ended after 12 passes with 94 markers (4,230 after the first; 23.7 min, peak 14.4 GB), every one naming a changed net and most of them M2 shorts near (175, 122 to 129) um. The second attempt, with 63 held nets freed, ended with 8 markers (19.6 min, 19.1 GB) and the third with 5, all against held nets whose names hold brackets, which the report parser of that day dropped; it now takes each name as it stands.

Run 75 is ``make eco-func`` with that stage. Its first round routed 898 nets: 94 markers (28 min), then 2 with 70 nets freed (22 min), then none (18 min). The read-data registers' inputs then had slews up to 387 ps against the 320 ps limit, and hold at FF was -4.25 ps, both on nets that the patch made, which is why the second round exists. The second round's repair put in 52 buffers on 35 nets, 12 hold buffers and 16 in the shift mode, and routed 142 nets in three attempts, 18, 9 and 5 markers (17, 12 and 13 min), all M2 shorts in the same area, and make stopped after its three attempts. Run 76 is the fourth attempt, run by hand with the same free list, 0 markers in 8 min, and the recipe's last steps by hand, which wrote ``10_func.odb``. On it ``make route-diff`` passed for the first time: no clock net re-routed but the 24 leaves that gain registers, 82 of 64,660 unchanged signal nets routed again (``net20987`` and those freed), against run 72's 175 and 386. In its own extraction setup was +47.7 ps, hold at FF +5.00 ps and no pin over a slew limit; the hold of ``apb_rdata[2]`` at FF rose to +44.9 ps, since the patch rewired its input, and its clock pin's slew was 43.6 ps, the worse of SS and FF. Make now allows six attempts.

Two faults then showed. Run 77, sign-off of run 76's database, failed ``equiv`` (above, "Finding the patch") and ``grid``: 275,924 supply pins joined no net, the filler cells that the second round placed and the cells that it added. A DEF holds no global connection rules, so the database that the first round's load step read from its DEF had none, and ``global_connect`` in the second round tied nothing; the load step now sets the rules of ``flow/pdn.tcl`` again (commit 564ac59). Run 77 was stopped by hand when a make of an own check rebuilt the stage under it. A rerun in a separate folder (run 78) stopped at its first check: the functional session of round 1 had written its database as ``eco_func_42944_func.odb``, since the patch loop's variable ``name`` overwrote the database name. Run 75 had the same fault and its shift session and check read a ``10_func_r1_func.odb`` left in the folder by an earlier trial by hand, so runs 75 and 76 do not stand as a product of the recipe. The loop's variables are renamed, and each round removes its files before it starts (commit dc179ec).

The stage on the corrected patch (runs 79 and 80)
-------------------------------------------------

Run 79 is ``make eco-func`` at commit dc179ec from 15:32 UTC. Its patch is the corrected one (596 nets touched), ``scripts/eco_verify.py`` passed on round 1's functional database, and round 1 routed 893 nets: 87 markers after the first attempt (21 min), then, with 66 nets freed, 1 marker (16 min), a short on M2 at (153.1, 120.8) um between the changed net ``eco_func_net_189``, which joins two new cells, and the held clock net ``clknet_leaf_28_u_front.u_compactor.ranked_clk``. The marker named no held signal net, so nothing was freed and make stopped at 16:17. The route step now frees, in that case, the held signal nets within 1 um of the marker. Run 80 continued run 79 by hand with that step (``flow/eco_route.tcl`` of the commit after dc179ec) and the recipe's commands, from round 1's second attempt on, which it repeated: the same single marker, then 39 held nets freed, and a third attempt with 998 nets and no marker (15 min). Since the route repeats exactly on its inputs and the change acts only after a route that names no net to free, run 80's database is the one that the recipe of that commit gives; the release run will show it, since its hand-off views must equal the ones committed from run 80.

- Round 1's own extraction: setup +47.1 ps at SS, hold +0.39 ps at FF, and 18 pins over the 320 ps slew limit, 16 of them read-data register inputs, up to 394.6 ps (``apb_rdata[11]``).
- Round 2's repair: 51 buffers on 34 nets for slew, 10 hold buffers in the functional mode and 38 in the shift mode; 180 nets routed in three attempts, 23, 3 and 0 markers (13, 10 and 8 min).
- The final database's own extraction: setup +47.1 ps at SS in the functional mode and +831.5 ps in the shift mode, hold +5.01 ps at FF in both modes (``u_front.u_framer.skid_data[160]``); the hold of ``apb_rdata[2]`` at FF +51.0 ps and its clock pin's slew 43.5 ps, the worse of SS and FF.
- ``scripts/eco_verify.py`` passed on it: ``PASS eco-verify: 13222 registers and every output agree on 524288 fresh patterns``.
- Time: run 79 to its stop 44 min 40 s, run 80 from its third attempt of round 1 to the end 57 min 47 s, so the stage takes about 1 h 42 min on 8 threads when it runs whole.

Sign-off of run 80's database (run 81)
--------------------------------------

Run 81 is ``make signoff-run-obb_func SIGNOFF_JOBS=8`` (``signoff run signoff/obb_func.toml -j 4``) on run 80's database after ``make handoff`` and ``make update-views``, from 18:00 to 18:43 UTC (its check lines in ``runs/81-signoff.txt``): ``SIGNOFF FAIL obb_func (not signed off): 26 passed; failed: equiv, routing, drc, lvs, record; not applicable: antenna, levels, faults``.

- Passed: lock, rebuilt (the views of run 80's hand-off, which the working tree held then), size, structure, placement, grid, design, crossings, frozen against release 1.2 (ports, pins, pin order, outline, clock tree, the 96 new registers excepted), macros, electrical, parasitics, corners, slack, bench (0.9846 data beats a cycle), coverage, clocks, exceptions, constrained, sdc, power, ir, gatesim, rtl (the netlist against the patched RTL), mutants, and the goals: 638 cells added (at most 810), 256 removed (at most 256), 0 moved and 0 resized (at most 321), 1,406 nets routed again (at most 1,727).
- ``lvs``: 70 shorts. ``routing``: 470 markers of its own check in the routed database, 195 M2 shorts, 219 corner spacings (M2, M3, M4, M6), 46 end-of-line rules on M2 and 4 metal spacings. ``drc``: 20 M2.S.6 and 89 M3.S.6 corner-to-corner spacings (on 114 of 570 windows). Every one of the 470 routing markers is between a wire that the ECO routed and a wire that the route held (the nets of the other round count as held), or between a held wire and a cell: 94 M2 shorts and 21 end-of-line rules name a new register (``inst:u_control.page_wait_count[4]$_SDFF_PN0_`` and the like). The scan register's SI pin has an M2 shape, and the legalizer put new registers where kept M2 wires run; in the scratch session both are fixed, and the router checks no pair of fixed shapes. The corner spacings and end-of-line rules against held wires, which the router did not report either, show that it does not hold its routes to every rule against special wires.
- ``equiv``: error, 115 of 13,228 registers undecided (``u_front.u_framer.staged_term[0]`` and others of the framer); no register differs. ``rtl`` passed.
- ``record``: no row for the configuration in ``runs/signoff.csv`` yet, which only a passing ``--record`` run writes.

The targets of the port ECO's lost margin are met in sign-off's figures: hold at FF +5.0 ps in both modes (5.008), against +0.8 ps in release 1.2, and the worst clock-pin slew at TT 48.7 ps, against 58.0 ps (at most 50). The figures before and after, from run 60's report and run 81's (``scripts/figure_compare.py``, which fails on a report that lacks a figure):

===============================  ====================  ============  =======
Figure                           Release 1.2 (run 60)  ECO (run 81)  Change
===============================  ====================  ============  =======
Setup, functional mode, SS (ps)  32.3                  29.6          -2.7
Setup, shift mode, SS (ps)       832.0                 831.5         -0.5
Hold, functional mode, SS (ps)   6.1                   7.2           +1.1
Hold, functional mode, TT (ps)   6.4                   6.5           +0.1
Hold, functional mode, FF (ps)   0.8                   5.0           +4.2
Hold, shift mode, SS (ps)        3.6                   5.3           +1.8
Hold, shift mode, TT (ps)        6.4                   6.5           +0.1
Hold, shift mode, FF (ps)        0.8                   5.0           +4.2
Worst clock-pin slew, TT (ps)    58.0                  48.7          -9.3
Clock skew (ps)                  136.0                 128.9         -7.1
Port-register skew (ps)          93.2                  95.9          +2.8
Clock latency (ps)               377.8                 378.8         +1.0
Synthesized cells                50,668                51,419        +751
Registers                        13,126                13,222        +96
Placed cells                     64,075                64,457        +382
Cell area (um2)                  10,414.3              10,478.1      +63.8
Utilization (%)                  54.37                 54.49         +0.12
Wire length (um)                 792,157               803,741       +11,584
Vias                             715,477               737,451       +21,974
Wire on M7 (um)                  737                   961           +224
Router violations                0                     470           +470
DRC violations                   0                     109           +109
Power on the workload, TT (mW)   77.17                 77.26         +0.10
Clock power (mW)                 11.26                 11.30         +0.04
Leakage (mW)                     1.613                 1.614         +0.001
Static IR drop (mV)              7.606                 7.595         -0.011
Static IR drop (% of 0.7 V)      1.087                 1.085         -0.002
Timed endpoints                  73,706                74,186        +480
Data beats a cycle               0.9846                0.9846        +0.0000
===============================  ====================  ============  =======

The setup slack at SS fell by 2.7 ps and the wire grew by 11.6 mm, mostly the new read-data logic and its buffers; the router violations and DRC markers are the faults above. Nothing here was measured on a database that passes sign-off, so none of it is release 1.3's.

The fix (commit 880dfc7)
------------------------

- ``scripts/def_shorts.py`` boxes every wire, via enclosure and patch of the listed nets and the M1 and M2 pins and obstructions of their cells, and reports each overlap with another net's wire. It passes on release 1.2's DEF with 3,344 sampled nets and their cells, and fails on run 80's final DEF with 169 pairs and on round 1's DEF before the route with 189 (7 of them clock wires over new registers).
- The stage runs it on the DEF before the route (the changed nets' cells against the kept wires) and frees the signal nets that it names; after each attempt it runs it on the spliced DEF and frees what it names for the next attempt. A clock net in a short stops the stage.
- While the cells are legalized, the clock tree's M2 wires are placement blockages (16,545 in round 1), so that no new register lands under a clock wire.
- The route step frees the held signal nets within 1 um of markers that name none.

This removes the shorts that the check sees. It does not address the corner-spacing and end-of-line misses against held wires, which need the router to apply those rules to special wires, or a check of its own of those rules, or a final repair with the wires unheld.

Run 82 is ``make eco-func`` at commit 880dfc7 in a separate build folder with copies of the stage's inputs, started at 18:32 UTC. Before its first route the check freed 136 held signal nets over the new cells (186 pairs, no clock wire among them). Round 1 routed 1,034 nets: 46 markers after the first attempt (36 min, beside other runs), then, with 43 more nets freed, none (22 min), and the shorts check of the spliced DEF passed (``PASS def-shorts: no box of 3575 listed nets touches another net``, the changed and freed nets and their cells). Round 1's own extraction: setup +44.7 ps at SS, hold +2.4 ps in the functional mode and -5.8 ps in the shift mode at FF, which round 2 repairs. Round 2's check before its route found no short. The run had not ended when this record was written; its later steps are not in it.

Spacing rules against held wires (runs 85 to 87)
------------------------------------------------

Run 87 put the router's own checker (``drt::check_drc``) on run 82's spliced DEF of round 2, by hand, in the box of run 81's markers. With the DEF's grid of 0.57 um it reported 551 markers there, and 282 on release 1.2's DEF (``9_ports.def``), which sign-off passed, so most of them sit at the edges of grid cells; with a grid of 3 um it reported 263 against 25. The same check of the scratch session's DEF of that round, in which every other net is special, reported none. The scratch router thus checks shorts against held wires but not corner spacing, end-of-line and metal spacing: of the 263 markers, 218 were corner spacings: 157 on M3 and 29 on M2 between a net that a round routed and a held signal net, 14 with a held clock net, 15 between nets of the two rounds, one on M4 against a held net and two between held nets.

Commits 04ac760 and 28fdff6 add the remedy that the record of run 82 proposed, freeing by a check of the stage's own:

- ``flow/eco_route_loop.sh`` runs a round's route attempts. After a clean route and splice, and the shorts check, it runs the router's checker on the spliced DEF and once on the round's start DEF, both with a grid of 3 um, in the box of the round's routed wires (``flow/eco_route.tcl``, step ``check``).
- ``scripts/drc_markers.py`` takes the markers that the start DEF lacks. A marker between routed nets sends them to the next attempt together; one with a held clock net, or with held signal nets on M3 and above, sends the routed net and puts a keep-out box of the marker's layer over the marker, grown by the layer's corner spacing; one with held signal nets on M1 or M2, or with a new cell, sends the held nets too, since a box there can bar a pin's access.
- Each later attempt starts from the spliced DEF and routes only the nets that the shorts and markers name, so that the nets routed cleanly keep their wires.

Run 86 tried commit 04ac760's version on run 82's round 2 by hand (keep-out boxes on every layer, grown by 40 nm): 152 nets routed with 11 markers, then 163 with none; the checker found 50 new markers, which gave 35 nets and 50 boxes; the next attempt ended with 16 router markers, 11 of them shorts and 6 of those against the boxes on M2 beside pins, and the one after it with 7, after which the route step freed 396 held nets within 1 um of them and the trial was stopped. Commit 28fdff6 therefore routes the held nets again on M1 and M2 and grows the boxes by the corner spacing only.

Run 85 is ``make eco-func THREADS=8`` at commit 04ac760 in a separate build folder with copies of the stage's inputs, from 21:05 UTC, with ``scripts/drc_markers.py`` of commit 28fdff6 copied into its tree at 22:04, before its first use. Round 1:

=======  ==============  =======================  ===============  ========================================
Attempt  Nets routed     Router markers, minutes  Checker's new    Next attempt
=======  ==============  =======================  ===============  ========================================
1        1,034 (136      46, 34 min               none             43 held nets freed
         freed before)
2        1,077           0, 19 min                208              187 nets, 156 keep-out boxes
3        187             10, 14 min               none             4 held nets freed
4        191             0, 11 min                103              129 nets, 47 boxes
5        129             1, 14 min                none             1 held net freed
6        130             0, 10 min                57               78 nets, 23 boxes
7        78              2, 8 min                 none             1 held net freed
8        79              0, 10 min                49               68 nets, 12 boxes
=======  ==============  =======================  ===============  ========================================

The shorts check passed after every clean attempt. ``runs/85-route.txt`` holds the round's attempt, check and marker lines. The round stopped after its eighth attempt at 23:26 UTC, not clean, and make stopped; it had routed 1,121 nets again and laid 240 keep-out boxes. The new markers fell from 208 to 49 over four checked attempts, by about half an attempt at first and by a seventh at the last, since each attempt's routed nets make new corner spacings against held wires at about half a marker a net (103 from 191 nets, 49 from 79), while the full route of attempt 2 made 208 from 1,077. At that rate the loop does not end in a useful number of attempts, so the remedy does not close the misses; no round 2, database or sign-off came of run 85.

A trial to let the router see the nearby wires as ordinary routed nets, with guides only for the nets to route and the clock nets special, did not reach a route: an incremental global route gave the nets no guides (``DRT-0626 Guide loading failed``), and a full global route of the scratch session took 2 h 11 min, after which the detailed route was stopped at its start, for lack of time (run 87's set of trials).

The equiv check's undecided registers (runs 88 and 89)
-------------------------------------------------------

The 115 bits that run 81's ``equiv`` left undecided are bits of the framer's ``staged_term``, whose next state is the CRC data term, an XOR of some hundred bits of ``sequenced_data``. A structural comparison of the data-input cones of its 128 bits, by hand (cell types and connections, buffers skipped), found all 128 different between release 1.2's synthesis and the patched design's: ABC maps the whole flat design at once, so the patch changes how it groups the XOR trees far from the patch, and the layout's trees are release 1.2's. A reference that keeps release 1.2's structure would therefore not be the patched RTL's synthesis with the base flow's settings.

Run 88 gave ABC the check's remaining miter (``abc.rest.aig`` in its folder) with larger limits, by hand: ``&fraig -x -C 2000000``, ``iprove`` and ``&sat -C 20000000``; none ended within 40 minutes. The check's conflict limit is fixed, so no setting of the configuration lets it decide these registers.

``scripts/anf_equiv.py`` (``make anf-equiv``, in ``make signoff-checks``) decides them exactly: it writes each register's data-input function in both netlists as a polynomial over GF(2) of the cut variables (register states, macro outputs, input ports), a canonical form, and compares the polynomials. Run 89, on run 80's database against the patched synthesis: ``PASS anf-equiv: 128 registers, 128 equal, 0 differ, 0 undecided; 512 cut variables, largest next state 73 monomials``, the 115 undecided ones among them (also run on that list alone, with the same result, in 3 min 16 s). ``anf-equiv-fault`` moves one input of the cell that drives ``staged_term[0]`` to its other input's net in a copy of the dump, and fails: ``FAIL anf-equiv: 128 registers, 127 equal, 1 differ``. ``signoff/pending`` holds the item ``obb_func:equiv:registers`` with a reason that starts with 'tool:', and this check stands in for it. It covers only these registers; every other register, output, clock, reset and macro input passed ``equiv`` in run 81.

FIXED wiring near the routes (runs 90 to 94)
--------------------------------------------

OpenROAD's detailed router (26Q2, as installed) marks a net whose wiring in the database is of type FIXED as fixed when it reads the design, which was read from its code, not from its documentation: it does not rip such a net up, but loads its wires as an ordinary net's, so that every rule is checked against them. Held wires made FIXED thus give what special wires did not. The trials, by hand on run 85's data in its build folder, with the stage's guides written by a session that holds every other net special (``write_guides``; 47 s for 1,077 nets) and read by the routing session (``read_guides``), 8 threads:

- Run 90: every held net FIXED (66,105 nets), the 1,077 nets of run 85's first attempt to route. The first pass took 21 minutes at 37 GB and stopped at nine tenths on ``[ERROR DRT-1231] Pin u_front.packed_data\[85\]$_DFF_P_/SE does not have access point``, the pin of runs 69 and 70, whose net (``net2721``) had been held special in every attempt since.
- Run 91: the same with the nets of every cell within 2 um of that cell freed as well (125 more, 1,202 to route). The first pass ended with 6,715 markers after 21 minutes (38.7 GB peak); the second pass was as slow (four tenths in 8.7 minutes) and the run was stopped: the router loads each FIXED net into every worker that it crosses, in every pass.
- Run 92: only the routing lines within two global-route cells of a guide FIXED (23,296 nets, 400,445 lines), the held nets' other lines left out, the remaining nets special. First pass 15 minutes, 6,732 markers, second pass as slow; stopped.
- Run 93: the 68 nets of run 85's last 49 new markers (``10_func_r1_redo.txt``) routed again from run 85's last spliced DEF, with only the lines within 0.228 um of their guides FIXED. After its second pass the router stopped: ``[ERROR DRT-0206] checkConnectivity error`` on the held net ``net3254`` (``10 pin not visited``), since it checks every net's connectivity, FIXED ones too, and the lines left out had joined its pins.
- Run 94: the same 68 nets with the whole wiring FIXED of every held net that has a line within 0.228 um of their guides (7,999 nets, 270,827 lines; the other 59,115 held nets special). The route ended with no marker after 8 passes (992, 138, 100, 35, 26, 19, 19, 0) in 43.5 minutes, peak 26.4 GB; the first two passes took 9.5 minutes each and the others about 2 to 7. None of the 7,999 FIXED nets' entries in the routed DEF differs from the input's. Spliced into run 85's DEF, the shorts check passed (``PASS def-shorts: no box of 3827 listed nets touches another net``), and the router's checker, with a grid of 3 um over the die, found 52 markers on both the spliced DEF and release 1.2's, of which 2 are new: corner spacings on M4, each between a routed net and a FIXED held net, against 49 new before the attempt.

Commit 6e1aa3a puts this into the stage (``scripts/def_fixed.py``, ``flow/eco_route.tcl``, ``flow/eco_route_loop.sh``). A round's first attempts still hold every other wire special, since with 1,000 to 1,200 nets to route a FIXED route took 15 to 21 minutes a pass in its first two passes (runs 91 and 92) and a special one about 3 (run 85), and they free the held nets that the router's markers name as before; once the spliced DEF has no router marker and no short, the checker's new markers name the nets to route again, and every later attempt routes them with the wiring near their guides FIXED (keep-out boxes are then not used). A route that stops on DRT-1231 frees the nets of the cells within 2 um of the pin's cell and runs again.

Run 95 is ``make eco-func THREADS=12`` at commit 6e1aa3a in a separate build folder, with ``flow/eco_route.tcl`` of commit 4d92376 copied in before its first FIXED route (commit 6e1aa3a had left out the stage's own M6 keep-out strips in FIXED routes too). Round 1:

=======  ==============  =======================  ===============  ===========================================
Attempt  Nets routed     Router markers, minutes  Checker's new    Next attempt
=======  ==============  =======================  ===============  ===========================================
1        1,034 special   47, 31 min               none             43 held nets freed
2        1,077 special   0, 18 min                223              194 nets, FIXED wiring near their guides
3        194, FIXED      stopped, 12 min          none             DRT-1231: 125 nets around the pin freed
4        319, FIXED      0, 27 min                3                3 nets
5        128, FIXED      0, 16 min                0                round 1 done
=======  ==============  =======================  ===============  ===========================================

So the checked loop converges once the router sees the held wires as FIXED: 223 new markers became 3 and then none, where run 85's loop with special wires and keep-out boxes went 208, 103, 57, 49. Attempt 5 routed the 3 nets of the check and, again, the 125 freed around the DRT-1231 pin, since the round keeps its list of such pins. Round 2 routed in two special attempts (13 markers, then 0), its checker found 43 new markers, its first FIXED attempt (37 nets) ended with 1 router marker, and its next (38 nets) was running at 08:32 UTC, when this record was written; nothing of round 2 is measured, and the run wrote no database. ``runs/95-route.txt`` holds the run's attempt, check and marker lines.

Rebuild on a new machine (run 97)
---------------------------------

The build folder was empty on a new machine, so run 97 started ``make ports THREADS=8`` to rebuild release 1.2 and hold it to its digests. Synthesis to placement took 14 minutes and the tree 4 to 6, where run 60 took 9 minutes for both. The base design's detailed route was much slower: its first three passes took 51, 62 and 30 minutes (the first beside a CI run), where run 60's whole detailed route took 61 minutes. It was ended in its fourth pass, since the ECO round and the port ECO could not follow within the session. Nothing of release 1.2 was checked against its digests on this machine.

Not done, and what follows
--------------------------

- No database of the ECO has passed sign-off. Run 81 failed on shorts and spacings against held wires and on 115 undecided registers in ``equiv``; the shorts have a remedy (commit 880dfc7, run 82), the undecided registers an own check that stands in (``make anf-equiv``, above), and the corner spacings against held wires a remedy since commit 6e1aa3a (FIXED wiring near the routes), shown on round 1 of run 95 only; run 85's loop with special wires had left 49 new markers after eight attempts (above).
- Remedy since commit 6e1aa3a: later route attempts hold the wiring near the routes as FIXED (above, runs 90 to 95). Round 1 of run 95 closed with no new checker marker; a whole ``make eco-func`` with both rounds, and its sign-off, are still to run.
- ``views/`` holds release 1.2's views. ``make faults`` (run 84, on run 80's database) passed all 12 fault cases, with ``route-diff-fault``, ``check-release-db-fault`` and ``def-shorts-fault`` (one M2 segment of a net copied into the next net of the port ECO's DEF) among them.
- A clean ``make signoff`` would take about 6 h 20 min on 8 threads (run 60's 3 h 33 min to the port ECO, about 1 h 42 min for the ECO stage as runs 79 and 80 measured it, 7 min of hand-off, about 45 min of sign-off as run 81 took), over the budget of 5 h 30 min, on the machine of run 60; on the machine of run 97 the base design's route stage ran 2 h 56 min and did not finish. The stage's time is mostly its route attempts, each a whole detailed route of the changed nets with the die's 1.4 million held shapes; an attempt that keeps the clean nets of the one before and routes only what the markers name would shorten it.
- ``flow/eco.tcl`` and ``flow/ports.tcl`` are not on the shared steps (above).
