Integration notes
=================

``obb`` is delivered as a hard block for the top level of the readout chip. It sits behind the chip's only host port, between the link aggregator on its west side and the PCIe controller on its east side, with the APB control bus arriving from the north.

Views
-----

``make handoff`` writes the hand-off views of the final database (``build/flow/10_func.odb``, the functional ECO's database of release 1.3) into ``build/handoff``, in one OpenROAD session for each corner and one for each mode. ``make update-views`` copies the abstract and the three timing models into ``views/``, where they are kept under version control. The sign-off of the functional ECO's configuration holds the committed copies equal to the rebuilt ones (its check ``rebuilt``). The GDS, netlist and parasitics are built and never committed. Until release 1.3 is made, ``views/`` holds release 1.2's views, written from the port ECO's database (``build/flow/9_ports.odb``), and the figures below are release 1.2's.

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

The committed abstract and timing models were written by ``make handoff`` in run 56 from ``build/flow/9_ports.odb``. That database is the port ECO of run 55 (``flow/ports.tcl``, section Port wires), run on ``build/flow/8_hold.odb`` of run 51, the base design. The base design is the hold stage of run 46 (commit f891f01), which run 51, one ``make signoff`` from a clean checkout, built again with the same DEF. That stage swaps cells to slower threshold flavours for hold on ``build/flow/7_eco.odb``, the routed database of the ECO round of run 43 (commit 5b70255), which was run on the placement, clock tree and route stage of run 39 (commit bf28ad1). Run 60, one ``make signoff`` from a clean checkout of commit ad4d51e, built the base design and the port ECO again with the same DEFs and the same views and judged both at the release bars with the same figures: it is release 1.2.

Release 1.0 (commit 6c283eb, ``signoff run --release`` passed in run 49) holds views of the base design whose timing models include the SDC's output load. Release 1.1 (commit bc6d10f, ``signoff run --release`` passed in run 52) holds the same abstract and timing models written again without that load (run 50), for the reason given under Timing models. Release 1.1 supersedes release 1.0. Release 1.2 (commit ad4d51e, run 60: ``signoff run --release`` passed on both the port ECO's configuration and the base design's) holds the views of the port ECO's database, the committed ones, and supersedes release 1.1; it is the current release. The abstract written from the port ECO's database is the same file as that of releases 1.0 and 1.1. The timing models differ from those of release 1.1.

Every figure below is of the port ECO's database and the views of run 56, with sign-off run 56 of the port ECO's configuration (``signoff/obb_ports.toml``) for the power and IR figures, unless it is marked as a figure of the base design.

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

Port wires
----------

Every signal port's first cell stands at its pin: an input's buffer (or its first hold delay cell), an output's buffer, and for each constant output a tie cell of its own. The port ECO (``flow/ports.tcl``, ``make ports``, run 55) put them there on the base design, whose placer had left buffers anywhere between the register and the pin. The wire from the pin to that cell is the part of a port's path that the timing models hold only as a lumped capacitance: a clock-to-output table is the driver's delay into a load, and an input's capacitance includes the wire but not its resistance. Its resistance therefore bounds what the top's load and driver see beyond the models.

The bound is 250 Ohm from the pin to the cell, in the extracted parasitics (``make check-port-wires``, on every signal port; ``make check-port-wires-fault`` runs it on the base design and must fail). Through 250 Ohm the SDC's 5 fF add an Elmore delay of 1.25 ps, and a top load of 20 fF 5 ps. It follows from the layers: the platform's RC settings give 46.2 Ohm/um on M2, 36.3 on M3, 20.3 on M4 and 19.3 on M5, and 17.2 Ohm for each via from V1 to V3 and 11.8 Ohm from V4 to V5. A cell at an M4 pin is reached through V3, V2 and V1 (52 Ohm) and one at an M5 pin through V4 as well (63 Ohm), which leaves some 190 Ohm of wire: about 10 um of M4 or M5, or 4 um of M2.

The check sums the resistance along the extracted wire from each pin to its cell: an output's driver, or an input's farthest load. It judges 1,355 signal ports. The three ``apb_prot`` inputs are not read and reach no cell, and the clock pins are reported apart. On the port ECO's parasitics (``build/flow/9_ports.spef``, run 55's database, checked in run 56) it passes with no port over 250 Ohm. The same check on the base design's parasitics (``build/flow/8_hold.spef``, release 1.1) fails with 368 ports over 250 Ohm:

