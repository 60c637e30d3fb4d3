First placement: fan-out of the compactor's write position
==========================================================

The first placement of the full design (commit 02a5c45 with the control block of 2d231ad) missed setup badly at the slow corner with ideal clocks::

    tns max -102705.45
    worst slack max -286.86
    Startpoint: u_front.u_compactor.g_outcome[0].remaining[1]$_SDFF_PN0_
    Endpoint: u_front.packed_data[307]$_DFF_P_

The path had little logic. ``word_count[1]`` drove over a thousand loads, the select lines of the accumulator's barrel rotation, through five BUFx16f, an inverter and two more BUFx16f (about 570 ps), before seven gates of insert and fill selects. Grouping the violating endpoints by register showed the same kind of cause elsewhere: the framer's ``in_block`` into 512 beat selects (-200 ps), ``dma_tvalid`` feeding both its pin and ``dma_tkeep`` (-150 ps), and the completion tag's lookup into the free list and 32 clock-gate enables (-86 ps).

Replicating the registers does not help, because Yosys merges registers of equal inputs. The fix decodes each select a cycle ahead into registers that hold distinct functions: one one-hot rotation select per destination word of the accumulator, mode registers for the framer's beat select, a flop of its own for each port pin, and a completion path that writes the free list without the in-flight lookup.

================================  ===========  ===========  ==========
Run                               Worst slack  TNS          Cells
================================  ===========  ===========  ==========
Before (02a5c45)                  -286.9 ps    -102.7 ns    48,103
After, front only (eeabefe)       +0.6 ps      0            47,917
After, front and back (5700264)   +4.3 ps      0            47,712
================================  ===========  ===========  ==========

Part of the first figure came from the order of the placement script, in which setup repair met estimates that differed from the ones used for electrical repair; the runs after it share one order (run 03). With that order the old RTL reached -3.4 ps after repair, so the RTL change mainly buys margin for the clock tree and routing: before setup repair the old RTL stood at -211 ps with 1,067 failing endpoints.
