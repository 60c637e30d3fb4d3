Specification
=============

``obb`` is the orbit block builder and DMA writer of a PCIe Gen5 x16 readout ASIC. It takes the link aggregator's stream of bunch crossings, packs it into orbit blocks of 512-bit beats, stages them in six 4 KB pages of on-chip SRAM, and writes each page with a 32-byte descriptor into a host ring through the PCIe controller's DMA write port. It is one flat block in ASAP7 at 1.0 GHz, about 48,000 instances and twelve fakeram7_64x256 macros. What is seen at its pins and registers is defined in the chapter Interface. This chapter defines how the block is built.

Units
-----

Data enters on the west edge and leaves on the east edge. Every unit registers its outputs.

=====================  ===================  =========================================================================
Unit                   Module               Function
=====================  ===================  =========================================================================
Ingress                ``obb_ingress``      Registers the aggregator port, with a skid buffer. Turns FLUSH and ENABLE falling into close markers.
Crossing compactor     ``obb_compactor``    Finds orbit changes, and emits a crossing word and the valid objects of each beat, packed into 512-bit words.
Orbit framer           ``obb_framer``       Adds the header and trailer beats and computes the CRC-32.
Page writer            ``obb_page_writer``  Write register, page and beat address, per-macro write enables and gated write data.
Page store             ``obb_page_store``   Twelve macros behind ``obb_sram``, with one clock gate a page.
Page reader            ``obb_page_reader``  Reads the draining page, one read register a channel, output register in a west and an east half.
Allocator and tracker  ``obb_allocator``    Free page mask, next page, full-page queue, page table, tag table, tag free list.
DMA writer             ``obb_dma_writer``   Ring credit, commit, request sideband, descriptor beat, producer index.
Egress                 ``obb_egress``       Registers the DMA port, with a skid buffer, and the completion inputs.
APB register block     ``obb_apb_regs``     Registers of the Interface chapter, on ``pclk``.
Crossing               ``obb_cdc_word``     Held word with request and acknowledge toggles, one in each direction.
Reset control          ``obb_reset_ctrl``   Reset synchronizers and the abort sequence of the core.
=====================  ===================  =========================================================================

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
``page_wait``        1      from   ``blk_valid`` high and ``blk_ready`` low, formed in the top (release 1.3)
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

The read pipeline has four stages after the read address register: the macro's read (its output holds until the next read), the read registers, the output register, and the egress register that drives the port. Each channel has one read register of 512 bits between the pins of its two pages, and the page that was read is chosen ahead of it, beside the pins. The output register has two halves. The west half takes the AND-OR of the first two channels' read registers, so it gathers them on their way east; the east half takes the last channel's read register and, in the empty slot, the descriptor. A half that holds no beat of the slot is zero, and the two halves meet in one OR ahead of the egress registers, so no path between two registers crosses more than part of the block. The whole pipeline advances only while the egress skid buffer has room, signalled from a flip-flop, and a stall holds the macro's output because no new read is issued.

Page round trip
~~~~~~~~~~~~~~~

A page is held from its allocation until both of its writes have completed. At full rate with completions at the edge of their window the round trip is:

=========================================================  =======
Step                                                       Cycles
=========================================================  =======
Filling, one beat a cycle                                  64
Close, full-page queue, commit                             2
Read address, macro read, read register, output, egress    5
Data beats on the port after the first                     63
Later completion after the last data beat                  250
Completion register, tag table, free mask                  3
Allocation of the freed page into the write register       1
Total                                                      388
=========================================================  =======

Six pages cover 6 x 66 = 396 cycles of the port, so the round trip leaves 4 cycles of margin in every window of 66 cycles, and 8 on the average rate. Each page added or removed moves the completion window by 66 cycles. The port itself carries a full page every 65 cycles, which gives 64/65 within an orbit block when completions return sooner. The page writer takes a beat in every cycle and is one cycle a page faster, so at full input rate, once the page store is full, it waits one cycle for each page, which PAGE_WAIT_COUNT of release 1.3 counts (chapter Interface, section Registers).

At the end of a block its last page is partial. The port then carries the partial page's beats and its descriptor, and the next block's first page follows at once if it has been filled. The front needs 3 cycles to close a block and open the next (pad, trailer, header), and the new block's first page is written only after its header, so the port can be idle for up to about 70 cycles after a block's last page while the next page fills. The sustained rate is therefore stated within a block.

Control
-------

Clock crossing
~~~~~~~~~~~~~~

Configuration crosses into the core as one held word of 162 bits (ENABLE, a FLUSH flag, RUN, RING_LOG2, the two bases and CONS_IDX), qualified by a request toggle through a three-stage synchronizer. The core captures the word on a toggle edge and returns an acknowledge toggle through a two-stage synchronizer. The status snapshot (IDLE, ABORT, PROD_IDX, the four counters and a flag that the core has been reset since the previous snapshot, 128 bits) crosses back the same way, with two stages into ``pclk`` and three back into ``clk``. In each direction a new word is loaded only after the acknowledge of the last one has returned, so a word is never sampled while it changes. Nothing else crosses between the domains. The crossing paths are bounded by a maximum delay of one core period.

