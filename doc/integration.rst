Integration notes
=================

``obb`` is delivered as a hard block for the top level of the readout chip. It sits behind the chip's only host port, between the link aggregator on its west side and the PCIe controller on its east side, with the APB control bus arriving from the north.

Views
-----

``make handoff`` writes the hand-off views of the final database (``build/flow/8_hold.odb``) into ``build/handoff``, in one OpenROAD session for each corner and one for each mode. ``make update-views`` copies the abstract and the three timing models into ``views/``, where they are kept under version control. Sign-off holds the committed copies equal to the rebuilt ones (its check ``rebuilt``). The GDS, netlist and parasitics are built and never committed.

==========  ==============================================  ==================================================================
View        File                                            Contents
==========  ==============================================  ==================================================================
Layout      ``obb.gds``                                     Copy of the final GDS, streamed with the platform's layer map
Abstract    ``obb.lef`` (committed)                         Outline, pins, obstructions, reserved M7 tracks left open
Timing      ``obb_slow.lib``, ``obb_typical.lib``,          Functional mode at SS, TT and FF, one session a corner, from the
            ``obb_fast.lib`` (committed)                    functional SDC without driving cells and output load
Netlist     ``obb.v``                                       Final netlist with scan chains
Parasitics  ``obb_slow.spef``, ``obb_typical.spef``,        Extracted with the platform's rules, the same for every corner
            ``obb_fast.spef``
SDC         ``obb_func.sdc``, ``obb_shift.sdc``             Each mode's constraints with the reference pin of every port delay
                                                            resolved, so that no script is sourced
Bump map    ``flow/bumps.csv``                              Bump name, net, centre and pad size in um, block origin at the die's south-west corner
IR maps     ``doc/ir_vdd.png``, ``doc/ir_vss.png``          Static drop per rail at 1.25 times the peak workload's power
==========  ==============================================  ==================================================================

The committed abstract and timing models were written by ``make handoff`` from ``build/flow/8_hold.odb``, the hold stage of run 46 (commit f891f01). That stage swaps cells to slower threshold flavours for hold on ``build/flow/7_eco.odb``, the routed database of the ECO round of run 43 (commit 5b70255), which was run on the placement, clock tree and route stage of run 39 (commit bf28ad1). Every figure below comes from that database and the hand-off views written from it, with the power table of sign-off run 48 for the power section. The abstract is that of release 1.0 (commit 6c283eb, which ``signoff run --release`` passed in run 49). The timing models were written again from the same database by ``flow/views.tcl`` without the SDC's output load (run 50), for the reason given under timing models. Run 51, one ``make signoff`` from a clean checkout, built the database again with the same DEF and every view equal to the committed ones. These views are those of release 1.1, commit bc6d10f, which ``signoff run --release`` passed (run 52). Release 1.1 supersedes release 1.0.

Outline and pins
----------------

The outline is a rectangle of 293.76 by 183.6 um (1.6 to 1), derived from the synthesis of the RTL of commit 3f330c8. RTL freeze is declared, so the RTL, the page count of six and the outline are fixed. Every signal pin lies on the edge of its interface, 24 nm wide on M4 or M5 and 100 nm deep. The aggregator's pins are on a pitch of 144 nm over 81.5 um of the west edge, and all others on a pitch of 96 nm.

=================================================  =====  =====  ====  =====================================
Pins                                               Edge   Layer  Pins  Place
=================================================  =====  =====  ====  =====================================
``agg_*``                                          West   M4     567   Middle band
``dma_*``                                          East   M4     667   Middle band
``apb_*``, ``pclk``, ``presetn``                   North  M5     90    Channel between pages 0 and 1
``test_mode``, ``scan_en``, ``scan_*``             North  M5     34    Channel between pages 2 and 3
``clk``, ``rst_n``                                 South  M5     2     Channel between pages 2 and 3
``VDD``, ``VSS``                                   Top    M9     101   Straps over the full height, under the bumps
=================================================  =====  =====  ====  =====================================

Routing over the block
----------------------

The block uses M1 to M7 for signals and M1 to M9 for power. Every third M7 track, at x = 0.016 + 0.064 k um from the west edge for k divisible by 3, is left free over the full height for the aggregator's monitor bus. A monitor wire on such a track must be of minimum width (32 nm), since the block's M7 wires beside it are 32 nm away. Nothing else of the top may route over the block.

