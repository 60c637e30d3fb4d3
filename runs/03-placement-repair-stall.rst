Placement: electrical repair stalled on the scan enable
=======================================================

With placement parasitics estimated before it, ``repair_design`` did not leave its first iteration in over 25 minutes (three runs, on two RTL versions)::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     52869

A stack sample showed it rebuilding Steiner trees inside ``repairNet`` again and again. The design has nets of thousands of pins: ``scan_en`` reaches all 14,153 scan enables, and the core reset over a thousand control flip-flops. Each buffer added to such a net re-estimated the whole net. Timing-driven global placement stalled the same way, in the placer's own repair.

``scan_en`` had a second problem. The functional SDC holds it at 0, and the repair skips a net under case analysis, so it got no buffer tree at all. Left free instead, it was timed at 1 GHz and repair built a chain 35 buffers deep (-1,086 ps).

The placement stage now runs global placement without timing, a first ``repair_design`` on wire-load estimates with the case analysis on ``scan_en`` lifted, which builds the large fan-out trees, then placement parasitics, a second ``repair_design`` and ``repair_timing``. Its supplies are connected at the end, which the floorplan check's new supply item found missing (10,376 pins of the added buffers).

================================  ============  ===========  ==========
Placement stage                   Run time      Worst slack  TNS
================================  ============  ===========  ==========
Repair on placement parasitics    stopped       none         none
Two-pass repair (d97ef54)         about 3 min   +1.6 ps      0
================================  ============  ===========  ==========

Hold after placement is +0.28 ps at SS with ideal clocks. Placement is not timing-driven, which is a weakness while the margin is this small.
