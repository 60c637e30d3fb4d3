Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the bench run, assertion or flow run that would fail without the fix. Bench runs are named by their plusargs. Row I1 comes from a later review of the chapter Interface against release 1.2, and its fix is the functional ECO of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An APB reset during beat 30 of a 64-beat data write reset the core too, so ``dma_tvalid`` fell mid-request while the controller, reset only by ``rst_n``, kept the request open. Every later request was misframed and tags in flight were reused.
     - Serious
     - ``presetn`` resets the APB domain and both halves of each crossing. The core treats it as an abort: it stops accepting, completes the request in progress, awaits all completions, then resets itself.
     - ``test=reset_apb`` (reset during a data write and during a descriptor write)
   * - R2
     - A ring of four slots with nothing consumed: page 4's credit was checked against descriptors issued (3), which lag the commits, so slot 0 was written while the host still owned it.
     - Serious
     - Credit counts slots taken, which advance at commit. The producer index is a separate count over completed descriptors.
     - ``test=ring`` (rings of 2 and 4 with a stalled consumer); RTL assertion on commits beyond the credit
   * - R3
     - The status word crossed to ``pclk`` without an acknowledge. With one-crossing orbits the producer index changed every 6 ns against a 10 ns sampling clock, so toggles cancelled and a changing word could be captured (7 to 8 read as 15).
     - Serious
     - Request and acknowledge toggles in each direction, and a new word only after the acknowledge.
     - ``test=status`` (PROD_IDX never decreases or passes the true count); crossings check of the sign-off run
   * - R4
     - 96 nm M7 supply straps are an illegal width and sit 32 nm from the monitor bus wires, where 72 nm is needed next to a wide wire.
     - Serious
     - M7 supply wires are single 32 nm wires on free tracks, never merged, in dedicated columns, joined by staggered single cuts.
     - Reserved-track check, DRC of the final GDS, IR run
   * - R5
     - The write data was broadcast to all six macros of a row, and the kit's Liberty charges each data-pin edge whether or not the macro is enabled. An idle macro drew 1.79 mW against its 0.3 mW budget.
     - Serious
     - Each macro's write data is ANDed with its own write enable in its channel. Power and drop carry each macro at the larger of its Liberty figure and its budget.
     - Power run of the peak workload with each macro against its budget
   * - R6
     - Both resets at minimum length from a random start: a tag table behind a closed clock gate saw no edge during reset, kept random valid bits, and the block stopped with all pages held.
     - Serious
     - Every clock gate's enable includes its domain's synchronized reset, and the minimum reset length counts the gate's latch cycle.
     - ``test=reset_both``; gate-level simulation from random and all-ones starts in the sign-off run
   * - R7
     - A partial last page of 40 beats inside the measuring window left the port idle, and 16 pages read 0.954 against 0.9696.
     - Serious
     - The workload keeps one orbit across its window, and the specification derives the loss at a block's end.
     - ``test=workload`` and its figure
   * - R8
     - A freed page reached the macros two cycles later than counted, and the round trip was 392 of 396 cycles.
     - Moderate
     - The specification lists every register of the round trip, and a freed page goes straight to the write register while the writer waits.
     - RTL assertions on single-cycle allocation and the 3-cycle free; ``test=workload``
   * - R9
     - With ``scan_en`` in the clock mux's select, every capture switched the APB clock, and a shift mode that held ``scan_en`` high timed no capture path.
     - Moderate
     - The mux is selected by ``test_mode`` alone. The shift mode holds ``test_mode`` and leaves ``scan_en`` free.
     - Sign-off timing in mode ``shift``; scan shift simulation
   * - R10
     - The CRC ended before the trailer, so a flipped bit in its beat count or crossing count passed.
     - Moderate
     - The CRC covers the trailer's first 60 bytes.
     - Reference model test corrupting each trailer field; the bench's CRC check
   * - R11
     - A north row flush with a 183 um edge put every macro pin half a pitch off its M4 track, and mirrored pairs put facing pins on common tracks.
     - Moderate
     - The outline's height is a multiple of 2.16 um, so both row origins (0 and 136.8 um) are multiples of the 48 nm pitch and every macro pin lies on an M4 track. Offsetting the facing pins is not done. The macro has a pin on every 48 nm track of its pin edge, so a shift of less than a pitch takes its pins off the grid and a whole pitch leaves every pin facing another. Facing pins share their M4 tracks across each channel.
     - Floorplan check in CI (pins on M4 tracks) and global-route congestion in the channels
   * - R12
     - The locked ceiling of 96,000 cells lets synthesis reach twice the planned size.
     - None
     - No change. The ceiling is deliberately twice the estimate; the planned size is corrected only from measured counts with the page count set.
     - Cell count in the run record
   * - S1
     - A 256-slot ring with slot 0's descriptor completion delayed by 3,000 cycles while later pages complete and are reused. Completion bits kept per page or per tag are recycled, so the producer index either passes slot 0 or loses a completed slot.
     - Serious
     - Each page keeps its slot until its descriptor completes, and the producer index is the oldest outstanding descriptor's slot, or the slots taken when none is outstanding.
     - ``test=completions`` (delayed descriptor completion); allocator model
   * - S2
     - Back-to-back APB writes (CONS_IDX, CONS_IDX, ENABLE=0, ENABLE=1) updated registers every 20 ns while the held word reloaded every 30 ns, so the core never saw ENABLE low and never closed the block. A FLUSH could be lost the same way.
     - Serious
     - A CTRL write stays pending until the word carrying it is acknowledged, and a further CTRL write stalls with ``apb_ready`` low until then.
     - ``test=control`` (back-to-back writes at the fastest APB rate)
   * - I1
     - Completions returned about 400 cycles after a page's last data beat, against the 250 of the throughput condition. The round trip grows from 388 to about 538 cycles, past the 396 that six pages cover, so the page writer waits for a free page and ``agg_tready`` falls. A consumer index held back has the same effect. Nothing in the register map showed the wait, so the host could not see that its late completions were holding back the aggregator.
     - Moderate
     - PAGE_WAIT_COUNT at 0x038 counts the core cycles with ``blk_valid`` high and ``blk_ready`` low, saturates at 0xFFFF_FFFF, is cleared by every core reset and travels in the status snapshot, which grows to 128 bits. ID reads 0x0B0B_0101, whose minor version counts the added register.
     - ``test=workload`` (over the measuring window the count rises by one a page, to within one, and by the cycles less an eighth of the words accepted at the aggregator port, to within an eighth of the 93 words that the front holds); ``test=completions`` (completions held to about 400 cycles, the increase against the back-pressure cycles at the aggregator port); ``test=ring`` (consumer index held back); ``test=status`` (agrees with PAGE_COUNT and ORBIT_COUNT of the same snapshot); ``test=registers`` (new ID, ``apb_slverr`` on a write to 0x038); the reset runs (cleared by both resets); unit bench ``tests/page_wait`` of ``obb_control`` (saturation from a deposited value); reference model tests
