Specification
=============

``obb`` is the orbit block builder and DMA writer of a PCIe Gen5 x16 readout ASIC. It takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the PCIe controller's DMA write port. It is one flat block in ASAP7 at 1.0 GHz, about 48,000 instances and twelve fakeram7_64x256 macros. What is seen at its pins and registers is defined in the chapter Interface. This chapter defines how the block is built.

Units
-----

Data enters on the west edge and leaves on the east edge. Every unit registers its outputs.

=====================  =================  =========================================================================
Unit                   Module             Function
=====================  =================  =========================================================================
Ingress                ``obb_ingress``    Registers the aggregator port, with a skid buffer. Turns FLUSH and ENABLE falling into close markers.
Crossing compactor     ``obb_compactor``  Finds orbit changes, and emits a crossing word and the valid objects of each beat, packed into 512-bit words.
Orbit framer           ``obb_framer``     Adds the header and trailer beats and computes the CRC-32.
Page writer            ``obb_page_writer``  Write register, page and beat address, per-macro write enables and gated write data.
Page store             ``obb_page_store`` Twelve macros behind ``obb_sram``, with one clock gate a page.
Page reader            ``obb_page_reader``  Reads the draining page, per-macro read registers, AND-OR tree, output register.
Allocator and tracker  ``obb_allocator``  Free page mask, next page, full-page queue, page table, tag table, tag free list.
DMA writer             ``obb_dma_writer`` Ring credit, commit, request sideband, descriptor beat, producer index.
Egress                 ``obb_egress``     Registers the DMA port, with a skid buffer, and the completion inputs.
APB register block     ``obb_apb_regs``   Registers of the Interface chapter, on ``pclk``.
Crossing               ``obb_cdc_word``   Held word with request and acknowledge toggles, one in each direction.
Reset control          ``obb_reset_ctrl`` Reset synchronizers and the abort sequence of the core.
=====================  =================  =========================================================================

The core's units are grouped in ``obb_front`` (ingress, compactor, framer) and ``obb_back`` (page writer, store, reader, allocator, DMA writer, egress). ``obb_control`` holds the register block, the crossings and the reset control. The top ``obb`` joins the three with the test clock mux.

Library wrappers
~~~~~~~~~~~~~~~~

==================  ==================================================================
Wrapper             Contents
==================  ==================================================================
``obb_sram``        One fakeram7_64x256, instance ``u_ram``
``obb_clock_gate``  Clock gate with enable and test enable, the kit's ICGx1_ASAP7_75t_R
``obb_clock_mux``   Test clock mux: ``pclk`` in functional mode, ``clk`` when ``test_mode`` is high
``obb_sync``        Synchronizer of a given number of stages, flip-flops named ``sync_stage``
==================  ==================================================================

The kit ships no simulation model for fakeram7_64x256, so the project has its own (``rtl/fakeram7_64x256.v``). It is a single-port memory of 64 words of 256 bits: with ``ce_in`` high at a rising edge of ``clk`` it writes ``wd_in`` to ``addr_in`` when ``we_in`` is high, and otherwise reads ``addr_in`` to ``rd_out``. ``rd_out`` holds its value between reads.

Internal streams
~~~~~~~~~~~~~~~~

Units pass beats by valid and ready. Across a unit boundary ``valid`` and the data come straight from flip-flops of the sender, and ``ready`` straight from a flip-flop of the receiver. A beat transfers when both are high, and the sender holds it until then.

The front hands complete blocks to the back on the block stream:

===================  =====  ===========================================================
Signal               Width  Meaning
===================  =====  ===========================================================
``blk_valid``        1      Beat valid
``blk_ready``        1      Beat accepted (from the page writer)
``blk_data``         512    Header, data or trailer beat
``blk_first``        1      Header beat: starts a block and a page
``blk_last``         1      Trailer beat: ends a block and its last page
``blk_orbit``        32     Orbit number of the block, constant within it
===================  =====  ===========================================================

Configuration and status signals between ``obb_control`` and the core are in the ``clk`` domain:

===================  =====  =====  ================================================================
Signal               Width  Dir    Meaning
===================  =====  =====  ================================================================
``core_rst``         1      to     Synchronous reset of the whole core, active high
``cfg_enable``       1      to     ENABLE as the core holds it
``cfg_flush``        1      to     One-cycle pulse for each received word with FLUSH set
``cfg_run``          32     to     RUN
``cfg_ring_log2``    4      to     RING_LOG2
``cfg_data_base``    52     to     DATA_BASE bits 63:12
``cfg_desc_base``    59     to     DESC_BASE bits 63:5
``cfg_cons_idx``     13     to     CONS_IDX
``abort``            1      to     APB reset seen: stop accepting and committing, finish the request in progress, await completions
``front_idle``       1      from   No open block and no beat inside the front
``orbit_count``      32     from   Blocks closed since reset
``back_quiet``       1      from   No request in progress on the DMA port and no tag in flight
``back_idle``        1      from   No page held and no request in progress
``prod_idx``         13     from   Producer index
``page_count``       32     from   Pages freed since reset
``bad_cpl_count``    16     from   Completions for tags not in flight, saturating
===================  =====  =====  ================================================================