=========================  ======================================  ======================================
Figure                     Base design (release 1.1)               Port ECO (run 55)
=========================  ======================================  ======================================
Signal ports judged        1,355                                   1,355
Over 250 Ohm               368                                     0
Over 500 Ohm               171                                     0
Over 1,000 Ohm             50                                      0
Worst                      ``dma_tready`` (in), 2,296.8 Ohm        ``apb_wdata[4]`` (in), 173.6 Ohm
Second                     ``dma_tdata[87]`` (out), 2,117.7 Ohm    ``apb_wdata[28]`` (in), 143.0 Ohm
Third                      ``dma_tag[3]`` (out), 2,085.7 Ohm       ``agg_tdata[369]`` (in), 141.5 Ohm
Fourth                     ``dma_tag[4]`` (out), 2,057.7 Ohm       ``apb_strb[3]`` (in), 141.2 Ohm
Fifth                      ``dma_tdata[467]`` (out), 1,862.5 Ohm   ``agg_tdata[74]`` (in), 141.0 Ohm
``clk`` to its root        2,236.9 Ohm                             2,231.3 Ohm
``pclk`` to its mux        2,031.4 Ohm                             2,031.4 Ohm
=========================  ======================================  ======================================

On the port ECO's parasitics the worst output is ``dma_tdata[390]``, with 124.5 Ohm from its buffer to the pin (``spef_port_wires`` of ``scripts/port_wires.tcl`` on ``build/flow/9_ports.spef``).

The clock pins are left out of the bound, since their trees are frozen. ``clk`` has 2.23 kOhm from its pin on the south edge to the tree's root buffer ``clkbuf_0_clk``, and ``pclk`` 2.03 kOhm from its pin on the north edge to the APB clock mux ``u_pclk_mux.u_mux``. The models' capacitance of both pins holds these wires (17.1 and 14.1 fF at SS), and their clock tree arcs start at the pin, so the insertion includes them. A top should drive both pins with a buffer strong enough for the load and not rely on a short pin wire.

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

Every minimum delay is 0. The reference pins of the hand-off SDCs of run 56 and the mean clock arrivals in ps, with the BUFx2 on the clock pins, are:

=====  =====  ===========================================================  ======  ======  ======
Mode   Clock  Reference pin                                                SS      TT      FF
=====  =====  ===========================================================  ======  ======  ======
func   clk    ``u_front.u_compactor.group_objects[24]$_DFF_P_/CLK``        377.1   281.7   229.5
func   pclk   ``u_control.config_word[132]$_SDFFE_PN0P_/CLK``              351.0   245.3   187.1
shift  clk    ``u_back.commit_valid$_SDFFE_PN0P_/CLK``                     392.5   290.4   234.0
=====  =====  ===========================================================  ======  ======  ======

The clock insertion at the port registers, from the clock pin with an ideal edge as in the timing models, is given in ps below (``build/handoff/obb_CORNER_insertion.txt`` of run 56, midway between the early and the late arrival). The macros' clock pins load the tree with their typical capacitance at every corner, so the SS and FF figures are estimates.

