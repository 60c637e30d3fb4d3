First pass after placement: clock tree and global route
=======================================================

The placed database of commit d97ef54 went through the clock-tree and route stages of the same commit (``make finish``, 8 threads).

Clock tree
----------

The tree is built of BUFx12f buffers under a BUFx16f root, with clock wires estimated on M5. The functional session builds it and repairs setup and hold with the functional SDC, and a second session repairs hold with the shift SDC on the same tree, since each SDC anchors its port budgets to a register pin once the tree exists and OpenSTA cannot remove such a delay. The tree builder had put about 30 delay buffers on the ``clk`` input of the test clock mux, which in the shift mode clocked the APB registers about 600 ps after the core (hold at -580 ps). The shift session moves that input to the root buffer's output.

========================  ==========  ==========
Figure                    func        shift
========================  ==========  ==========
Setup, worst              -42.9 ps    +802.3 ps
Setup, total              -68.9 ps    0
Hold, worst               +2.7 ps     +4.5 ps
Hold endpoints repaired   7,773       343
Hold buffers added        6,673       304
========================  ==========  ==========

The three failing setup endpoints are clock-gate enables of the egress banks, whose gates sit ahead of about 600 sinks, so the enable must arrive a tree's depth early. The hold repair added 13% to the cell count (59,957 cells after the tree against 50,576 placed). Most of it sits on paths between registers of different gated branches, where the tree builder balances gated against free branches only coarsely (``hold skew 188.87`` between the reset control and a page reader's gate in the tree report).

Global route
------------

Global route ended with no overflow on any layer (adjustments 0.30 on M2 and 0.20 on M3 to M7)::

    M2              862322        364285           42.24%             0 /  0 /  0
    M4              979190        436296           44.56%             0 /  0 /  0
    M7              295970          7870            2.66%             0 /  0 /  0

Setup on global-route parasitics was -441 ps before repair and -35.0 ps after it (TNS -143 ps), hold -16.2 ps. M7, with a third of its tracks reserved and each reserved track under an obstruction, offers a quarter of M5's capacity, and the router used 2.7% of it.

Detailed route
--------------

The first pass of detailed routing took 25 minutes on 8 threads and left 29,018 violations, nearly all on M2 to M4, and the router used 35 to 39 GB of memory::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      253    745      0   1815      0    826      0     66      0     19      0      1
    Short                0   2662     92    826     28    983     35    148      7     95      0      0
    eolKeepOut           0   5553      0   1359      0   1855      0    199      0     33      0      3

The optimization iterations then brought the count down, slowly at first:

==========  ==========
Iteration   Violations
==========  ==========
initial     29,018
1           5,334
2           4,397
3           78
4           9
5           9
6           0
==========  ==========

The detailed route took 1 hour 57 minutes on 8 threads (14 hours of processor time) with a peak of 40.3 GB, and ended with no marker (``route: 0 drc markers``). Fill and the GDS followed in ``make finish``.

The slow start has a cause that the picture of the placed design shows. Global placement at a target density of 0.60 packed the ingress, compactor and framer, about half of all cells, into the west third of the middle band, and left its east half sparse. The 512-bit buses between those units then meet on M2 to M4 in one small area, while M7, with a third of its tracks reserved and the rest reduced by the obstructions' spacing, offers a quarter of M5's capacity and carried 0.5% of the wire length. The next pass will spread the placement (a lower target density, or routability-driven placement, with the west units given the band's width), raise the global-route adjustments of M2 to M4 so that the router moves long nets up to M5 and M6 before detailed routing, and check how the obstructions over the reserved tracks reduce M7's capacity in global routing.