Front
-----

The ingress registers every aggregator input and drives ``agg_tready`` from a flip-flop. Its skid buffer holds the beat that arrives in the cycle after ready falls. The ingress accepts beats while ``cfg_enable`` is set, ``abort`` is clear and the compactor has room. On a FLUSH pulse, or on ENABLE falling with a block open, it sends a close marker down the front after the last accepted beat. The compactor's ranking stage compares each beat's orbit number with the beat before it and closes the block ahead of a beat whose orbit differs.

The compactor turns each beat into one crossing word and its valid objects, up to nine 64-bit words, and packs them into a 16-word accumulator. It emits eight words as one beat whenever the accumulator holds eight or more, and accepts a beat only while the accumulator holds seven or fewer, so a dense input is accepted at eight beats in nine. On a close marker it pads the partial word with fill words, emits it and marks the block's last data beat. When a block's words end on a beat boundary and that beat has already left, the compactor passes the close marker on by itself, and the framer follows the last data beat with the trailer. The compactor and the framer each take their input through a skid buffer, because their ready comes from a flip-flop. The three stages are lane ranking, compaction into a nine-word group, and the shift into the accumulator.

The framer inserts the header before a block's first data beat and the trailer after its last, counting data beats and crossings. The CRC-32 over a beat is split into a data term, a 32-bit function of the 512 beat bits alone, and the update of the 32-bit state by the 64-byte advance matrix. The data term is computed as four partial terms, one for each 128 bits of the beat, registered after the first stage. Their sum and the update of the 32-bit state close in the second stage. The trailer's 64-byte term is taken with its CRC word at zero, and its CRC is the state advanced by the 60-byte matrix plus that term moved back over four zero bytes. The matrices are generated by ``scripts/crc_matrices.py``, which checks them against zlib.

Back
----

Page store
~~~~~~~~~~

Page p is macro p of the north row, which holds bits 255:0, and macro p of the south row, which holds bits 511:256. Both are 64 beats deep, addressed by the beat index. Each page's two macros share a clock gate that opens only in a cycle with a write or read of that page. Each macro's write data is ANDed with that macro's own write enable in its channel, so the data pins of every macro not being written stay still. The page count is a parameter of ``obb`` (``PAGES``, five to seven, six as built).

Write path
~~~~~~~~~~

The page writer takes a beat from the block stream into its write register together with the page and beat index, and drives the write enable, chip enable, address and gated data of the page's macros from that register. A beat accepted in cycle c is written into the macros at the edge that ends cycle c + 1.

The page writer holds the page being filled. A page closes on its 64th beat or on a trailer beat, and is pushed onto the full-page queue with its beat count, orbit number and first and last flags. The next page is chosen in advance from the free mask into the next-page register, so that the beat after the closing one is written to the next page in the following cycle. When no page is free, ``blk_ready`` falls and the writer waits, and a page freed while it waits goes straight to the write register without passing the next-page register. A block's header always starts a new page, and a page left partial by a trailer is not written again.

Allocator and tracker
~~~~~~~~~~~~~~~~~~~~~

==================  ==========================================================================
Table               Contents
==================  ==========================================================================
Free mask           One bit a page, set when the page is free
Next page           Page chosen for the next allocation, and its valid bit
Full-page queue     Pages in fill order, waiting for the DMA writer, PAGES entries
Page table          For each page: beat count, orbit, first and last flags, slot, data-write and descriptor-write outstanding bits
Tag table           For each of 32 tags: in flight, page, kind (data or descriptor)
Tag free list       First-in, first-out list of the 32 tags, initially 0 to 31
==================  ==========================================================================

A completion on the port in cycle t is registered by the egress (t + 1). The tag table is read and its entry cleared, the tag pushed onto the free list, and the page and kind registered (t + 2). The page's outstanding bit is cleared, and when both are clear the page's free bit is set and PAGE_COUNT advances (t + 3). The page is then available to the allocator in cycle t + 3. A completion whose tag is not in flight is dropped at t + 2 and counted.

The page table keeps each page's slot from commit until its descriptor write completes. The producer index is the slot of the earliest-committed page whose descriptor is outstanding, or the slots taken when there is none. The commit order is kept as an age matrix over the pages, so the choice does not depend on the ring size. It is computed from a snapshot of one cycle over two pipeline stages, so it lags by two cycles and never passes an outstanding descriptor.

Both outstanding bits of a page are set at commit, so a committed page holds the producer index before its descriptor is sent. A page's free bit is cleared when it loads into the next-page register or is taken by the bypass. A page is freed only when both bits are clear, and at most one page is freed in a cycle. At most 2 x PAGES tags are out at once, so the tag free list never runs empty and nothing stalls on tags. A tag's table entry (page and kind) is written when the tag is taken, and its in-flight bit is set after its first beat has transferred, so a completion that arrives earlier is dropped.