==========  =========  =====  =========  =================  =================  =================
Interface   Direction  Clock  Registers  SS min to max      TT min to max      FF min to max
==========  =========  =====  =========  =================  =================  =================
Aggregator  in         clk    1,141      298.5 to 332.2     229.2 to 262.6     190.5 to 224.6
Aggregator  out        clk    2          328.5 to 334.7     250.7 to 256.8     207.4 to 213.5
Controller  in         clk    13         333.0 to 343.8     253.8 to 265.8     209.7 to 222.6
Controller  out        clk    588        299.2 to 343.8     227.1 to 265.8     186.9 to 222.6
APB         in         pclk   199        207.0 to 343.0     147.2 to 253.4     114.3 to 204.4
APB         out        pclk   36         207.5 to 343.0     147.7 to 253.4     114.9 to 204.4
Scan        in         clk    15         304.1 to 345.8     234.6 to 266.3     195.5 to 225.7
Scan        out        clk    15         285.9 to 345.9     220.5 to 266.5     184.3 to 228.2
Scan 15     in         pclk   1          322.8              235.9              188.1
Scan 15     out        pclk   1          307.4              222.0              174.5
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

Worst figures by interface at the sign-off corners, in ps against the clock pin's edge, with each clock-to-output read at its output pin's own capacitance, that is with no load at the top (``make check-liberty`` on the views of run 56 and the port ECO's database):

==========  =====  ======  ======  ======  ===============  ================  ==========  =========
Interface   Clock  Corner  Setup   Hold    Clock-to-output  Early clock-to-   OCV on      OCV on
                                           (model)          output (derated)  setup       hold
==========  =====  ======  ======  ======  ===============  ================  ==========  =========
Aggregator  clk    SS      148.8   215.2   666.8            582.1             35.7        31.7
Controller  clk    SS      46.2    203.8   683.8            369.5             29.5        30.1
APB         pclk   SS      510.6   131.6   831.9            382.2             55.3        39.7
Scan        clk    SS      -45.3   234.7   620.0            403.8             28.6        29.6
Scan 15     pclk   SS      -115.3  177.7   543.4            478.0             23.7        24.8
Resets      clk    SS      -179.9  --      --               --                22.0        --
Resets      pclk   SS      -52.6   --      --               --                15.8        --
Aggregator  clk    FF      90.3    145.3   411.8            341.4             19.6        18.0
Controller  clk    FF      5.3     144.3   371.9            223.4             16.7        17.1
APB         pclk   FF      276.2   76.2    437.3            209.8             31.2        22.6
Scan        clk    FF      -41.5   147.9   383.9            258.9             17.8        18.4
Scan 15     pclk   FF      -82.7   115.5   297.8            266.0             13.1        13.7
Resets      clk    FF      -114.2  --      --               --                14.3        --
Resets      pclk   FF      -17.1   --      --               --                9.5         --
==========  =====  ======  ======  ======  ===============  ================  ==========  =========

``make check-liberty`` compares each model with the block's own timing at its corner, on the same database, parasitics and SDC without driving cells and output load, with the derates lifted as in the model. For every input it finds the worst path from each edge at the port to each register, and takes the data delay less the capture clock's insertion plus the setup time, or the insertion less the data delay plus the hold time. For every output it takes the late arrival after the clock edge. Setup, hold and clock-to-output must agree within 1 ps, which leaves room for the five decimals of the Liberty file only; an excess of the clock-to-output is no longer allowed, since a top reads the one table for hold as well. The clock-to-output of a model is read at the output pin's own capacitance, which stands for the block's net behind the port, between its two neighbouring loads. A second session at each corner puts 5 fF on every output, set where the SDC sets its own load so that the extracted wire is kept, and reads each table at the pin capacitance plus 5 fF. There the model may also lie below the block's timing by the Elmore delay of that load through the block's wire from the output driver to the pin (the wire's resistance from the SPEF times 5 fF), since the table is the driver's delay into a lumped load and leaves that wire out. A port without its arc, an arc without a timed path, an output without its wire in the SPEF, or a model that cannot be read fails the check. ``make check-liberty-fault`` gives the slow corner the typical model and must fail.

``make check-liberty`` passes on the models of run 56 and the port ECO's database at every corner. With no load at the top, all 3,970 arcs of each model lie within the tolerance: setup within 0.002 ps, and hold and clock-to-output within 0.001 ps of the block's own timing at SS, TT and FF. The on-chip variation that the top must add is largest on the APB inputs (55.3 ps on setup at ``apb_addr[5]`` and 39.7 ps on hold at ``apb_addr[7]``, at SS) and on ``apb_ready`` (41.6 ps at SS). The release 1.0 models, which held the SDC's 5 fF, failed this check on the base design on all 1,402 clock-to-output arcs at SS (up to 16.5 ps late at ``dma_tag[3]``).

With 5 fF at the top, all 1,402 clock-to-output arcs pass at every corner: none lies more than 1 ps above the block's timing, and the worst lies below it by 0.3 ps at SS, TT and FF, each time at ``dma_tdata[390]``, within the tolerance alone. Every signal port's wire is now within 250 Ohm (section Port wires). The longest output wire is that of ``dma_tdata[390]``, 124.5 Ohm, whose Elmore share at 5 fF is 0.6 ps. The longest of any signal port is that of the input ``apb_wdata[4]``, 173.6 Ohm. A top that times the block by its models adds the resistance of the port's wire times its own load to the clock-to-output for setup, at most 250 Ohm times that load, or times the block flat with its SPEF. On the base design the release 1.1 models lay up to 3.7 ps below the block's timing at SS with 5 fF at the top, at ``dma_tag[4]``, whose wire has 2.06 kOhm.

The block's own timing on the extracted parasitics counts the SDC's 5 fF (on the base design, ``scan_out[7]`` at 545.1 ps at SS with it, 531.9 ps without it, derated; not read again on the port ECO's database). Earlier notes said it did not: that reading set the load by hand after the SDC, whose ``at_mean_arrival`` updates the timing, and a load set after an update takes the place of the net's extracted parasitics instead of adding to them.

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

``test_mode`` is held high for the whole scan test. It selects ``clk`` for the APB domain through ``u_pclk_mux`` and opens the 56 clock gates of the RTL. The 76 gates that synthesis infers are opened by ``scan_en``, so in capture they follow their functional enable. Every flip-flop shifts and captures on ``clk``. ``scan_en`` high shifts and low captures. Shift and capture are timed at 100 MHz, with 2 ns on every port against the reference pin of the shift SDC. A load or unload takes 844 shift cycles, the longest chain. In operation ``test_mode`` and ``scan_en`` are held low.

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

The peak workload draws 77.17 mW on the final database: 58.81 mW from the instance power table of the sustained workload run (sign-off run 56 of the port ECO's configuration), and 18.36 mW of macro budget (1.53 mW on each of the twelve macros, added to its Liberty figure: four macros accessed at 4 mW and eight idle at 0.3 mW, averaged over all twelve). Each macro's budget is drawn at that macro's supply pins. The maps are taken at 1.25 times this power, 96.46 mW, which is 138 mA on each rail. On the base design the same figures were 77.12 mW and 58.76 mW (sign-off run 48).

====  ==========  ===========  ===============================================================================
Rail  Worst drop  Of 0.7 V     Place (um)
====  ==========  ===========  ===============================================================================
VDD   8.33 mV     1.19%        (100.49, 49.14), at a filler cell 0.1 um from a leaf clock buffer of the page writer (``clkbuf_leaf_37_u_back.u_page_writer.u_write_gate.gated_clk``)
VSS   9.51 mV     1.36%        (257.39, 6.75), at the south edge under page 5, where the east columns of the bump map carry only VDD
====  ==========  ===========  ===============================================================================

``doc/ir_vdd.png`` and ``doc/ir_vss.png`` show the drop per rail from blue at none to red at 21 mV, the pads of the rail as black squares, and a ring at the worst node. A macro is drawn in the colour of its own node.

The macro budget is spread evenly over the twelve macros. At the peak workload two pages are accessed at once. With the four macros of the accessed pages at 4 mW and the other eight at 0.3 mW, the load is 96.51 mW at 1.25 times, the same as the averaged case (96.46 mW) but for the rounding of the average, and the drop gathers at the accessed pages:

=================  ========  ========  ===========================================
Accessed pages     VDD (mV)  VSS (mV)  Worst VSS place (um)
=================  ========  ========  ===========================================
Budget averaged    8.33      9.51      (257.39, 6.75), south edge under page 5
0 and 1            9.16      9.56      (17.33, 23.09), page 0's south macro
2 and 3            9.21      8.59      (278.64, 87.21), egress clock buffer
4 and 5            8.03      13.88     (276.47, 23.09), page 5's south macro
=================  ========  ========  ===========================================

The base design gave the same places and drops within 0.08 mV (VSS 13.86 mV with pages 4 and 5). The worst case is VSS with pages 4 and 5 accessed (``IR_ACTIVE_PAGES="4 5"`` on ``flow/ir.tcl``), because the east columns of the bump map carry only VDD and page 5's south macro is about 70 um from the nearest VSS bump (B1_4).

Drop budget
~~~~~~~~~~~

The specification's limit is 3% of 0.7 V, 21 mV, on each rail at 1.25 times the peak workload's power (specification, Power grid, Drop budget). The drops of the block, the package and the top level's grid add, so the limit is shared between them. The block's own drop is taken from its feed points, which the solver holds at the ideal supply. The share below is taken at the worst pair of accessed pages, since completions return out of order and the free list can put any two pages in use at once, one filling and one draining.

====  =============  ===========  =========  ===================  =================================
Rail  Averaged (mV)  Worst pages  Drop (mV)  Share of the limit   Left for the package and the top
====  =============  ===========  =========  ===================  =================================
VDD   8.33           2 and 3      9.21       44%                  11.79 mV (1.68% of 0.7 V)
VSS   9.51           4 and 5      13.88      66%                  7.12 mV (1.02% of 0.7 V)
====  =============  ===========  =========  ===================  =================================

The drop is linear in the load, so the shares are the same at the workload's own power: the sign-off IR check, which uses the averaged budget, gives 6.66 mV on VDD (0.95%) and 7.61 mV on VSS (1.09%) at 1.0 times on the port ECO's database (sign-off run 56). Its limit of 2.4% at 1.0 times holds the block alone to the whole budget, so the share left for the package and the top is not checked by the block's sign-off.

Decoupling
~~~~~~~~~~

The route stage fills every gap in the rows with decap cells before detailed routing, the largest first and in all three threshold flavours, and fills the rest with filler cells. The port ECO removes the decap and filler cells and fills the rows again in the same way before its own detailed routing. The final database holds 92,720 decap cells with 21,299 um2 of area, which is 61% of the core area outside the macros. The kit's Liberty has no model of these cells, so their capacitance is not stated.

=========  ======  ==========
Cell       Count   Area (um2)
=========  ======  ==========
DECAPx10   49,065  15,738
DECAPx6    13,220  2,698
DECAPx4    8,092   1,180
DECAPx2    13,033  1,140
DECAPx1    9,310   543
=========  ======  ==========

Source of the figures
~~~~~~~~~~~~~~~~~~~~~

The worst drop table and the maps are from the final database ``build/flow/9_ports.odb`` (port ECO of run 55 on run 51's ``build/flow/8_hold.odb``) with the instance power table of sign-off run 56 of the port ECO's configuration, by ``make ir-maps``. The accessed-page table and the worst-page drops of the drop budget are from the same database and power table, by ``flow/ir.tcl`` with ``IR_ACTIVE_PAGES`` set to each pair (the make target's settings, 4 threads); the base design's figures are from run 46's ``build/flow/8_hold.odb`` with the power table of sign-off run 48. The 1.0 times figures are from the IR check of sign-off run 56. The bump picture is from ``make bump-picture``, and the decap counts are from the final database ``build/flow/9_ports.odb``.
