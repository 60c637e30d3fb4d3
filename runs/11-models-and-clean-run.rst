Timing models without the SDC's output load, and one make signoff from a clean checkout
=======================================================================================

The record of runs 39 to 48 listed that the block's timing on extracted parasitics gave the same arrival at an output with the SDC's 5 fF as with none, cause not found. This record finds that reading wrong, finds what the load did to the hand-off timing models instead, and gives the checks and figures of the models written again (run 50, on run 46's database ``build/flow/8_hold.odb``).

The SDC's load in the block's timing
------------------------------------

Four OpenROAD sessions at SS on run 46's database and its SPEF, each reading the SPEF and the functional SDC once, with and without the SDC's ``set_load 5 [all_outputs]``, in either order, and no other load set (derated arrival at the output, ps)::

    SPEF, then SDC           scan_out[7] 545.113   scan_out[4] 667.607   apb_ready 949.200   dma_tag[0] 667.753
    SPEF, then SDC, no load  scan_out[7] 531.939   scan_out[4] 654.260   apb_ready 934.294   dma_tag[0] 650.839
    SDC, then SPEF           scan_out[7] 545.113   scan_out[4] 667.607   apb_ready 949.200   dma_tag[0] 667.753
    SDC, no load, then SPEF  scan_out[7] 531.939   scan_out[4] 654.260   apb_ready 934.294   dma_tag[0] 650.839

The timing counts the 5 fF, on top of the extracted net (the port buffer of ``scan_out[7]`` drives 5.291 fF, 0.291 fF of it its own net, with 0.68 ps of wire delay). The earlier reading set loads by hand in one session after the SDC. Two behaviours of the timer make that misleading:

- The SDC's ``at_mean_arrival`` updates the timing while the SDC is read, and a load set after an update takes the place of the net's extracted parasitics instead of adding to them. Set after an update, ``set_load 5`` gave the port buffer 5.000 fF and no wire delay (544.108 ps); ``set_load 20`` gave 20.000 fF and no wire delay.
- In a session whose SDC had set 5 fF, a later ``set_load 0`` on the port changed nothing: the port buffer kept 5.291 fF with the wire, and the port 545.11 ps. Set to 0 and then to 5 in such a session, the arrival stays the same, which matches the earlier reading.

The clock-to-output tables
--------------------------

``write_timing_model`` ran on the SDC with its 5 fF, and each clock-to-output table kept that load: the table read at the output pin's capacitance, which is the block's own net behind the port, gave the block's arrival with the 5 fF (``scan_out[7]`` rise at SS without derates)::

    model table at the pin capacitance (0.291 fF)     464.565 ps
    block's timing with the SDC's 5 fF                 464.565 ps
    block's timing with no load                        450.053 ps

A top adds its own load to the pin capacitance, so it counted a load twice: late by some 15 ps at SS and 7 ps at FF, pessimistic for setup and, since the model's one table is read for hold as well, optimistic for hold at the top by as much. ``flow/views.tcl`` now strips the SDC's ``set_load`` as it strips ``set_driving_cell``. Written again from run 46's database, every table moved down by the load's delay (``scan_out[7]`` rise at SS: 468.000 ps at the first index of 1.44 fF before, 453.488 ps after). The abstract is unchanged (same file).

The Liberty check
-----------------

``scripts/check_liberty.tcl`` reads the SDC without its load as well, and its clock-to-output bound is now 1 ps either way: the 20 ps that it allowed above the block's timing would have passed the models with the load in them, and an excess is optimistic for hold at the top. A second session at each corner puts 5 fF on every output, in the SDC's own line so that it comes ahead of the first update, and reads each table at the pin capacitance plus 5 fF. There the model may also lie below the block's timing by the Elmore delay of the load through the block's wire from the driver to the pin (the resistance along the wire, summed from the SPEF, times 5 fF), since the table is the driver's delay into a lumped load and leaves that wire out.

The first session with 5 fF set the load after the SDC was read, so the wire was lost as above, and the check failed a correct model (570 of 1,402 arcs, the block 5 ps below the model on ``apb_rdata[2]``). With the load in the SDC's line, the block read 672.59 ps there against the model's 671.95 ps.

Figures on run 46's database (run 50):

======  ========  =====================================  ============================================
Corner  Top load  Release 1.0 models                     Models written without the load
======  ========  =====================================  ============================================
SS      0         FAIL: 1,402 of 3,970 arcs, up to        PASS: 3,970 arcs, worst 0.001 ps
                  +16.5 ps (``dma_tag[3]``)
SS      5 fF      FAIL: 1,402 of 1,402 arcs, up to        PASS: worst 3.7 ps below (``dma_tag[4]``)
                  +16.1 ps (``scan_out[15]``)
TT      0         not run                                PASS: 3,970 arcs, worst 0.003 ps
TT      5 fF      not run                                PASS: worst 4.2 ps below (``dma_tag[3]``)
FF      0         not run                                PASS: 3,970 arcs, worst 0.001 ps
FF      5 fF      not run                                PASS: worst 4.8 ps below (``dma_tdata[87]``)
======  ========  =====================================  ============================================

The release 1.0 models at SS are the bad input that the new bound must fail, and it fails them at both loads. ``make check-liberty-fault`` (the typical model in place of the slow one) still fails. Those models lie above the block's timing. The bound below, with its wire allowance, was seen to fail on the fast model read as the slow one with 5 fF at the top, on run 51's database (1,402 of 1,402 arcs, up to 419 ps below at ``apb_ready``); that case is not a make target.

The outputs with the largest shortfall have long wires between their port buffer and the pin. Of 702 output nets in the SPEF, 27 have over 1 kOhm and 126 over 500 Ohm: ``dma_tdata[87]`` 2.12 kOhm, ``dma_tag[4]`` 2.06 kOhm with its buffer 63 um from the pin, ``apb_ready`` 1.23 kOhm with its buffer 89 um from it, against 126 Ohm for ``scan_out[7]``, whose buffer sits about 2 um from its pin. The placer draws the port buffers towards their logic. The integration notes give the top the Elmore rule for these outputs. Moving the buffers to their pins would need the flow to run again and is not done.

What changed
------------

- ``flow/views.tcl``: the timing models are written from the functional SDC without ``set_load``.
- ``scripts/check_liberty.tcl``: the block's timing without the SDC's load, clock-to-output within 1 ps either way, and with ``LIBERTY_TOP_LOAD`` a clock-to-output comparison at that load with the wire's Elmore share allowed below.
- ``Makefile``: ``make check-liberty`` runs both loads at the three corners, six sessions side by side.
- ``views/``: the three models written again from run 46's database.

One make signoff from a clean checkout
--------------------------------------

Run 51 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of the repository under ``/var/cache``, with an empty build folder, an empty ``HOME`` and only ``PATH`` set. It started at 23:18 on commit 236d11d and ended at 03:32 with exit status 0. At 00:42, during the route stage's detailed route, the clone was moved forward to commit c203896. That commit changes no input of the stages up to the hold stage: the finish stage's views, of which the ECO round reads only the SPEF, were written at 01:11 with its ``flow/views.tcl``, and the hand-off views, sign-off and the own checks all ran on it. The run is therefore that of a clean checkout of c203896.

======================  =============  ===============================================================
Stage                   Ended          Result
======================  =============  ===============================================================
Synthesis to scan       23:20          50,668 cells
Placement               23:27          52,329 cells, setup +74.0 ps, hold +0.46 ps (as run 39)
Clock tree              23:30
Route stage             01:10          global route as run 39 (892,438 um, no overflow); detailed route
                                       1 h 25 min, peak 37.2 GB, 0 markers, 791,373 um
Finish, views           01:15
ECO round               02:35          log as run 43 apart from times; 710 nets rerouted in 1 h 11 min,
                                       peak 38.7 GB, 0 markers
Hold stage              02:38          28 and 9 cells swapped, as run 46; own view +52.0 / +5.0 ps
Hand-off views          02:48          models, abstract and SDC equal to the committed ones
Sign-off                03:14          ``SIGNOFF PASS obb: 28 passed``, lock not applicable
Own checks, IR maps     03:32          all pass
======================  =============  ===============================================================

Every stage's log equals that of runs 39, 43 and 46 apart from times and the order of a few lines, and the final DEF equals run 46's apart from its date. The sign-off run's figures and worst paths are those of run 48: setup +31.4 ps at SS, hold +6.0, +6.2 and +5.0 ps (functional) and +5.6, +6.2 and +5.0 ps (shift) at SS, TT and FF, power 77.12 mW, IR 1.09%, 791,048 um of wire; ``--record`` rewrote ``runs/signoff.csv`` unchanged. Its lock check had nothing to compare, since the clone has no lock beside it; ``signoff lock`` in the project's own checkout passed at the session's start, on the same limits file.

The own checks in the run: M7 reservation, SLVT share (1.60%), utilization (48.90% and 54.35%), four-state simulation, scan shift through 16 chains, the six Liberty sessions (as in the table above, run 50), the abstract, the floorplan and scan check, and the IR maps (VDD 1.19%, VSS 1.36% at 96.40 mW), which rewrote ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` unchanged. ``make faults`` is not part of ``make signoff``. It ran after the release run on run 51's build folder, and each of its eight cases failed its check, the Liberty case on 3,927 of 3,970 arcs. Correction (runs 61 and 62): the M7 case's fault script stops with a segmentation fault on a routed database before its check runs, and the faults rule then took the stop for a failing check, so the M7 check was most likely not seen to fail here (port ECO record, "The M7 fault case").

Release 1.1
-----------

Release 1.1 is commit bc6d10f, the records of run 51 on the models of c203896. ``signoff run signoff/obb.toml --release -j 8`` ran on it in the project's own checkout, whose build folder was pointed at run 51's, so that the lock was compared too (run 52)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS obb: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a clean clone of bc6d10f, with an empty ``HOME`` and only ``PATH``, passed in 20 min 36 s beside that run.