The abstract states this with obstructions. M1 to M6, M8 and M9 are obstructed over the whole outline. M7 is obstructed in 1,530 strips of 96 nm, each from 48 to 144 nm east of a reserved track's centre, so that every reserved track has an open window of 96 nm over the full height. The strips carry a design rule width of 32 nm, because the block's metal at their edges is of minimum width. Without it a router would apply the 72 nm spacing of wide M7 and find the tracks closed. ``VDD`` and ``VSS`` keep only their M9 straps (1.88 um wide, 51 and 50 of them), on which the bumps land.

Clocks and port timing
----------------------

``clk`` is the controller's user clock at 1.0 GHz. ``pclk`` is the APB clock at 100 MHz and is asynchronous to ``clk``. Port delays refer to the clock pin of the register nearest the mean clock arrival of their clock, so the block's clock latency is inside its own budget. The hand-off SDC of each mode names that pin and states the mean arrival at each corner. Each input is driven by a BUFx2 of the L flavour and each output sees 5 fF. The timing models leave both out, since the top brings its own.

=========================  ==================  ==================  =====================
Port group                 Input delay (max)   Output delay (max)  Clock
=========================  ==================  ==================  =====================
Aggregator (``agg_*``)     400 ps              400 ps              ``clk``
Controller (``dma_*``)     500 ps              500 ps              ``clk``
APB (``apb_*``)            4 ns                4 ns                ``pclk``
Scan, functional mode      500 ps              500 ps              ``clk``, chain 15 on ``pclk``
Scan, shift mode           2 ns                2 ns                ``clk``
=========================  ==================  ==================  =====================

Every minimum delay is 0. The reference pins of the hand-off SDCs and the mean clock arrivals in ps, with the BUFx2 on the clock pins, are:

=====  =====  ===========================================================  ======  ======  ======
Mode   Clock  Reference pin                                                SS      TT      FF
=====  =====  ===========================================================  ======  ======  ======
func   clk    ``u_front.u_compactor.group_objects[24]$_DFF_P_/CLK``        377.2   281.7   229.5
func   pclk   ``u_control.config_word[124]$_SDFFE_PN0P_/CLK``              357.5   250.0   190.7
shift  clk    ``u_back.commit_valid$_SDFFE_PN0P_/CLK``                     392.6   290.5   234.0
=====  =====  ===========================================================  ======  ======  ======

The clock insertion at the port registers, from the clock pin with an ideal edge as in the timing models, is given in ps below (``build/handoff/obb_CORNER_insertion.txt``, midway between the early and the late arrival). The macros' clock pins load the tree with their typical capacitance at every corner, so the SS and FF figures are estimates.

==========  =========  =====  =========  =================  =================  =================
Interface   Direction  Clock  Registers  SS min to max      TT min to max      FF min to max
==========  =========  =====  =========  =================  =================  =================
Aggregator  in         clk    1,141      298.5 to 332.5     229.2 to 262.8     190.6 to 224.8
Aggregator  out        clk    2          328.7 to 334.8     250.8 to 256.9     207.5 to 213.6
Controller  in         clk    13         333.0 to 343.9     253.8 to 265.8     209.7 to 222.7
Controller  out        clk    588        299.0 to 343.9     227.0 to 265.8     186.8 to 222.7
APB         in         pclk   199        210.2 to 342.6     150.4 to 252.9     117.3 to 203.3
APB         out        pclk   36         211.1 to 342.6     151.4 to 252.9     118.3 to 203.3
Scan        in         clk    15         304.2 to 345.9     234.6 to 266.4     195.6 to 225.6
Scan        out        clk    15         286.0 to 346.0     220.5 to 266.5     184.3 to 228.0
Scan 15     in         pclk   1          329.0              241.5              193.0
Scan 15     out        pclk   1          310.5              225.0              177.3
==========  =========  =====  =========  =================  =================  =================

Timing models
-------------