DMA writer and reader
~~~~~~~~~~~~~~~~~~~~~

The DMA writer takes the head of the full-page queue when the ring has credit and ``abort`` is clear, commits it to the next slot and takes a tag for its data write. The commit of the next page is decided while the current one is still streaming, so that pages follow each other without a gap. The reader then issues one read a cycle to the page's macros, 64 reads for a full page, and leaves one read slot empty after the last. At the end of the read pipeline the empty slot is filled with the descriptor beat, which takes its tag there. A page thus occupies the port for its beat count plus one cycles.

The read pipeline has four stages after the read address register: the macro's read (its output holds until the next read), the per-macro read registers in the channel, the AND-OR tree across pages into the output register near the east edge, and the egress register that drives the port. The whole pipeline advances only while the egress skid buffer has room, signalled from a flip-flop, and a stall holds the macro's output because no new read is issued.

Page round trip
~~~~~~~~~~~~~~~

A page is held from its allocation until both of its writes have completed. At full rate with completions at the edge of their window the round trip is:

=========================================================  =======
Step                                                       Cycles
=========================================================  =======
Filling, one beat a cycle                                  64
Close, full-page queue, commit                             2
Read address, macro read, read register, AND-OR, egress    5
Data beats on the port after the first                     63
Later completion after the last data beat                  250
Completion register, tag table, free mask                  3
Allocation of the freed page into the write register       1
Total                                                      388
=========================================================  =======

Six pages cover 6 x 66 = 396 cycles of the port, so the round trip leaves 8 cycles of margin at 64 data beats in 66 cycles. Each page added or removed moves the completion window by 66 cycles. The port itself carries a full page every 65 cycles, which gives 64/65 within an orbit block when completions return sooner.

At the end of a block its last page is partial. The port then carries the partial page's beats and its descriptor, and the next block's first page follows at once if it has been filled. The front needs 3 cycles to close a block and open the next (pad, trailer, header), and the new block's first page is written only after its header, so the port can be idle for up to about 70 cycles after a block's last page while the next page fills. The sustained rate is therefore stated within a block.

Control
-------

Clock crossing
~~~~~~~~~~~~~~

Configuration crosses into the core as one held word of 162 bits (ENABLE, a FLUSH flag, RUN, RING_LOG2, the two bases and CONS_IDX), qualified by a request toggle through a three-stage synchronizer. The core captures the word on a toggle edge and returns an acknowledge toggle through a two-stage synchronizer. The status snapshot (IDLE, ABORT, PROD_IDX, the three counters and a flag that the core has been reset since the previous snapshot, 96 bits) crosses back the same way, with two stages into ``pclk`` and three back into ``clk``. In each direction a new word is loaded only after the acknowledge of the last one has returned, so a word is never sampled while it changes. Nothing else crosses between the domains. The crossing paths are bounded by a maximum delay of one core period.

Resets
~~~~~~

``rst_n`` is synchronized by three stages into ``clk`` and two into ``pclk``. ``presetn`` is synchronized by two stages into ``pclk`` and three into ``clk``. Every synchronized reset is used as a synchronous reset, and every clock gate's enable includes its domain's reset, so a gated bank sees clock edges during reset.

The core reset is the synchronized ``rst_n`` or the end of an abort. ``agg_tready`` is masked by the core reset, so no beat is accepted in the first reset cycle. The synchronized ``presetn`` in the core starts an abort: ``abort`` is set, the ingress drops ``agg_tready``, the DMA writer commits no further page, the request in progress finishes, and when ``back_quiet`` is seen, no earlier than the eighth cycle of the abort, the reset control asserts ``core_rst`` for four cycles, or until the synchronized ``presetn`` has ended in the core if that is later, and then clears ``abort``. The wait of eight cycles lets a commit made just before the back saw ``abort`` count. Each half of a crossing is reset by either reset.

The core takes no configuration word during an abort, so the request in progress keeps the ring and bases that it started with. Every core reset returns the core's copy of the configuration to the register reset values. Either reset marks the configuration word for loading, so the registers that ``rst_n`` keeps reach the core again once both halves of the crossing are out of reset. ``core_rst`` is a flip-flop that starts asserted from a zero start.

Modes
-----

=========  ========================  =============================================================
Mode       Clocks                    Conditions
=========  ========================  =============================================================
func       ``clk`` 1.0 GHz, ``pclk`` 100 MHz   ``test_mode`` low
shift      ``clk`` 100 MHz           ``test_mode`` high, ``scan_en`` free: shift and capture are both timed
=========  ========================  =============================================================

In test mode the clock mux feeds the APB domain from ``clk``, so every flip-flop shifts and captures on the core clock pin. The mux is selected by ``test_mode`` alone, never by ``scan_en``. Every flip-flop is a scan flip-flop on a synchronous reset. The 16 chains never mix the two functional domains, and none ends on the first stage of a synchronizer.
