Integration notes
=================

``obb`` is delivered as a hard block for the top level of the readout chip. It sits behind the chip's only host port, between the link aggregator on its west side and the PCIe controller on its east side, with the APB control bus arriving from the north.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views``.

==========  ==========================================  ==================================================================
View        File                                        Notes
==========  ==========================================  ==================================================================
Layout      ``obb.gds``                                 Streamed with the platform's layer map, cells kept as instances
Abstract    ``obb.lef``                                 Pins, obstructions, and the reserved M7 tracks left open
Timing      ``obb_slow.lib``, ``obb_typical.lib``,      One session per corner, from a constraint set without driving cells
            ``obb_fast.lib``
Netlist     ``obb.v``                                   Final netlist with scan chains
Parasitics  ``obb_slow.spef`` and the other corners     Extracted with the platform's rules
Bump map    ``flow/bumps.csv``                          Bump name, net, centre and pad size in um, block origin at the die's south-west corner
IR maps     ``VDD.png``, ``VSS.png``                    Static drop per rail at 1.25 times the peak workload's power
==========  ==========================================  ==================================================================

Outline and pins
----------------

The outline is a rectangle of 293.76 by 183.6 um (1.6 to 1), derived from the synthesis of the RTL of commit 3f330c8. RTL freeze is declared, so the RTL, the page count of six and the outline are fixed. Pins lie on the edge of their interface.

=================================  ======  =======  =====================================================
Pins                               Edge    Layer    Place
=================================  ======  =======  =====================================================
``agg_*``                          West    M4       Middle band, 96 nm pitch
``dma_*``                          East    M4       Middle band, 96 nm pitch
``apb_*``, ``pclk``, ``presetn``   North   M5       First channel between the north macros
``test_mode``, ``scan_*``          North   M5       Second channel between the north macros
``clk``, ``rst_n``                 South   M5       Second channel between the south macros
=================================  ======  =======  =====================================================

Routing over the block
----------------------

The block uses M1 to M7 for signals and M1 to M9 for power. Every third M7 track, at x = 0.016 + 0.064 k um from the west edge for k divisible by 3, is left free over the full height for the aggregator's monitor bus. The block places nothing on those tracks, and the abstract leaves them open. A monitor wire on such a track must be of minimum width (32 nm), since the block's M7 wires beside it are 32 nm away. M8 and M9 carry the block's supply straps only.

Clocks and port timing
----------------------

``clk`` is the controller's user clock at 1.0 GHz. ``pclk`` is the APB clock at 100 MHz and is asynchronous to ``clk``. Port budgets count from the mean clock arrival at the block's registers, so the block's clock latency is inside its own budget.

=========================  ==================  ==================
Port group                 Input delay (max)   Output delay (max)
=========================  ==================  ==================
Aggregator (``agg_*``)     400 ps              400 ps
Controller (``dma_*``)     500 ps              500 ps
APB (``apb_*``)            4 ns                4 ns
=========================  ==================  ==================

Each input is driven by a BUFx2 of the L flavour and each output sees 5 fF. The block's inputs go straight to flip-flops or to a skid buffer's select, and its outputs come straight from flip-flops.

Resets
------

Both reset pins are asynchronous and must be held low for at least 80 ns with both clocks running. The controller must be reset together with ``rst_n``. ``presetn`` may be asserted alone: the block then finishes the request in progress on the DMA port, waits for every outstanding completion and resets its core, and STATUS.IDLE tells software when to program the ring again.

Test
----

``test_mode`` high selects ``clk`` for the APB domain, so the whole block shifts and captures on ``clk``. ``scan_en`` selects shift. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flip-flop has an inverting output, so a chain inverts once for each of its flip-flops, and the pattern seen at ``scan_out[i]`` is the shifted pattern inverted when the chain's length is odd. The shift mode is timed at 100 MHz.

Power
-----

The block is fed from the package's staggered 50 um bump array, VDD and VSS alternating along each row, 20 um pads. Its bump map places 12 VDD and 12 VSS bumps over the block, and the block's M9 straps pass under each pad of their own net. The static drop limit of 3% of 0.7 V at 1.25 times the peak workload's power is shared with the levels above the block: the block's own share is stated with its sign-off figures in the README.