Page wait count
~~~~~~~~~~~~~~~

PAGE_WAIT_COUNT is counted in ``obb_control``, in the core domain. The top forms ``page_wait`` from the block stream, and a 32-bit register on ``core_rst`` adds it in every cycle until the register is all ones. The count takes bits 127:96 of the status word, above BAD_CPL_COUNT, so it is taken in the same core cycle as the other counters. Release 1.2 has a status word of 96 bits and no count.

Resets
~~~~~~

``rst_n`` is synchronized by three stages into ``clk`` and two into ``pclk``. ``presetn`` is synchronized by two stages into ``pclk`` and three into ``clk``. Every synchronized reset is used as a synchronous reset, and every clock gate's enable includes its domain's reset, so a gated bank sees clock edges during reset.

The core reset is the synchronized ``rst_n`` or the end of an abort. ``agg_tready`` is masked by the core reset, so no beat is accepted in the first reset cycle. The synchronized ``presetn`` in the core starts an abort: ``abort`` is set, the ingress drops ``agg_tready``, the DMA writer commits no further page, the request in progress finishes, and when ``back_quiet`` is seen, no earlier than the eighth cycle of the abort, the reset control asserts ``core_rst`` for four cycles, or until the synchronized ``presetn`` has ended in the core if that is later, and then clears ``abort``. The wait of eight cycles lets a commit made just before the back saw ``abort`` count. Each half of a crossing is reset by either reset.

The core takes no configuration word during an abort, so the request in progress keeps the ring and bases that it started with. Every core reset returns the core's copy of the configuration to the register reset values. Either reset marks the configuration word for loading, so the registers that ``rst_n`` keeps reach the core again once both halves of the crossing are out of reset. ``core_rst`` is a flip-flop that starts asserted from a zero start.

Modes
-----

=========  =================================  =====================================================
Mode       Clocks                             Conditions
=========  =================================  =====================================================
func       ``clk`` 1.0 GHz, ``pclk`` 100 MHz  ``test_mode`` low
shift      ``clk`` 100 MHz                    ``test_mode`` high, ``scan_en`` free, so shift and capture are both timed
=========  =================================  =====================================================

In test mode the clock mux feeds the APB domain from ``clk``, so every flip-flop shifts and captures on the core clock pin. The mux is selected by ``test_mode`` alone, never by ``scan_en``. Every flip-flop is a scan flip-flop on a synchronous reset. The 16 chains never mix the two functional domains, and none ends on the first stage of a synchronizer.

Floorplan
---------

Outline
~~~~~~~

The block is a rectangle of 293.76 by 183.6 um. ``flow/outline.tcl`` derives it from the synthesis of the RTL of commit 3f330c8, which changed the page reader's registers, and the floorplan check compares the die with that derivation. The earlier RTL gave 297.216 by 185.76 um.

=========================  ======================================  =============
Quantity                   Derivation                              Value
=========================  ======================================  =============
Cell area                  Synthesis of commit 3f330c8             7,012.12 um2
Flip-flops                 Synthesis of commit 3f330c8             13,126
Scan growth a flip-flop    SDFHx1 0.3645 less DFFHQNx1 0.2916 um2  0.0729 um2
Cell area with scan        7,012.12 + 13,126 x 0.0729              7,969.0 um2
Macro area                 12 x 33.25 x 46.8                       18,673.2 um2
Core area                  (7,969.0 + 18,673.2) / 0.50             53,284.4 um2
Height for 1.6 to 1        sqrt(53,284.4 / 1.6)                    182.49 um
Height on a 2.16 um step   85 x 2.16                               183.6 um
Width                      1.6 x 183.6                             293.76 um
Starting utilization       26,642.2 / (293.76 x 183.6)             49.4%
=========================  ======================================  =============

The height step of 2.16 um is 45 M4 pitches of 48 nm and eight rows of 0.27 um, so both macro rows can lie flush with their edges with every pin on an M4 track, and the height is a whole number of rows. The width is 5,440 sites of 54 nm.

The standard-cell rows stop one row short of the north and south edges. A rail on the die edge lost its vias to the straps in the channels between the flush macros, so the edge rows are left out.

RTL freeze
~~~~~~~~~~

RTL freeze is declared. The RTL of commit 3f330c8, the page count of six and the outline are fixed, and a later RTL change needs a reason from a report, a review finding or a failing test.

Release 1.3 makes one such change, for a review finding on the chapter Interface (Design review, row I1). The throughput target rests on an input that the host cannot observe. When completions come late the block runs out of free pages and back-pressures the aggregator, and nothing in the register map said so. The change adds PAGE_WAIT_COUNT at 0x038 and raises the register map version in ID to 0x0101. It is kept as a patch in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/src``, and is implemented as an all-layer functional ECO on the routed database of release 1.2. The RTL of commit 3f330c8 in ``rtl/`` stays the input of the base flow, and the outline and the page count do not change.