Each model is written by ``write_timing_model`` in a session with one corner, on the extracted parasitics and the functional SDC without its driving cells and its output load, so that no arc counts the driver of the clock pin and no clock-to-output table holds the SDC's 5 fF. A top reads a clock-to-output table at the output pin's capacitance (the block's own net behind the port) plus its own load. Written with the SDC's load, the table held that load as well, so that a top counted it twice: every clock-to-output arc of the release 1.0 models at SS read over 1 ps late, up to 16.5 ps, which is pessimistic for setup and hides as much of a hold miss at the top. A model holds:

=========================================  ==================================================================
Pins                                       Arcs
=========================================  ==================================================================
``clk``, ``pclk``                          Minimum and maximum clock tree path (insertion over all registers)
588 inputs on ``clk``, 52 on ``pclk``      Setup and hold against the rising edge of their clock
``rst_n``, ``presetn``                     Setup against ``clk`` and against ``pclk`` (first synchronizer stages). No hold, recovery or removal arc
666 outputs on ``clk``, 35 on ``pclk``     Clock-to-output from the rising edge, over a load of 1.44 to 92.16 fF
``test_mode``, ``scan_en``                 None, both are held low in the functional mode
``apb_prot``                               None, the pins are not read
``dma_addr[4:0]``, ``dma_len[4:0]``        None, the outputs are constant zero
=========================================  ==================================================================

The models leave out the SDC's on-chip variation (5% on cells and nets): ``write_timing_model`` drops the derates, and a model written without them is identical. At the top, the clock-to-output arcs take the top's own cell derate. The setup and hold values must be increased by the block's share in the table below, which is the derated timing of the block less the model. A model also holds one clock-to-output arc for each edge, the late one, which the top uses for hold as well. For hold at the top, the early clock-to-output of the table is used instead.

Worst figures by interface at the sign-off corners, in ps against the clock pin's edge, with each clock-to-output read at its output pin's own capacitance, that is with no load at the top (``make check-liberty`` on the views of run 50):

==========  =====  ======  ======  ======  ===============  ================  ==========  =========
Interface   Clock  Corner  Setup   Hold    Clock-to-output  Early clock-to-   OCV on      OCV on
                                           (model)          output (derated)  setup       hold
==========  =====  ======  ======  ======  ===============  ================  ==========  =========
Aggregator  clk    SS      145.8   217.3   654.0            571.4             35.6        30.7
Controller  clk    SS      25.4    224.2   668.6            368.6             27.3        27.8
APB         pclk   SS      484.2   159.7   835.4            380.9             55.6        39.9
Scan        clk    SS      -44.1   228.6   632.5            399.8             28.6        29.5
Scan 15     pclk   SS      -124.3  187.1   547.2            482.3             23.9        25.0
Resets      clk    SS      -188.8  --      --               --                21.6        --
Resets      pclk   SS      -64.8   --      --               --                15.5        --
Aggregator  clk    FF      87.9    149.6   399.5            331.4             19.6        17.7
Controller  clk    FF      -4.0    153.3   364.0            221.7             15.4        15.8
APB         pclk   FF      266.0   84.1    424.9            210.3             30.7        22.6
Scan        clk    FF      -41.2   140.5   393.1            256.9             17.9        18.4
Scan 15     pclk   FF      -89.9   122.7   305.3            271.3             13.3        13.9
Resets      clk    FF      -122.9  --      --               --                13.9        --
Resets      pclk   FF      -29.1   --      --               --                9.3         --
==========  =====  ======  ======  ======  ===============  ================  ==========  =========

``make check-liberty`` compares each model with the block's own timing at its corner, on the same database, parasitics and SDC without driving cells and output load, with the derates lifted as in the model. For every input it finds the worst path from each edge at the port to each register, and takes the data delay less the capture clock's insertion plus the setup time, or the insertion less the data delay plus the hold time. For every output it takes the late arrival after the clock edge. Setup, hold and clock-to-output must agree within 1 ps, which leaves room for the five decimals of the Liberty file only; an excess of the clock-to-output is no longer allowed, since a top reads the one table for hold as well. The clock-to-output of a model is read at the output pin's own capacitance, which stands for the block's net behind the port, between its two neighbouring loads. A second session at each corner puts 5 fF on every output, set where the SDC sets its own load so that the extracted wire is kept, and reads each table at the pin capacitance plus 5 fF. There the model may also lie below the block's timing by the Elmore delay of that load through the block's wire from the output driver to the pin (the wire's resistance from the SPEF times 5 fF), since the table is the driver's delay into a lumped load and leaves that wire out. A port without its arc, an arc without a timed path, an output without its wire in the SPEF, or a model that cannot be read fails the check. ``make check-liberty-fault`` gives the slow corner the typical model and must fail.

``make check-liberty`` passes on the models of run 50 at every corner. With no load at the top, all 3,970 arcs of each model lie within the tolerance: setup and hold within 0.003 ps, and clock-to-output within 0.001 ps of the block's own timing at SS, TT and FF. The on-chip variation that the top must add is largest on the APB inputs (55.6 ps on setup and 39.9 ps on hold at SS) and on ``apb_ready`` (41.8 ps at SS). The release 1.0 models, which held the SDC's 5 fF, fail this check on all 1,402 clock-to-output arcs at SS (up to 16.5 ps late at ``dma_tag[3]``).

With 5 fF at the top, no clock-to-output arc lies more than 1 ps above the block's timing, and the worst lie below it by 3.7 ps at SS (``dma_tag[4]``), 4.2 ps at TT (``dma_tag[3]``) and 4.8 ps at FF (``dma_tdata[87]``), within their wires' Elmore share. These outputs have long wires between their port buffer and the pin: 27 outputs have over 1 kOhm (``dma_tdata[87]`` 2.12 kOhm, ``dma_tag[4]`` 2.06 kOhm with its buffer 63 um from the pin, ``apb_ready`` 1.23 kOhm with its buffer 89 um away), 126 over 500 Ohm. A top that times the block by its models adds the resistance of the port's wire times its own load to the clock-to-output for setup, or times the block flat with its SPEF.

The block's own timing on the extracted parasitics counts the SDC's 5 fF (``scan_out[7]`` at 545.1 ps at SS with it, 531.9 ps without it, derated). Earlier notes said it did not: that reading set the load by hand after the SDC, whose ``at_mean_arrival`` updates the timing, and a load set after an update takes the place of the net's extracted parasitics instead of adding to them.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized in every domain that it resets and used there as a synchronous reset (``obb_reset_ctrl``). Each must be held low for at least 8 ``pclk`` periods (80 ns) with both clocks running (chapter Interface, section Resets). The controller must be reset together with ``rst_n``. ``presetn`` may be asserted alone: the block then finishes the request in progress on the DMA port, waits for every outstanding completion and resets its core, and STATUS.IDLE tells software when to program the ring again.

===========  ============================  ============================  ===================================
Pin          Synchronizer into ``clk``     Synchronizer into ``pclk``    Timing model
===========  ============================  ============================  ===================================
``rst_n``    3 stages                      2 stages                      Setup to ``clk`` and to ``pclk``
``presetn``  3 stages                      2 stages                      Setup to ``clk`` and to ``pclk``
===========  ============================  ============================  ===================================

Within the block each reset pin is bounded at 1 ns to its first synchronizer stages, without clock latency, and has no hold check.

Test
----

``test_mode`` is held high for the whole scan test. It selects ``clk`` for the APB domain through ``u_pclk_mux`` and opens every clock gate, so the whole block shifts and captures on ``clk``. ``scan_en`` high shifts and low captures. Shift and capture are timed at 100 MHz, with 2 ns on every port against the reference pin of the shift SDC. A load or unload takes 844 shift cycles, the longest chain. In operation ``test_mode`` and ``scan_en`` are held low.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` (``build/flow/scan_chains.txt``, placement of run 39). The ASAP7 scan flip-flop has an inverting output, so a chain of odd length delivers its pattern inverted.

=====================================  =====================  ============  ========
Chains                                 Domain in operation    Flip-flops    Inverts
=====================================  =====================  ============  ========
0, 5, 10                               ``clk``                843           Yes
1 to 4, 6 to 9, 11 to 14               ``clk``                844           No
15                                     ``pclk_int``           469           Yes
=====================================  =====================  ============  ========

Power, bumps and decap
----------------------

The block has two rails, VDD at 0.7 V and VSS, and is fed from the package's staggered 50 um bump array with 20 um pads. Its bump map (``flow/bumps.csv``, drawn in ``doc/bumps.png`` by ``make bump-picture``) places 22 bumps over the block in four rows, 12 of VDD and 10 of VSS. Coordinates are pad centres in um from the die's south-west corner.

===  ======  ===================================  ===================================
Row  y (um)  VDD bumps, x (um)                    VSS bumps, x (um)
===  ======  ===================================  ===================================
B0   16.8    46.88, 146.88, 246.88                96.88, 196.88
B1   66.8    71.88, 171.88, 271.88                21.88, 121.88, 221.88
B2   116.8   46.88, 146.88, 246.88                96.88, 196.88
B3   166.8   71.88, 171.88, 271.88                21.88, 121.88, 221.88
===  ======  ===================================  ===================================

Which positions of the package's rows carry VDD is an assumption of the block. If the package phases its rows the other way, the bump map must be generated again and the IR runs repeated.

The grid reaches M9 with straps of 1.88 um at a pitch of 5.76 um on M8 and M9, which carry nothing else. Each rail is fed only at the V8 vias of its own net that lie inside its own pads: 120 feed points for VDD and 96 for VSS, at least three M9 straps under every pad. ``flow/ir.tcl`` finds these points and writes them, and the sign-off configuration uses the same list as its sources.

Static drop at 1.25 times load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak workload draws 77.12 mW on the final database: 58.76 mW from the instance power table of the sustained workload run (sign-off run 48), and 18.36 mW of macro budget (1.53 mW on each of the twelve macros, added to its Liberty figure: four macros accessed at 4 mW and eight idle at 0.3 mW, averaged over all twelve). Each macro's budget is drawn at that macro's supply pins. The maps are taken at 1.25 times this power, 96.40 mW, which is 138 mA on each rail.

====  ==========  ===========  ===============================================================================
Rail  Worst drop  Of 0.7 V     Place (um)
====  ==========  ===========  ===============================================================================
VDD   8.35 mV     1.19%        (112.05, 134.46), at a clock buffer of the framer (``clkbuf_2_3_0_u_front.u_framer.output_clk``)
VSS   9.50 mV     1.36%        (257.39, 6.75), at the south edge under page 5, where the east columns of the bump map carry only VDD
====  ==========  ===========  ===============================================================================

``doc/ir_vdd.png`` and ``doc/ir_vss.png`` show the drop per rail from blue at none to red at 21 mV, the pads of the rail as black squares, and a ring at the worst node. A macro is drawn in the colour of its own node.

The macro budget is spread evenly over the twelve macros. At the peak workload two pages are accessed at once, so with the four macros of the accessed pages at 4 mW and the other eight at 0.3 mW the load is 96.45 mW at 1.25 times, the same but for the rounding of the average, and the drop gathers at the accessed pages:

=================  ========  ========  ===========================================
Accessed pages     VDD (mV)  VSS (mV)  Worst VSS place (um)
=================  ========  ========  ===========================================
Budget averaged    8.35      9.50      (257.39, 6.75), south edge under page 5
0 and 1            9.15      9.56      (17.33, 23.09), page 0's south macro
2 and 3            9.29      8.55      (278.64, 87.21), egress clock buffer
4 and 5            8.03      13.86     (276.47, 23.09), page 5's south macro
=================  ========  ========  ===========================================

The worst case is VSS with pages 4 and 5 accessed (``IR_ACTIVE_PAGES="4 5"`` on ``flow/ir.tcl``), because the east columns of the bump map carry only VDD and page 5's south macro is about 70 um from the nearest VSS bump (B1_4).

Drop budget
~~~~~~~~~~~

The specification's limit is 3% of 0.7 V, 21 mV, on each rail at 1.25 times the peak workload's power (specification, Power grid, Drop budget). The drops of the block, the package and the top level's grid add, so the limit is shared between them. The block's own drop is taken from its feed points, which the solver holds at the ideal supply. The share below is taken at the worst pair of accessed pages, since completions return out of order and the free list can put any two pages in use at once, one filling and one draining.

====  ====================  ===========  ==========  ===================  =================================
Rail  Budget averaged (mV)  Worst pages  Drop (mV)   Share of the limit   Left for the package and the top
====  ====================  ===========  ==========  ===================  =================================
VDD   8.35                  2 and 3      9.29        44%                  11.71 mV (1.67% of 0.7 V)
VSS   9.50                  4 and 5      13.86       66%                  7.14 mV (1.02% of 0.7 V)
====  ====================  ===========  ==========  ===================  =================================

The drop is linear in the load, so the shares are the same at the workload's own power: the sign-off IR check, which uses the averaged budget, gives 6.68 mV on VDD (0.95%) and 7.60 mV on VSS (1.09%) at 1.0 times. Its limit of 2.4% at 1.0 times holds the block alone to the whole budget, so the share left for the package and the top is not checked by the block's sign-off.

Decoupling
~~~~~~~~~~

The route stage fills every gap in the rows with decap cells before detailed routing, the largest first and in all three threshold flavours, and fills the rest with filler cells. The final database holds 92,960 decap cells with 21,299 um2 of area, which is 61% of the core area outside the macros. The kit's Liberty has no model of these cells, so their capacitance is not stated.

=========  ======  ==========
Cell       Count   Area (um2)
=========  ======  ==========
DECAPx10   48,920  15,692
DECAPx6    13,254  2,705
DECAPx4    8,272   1,206
DECAPx2    13,133  1,149
DECAPx1    9,381   547
=========  ======  ==========

Source of the figures
~~~~~~~~~~~~~~~~~~~~~

The drop tables and the maps are from the final database ``build/flow/8_hold.odb`` (hold stage of run 46, commit f891f01) with the instance power table of sign-off run 48, the averaged case by ``make ir-maps`` and the accessed pages by ``flow/ir.tcl`` with ``IR_ACTIVE_PAGES`` set. The bump picture is from ``make bump-picture``, and the decap counts are from the final database.
