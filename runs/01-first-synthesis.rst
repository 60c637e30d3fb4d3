First synthesis of the full design
==================================

The whole RTL, with six pages and all twelve macros, was synthesized by the flow's Yosys script at the slow corner (``make synth``, ORFS synthesis with the project's ``flow/synth.tcl``).

=========================  ==========================
Figure                     Value
=========================  ==========================
Cells, macros included     49,980
Area, macros included      25,734 um2
Macro area                 18,673 um2 (12 x 1,556)
Standard-cell area         7,061 um2
=========================  ==========================

The planned size was about 48,000 instances, so the design came out 4% above it at the planned page count. The page count stays at six. Twelve macros make six pages of two, and the round trip of 387 cycles needs six pages to cover 250-cycle completions at 64 beats in 66 cycles: the back's unit bench gave 0.835 data beats per cycle with five pages and 0.9846 with six. Nothing was padded or cut.

The outline follows from the synthesized area in ``flow/outline.tcl``: the cell area plus the growth of every flip-flop to its scan flavour (0.3645 against 0.2916 um2), plus the macros, over 50% utilization, at 1.6 to 1, with the height rounded up to a multiple of 2.16 um so that both macro rows can lie flush with their edges with every pin on an M4 track. After the timing fixes of run 03 the synthesized cell area was 7,649 um2 with 13,993 flip-flops, which gives 297.216 by 185.76 um. This outline is the one fixed at RTL freeze.