Macros
~~~~~~

The twelve macros stand in two rows of six, flush with the north and south edges. Page p is column p of both rows, with the north macro holding bits 255:0 and the south macro bits 511:256. The columns form three facing pairs, each centred on a third of the width (97.92 um). The west macro of a pair is mirrored (MY) and the east one is not (R0), so that both pin edges open into a shared channel. The script sets each origin 15 um from the pair's centre line and rounds it away from the channel to the 54 nm site grid, so the channels come out at 30.04 to 30.09 um.

====  ===========  =============  ===================
Page  Orientation  Origin x (um)  Channel (um)
====  ===========  =============  ===================
0     MY           0.702          30.038 (pages 0, 1)
1     R0           63.990
2     MY           98.604         30.038 (pages 2, 3)
3     R0           161.892
4     MY           196.506        30.092 (pages 4, 5)
5     R0           259.848
====  ===========  =============  ===================

The south row's origin is at y = 0 and the north row's at 136.8 um, which is 2,850 M4 pitches. The macro's pins lie on the 48 nm M4 grid, so every pin of every macro is centred on an M4 track. The two macros of a pair stand at the same height, so facing pins share their M4 tracks. They cannot be offset, because the macro has a pin on every 48 nm track of its pin edge. A shift of less than a pitch would take its pins off the grid, and a whole pitch would leave every pin facing another.

Middle band and units
~~~~~~~~~~~~~~~~~~~~~

Between the macro rows lies a band of 183.6 - 2 x 46.8 = 90.0 um over the full width. It carries the pipeline from the aggregator pins on the west edge to the controller pins on the east edge. No unit is fenced or grouped. Global placement places each unit between the pins and the macro channels that it connects to, at a target density of 0.40: the routed cells of the earlier full pass took 11,165 of the 32,653 um2 that macros, halos and taps leave free (0.34), and a target of 0.60 had packed the west third and left the middle of the band empty. A first placement without timing gives the fanout trees their places, and a second one from scratch, timing- and routability-driven, places the netlist with those trees. The placer's own timing repair does not finish on the netlist without the trees.

Pins
~~~~

``flow/floorplan.tcl`` places the pins in rows, each row centred on its place. The aggregator row takes the widest whole multiple of the 48 nm M4 pitch that fits between the macro halos, 144 nm, and the other rows a pitch of 96 nm.

=====================================================  =====  =====  ==================================
Pins                                                   Edge   Layer  Centre
=====================================================  =====  =====  ==================================
``agg_*``                                              West   M4     Middle of the band, on an M4 track
``dma_*``                                              East   M4     Middle of the band, on an M4 track
``pclk``, ``presetn``, ``apb_*``                       North  M5     Channel of pages 0 and 1
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  North  M5     Channel of pages 2 and 3
``clk``, ``rst_n``                                     South  M5     Channel of pages 2 and 3
=====================================================  =====  =====  ==================================

The aggregator and controller rows start with the handshake pins (``tvalid``, ``tready``, ``tlast``), and every row keeps the order in which the script lists its pins. The east edge has the longest row, 667 pins over 64 um of the 90.0 um band. The west edge has 567 pins over 81.5 um of the 86 um between the halos. The 90 APB pins take 8.6 um of their 30 um channel.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

A hard placement blockage extends 2 um around each macro, clipped to the die. It keeps global placement out of the strips without rows that the taps leave beside the macros. No row runs under a macro. Taps (TAPCELL_ASAP7_75t_L, also used as end caps) are placed every 25 um along each row, with a halo of 2 um around the macros. The floorplan check requires every cell to lie within 30 um of a tap along both of its wells.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The M7 tracks lie at x = 0.016 + 0.064 k um from the die's west edge. Those with k divisible by 3 belong to the aggregator's monitor bus and carry nothing of the block over the full height. The width gives 293.76 / 0.064 = 4,590 tracks, of which 1,530 are reserved and 3,060 are free. The floorplan check counts the same on the placed database.

The floorplan replaces the M7 track grid by two patterns at a pitch of 192 nm, starting at 80 and 144 nm, which hold only the free tracks. Each reserved track is also covered by a minimum-width (32 nm) M7 obstruction over the full height. The power grid stage lifts these obstructions while pdngen runs and puts them back unchanged, because pdngen treats an obstruction as wide metal and drops every supply wire 32 nm from it. The abstract leaves the reserved tracks open.

Routing layers
~~~~~~~~~~~~~~

Signal nets are routed on M2 to M7 and clock nets on M4 to M7, with clock wire estimates taken on M5. M1 carries only cell pins and rails, and M8 and M9 carry only the supply.

Power grid
----------

Stack
~~~~~

``flow/pdn.tcl`` builds one grid over the core and a second one over the macros. Widths and pitches are per net, with the two nets alternating.

