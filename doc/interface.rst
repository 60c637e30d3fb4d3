Interface
=========

The block has three ports: the aggregator stream on the west edge, the DMA write port of the PCIe controller on the east edge, and an APB4 register port on the north edge. The aggregator and DMA ports run on ``clk``, the APB port on ``pclk``. This chapter defines what is seen at the pins, so that the block can be verified from it alone.

Pins
----

========================  =====  =====  ======  ==========================================================
Pin                       Dir    Width  Clock   Function
========================  =====  =====  ======  ==========================================================
``clk``                   in     1              Core clock, 1.0 GHz (the controller's user clock)
``rst_n``                 in     1      async   Core reset, active low
``pclk``                  in     1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``               in     1      async   APB reset, active low
``agg_tdata``             in     512    clk     Eight 64-bit object lanes, lane i in bits 64i+63:64i
``agg_tkeep``             in     8      clk     Lane valid mask, one bit a lane
``agg_tlast``             in     1      clk     Last beat of a bunch crossing
``agg_tuser``             in     44     clk     Orbit number in bits 43:12, bunch number in bits 11:0
``agg_tvalid``            in     1      clk     Beat valid
``agg_tready``            out    1      clk     Beat accepted when high with ``agg_tvalid``
``dma_tdata``             out    512    clk     Write data, byte 0 in bits 7:0
``dma_tkeep``             out    64     clk     Byte valid mask
``dma_tlast``             out    1      clk     Last beat of a write request
``dma_tvalid``            out    1      clk     Beat valid
``dma_tready``            in     1      clk     Beat accepted when high with ``dma_tvalid``
``dma_addr``              out    64     clk     Host byte address, valid with the first beat of a request
``dma_len``               out    13     clk     Request length in bytes, valid with the first beat
``dma_tag``               out    5      clk     Request tag, valid with the first beat
``dma_cpl_valid``         in     1      clk     Completion valid, one cycle a completion
``dma_cpl_tag``           in     5      clk     Tag of the completed request
``apb_addr``              in     12     pclk    Byte address
``apb_sel``               in     1      pclk    Select
``apb_enable``            in     1      pclk    Access phase
``apb_write``             in     1      pclk    Write when high
``apb_wdata``             in     32     pclk    Write data
``apb_strb``              in     4      pclk    Write byte strobes
``apb_prot``              in     3      pclk    Ignored
``apb_rdata``             out    32     pclk    Read data, valid with ``apb_ready``
``apb_ready``             out    1      pclk    Transfer completes when high in the access phase
``apb_slverr``            out    1      pclk    Error response, valid with ``apb_ready``
``test_mode``             in     1      static  Test mode: the APB domain is clocked from ``clk``
``scan_en``               in     1      clk     Scan shift enable
``scan_in``               in     16     clk     Scan chain inputs
``scan_out``              out    16     clk     Scan chain outputs
========================  =====  =====  ======  ==========================================================

In functional operation ``test_mode`` and ``scan_en`` are held low and ``scan_in`` is ignored. ``scan_out`` is driven by the last flip-flop of each chain and carries no functional meaning.

Aggregator port
---------------

The port follows the AXI4-Stream handshake. A beat transfers in every cycle in which ``agg_tvalid`` and ``agg_tready`` are both high, and the aggregator must hold a beat until it transfers. ``agg_tready`` is driven straight from a flip-flop and can fall while ``agg_tvalid`` is low or high.

Each beat carries the objects of one bunch crossing: lane i holds a valid 64-bit object when ``agg_tkeep[i]`` is high. A crossing can span several beats, and ``agg_tlast`` marks its last one. The valid lanes of a beat need not be contiguous, and a beat with no valid lane is legal. ``agg_tuser`` must be the same on every beat of a crossing.

``agg_tready`` is low while the core is in reset, while ``ENABLE`` is clear in the core, during an abort (see Resets), and while the block applies back-pressure. At full rate with all eight lanes valid the block accepts eight beats in nine cycles, because each beat adds a crossing word to its eight objects.

Orbit blocks
~~~~~~~~~~~~

The accepted beats are written to the host as orbit blocks. A block opens with the first beat accepted while no block is open. It closes when

* a beat arrives whose orbit number differs from the open block's, in which case the block is closed before that beat is accepted into a new block,
* software clears ``ENABLE``, or
* software writes 1 to ``FLUSH``.

A block closed by ``ENABLE`` or ``FLUSH`` ends after the last beat accepted up to and including the core cycle in which the request arrives (the cycle of the FLUSH word, or the first cycle with ENABLE clear). A crossing in progress at that moment is split, and its later beats open the next block, which has its own header with the same orbit number. With no block open, clearing ``ENABLE`` or writing ``FLUSH`` has no effect on the host.

A block is a header beat, one or more data beats and a trailer beat, each 64 bytes. Word k of a beat is ``tdata[64k+63:64k]``.

The data beats hold a stream of 64-bit words. For every accepted input beat the stream has one crossing word followed by the objects of its valid lanes in ascending lane order. The words fill the data beats from word 0 to word 7. The last data beat of a block is padded with fill words. Fill words pad only the last data beat, and a block whose words end on a beat boundary has no fill word.

================  ========  =====================================================
Word              Bits      Field
================  ========  =====================================================
Crossing word     11:0      Bunch number (``agg_tuser[11:0]``)
                  19:12     Lane mask (``agg_tkeep``)
                  20        Last beat of the crossing (``agg_tlast``)
                  55:21     Zero
                  63:56     Type code 0xC5
Fill word         63:0      0xFFFF_FFFF_FFFF_FFFF
================  ========  =====================================================

The header and trailer beats are laid out as follows. All other words are zero.

=========  ======  =========  ==========================================================
Beat       Word    Bits       Field
=========  ======  =========  ==========================================================
Header     0       63:0       0x4F42_425F_4845_4144 (ASCII "OBB_HEAD", read from bit 63)
           1       31:0       Run number (``RUN`` when the block opened)
           1       63:32      Orbit number
Trailer    0       63:0       0x4F42_425F_5441_494C (ASCII "OBB_TAIL", read from bit 63)
           1       31:0       Data beat count of the block
           1       63:32      Crossing count of the block (accepted beats with ``agg_tlast`` high)
           2       31:0       Run number (the header's)
           2       63:32      Orbit number
           7       63:32      CRC-32
=========  ======  =========  ==========================================================

The CRC-32 is the IEEE 802.3 checksum as zlib computes it (reflected polynomial 0xEDB88320, initial value and final inversion 0xFFFFFFFF) over the header's 64 bytes, every data beat's 64 bytes, and the first 60 bytes of the trailer, in beat order and byte 0 first within a beat. The value is stored with its least significant byte in trailer byte 60.

The block's beats are written into 4 KB pages, 64 beats a page. A block always starts a new page, so its last page is usually partial. A page holds beats of one block only.

DMA write port
--------------

The port follows the AXI4-Stream handshake, with the controller's request sideband. A write request is one or more beats, the last with ``dma_tlast`` high. ``dma_addr``, ``dma_len`` and ``dma_tag`` are valid with the first beat of a request and are don't-care on later beats. ``dma_tkeep`` is zero while ``dma_tvalid`` is low. Each page is written as two requests, always in this order:

=============  ===================================  ==================  ============================  ====================
Request        ``dma_addr``                         ``dma_len``         Beats                         ``dma_tkeep``
               (64-bit sum, modulo 2^64)
=============  ===================================  ==================  ============================  ====================
Data write     DATA_BASE + 4096 x (slot mod N)      64 x beat count     The page's beats, in order    all ones
Descriptor     DESC_BASE + 32 x (slot mod N)        32                  One                           0x0000_0000_FFFF_FFFF
=============  ===================================  ==================  ============================  ====================

Here N is the ring size, 2 to the power ``RING_LOG2``, and the slot is the page's ring position (see Ring and credit). The descriptor occupies bytes 0 to 31 of its beat, and the upper 32 bytes are zero.

=========  ================================================================
Bytes      Descriptor field
=========  ================================================================
0 to 3     The page's slot: the slots-taken count before this page's commit (13 bits, zero-extended)
4 and 5    Data length in bytes (64 x beat count)
6          Flags: bit 0 first page of a block (holds the header), bit 1 last page of a block (holds the trailer)
7          Zero
8 to 11    Orbit number of the block
12 to 31   Zero
=========  ================================================================

Pages leave the block in the order in which they were filled, and a page's descriptor request follows its data request. Requests of different pages never interleave. Posted writes keep their order in PCIe, so the host sees a page's data before its descriptor.

Tags and completions
~~~~~~~~~~~~~~~~~~~~

Each request carries a tag from a free list of the 32 tags, taken in first-in, first-out order, so that a tag is reused as late as possible. A data request takes the head of the list at its page's commit, and a descriptor request takes the head when its beat leaves the read pipeline. Because a later page can commit before an earlier page's descriptor leaves, a descriptor carries one of the first PAGES entries of the list rather than the tag after its data request's. Tags start in the order 0 to 31 after reset. A tag is in flight from the transfer of its request's first beat until its completion, and a completion for it is accepted from the cycle after that transfer. A completion in the same cycle as the first beat, or before it, is for a tag not in flight. The controller returns each tag once, in any order, by a one-cycle pulse of ``dma_cpl_valid`` with ``dma_cpl_tag``. The tag then returns to the tail of the free list.

A page is freed for reuse when the completions of both of its requests have arrived. A completion for a tag that is not in flight is dropped and counted in ``BAD_CPL_COUNT``. Two completions can arrive for one page in any order, including in consecutive cycles. A completion that frees a page and the allocation of a new page can occur in the same cycle. The freed page is then available from the cycle after, and the allocation in that cycle takes another free page or waits.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Within an orbit block, with the DMA port always ready, all lanes valid and every completion returned within 250 cycles of its page's last data beat at the port, the port carries at least 64 data beats in every window of 66 consecutive cycles. A page's completion that appears on the port in cycle t makes the page available for allocation by cycle t + 3. Allocation is single-cycle: the write that fills a page and the first write to the next page take consecutive cycles whenever a page is free. PAGE_WAIT_COUNT counts the cycles in which no page was free when one was needed (see Registers).

Ring and credit
---------------

The host ring has N = 2 to the power ``RING_LOG2`` slots, from 2 to 4096. Slot i owns the data buffer at DATA_BASE + 4096 i and the descriptor at DESC_BASE + 32 i. Three 13-bit counters, which wrap at 8192, describe the ring:

=====================  ===========================================================================
Counter                Meaning
=====================  ===========================================================================
Slots taken            Advances by one when the block commits a page to a slot (before its data write)
Producer index         ``PROD_IDX``: the oldest committed slot whose descriptor write has not completed, or the slots taken when there is none
Consumer index         ``CONS_IDX``: written by the host after it has consumed slots
=====================  ===========================================================================

A page is committed only while slots taken minus the consumer index, modulo 8192, is less than N. The ring is therefore never overrun, even with earlier descriptors still in the controller. A consumer index that runs ahead of the slots taken makes the difference 4096 or more and withholds all credit. The producer index only advances, and a slot below it has a completed descriptor. The host may read a slot's descriptor and data once ``PROD_IDX`` has passed it, and must not advance ``CONS_IDX`` past ``PROD_IDX``. Software places the data buffers and the descriptor ring apart. At the reset values of the bases they overlap.

The consumer index reaches the core through the clock crossing some 30 ns after the write completes on APB. A commit decided in the same cycle as a new consumer index arrives uses the old one, which can only withhold credit.

Registers
---------

All registers are 32 bits wide at word addresses. Every transfer has one wait state: ``apb_ready`` is first high in the second cycle of the access phase, and a write takes effect in the cycle in which ``apb_ready`` is high. A transfer cut by a reset is held and completes once the reset has ended. Byte strobes apply to every field that a write changes, so FLUSH and the RESET_SEEN clear act only with ``apb_strb[0]`` high. An access to an address not listed, a write to a read-only register, and a write of an illegal ``RING_LOG2`` complete with ``apb_slverr`` high and change nothing. A write to STATUS is legal. The legality of a RING write with ``apb_strb[0]`` high depends on bits 3:0 alone. Reads of unlisted addresses return zero. Unused bits read as zero.

=======  ===============  ======  =============  ==========================================================
Offset   Name             Access  Reset          Fields
=======  ===============  ======  =============  ==========================================================
0x000    ID               RO      0x0B0B_0101    Bits 31:16 block code, bits 15:0 register map version
0x004    CTRL             RW      0              Bit 0 ENABLE. Bit 1 FLUSH (write 1 to close the open block, reads 0)
0x008    STATUS           RO/W1C  see below      Bit 0 IDLE, bit 1 ABORT, bit 2 RESET_SEEN (write 1 to clear), bit 3 CTRL_PENDING
0x00C    RUN              RW      0              Run number, written to each header and trailer
0x010    RING             RW      4              Bits 3:0 RING_LOG2, legal values 1 to 12
0x014    DATA_BASE_LO     RW      0              Bits 31:12 of the data buffer base (bits 11:0 read zero)
0x018    DATA_BASE_HI     RW      0              Bits 63:32 of the data buffer base
0x01C    DESC_BASE_LO     RW      0              Bits 31:5 of the descriptor base (bits 4:0 read zero)
0x020    DESC_BASE_HI     RW      0              Bits 63:32 of the descriptor base
0x024    CONS_IDX         RW      0              Bits 12:0 consumer index
0x028    PROD_IDX         RO      0              Bits 12:0 producer index
0x02C    ORBIT_COUNT      RO      0              Orbit blocks closed since the core's reset
0x030    PAGE_COUNT       RO      0              Pages freed since the core's reset (both writes completed)
0x034    BAD_CPL_COUNT    RO      0              Bits 15:0 completions for tags not in flight, saturating at 0xFFFF
0x038    PAGE_WAIT_COUNT  RO      0              Core cycles in which a beat waited for a free page, saturating at 0xFFFF_FFFF
=======  ===============  ======  =============  ==========================================================

ID holds the block code 0x0B0B in bits 31:16 and the version of the register map in bits 15:0. The major version in bits 15:8 changes when an existing register changes its meaning. The minor version in bits 7:0 counts the registers added since, and software that knows an older map of the same major version can use the newer one unchanged. Map version 0x0101 adds PAGE_WAIT_COUNT to the map of version 0x0100. Release 1.2 of the block has map version 0x0100 and no PAGE_WAIT_COUNT, so there an access to 0x038 completes with ``apb_slverr`` high and a read returns zero, as at any address not listed. In map version 0x0101 a read of 0x038 returns the count without error, and a write still completes with ``apb_slverr`` high.

STATUS fields:

* IDLE is high when the core holds no open block, no page and no request, and no abort is in progress.
* ABORT is high from the first snapshot after an APB reset until the core has finished its abort (see Resets).
* RESET_SEEN is set by either reset pin, by the first snapshot after a reset and by the core reset that ends an abort, so software clears it once IDLE has read 1. Writing 1 clears it, and a set in the same cycle as the clear wins.
* CTRL_PENDING is high from a write to CTRL until the core has acknowledged the word that carries it.

PAGE_WAIT_COUNT counts the core cycles in which the framer offers a beat to the page writer and the page writer does not take it, which are the cycles with ``blk_valid`` high and ``blk_ready`` low on the block stream (chapter Specification, section Internal streams). The page writer lowers ``blk_ready`` only while it holds a beat that needs a page and no page is free. The count saturates at 0xFFFF_FFFF and never wraps.

The page writer can take a beat in every cycle, while the DMA port needs 65 cycles for a full page, its 64 data beats and the descriptor beat. At full input rate, when the framer offers a beat in every cycle, the page store is full after about six pages when completions take about 250 cycles, and after about 64 x (PAGES - 2) pages, 256 with six pages, when they return at once. From then on the page writer waits whenever no page has been freed yet, and over a stretch of many pages within an orbit block the count rises by the number of cycles in which the DMA port carries no data beat. Under the conditions of Throughput and latency, once the store is full, that is the descriptor beat alone, so the count rises by one cycle for each page written, and the same cycle limits the port to 64 data beats in 65 cycles. Every further cycle in which the port carries no data beat adds about one to the count. Such cycles come from completions later than 250 cycles, which leave the port without a full page to send, from ``dma_tready`` low, and from full pages that wait for ring credit (``CONS_IDX`` held back). Below full input rate the page writer catches up on a late page in cycles in which the framer has no beat, so the count rises by less, or not at all. A block always starts a new page, so a stream of blocks much shorter than a page can also run out of pages with timely completions.

The count is not a count of cycles with ``agg_tready`` low. The front holds some beats between the aggregator port and the page writer, so ``agg_tready`` falls some cycles after a wait begins and rises some cycles after it ends, and ``agg_tready`` is also low for the other reasons given under Aggregator port. The aggregator port shows the count through the words that the front passes on. Each accepted beat becomes its crossing word and the objects of its valid lanes, and the page writer takes eight words in every cycle in which it does not wait. Within an orbit block, while ENABLE is set and the aggregator offers a beat in every cycle, the count therefore rises over any stretch by the cycles of the stretch less one eighth of the words accepted in it. The two differ by at most one eighth of the 93 words that the front can hold, which are two beats of up to nine words in the ingress, three such beats and a 16-word accumulator in the compactor, and four beats of eight words in the framer. With seven valid lanes a beat is eight words, so the count then equals the cycles with ``agg_tready`` low to within 11 beats.

Like ORBIT_COUNT, PAGE_WAIT_COUNT is cleared by every core reset, which is ``rst_n`` and, after ``presetn``, the core reset that ends the abort. An abort does not stop the count.

PROD_IDX, ORBIT_COUNT, PAGE_COUNT, BAD_CPL_COUNT, PAGE_WAIT_COUNT, IDLE and ABORT are a snapshot that the core sends across the clock crossing every third ``pclk`` period (30 ns). All of them are taken in one core cycle, so they agree with each other, and a read returns a snapshot taken at most 70 ns before its ``apb_ready``. A read never returns a producer index above the true one. IDLE and ABORT read zero after either reset until the first snapshot after it has arrived, at most 50 ns after the reset pin rises.

Configuration reaches the core as one word that crosses the clock boundary, loaded whenever a core-bound register has been written and the previous word has been acknowledged. CTRL, RUN, RING, the bases and CONS_IDX are core-bound. The core applies each word as a whole, so a word never shows half of one write.

A CTRL write takes effect in the core within 120 ns of its completion on APB (about 15 ns in practice). A write to CTRL is held pending until the word that carries it has been acknowledged by the core. While it is pending a further write to CTRL is stalled with ``apb_ready`` low, so every ENABLE clear and every FLUSH reaches the core. A CTRL write made during an abort stays pending until the abort has ended, so a second one stalls until then. Writes to the other registers are not stalled, and consecutive writes to CONS_IDX can be merged into one word, of which the core sees the last.

A write of RING with ``apb_strb[0]`` low leaves RING_LOG2 unchanged and is not an error. Any write to CTRL counts for CTRL_PENDING and the stall, even one that changes nothing.

RUN is taken into a block's header when the block opens. RING and the bases are applied at each commit. Software changes RING, DATA_BASE and DESC_BASE only while STATUS.IDLE is high and ENABLE is clear. After clearing ENABLE, software takes IDLE only from a STATUS read that completes at least 200 ns after the clear (120 ns to reach the core and 70 ns of snapshot age).

Resets
------

Both reset pins are asynchronous. Each is synchronized in every domain that it resets, and each must be held low for at least 8 ``pclk`` periods (80 ns) with both clocks running. The length covers the two-stage synchronizer of the ``pclk`` domain, the latch cycle of a clock gate and one reset edge, with margin for the asynchronous assertion.

===============  ====================================================================  =================================================================
Reset            Core (``clk``)                                                         APB side (``pclk``)
===============  ====================================================================  =================================================================
``rst_n``        Whole core in reset. ``agg_tready`` low, completions ignored.          Crossing's APB half, ENABLE and CONS_IDX reset, RESET_SEEN set. Other registers kept. APB transfers stall (``apb_ready`` low) until the synchronized reset has ended in the ``pclk`` domain, which is after it has ended in the core.
``presetn``      Abort: ``agg_tready`` falls at once, the request in progress on the   All registers reset. Both halves of each crossing reset.
                 DMA port is completed, every outstanding completion is awaited,
                 then the core returns to its reset state and discards the pages
                 that were not sent (see below).
===============  ====================================================================  =================================================================

During an abort the DMA writer commits no page and starts reading no committed page. Every data beat already in the read pipeline is sent, so a data write is never cut short. Its descriptor is dropped unless it has already reached the port register, so the slot of an aborted page is never published. ``agg_tready`` falls in the cycle after ``abort`` is seen by the core, and a beat transferred before that is discarded with the rest of the core's state.

The controller is reset with ``rst_n`` and returns no completion for a request from before the reset. It is not reset with ``presetn``, which is why an APB reset does not cut a request short. After an APB reset, software waits for STATUS.IDLE, programs the ring again and writes CONS_IDX equal to the slots taken, which the core has reset to zero.

No port accepts a transfer while the logic behind it is in reset. ``agg_tready`` is low within 6 core cycles of either reset pin falling (5 cycles from the first ``clk`` edge at which its synchronizer samples the pin low), and ``dma_tvalid`` likewise after ``rst_n`` falls. An APB access that starts in the first cycle after ``presetn`` or ``rst_n`` rises is held with ``apb_ready`` low until the synchronized reset has ended in the ``pclk`` domain, at most 3 ``pclk`` cycles, and then completes normally. The first aggregator beat after ``rst_n`` rises is accepted once ENABLE has been written and has crossed to the core.

Requests that meet
------------------

The outcome where two requests meet on one resource:

=======================================================================  ================================================================================
Case                                                                     Outcome
=======================================================================  ================================================================================
Two completions of one page, any order or same cycle                     The page is freed after the second. Completions are taken one a cycle, as the port allows.
Completion and allocation in one cycle                                   The allocation does not see the page freed in that cycle; it is free from the next.
Completion for a tag not in flight                                       Dropped, BAD_CPL_COUNT incremented, no page or tag state changes. This includes a completion before or in the cycle of its request's first beat.
Completion for a tag not in flight at the core reset that ends an abort  Counted in BAD_CPL_COUNT before the reset, or not at all.
Consumer-index write during a credit check                               The check uses the index that the core holds in that cycle; a late index only withholds credit.
ENABLE clear or FLUSH against an orbit change                            Whichever the core sees first closes the block. The beat of the new orbit opens the next block if ENABLE is still set. A CTRL write with ENABLE and FLUSH both set closes the block once.
ENABLE clear or FLUSH during a crossing                                  The block closes after the last accepted beat; the crossing continues in the next block.
APB write during a crossing transfer                                     The register updates at once; the word reloads after the acknowledge. CTRL writes stall while one is pending.
Reset during any of these                                                The reset's own outcome above applies; a request on the DMA port is never cut short by ``presetn``.
=======================================================================  ================================================================================
