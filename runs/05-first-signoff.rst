First sign-off of the routed design
===================================

The routed database and GDS of run 07 (commit d97ef54) were judged by ``signoff`` in five parts run side by side, each with its own output folder: ``--only timing``, ``--only layout``, ``--only decks``, ``--only logic`` and ``--only gatesim``, with the configuration of the pending list of the time. The function checks (lock, design, bench, coverage, mutants) had passed on the same RTL in the CI run. No single whole run has been made yet, so ``record`` is open.

The pending list then still held rows for every check that needed a routed database, and each check that passed failed only on its row (``nothing fails under the pending row obb:grid: remove the row``). Those rows are gone. The checks that pass on the routed design:

=============  ==================================================================================
Check          Result
=============  ==================================================================================
gatesim        every bench run on the synthesized and the final netlist, from random and all-ones starts
equiv, rtl     final netlist against the synthesized netlist and against the RTL (136 of 46,387 points of ``rtl`` rest on random cycles)
structure      with the listed constant outputs and unread input
crossings      8 items, the synchronizers, the qualified held words and the resets
size           49,550 synthesized cells
placement      61,128 placed cells, 10,764 um2, utilization 53.7%
macros         12, on the grid and with their supply pins reached
grid           both rails
routing        no router violation, 1,027 mm of wire, 829,686 vias
power          77.8 mW over the workload's measuring window (macros 31.1 mW, clock 10.5 mW, leakage 1.6 mW)
ir             1.58% (11.0 mV) at 1.0 times, against 2.4%
lvs            metal and vias traced to every pin, the SRAM as its LEF
drc            the flow's deck on 114 of the die's 570 windows, no rule beyond those that stock blocks break (67,640 such markers, not judged)
parasitics     every loaded net annotated
corners        SS, TT and FF
=============  ==================================================================================

The macro power includes each macro's budget share (1.53 mW) added on top of its Liberty figure, so it is above the larger of the two. At 1.25 times the workload's power the drop is 13.8 mV, 1.97% of 0.7 V, against the specification's 3%.

The checks that fail:

``slack``: setup at SS misses by 92.4 ps on 67 endpoints (1.33 ns in all), from the page reader's page selects into the AND-OR tree's output register::

    fail setup/func/SS: -0.09237 ns (at least 0), u_back.u_page_reader.capture_select[5]$_SDFFE_PN0P_/QN to u_back.output_data[439]$_DFF_P_/D; 67 of 31608 endpoints miss

Hold misses by up to 24.8 ps at SS, 14.6 ps at TT and 19.0 ps at FF, on ``dma_tready`` into the issue flop and on ``agg_tdata`` into the ingress skid buffer at FF (77 endpoints), in both modes. The port inputs have no hold margin because their input delay's minimum is 0 and the port registers sit near the edge.

``electrical``: 2,856 pins over the 320 ps slew limit at SS (worst 897 ps) and 9 outputs over their capacitance limit (36.3 fF against 23.0 fF), at every corner and in both modes. The placement stage repaired slew on wire-load estimates only, and neither the clock-tree nor the route stage ran ``repair_design`` on real parasitics.

The ECO stage (``make eco``) reads the extracted parasitics, runs ``repair_design`` and then setup and hold repair. Its first run found 1,104 slew and 11 capacitance violations on the extracted parasitics, inserted 1,070 buffers and 371 hold buffers, and stopped when 11 of the new buffers found no free site among the locked cells (``DPL-0036``). The stage now places again with every cell free, and with a larger displacement limit, when that happens. Its third run got through legalization, removed the wires of 2,269 changed nets, and then stayed in ``global_route -end_incremental`` for over 30 minutes of processor time without a result, after which it was stopped. The ECO is therefore still open. The next attempt should repair fewer nets at once (slew on the worst nets first) or keep the wires of nets whose pins only moved, and should try the incremental global route on a copy with its congestion report left out.

The project's own checks on the same database and GDS:

==========================  =====================================================================================
Check                       Result
==========================  =====================================================================================
``make check-m7``           4,409 signal and 57,660 supply shapes on M7, V6 and V7, 940 M7 polygons in the GDS, none in the 1,548 reserved windows
``make check-vt``           2.30% SLVT (LVT 18,183, RVT 41,539, SLVT 1,406)
``make check-util``         48.0% at the floorplan before scan, 53.75% routed (fill and decap left out)
``make check-floorplan``    every item passes, once the check left fill and decap out of utilization (it read 94.9% with them)
``make sim-scan``           all 16 chains shift a 48-bit pattern through intact, with the lengths and inversions of the chain list
``make ir-maps``            worst drop 13.3 mV on VDD (1.90%) and 13.1 mV on VSS (1.88%) at 1.25 times the workload's power
==========================  =====================================================================================

``make faults`` then planted each own check's fault in a copy of this database (a turned macro, M7 shapes on reserved tracks, a third of the cells swapped to SLVT, a shrunk core, a reset held high in the four-state run, a flip-flop taken out of chain 5), and every check failed on its bad input. Correction (runs 61 and 62): the M7 case's fault script stops with a segmentation fault on a routed database before its check runs, and the faults rule then took the stop for a failing check, so the M7 check was most likely not seen to fail here (port ECO record, "The M7 fault case").