=====  ===========================  =======  ==========  =====================================================
Layer  Shapes                       Width    Pitch       Connection
=====  ===========================  =======  ==========  =====================================================
M1     Rails along the cell rows    18 nm    0.54 um     To M2
M2     Rails over the M1 rails      18 nm    0.54 um     Via stacks to M5
M5     Vertical straps              120 nm   5.376 um    To M6, and over the macros to their M4 supply stripes
M6     Horizontal straps            288 nm   5.76 um     To M7 in the supply columns
M7     Single wires on free tracks  32 nm    30 columns  Staggered single V6 and V7 cuts
M8     Horizontal straps over M6    1.88 um  5.76 um     To M9
M9     Vertical straps              1.88 um  5.76 um     Feed points under the bumps
=====  ===========================  =======  ==========  =====================================================

M6 stays 288 nm wide although M6 tracks are scarce. The deck wants every V5 as wide as the M6 strap above it, and the kit's LEF generates such a V5 for 288 nm only.

M7 allows 32 nm spacing only between wires of the minimum width, and the monitor wires on the reserved tracks are 32 nm from the free ones. Each supply column is therefore one corridor between two reserved tracks, with VDD and VSS as single 32 nm wires on its two free tracks, never merged. The columns are 51 corridors (9.792 um) apart and centred on the core. Thirty columns take 60 of the 3,060 free tracks (1.96%), and every other free track runs unbroken from north to south. After pdngen the script stops with an error if any supply wire or via on M7 is off the free tracks or not 32 nm wide.

Each M8 strap lies directly over the M6 strap of its own net, so V6 and V7 stack inside the columns. The deck caps M8 and M9 at 2.0 um wide and asks for 1.0 um between long straps. Two straps of 1.88 um and two spaces of 1.0 um fill the 5.76 um pitch exactly, which gives each rail the most metal on both layers. At this pitch every 20 um bump pad spans at least three M9 straps of its own net.

The grid takes this share of each signal layer's routing resource. The shares of M2 to M6 were counted on the sizing grid of the earlier outline (297.216 by 185.76 um) and not again on this one. The M7 row is this outline's:

=====  =====  =======================================
Layer  Share  Taken by
=====  =====  =======================================
M2     8.8%   Rails
M3     0.2%   Via stacks from M2 to M5
M4     0.6%   Via stacks from M2 to M5
M5     8.1%   Straps
M6     15.4%  Straps
M7     1.96%  Supply columns, 60 of 3,060 free tracks
=====  =====  =======================================

Bumps
~~~~~

``flow/bumps.tcl`` writes the bump map ``flow/bumps.csv`` from the outline. The package's array is staggered at 50 um, with VDD and VSS alternating along each row and 20 um pads. Neighbouring rows are offset by half a pitch, so the bumps of the block lie on a lattice of 25 um columns. The block holds four rows at y = 16.8, 66.8, 116.8 and 166.8 um on eleven lattice columns from x = 21.88 um, five bumps in the first and third rows and six in the others, 12 of VDD and 10 of VSS. The lattice is centred on the die, and the rows start so that the westmost column holds a VSS bump and the next two hold VDD. With eleven columns the east columns hold only VDD, so no point of the die is more than 74 um from a VDD bump but some lie up to 98 um from a VSS bump; every phasing of the rows gives one rail 10 bumps and that distance. The outline of the earlier RTL was wide enough for twelve columns, with 12 bumps a rail.

Which positions of the package's rows carry VDD is not known yet, so this phasing is an assumption. If the package phases its rows the other way, the map must be generated again and the IR runs repeated.

Each rail is fed only at the V8 vias of its own net that lie inside its pads (M8 to M9), and nowhere else. ``flow/ir.tcl`` finds these points and writes them for the sign-off configuration. The grid has 120 feed points for VDD and 96 for VSS.

Drop budget
~~~~~~~~~~~

The limit is 3% of 0.7 V at 1.25 times the peak workload's power, which is 21 mV. At the workload's own power this is 21 / 1.25 = 16.8 mV, or 2.4%. Macros are carried at the larger of their Liberty figure and their budget, which is 4 mW in a cycle with an access and 0.3 mW in an idle one.

The grid was sized on a quick placement of the earlier outline (297.216 by 185.76 um, 52 corridors between columns, 12 bumps a rail) at an assumed load of 70 mW. The logic was estimated at about 40 mW. Two pages are accessed at once (one filling, one draining), which puts four macros at 4 mW and eight at 0.3 mW, 18.4 mW in all. The sum of 58.4 mW was rounded up to 70 mW for margin. The sizing runs used ``flow/ir.tcl`` with its load spread over the logic by cell area, and with the ohms per square and per cut that sign-off uses. They are estimates, not the sign-off run.

===================================  ========  ========
Grid, at 70 mW and 1.0 times         VDD (mV)  VSS (mV)
===================================  ========  ========
Limit                                16.8      16.8
Chosen grid on the earlier outline   6.6       8.2
===================================  ========  ========

