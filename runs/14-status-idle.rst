STATUS.IDLE against the DMA port
================================

The bench holds every STATUS read against the DMA port. A request on the port, a transfer in progress or a tag in flight means that the core holds a page, so IDLE is low. A read returns a snapshot taken at most 70 ns before its ``apb_ready``, so a read that shows IDLE fails unless the port was free in some cycle within those 70 ns and two cycles more. The scenarios run also reads IDLE low with three pages waiting for ``dma_tready`` and with a third page waiting for a slot of a ring of 2 (chapter Specification, section Verification).

Run 98
------

``signoff run signoff/obb.toml --only lock,design,bench,coverage,mutants -j 8`` (signoff 1.6d) on the RTL as it is, the bench of commit 7abfe4f:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  mutants      2 of 2 items passed, 266 s
   figures: bench_measure_start_ns=1050.5 bench_measure_end_ns=2870.5 bench_data_beats_per_cycle=0.9846 bench_cycles=3828

Lines and branches 100%, mutants 30 of 30 and 20 of 20 caught. STATUS reads that found the port busy through the window, by run: workload 2, random seed 1 9, seed 2 7, completions 1, ring 1, control 2, status 1, registers 0, reset_core 1, reset_apb 25, reset_both 0, scenarios 14.

``signoff run signoff/obb.toml --only design,bench -j 6`` on a copy of the same tree with ``idle <= pages_free;`` in ``rtl/obb_back.v`` replaced by an empty statement, so that the back end's idle register holds its reset value:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        7 of 16 items passed, 96 s
           fail run/test=workload: BENCH FAIL, after: ERROR 3108.370 ns bench: STATUS.IDLE high with the DMA port busy since 529.5 ns
           fail run/test=random,seed=1: BENCH FAIL, after: ERROR 3078.370 ns bench: STATUS.IDLE high with the DMA port busy since 515.5 ns
           fail run/test=random,seed=2: BENCH FAIL, after: ERROR 4281.230 ns bench: STATUS.IDLE high with the DMA port busy since 481.5 ns
           fail run/test=completions: BENCH FAIL, after: ERROR 6588.370 ns bench: STATUS.IDLE high with the DMA port busy since 529.5 ns
           fail run/test=ring: BENCH FAIL, after: ERROR 12218.370 ns bench: STATUS.IDLE high with the DMA port busy since 12117.5 ns
           fail run/test=control: BENCH FAIL, after: ERROR 12768.370 ns bench: STATUS.IDLE high with the DMA port busy since 7099.5 ns
           fail run/test=reset_core: BENCH FAIL, after: ERROR 3588.370 ns bench: STATUS.IDLE high with the DMA port busy since 3030.5 ns
           fail run/test=reset_apb: BENCH FAIL, after: ERROR 5128.370 ns bench: STATUS.IDLE high with the DMA port busy since 4379.5 ns
           fail run/test=scenarios: BENCH FAIL, after: ERROR 8798.370 ns bench: STATUS.IDLE high with the DMA port busy since 8269.5 ns

The scenarios run's log also has both directed reads:

.. code-block:: text

   ERROR 8798.370 ns bench: stalled block: STATUS.IDLE high with three pages waiting for dma_tready
   ERROR 11488.370 ns bench: ring of 2: STATUS.IDLE high with a third page waiting for a ring slot

The runs status, registers and reset_both passed on that copy. With the fault, IDLE is the front's idle flag without abort, so a STATUS read can show the fault only while the front is idle and the back holds a page; status made one read with the port busy through the window and read IDLE low in it, and registers and reset_both made none.

``signoff run signoff/obb_func.toml --only lock,design,bench -j 8`` on the patched design, with ``eco/bench.patch`` applied to this bench by ``make eco-source`` (at an offset of 27 lines): lock, design and bench passed, 0.9846 data beats a cycle.

Not run: gatesim, which needs the synthesized netlist and the final database, and the rest of sign-off; no database was built on this machine.