The worst VDD drop occurs with pages 0 and 1 accessed and the worst VSS drop with pages 2 and 3. The sizing went in three steps on the earlier outline, each judged on the same load, and was not repeated on this one.

=================  =========================  ============================
Step               Trial                      Worst drop at 1.0 times (mV)
=================  =========================  ============================
Bump map           12 VDD and 10 VSS bumps    VSS 14.8
Bump map           12 VDD and 12 VSS bumps    VSS 10.5
M7 supply columns  10, 20, 30, 40 columns     VDD 10.7, 7.4, 6.6, 6.0
M8 and M9 straps   1.6 um, then 1.88 um wide  Not recorded
=================  =========================  ============================

The drop falls steeply up to about 20 columns and slowly beyond. Thirty columns were chosen, which keeps the M7 share under 2%. The sign-off figure at 1.25 times comes from the power and IR checks of the sign-off run, and ``make ir-maps`` draws the per-rail maps from its power table.

Clocking and scan
-----------------

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` builds one tree for ``clk`` and one below ``u_pclk_mux``, whose output ``pclk_int`` clocks the APB domain. The root buffer is a BUFx16f_ASAP7_75t_L and the tree uses BUFx12f_ASAP7_75t_L alone, with sink clustering and repair of the clock nets. Leaves of BUFx8 in the page channels gave up to 100 ps of clock-pin slew at the slow corner, so that size is not offered. Clock nets are routed on M4 to M7. Skew, latency and clock slew are reported in the run records.

The tree builder can hang a leftover sink on a leaf whose other sinks lie in another row, 113 um away in one tree. Every sink more than 50 um (the builder's cluster diameter) from its leaf buffer therefore moves, with the sinks within 20 um of it, to a copy of that buffer placed among them and fed from the same parent net, so that it keeps its level in the tree.

Once the tree exists, the port budgets are read again, because the SDC refers them to the mean clock arrival at the registers and can only find it with propagated clocks, and setup is repaired. Hold is left to the route stage.

The shift mode gets a session of its own on the same tree, because the port delays of the first session are tied to reference pins and OpenSTA can neither replace nor remove them. In that session the ``clk`` input of ``u_pclk_mux`` is moved to the root buffer's output and the branch that the tree builder padded with delay buffers is removed. That branch clocked the APB domain about 600 ps after the core in test mode, and the functional mode never times this input. ``test_mode`` is held at the mux pins instead of the port. Held at the port, it also holds the test pin of every RTL clock gate high, and OpenSTA passes no rising edge through such a gate, so the registers behind it would go untimed.

Clock gates
~~~~~~~~~~~

Every gate is an ICGx1_ASAP7_75t_R. The RTL instantiates ``obb_clock_gate`` at every wide register bank, with ``test_mode`` on the test pin. Yosys ``clockgate`` adds gates at synthesis for nets of at least four flip-flops whose enable also covers their synchronous reset. Their test pin is tied low at synthesis, and ``flow/scan.tcl`` connects it to ``scan_en`` so that their registers shift.

=====================  =====  ============================================================================
Unit                   Gates  Banks
=====================  =====  ============================================================================
Ingress                2      Main and skid registers
Crossing compactor     19     Ranked, skid and group registers, eight low and eight high accumulator words
Orbit framer           4      Skid, sequenced, staged and output registers
Page writer            1      Write register
Page store             6      One a page, shared by its two macros
Page reader            4      Read registers of each channel, output register
Allocator and tracker  6      Page table, one a page
DMA writer             2      Lookup and request registers
Egress                 2      Port and skid registers
APB register block     6      Read data, RUN, the two halves of each base
Crossings              4      Held word and capture register, in each direction
RTL total              56
Inferred by Yosys      76
Total                  132
=====================  =====  ============================================================================

The counts are those of the synthesized netlist of the RTL of commit 3f330c8, with six pages.

Scan chains
~~~~~~~~~~~

``flow/scan.tcl`` replaces every DFFHQN by the SDFH of the same drive and threshold flavour, under the same name, 13,126 flip-flops in the placement run of commit dd89da5 (14,153 before the page reader's change). ``flow/scan_chains.tcl`` stitches 16 chains by location after global placement. Each domain gets chains in proportion to its flip-flops. A chain takes a vertical slice of its domain, runs south along the slice's west half and back north along its east half, so that it starts and ends near the scan pins on the north edge.

=======  ============  =====================================
Chains   Domain        Flip-flops
=======  ============  =====================================
0 to 14  ``clk``       844, or 843 in chains 0, 5 and 10
15       ``pclk_int``  469
=======  ============  =====================================

No chain mixes ``clk`` and ``pclk_int`` flip-flops. The stages of each synchronizer stay together and in order, so no chain ends on a synchronizer's first stage. SDFH has only the output QN, so a chain inverts at each flip-flop, and a chain of odd length delivers its pattern inverted.

The functional mode holds ``scan_en`` at 0. The shift mode holds ``test_mode`` at 1, so the APB domain runs on ``clk`` and every RTL gate is open, and leaves ``scan_en`` free so that shift and capture are both timed at 100 MHz. ``scan_en`` reaches every scan enable through its own buffer tree, built at placement by a first electrical repair with its case analysis lifted.

Repair after routing
--------------------

Placement repairs slew and load on estimated wires. The route stage repairs on global-route parasitics in two passes, each followed by legalization and a new global route. A pass runs ``repair_design`` with a longest wire of 145 um and a 20% slew margin, setup repair with a 20 ps margin, and hold repair at both corners with a 5 ps margin that keeps 20 ps of setup slack. The longest wire keeps a wire's own slew, 1.1 r c l^2 with the M2 and M3 values of 41 ohm and 0.17 fF a micron, within half the 320 ps limit at SS. The scan_en tree is kept out of the slew and setup repair, which spent over ten minutes on its 13,000 loads. Hold repair works on the global-route parasitics written to SPEF and read back, because with the global route live every hold buffer made the router count the whole design's overflow again. ``scan_en`` gets the shift mode's minimum input delay in this session, so that its hold paths are repaired with the rest. The HB delay cells fall under the exclusion of the xp cells but are the cheapest hold fix, so they are released for hold repair only.

The routed design of the finish stage can still break the slew limit and the timing. One ECO round follows it, a scripted stage of ``make eco`` (``flow/eco.tcl``) in two sessions. The functional session reads the finish stage's database with the parasitics of its hand-off views over placement estimates, so that every net that the round adds or reconnects has an estimate until it is routed, and then:

- moves far clock sinks to a clone of their leaf buffer. Every clock pin of a register or clock gate over 55 ps at the slow corner is found. On each such leaf net, the farthest of them and the sinks within 20 um of it move to a copy of the net's buffer, placed at their centre and fed from the same parent net, so that they keep their level in the tree;
- gives a clock gate whose enable misses setup the SL flavour of its size, whose setup time is shorter;
- reads the parasitics again, since the clones are made in the database;
- runs ``repair_design`` with 10% margins on slew and capacitance, setup repair with a 10 ps margin, and hold repair at both corners with a 5 ps margin that keeps 10 ps of setup slack. An endpoint that the hold repair leaves within its margin gets an HB1xp67 at its pin, up to three, if it keeps 100 ps of setup slack;
- legalizes the new and resized cells with every other cell locked.

The shift session reads the result with the shift SDC, repairs hold in the same way and legalizes, and then:

- keeps the wires of every net whose pins did not change and removes the others. A global route of a routed database routes only the nets without wires, so a plain global route gives the guides of the changed nets, and the detailed router routes them among the kept wires. The incremental global route stalled in its maze passes in three runs, so it is not used. If the detailed router stops on a pin without an access point (DRT-1231), the nets of the cells within 2 um of it lose their wires too and it runs again;
- streams the GDS and extracts the result for its own report.

A hold stage follows it (``make hold``, ``flow/hold_vt.tcl``), because a clone on a routed clock tree moves the other leaves of its parent net by more than the estimate shows. In a functional and a shift session it takes each hold endpoint within 5 ps to the next slower threshold flavour (SL to L, L to R) of its launching register and of the cells between, where every path out of the cell keeps 100 ps of setup slack at SS. A cell and its slower flavour share their layout, so no net is routed again. Its database and GDS are the design that is signed off and handed over. An earlier first round removed every wire after its repair and routed the whole design again, and the new wires broke what the repair had met (setup -315.4 ps), so a second round that kept the wires was needed; the single round replaces both (run record ECO rounds).

Three routed versions of the earlier page reader missed setup by 92, 315 and 116 ps: its 512 bits gathered the read registers of six pages in the three channels into one output register near the east edge, so each path crossed most of the block's width on long wires. The read registers now stand one per channel, and the output register is split into a west and an east half that meet in one OR ahead of the egress registers (DMA writer and reader), with the pipeline's depth unchanged.

Constraints
-----------

Each mode has one SDC file, in ps and fF, arranged by clock and interface. Port delays are referred to the mean clock arrival at the registers, through the sign-off command's SDC procedure ``at_mean_arrival``. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - ``obb_func.sdc``
     - ``obb_shift.sdc``
   * - ``clk``
     - 1,000 ps, uncertainty 30 ps setup and 8 ps hold
     - 10,000 ps, same uncertainty
   * - ``pclk``
     - 10,000 ps, same uncertainty
     - Not defined, ``u_pclk_mux`` passes ``clk``
   * - Mode pins
     - ``test_mode`` 0, ``scan_en`` 0
     - ``test_mode`` 1, ``scan_en`` free
   * - Aggregator
     - 400 ps in, 400 ps out on ``agg_tready``, ``clk``
     - 2,000 ps both ways, ``clk``
   * - Controller
     - 500 ps both ways, ``clk``
     - 2,000 ps both ways, ``clk``
   * - APB
     - 4,000 ps both ways, ``pclk``
     - 2,000 ps both ways, ``clk``
   * - Scan ports
     - 500 ps, chains 0 to 14 on ``clk``, 15 on ``pclk``
     - ``scan_en``, ``scan_in``, ``scan_out`` 2,000 ps
   * - Boundary
     - BUFx2_ASAP7_75t_L driver, 5 fF load
     - Same
   * - Variation
     - 5% on cells and nets, 10% on the macros
     - Same

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Maximum delay of 1,000 ps between ``clk`` and ``pclk``, without clock latency, both ways
     - func
     - The held word must settle within one core period before its request toggle is synchronized.
   * - No hold check between ``clk`` and ``pclk``
     - func
     - A hold check between asynchronous clocks has no meaning.
   * - Maximum delay of 1,000 ps from ``rst_n`` and ``presetn``
     - both
     - The reset pins enter only through synchronizers, and their wires are bounded at one core period.
   * - No hold check from ``rst_n`` and ``presetn``
     - both
     - The pins have no clock.
   * - Derate of 0.90 and 1.10 on fakeram7_64x256
     - both
     - The macro has a typical view only.

``scan_en`` is held at 0 by case analysis in operation. The SI checks of the scan flip-flops take no condition and stay active, so the flow still repairs hold on the shift paths in the functional mode. The flow lifts two case analyses for one step each, which are given under Clock trees and Scan chains.

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench (``tb/obb_tb.sv`` with the host model ``tb/obb_host.sv`` and the checker ``tb/obb_checker.sv``) was written from this specification and the chapter Interface. The host model acts as the controller and as software. The checker decodes every consumed slot against the accepted beats and the register writes, with the header, trailer, CRC-32, descriptor and block boundaries. Sign-off runs it once for each entry of ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does
   * - ``+test=workload``
     - Peak workload. A beat every cycle with all eight lanes valid and random payload in one orbit, the output always ready, completions at the edge of their 250-cycle window. Prints ``FIGURE data_beats_per_cycle`` over the whole pages of the block from the ninth page on, and fails under 0.9696. In release 1.3 it also compares the rise of PAGE_WAIT_COUNT between two reads inside that window with the pages started and with the words accepted at the aggregator port.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random ring sizes, lane masks, crossing lengths, orbit lengths, gaps, back-pressure, completion delays, unknown completions, FLUSH and ENABLE, in three phases. Seed 2 puts the descriptor ring 256 bytes below a 4 GB boundary.
   * - ``+test=completions``
     - Out-of-order completions, 20 unknown ones, and slot 10's descriptor completion held for 3,000 cycles while later pages complete.
   * - ``+test=ring``
     - Rings of 2 and 4 slots with the consumer stalled and then slow. Exactly a ring of pages is written while it is stalled.
   * - ``+test=control``
     - FLUSH and ENABLE near orbit changes and inside long crossings, back-to-back APB writes at the fastest rate, and closing requests with no block open.
   * - ``+test=status``
     - One-crossing orbits while software polls PROD_IDX at least 200 times.
   * - ``+test=registers``
     - Reset values, unlisted addresses, read-only registers, unused bits, byte strobes, ring limits, CTRL pending, RESET_SEEN and the counters.
   * - ``+test=reset_core``
     - ``rst_n`` alone during a data write, with an APB read and a completion inside the reset, and at a random point with an APB access in the first cycle after it.
   * - ``+test=reset_apb``
     - ``presetn`` alone during a data write and during a descriptor write held by the controller, each followed by an access in the first cycle after it.
   * - ``+test=reset_both``
     - Both resets at their minimum length from a random start, then the reset edge swept across a configuration word's crossing, both resets at every core cycle and each alone at every second.
   * - ``+test=scenarios``
     - Directed cases from the protocol models, such as a completion with its request's first beat, the tag free list wrapping while two tags stay out, held descriptors in rings of 4 and 8, and RUN written behind a full page store.

Every STATUS read of every run is also held against the DMA port. A request on the port, a transfer in progress or a tag in flight means that the core holds a page, so IDLE is low, and a read returns a snapshot taken at most 70 ns before its ``apb_ready``. A read that shows IDLE therefore fails unless the port was free in some cycle within those 70 ns and two cycles more. Each run prints how many of its STATUS reads found the port busy through that window. The scenarios run also reads IDLE low in two states in which the port is free or stalled: three pages waiting for ``dma_tready``, and a third page waiting for a slot of a ring of 2. In run 98 the twelve runs passed on the RTL as it is, and 9 of them failed with the load of the back end's idle register removed (``idle <= pages_free`` in ``obb_back.v``, which then holds its reset value). Of the three that passed, status made one STATUS read with the port busy through the window and read IDLE low in it, since that fault leaves the front's share of IDLE, and registers and reset_both made none.

``signoff run --only bench`` at commit a705cbd gave 0.9846 data beats per cycle, 1,792 data beats in 1,820 cycles over 28 pages of one block. This is 64/65, the rate at which the port carries full pages when completions return within the window. The same commit reached 100% of lines and branches in coverage, and the benches caught 30 of 30 mutants drawn over all modules and 20 of 20 in control logic. The RTL of commit 3f330c8 gave the same figures in sign-off run 23: 0.9846 data beats per cycle, 100% of 877 lines and 451 branches, and 30 of 30 and 20 of 20 mutants.

On the patched design of release 1.3 (run 71) the workload run gives the same 0.9846. Between two reads inside the window, which end at 1,218.4 and 2,838.4 ns, PAGE_WAIT_COUNT rises by 25. In that stretch 24 to 26 pages started, and the cycles less an eighth of the words accepted at the aggregator port come to 23 to 27, depending on the age of each snapshot. All twelve runs pass.

Protocol models
~~~~~~~~~~~~~~~

The page, tag and credit protocol was model-checked in Murphi with Rumur before its RTL was written (``make model``, outside CI). The document Models, sections Protocol model and Allocator model, describes both models.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Size
     - States
     - Time
   * - protocol
     - Messages without timing, including the APB reset's abort
     - 3 pages, 6 tags, ring of 2
     - 595,616
     - 156 s
   * - allocator
     - Allocator, tracker and DMA writer, cycle by cycle
     - 2 pages, 4 tags, ring of 2
     - 317,432
     - 88 s

Both check that a page is reused only after both of its writes have completed, that no tag is issued while in flight, that pages reach the host in fill order with consistent flags, that no slot is written before the host has consumed it, and that the producer index never moves back or passes an outstanding descriptor. Both also check that the ring can always drain. Neither finds an error. The allocator model was cut to two pages, because with three it passed 810,000 states in 330 s without finishing. It leaves out a second full page waiting in the queue while a third fills, which the protocol model covers without timing, and the APB reset, which only the protocol model has.

The reference model ``model/obb_model.py`` turns aggregator beats, register writes and completions into the DMA requests and the host memory image, following the chapter Interface. It holds the register maps of version 0x0100 (release 1.2) and 0x0101. ``make model-test`` runs its unit tests in CI.

Own checks
~~~~~~~~~~

The Makefile runs the checks that the sign-off command does not make. Each check fails when it cannot run, and ``make faults`` passes only when every fault target makes its check fail: make must stop, and the target's log must hold a ``FAIL`` line of the check itself, so that a fault script that crashes before its check runs fails ``make faults``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Fault target
   * - ``check-floorplan``
     - Outline, utilization, macros, channels, pins on M4 tracks, rows, halos, taps, pin sides and layers, chains, ``scan_en``, routing layers, reserved M7 tracks, supply pins
     - ``check-floorplan-fault``, one R0 macro turned to MY
   * - ``check-m7``
     - No wire, via, patch, pin, cell shape or fill of the block on or too near a reserved M7 track, in the database and the GDS
     - ``check-m7-fault``, planted shapes of each kind
   * - ``check-vt``
     - SLVT at most 28% of the logic cells
     - ``check-vt-fault``, every third cell made SLVT
   * - ``check-util``
     - Utilization of the floorplan and of the final database at most 75%
     - ``check-util-fault``, core cut to its west 60%
   * - ``sim-xprop``
     - Four-state simulation in Icarus, in which no control output is unknown after both resets at minimum length from an unknown start
     - ``sim-xprop-fault``, ``rst_n`` never asserted
   * - ``sim-scan``
     - Shift through every chain of the netlist, with each chain's length and inversion
     - ``sim-scan-fault``, one flip-flop bypassed in chain 5
   * - ``ir-maps``
     - Per-rail drop maps at 1.25 times the workload's power from the sign-off power table
     - None

Size
----

=========================================  ======  =============================================
Count                                      Cells   Source
=========================================  ======  =============================================
Planned size                               48,000  Requirements
First synthesis, macros included           49,980  Run record First synthesis of the full design
Synthesis after the timing fixes           51,932  Synthesis that fixed the first outline
After placement, macros and taps excluded  50,576  Placement run of commit d97ef54
Synthesis of the frozen RTL                50,680  Synthesis of commit 3f330c8, the outline's
After placement, macros and taps excluded  51,216  Placement run of commit 085c3ad
Routed, macros and taps excluded           68,804  Finish stage of commit 231dd02
Locked ceiling                             96,000  Sign-off limits
=========================================  ======  =============================================

The page count is six. Twelve macros make six pages of two, and the round trip of 388 cycles needs six pages of 66 cycles (396) to sustain 64 data beats in 66 cycles with completions at the edge of their window. Five pages cover only 330 cycles, and gave 0.835 data beats per cycle in the back's unit bench. Nothing was added to the design or removed from it to reach a size.
