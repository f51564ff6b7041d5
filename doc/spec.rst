Biarritz-SEQ specification
==========================

Biarritz-SEQ takes SCTP packets from the upstream classifier, one 64-bit beat per cycle, and hands reassembled user messages to the host DMA. Each packet arrives tagged with its context (one direction of one association). We parse the chunks, drop duplicate DATA chunks with a 256-TSN window per context, store payload in 32-byte cells, link fragments into messages, and release each stream's messages in SSN order once the context's cumulative TSN has passed them. What is seen at the ports and registers, and every rule a checker needs, is in the interface document. This document explains how the block does it.

The block is one flat level, ``biarritz_seq``, with nine SRAM macros. The parameter ``NUM_ASSOC`` (16 to 28) sets the number of contexts, ``NUM_CTX = 2 * NUM_ASSOC``. Context indices are 6 bits, so the memories are laid out for 64 contexts and only ``NUM_CTX`` contexts are built in flops.

Data flow
---------

.. code-block:: text

   in_*  -> chunk_parser -> frag_assembler (writer) -> chunk_buffer (write)
                                   |   ^
                             ops   v   | results
                                tsn_window
                                       |
            frag_assembler (commit) -> stream_queues -> egress_engine -> out_*
                     |                                      |
                 link_table  <--------------------------------
                 (u_link, free list)        chunk_buffer (read)

   s_axi_* -> axi_slave (s_axi_aclk) <-> csr (clk)

The payload of a DATA chunk is written into cells as it arrives. Its record (context, TSN, SID, SSN, flags, length, first and last cell) goes to the window only once the chunk has ended, so a truncated chunk never reaches the window and its cells simply return to the free list. The window marks the TSN, decides whether the chunk is new, and sends its verdict back in arrival order. A duplicate's cells are returned. A new chunk is committed at once when it is in order, or parked in its context's TSN-ordered list until the cumulative TSN passes it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - chunk parser
     - ``chunk_parser``
     - walks the packet, realigns each chunk to a beat boundary, emits the payload beats and one record per chunk
     -
   * - fragment assembler
     - ``frag_assembler``
     - writes payload into cells, sends records to the window, applies verdicts and advances, keeps parked lists and open messages, runs the gap-timeout sweeper
     - ``u_desc``
   * - TSN window
     - ``tsn_window``
     - cumulative TSN, arm state and epoch per context in flops, bitmap of the next 256 TSNs, duplicate test, retirement and slides
     - ``u_bitmap_lo``, ``u_bitmap_hi``
   * - link table
     - ``link_table``
     - next-cell links, the free list and its count, memory initialisation
     - ``u_link``
   * - stream queues
     - ``stream_queues``
     - per-stream message lists, expected SSN, ready flags and the round-robin pick
     - ``u_stream``
   * - egress engine
     - ``egress_engine``
     - takes the next message, walks its fragments and cells, reads the buffer, realigns, returns the cells
     -
   * - chunk buffer
     - ``chunk_buffer``
     - four banks with a write-holding register each and the five-cycle read
     - ``u_bank0`` to ``u_bank3``
   * - registers
     - ``axi_slave``, ``csr``
     - AXI4-Lite protocol in the AXI clock domain, configuration and counters in the core domain
     -
   * - wrappers
     - ``sram_1p_512x64``, ``sram_2p_256x32``, ``sram_2p_512x16``, ``clock_gate``, ``reset_sync``, ``reset_delay``, ``sync_level``
     - one wrapper per macro shape, the clock-gate cell, reset and level synchronizers, the delayed reset of ``csr``
     -

Size
~~~~

With ``NUM_ASSOC`` at 16, its lowest accepted value, the block has 43,595 logic cells. This is the corrected size estimate. It replaces the plan's figure of about 30,000 cells, which was made before the units were designed. Logic cells are counted as the sign-off figure ``logic_cells`` counts them, on the synthesized netlist without buffers and ties. Buffers are the cells whose Liberty function copies their input (``sg13g2_buf_*`` and ``sg13g2_dlygate*``), and ties are ``sg13g2_tiehi`` and ``sg13g2_tielo``. With its 9,359 buffers and 2 ties the netlist has 52,956 standard cells (``synth_cells``) besides the nine macros. Sign-off read both figures alike in run r49.

The table was printed by ``scripts/unit_cells.py --rst`` from the synthesized netlist of run r49. Registers, clock gates and macros keep their hierarchical names through synthesis, but the mapped logic gets generated names. The script therefore counts each logic cell with the unit of the registers, clock gates and macros that it feeds through other logic. A cell that drives a named net between units, or a block output, is counted with the unit of its inputs instead, and a cell that feeds several units goes to the unit of most of its loads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
     - Share
   * - ``u_window``
     - 11,513
     - 2,537
     - 26.4%
   * - ``u_assembler``
     - 11,205
     - 3,613
     - 25.7%
   * - ``u_queues``
     - 6,893
     - 1,025
     - 15.8%
   * - ``u_csr``
     - 4,357
     - 813
     - 10.0%
   * - ``u_egress``
     - 3,554
     - 1,116
     - 8.2%
   * - ``u_parser``
     - 2,590
     - 770
     - 5.9%
   * - ``u_buffer``
     - 2,332
     - 1,189
     - 5.3%
   * - ``u_links``
     - 968
     - 117
     - 2.2%
   * - ``u_axi``
     - 155
     - 79
     - 0.4%
   * - ``u_csr_reset``
     - 12
     - 10
     - 0.0%
   * - ``u_core_reset``
     - 5
     - 2
     - 0.0%
   * - ``u_axi_reset``
     - 3
     - 2
     - 0.0%
   * - (top level)
     - 8
     - 5
     - 0.0%
   * - total
     - 43,595
     - 11,278
     - 100%

Counted by their inputs instead (``--inputs``), the cells at the unit boundaries move by up to 740 a unit. Most of them are the csr's decode of the AXI requests, the link table's handling of the assembler's requests and the egress logic on the buffer's read data. The four largest units hold 78% of the logic either way.

Most of the logic of those four units is state that is built once per context or per stream, so it grows with ``NUM_ASSOC``. The cell counts below come from the ``--groups`` listing on the same netlist, which counts with each register group the logic cells that feed it.

- ``u_window``: each of the 32 contexts keeps its cumulative TSN, arm state and epoch in 35 flops, 1,120 registers in all. W1 reads them through the 32-entry context mux and makes the 32-bit distance compares (1,913 cells into ``w2_view``), and the W2 update with its bypasses, bit test and set and 64-bit find-first-zero takes 2,419 cells (``first_result``). The pipeline registers, the replay queue and the six-entry chunk-info queue (312 registers) make up most of the rest.
- ``u_assembler``: the 84-bit record of each context takes 2,688 registers, and the one-hot select that loads one of them into the working register ``work`` takes 2,745 cells. The rest is the result sequencer with its parked-list walk, the writer and the sweeper.
- ``u_queues``: each of the 256 streams (8 for each context) has a ready, a busy and a known flag, 768 registers in all, and their set and clear decode on ``{ctx, sid}`` takes 3,821 cells. The round-robin pick over the streams adds about 1,500 (``pick_*``).
- ``u_csr``: the 21 counters of 32 bits take 672 registers, and 3,356 cells with their adders and clears.

Since ``NUM_ASSOC`` is already at its lowest value, the count can only come down through a change of the RTL.

Memories
--------

All nine are kit macros from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. The setup script builds the macro list from the kit and removes ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, which nothing instantiates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Organisation
     - Slow-corner clock to Q
   * - ``u_bitmap_lo``, ``u_bitmap_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one 256 x 64 bitmap. Word address ``{ctx, tsn[7:6]}``, bit ``tsn[5:0]``, bits 31 to 0 in ``u_bitmap_lo``. Port A reads, port B writes
     - 5.25 ns
   * - ``u_desc``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - one descriptor per stored chunk, at its first cell
     - 6.42 ns
   * - ``u_link``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - bits 8 to 0: next cell. Free cells form a chain through the table
     - 6.36 ns
   * - ``u_stream``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - stream context at ``{ctx, sid}``
     - 6.42 ns
   * - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - word ``w`` of cell ``c`` lies in bank ``w`` at address ``c``
     - 6.42 ns

Every wrapper registers the macro's read data in a register placed at the macro's pins, with no logic between them. A read presented to a wrapper in cycle ``t`` is captured by the macro at the end of ``t`` and appears at the wrapper's output in cycle ``t + 2``. The wrappers tie ``A_DLY`` and ``B_DLY`` high and the BIST inputs inactive, expose the bit mask, and hold the macro enables low while ``test_mode`` is high. A read of an address that the other port writes in the same cycle returns undefined data on the two-port macros, so every unit keeps such pairs apart.

Descriptor (``u_desc``), 64 bits from the top:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - TSN, low 12 bits
   * - 51:36
     - SSN
   * - 35:33
     - SID
   * - 32:30
     - U, B, E
   * - 29:19
     - user data length in bytes
   * - 18:10
     - last cell of the chunk
   * - 9:1
     - next parked chunk (its first cell)
   * - 0
     - next parked chunk valid

Stream context (``u_stream``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - first cell of the head message
   * - 17:9
     - first cell of the tail message
   * - 26:18
     - last cell of the tail message
   * - 42:27
     - expected SSN

Whether a stream holds messages, and whether its expected SSN is known, are kept in flops, so a stream context is never read before it is written and an arm forgets its eight streams in one cycle. ``u_stream`` is still cleared at initialisation so that its content is defined.

Access budget per single-chunk message, one chunk every N beats at line rate:

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses
     - 40-byte chunks (N = 5)
     - 20-byte chunks (N = 2.5)
   * - ``u_stream``
     - enqueue: a read and a write. Dequeue: a read, and a write when the head moves
     - 0.8
     - 1.6
   * - ``u_desc``
     - write at the verdict, read by the egress (a parked chunk adds a read when committed and one per step of an insertion search)
     - 0.4
     - 0.8
   * - ``u_link`` port A
     - free-list pop, commit and enqueue links
     - 0.4
     - 0.8
   * - ``u_link`` port B
     - egress walk and free splice
     - 0.4
     - 0.8
   * - banks
     - one write and one read per word, each bank every fourth word
     - 0.25 each
     - 0.25 each

So the block takes one beat per cycle for DATA chunks of 40 bytes or more. Below that the stream context port sets the rate at one message per four cycles, which still carries the 4 Gb/s tapped load at any chunk size (a 20-byte chunk every 4.7 cycles). The interface document states both figures.

Unit interfaces
---------------

Every unit-to-unit channel is valid/ready, and a transfer happens in a cycle in which both are high. Valid never depends combinationally on ready. Field types are in ``biarritz_pkg``.

Parser to assembler (items)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``item_valid``, ``item_ready``
     - handshake
   * - ``item_beat``
     - the item carries a payload beat in ``item_data[63:0]``, to be stored at the next word of the chunk
   * - ``item_end``
     - the item ends a record, which is in ``item_record`` (``record_t``)

The parser emits, for each DATA chunk that can be stored, the header beat (for a B fragment), then its user data eight bytes a beat from lane 0, with the record on the last beat (``item_beat`` and ``item_end`` both set). A DATA chunk that cannot be stored by its form gives one item with only ``item_end`` and ``record.no_store`` set. A truncated DATA chunk ends with ``record.truncated`` set, on its last beat if it had any beats. SACK, INIT and INIT ACK give one record-only item each, issued when the chunk has fully arrived. For a SACK, ``record.ctx`` is already the opposite context. Bytes of the last user-data beat past the chunk's length are zero.

The header beat has the egress header format: PPID in lanes 0 to 3, SSN in lanes 4 and 5, SID in lane 6, and context and U in lane 7.

Assembler to window (operations)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``op_valid``, ``op_ready``
     - handshake
   * - ``op_kind``
     - ``OP_DATA``, ``OP_RETIRE`` (SACK or sweeper), ``OP_ARM``
   * - ``op_ctx[5:0]``, ``op_tsn[31:0]``
     - context and TSN (initial TSN for an arm, cumulative TSN ack for a retire)
   * - ``op_info``
     - ``chunk_info_t`` of a DATA operation, returned unchanged with its verdict
   * - ``op_sweep``, ``op_epoch[1:0]``
     - the retire comes from the sweeper, built for the context's arm epoch ``op_epoch``. Only its low 12 TSN bits are given, and the window extends them from its cumulative TSN, ``x = cum + ((op_tsn[11:0] - cum[11:0]) mod 4096)``, since the parked chunks lie within 256 above it

Window to assembler (results)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``res_valid``, ``res_ready``
     - handshake
   * - ``res_kind``
     - ``RES_VERDICT``, ``RES_ADVANCE``, ``RES_ARMED``
   * - ``res_ctx[5:0]``
     - context
   * - ``res_verdict``
     - ``VERDICT_DUPLICATE``, ``VERDICT_IN_ORDER``, ``VERDICT_OUT_OF_ORDER``
   * - ``res_tsn[31:0]``
     - verdict: the chunk's TSN. Advance: the new cumulative TSN. Armed: the new cumulative TSN (initial TSN minus one)
   * - ``res_jump``
     - advance: the cumulative TSN moved by 256 or more in one step
   * - ``res_slide``
     - verdict: the chunk was beyond the window
   * - ``res_info``
     - ``chunk_info_t`` of the verdict's operation
   * - ``res_epoch[1:0]``
     - armed: the context's new arm epoch

The window gives exactly one verdict per DATA operation, and results leave in the order of the operations that caused them. For one operation the order is: armed (for a DATA chunk that arms its context), then advances of a slide, then the verdict, then the advance that the chunk itself causes. An operation that moves the cumulative TSN gives one advance with the final value, or several when it is split into word operations. The assembler never needs the intermediate values, only the order.

Writer and link table
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``pop_valid``, ``pop_ready``, ``pop_cell[8:0]``
     - link table to assembler
     - next free cell. The cells that one chunk pops in a row are already linked in that order
   * - ``free_count[9:0]``
     - link table to assembler and csr
     - free cells, including those waiting to be popped
   * - ``link_wr_valid``, ``link_wr_ready``, ``link_wr_cell[8:0]``, ``link_wr_next[8:0]``
     - assembler to link table, and a second port from the stream queues
     - set the link of a cell (port A)
   * - ``walk_valid``, ``walk_cell[8:0]``, ``walk_next[8:0]``, ``walk_next_valid``
     - egress to link table
     - read a link (port B). Always accepted. The link appears two cycles later with ``walk_next_valid``
   * - ``free_valid``, ``free_ready``, ``free_first[8:0]``, ``free_last[8:0]``, ``free_cells[9:0]``
     - assembler and egress to link table, one port each
     - return a chain of cells. Spliced to the tail of the free list by one write on port B, in a cycle without a walk read
   * - ``ready``
     - link table to all
     - memories initialised

The link table initialises ``u_link`` with ``link[c] = c + 1`` and clears ``u_stream`` and the bitmaps through the units that own them, in parallel, in 512 cycles after reset. It never pops the last free cell, so a pop's read and a splice's write never meet on one address.

Buffer ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``wr_valid``, ``wr_ready``, ``wr_cell[8:0]``, ``wr_word[1:0]``, ``wr_data[63:0]``
     - write one word (assembler). Not ready while the bank's holding register is full and not draining
   * - ``rd_valid``, ``rd_cell[8:0]``, ``rd_word[1:0]``
     - read one word (egress). Always accepted
   * - ``rd_data_valid``, ``rd_data[63:0]``
     - the read data, exactly five cycles after ``rd_valid``

Assembler, stream queues and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``enq_valid``, ``enq_ready``, ``enq_ctx``, ``enq_sid``, ``enq_ssn``, ``enq_unordered``, ``enq_first[8:0]``, ``enq_last[8:0]``
     - assembler to stream queues
     - a complete message, its first and last cell
   * - ``arm_valid``, ``arm_ready``, ``arm_ctx``
     - assembler to stream queues
     - the context was armed: its eight streams forget their expected SSN. Ordered with ``enq`` as the assembler issues them
   * - ``deq_valid``, ``deq_ready``, ``deq_ctx``, ``deq_sid``, ``deq_first[8:0]``, ``deq_only``
     - stream queues to egress
     - the next message of a ready stream. ``deq_only`` says that the stream is now empty
   * - ``head_valid``, ``head_ready``, ``head_ctx``, ``head_sid``, ``head_first[8:0]``
     - egress to stream queues
     - for a message that was not its stream's only one: the next message's first cell, read from the link of the leaving message's last cell
   * - ``desc_rd_valid``, ``desc_rd_ready``, ``desc_rd_cell[8:0]``, ``desc_rd_data[63:0]``, ``desc_rd_data_valid``
     - egress to assembler
     - read a descriptor. The data comes two cycles after acceptance

Window pipeline
---------------

The window runs one operation per cycle in four stages. W0 drives the bitmap read address on port A. In W1 the macro is read and the context mux reads the cumulative TSN, arm state and epoch; both are registered beside the W2 logic together with tag-match bits against the operations ahead. W2 is the one-cycle update: it selects the word and the context state through the bypass, tests and sets the bit, finds the first zero above it in the 64-bit word, advances the cumulative TSN and clears the bits it passed. W3 writes the registered result to port B and to the context flops.

The word is bypassed from a three-entry queue of in-flight writes, because a read sampled on the edge of a write to the same address is undefined on this macro. The context state is bypassed from the two updates ahead. So back-to-back operations of one context never stall. This follows the bypass register file and the searchable pipeline FIFO in "Concurrency and Modularity Issues in Processor Pipelines" (the register file and FIFO properties).

An advance that reaches the end of its word needs a walk operation on the next word. A retire or slide that moves the cumulative TSN by less than 256 becomes a sequence of such word operations. A move of 256 or more clears the context's four words and loads the cumulative TSN at once. Word operations are re-injected at W0 ahead of the input, and the operations that were in W0 and W1 behind the one that created them are cancelled and replayed after them. W2's decision to create a word operation is registered in W3 and acts a cycle later, so no W2 result drives the W0 or replay selects. The replay queue holds three operations, because ``op_ready`` comes from registers only and an operation accepted in the cycle of a cancel joins the queue's tail. So every operation sees the effect of all operations that arrived before it, and the verdicts keep arrival order. Every operation carries its context's arm epoch, and W2 drops a word operation from an older epoch. A sweeper retire carries the epoch of the last armed result that the assembler applied, and W2 drops it without a result when the context has been armed since. Otherwise a retire built from an old association's parked list could land in the new one.

Fragment assembler
------------------

**Writer.** It pops a cell for every four payload beats and writes beat ``k`` of a chunk to word ``k mod 4`` of its ``k / 4``-th cell. When no cell is free, the rest of the chunk is discarded, the cells it took are returned and the record goes on with ``stored`` clear (counted in ``BUFFER_FULL``). A truncated chunk's cells are returned and its record goes no further. Records of other kinds become window operations unchanged.

**Results.** The assembler applies results strictly in order, and an advance only after every verdict ahead of it has been stored and linked. Per context it keeps in flops the next expected TSN (low 12 bits) with a gap flag, the parked list (head, tail, last inserted, parked cells) and the open message (first and last cell, cell count). The TSNs of parked chunks are read from their descriptors when needed, and a message is queued with the SID, SSN and U flag of the E fragment that completes it. Flops per context are what the parameter ``NUM_ASSOC`` scales, so they are kept to what the commit rules need. Every 12-bit comparison is between TSNs within 2,048 of each other, which the window guarantees except across a jump, where the jump flag decides.

- A duplicate's cells are returned.
- A new in-order chunk is committed at once. An out-of-order one is parked if the limits allow (interface document, storage limits), else returned. Its descriptor is written either way it is kept.
- An advance commits parked chunks from the head while their TSN is at or below the new cumulative TSN (all of them after a jump). If the cumulative TSN then lies at or beyond the next expected TSN, the TSNs in between were passed without a chunk, so the gap flag is set and the next expected TSN becomes the cumulative TSN plus one.
- An armed result discards the parked list and the open message and sends ``arm`` to the stream queues.

**Commit.** A chunk follows a gap when the gap flag is set or its TSN is not the next expected TSN. The rules of the interface document then apply. Linking a fragment writes the link of the open message's last cell to the fragment's first cell. An E fragment sends the message to the stream queues.

**Sweeper.** Every ``GAP_TIMEOUT`` cycles it visits the next context. It keeps two flag bits per context, cleared by any advance or commit. A context with parked chunks whose flags show two visits without an advance gets an ``OP_RETIRE`` to the TSN below its first parked chunk, tagged with the context's arm epoch. A context with an open message and no commit over two visits has the message discarded.

Stream queues
-------------

A stream is empty, ready (it holds messages and its head is known) or busy (its head message is leaving and more follow). These states are in flops for every stream of the built contexts. The single port of ``u_stream`` runs a fixed round of four cycles: enqueue read, dequeue read, head write and enqueue write. A dequeue that reads a context in the round in which an enqueue writes it back merges that write into its read data, and a stream is not offered while a link write for it is still pending at the link table. Enqueue reads the stream context, counts missing SSNs, links the message behind the tail (a link write of the tail's last cell) unless the stream is empty, and writes the context back. Dequeue picks a ready stream round-robin, reads its context and hands the head to the egress. A stream whose only message leaves becomes empty at once, so a later enqueue starts a new list and never links to a cell that is about to be freed. Otherwise the stream is busy until the egress returns the next head, which is then written. Operations on ``u_stream`` are pipelined, and one that reads a context that an operation ahead of it has not written yet takes the value from that operation.

Egress engine
-------------

The egress takes the head message, reads the descriptor of each fragment for its length, flags and last cell, and reads the fragment's words in cell order, following the links. It reads only the words that hold data. The read data of the banks arrives exactly five cycles after each request: address register at the banks, macro access, Q register at each bank, a transport register and the bank-select register. The withdrawn 1024x64 macro read in 7.27 ns and the 512x64 reads in 6.42 ns, and the 0.85 ns gained pays for the 4:1 select within the same five cycles.

A realigner after the bank-select register packs the fragments: an 8-byte carry and a byte rotate by the bytes already sent modulo 8. It lies outside the five-cycle read. An output FIFO absorbs ``out_ready``, and a read is issued only when the FIFO has room for its data. Once the last word of a message has been read, the message's chain is returned to the free list in one splice, and for a stream that still holds messages the link of the last cell gives the stream's next head.

Registers and clock domains
---------------------------

``axi_slave`` runs on ``s_axi_aclk`` and ``csr`` on ``clk``. The two clocks are related, so the handoff needs no synchronizer on data: a request leaves ``axi_slave`` in a register that holds for one ``s_axi_aclk`` cycle (two core cycles), and ``csr`` acts on its rising edge once. The response returns the same way, held for two core cycles, so exactly one ``s_axi_aclk`` edge samples it. Every AXI output, ``irq`` included, comes from an ``s_axi_aclk`` register and changes only on its edges. The one exception is the asynchronous clear by the AXI reset, which the master shares.

Each domain has its own ``reset_sync`` (asynchronous assertion, synchronous release), and each sees the other's reset through two plain flops that synchronize both edges, so no state machine samples an asynchronous edge. ``axi_slave`` learns of a core reset through ``core_up``, the ``sync_level`` of the core's ready flop, which the core reset clears at once. It offers an access by raising its ready for one cycle, and makes its last offer at the edge before ``core_up`` falls, so the readies go low on a clock edge and the master sees the same handshakes as the slave. ``csr`` ignores the handoff while the AXI domain is in reset, and the handoff registers are cleared synchronously.

Because the slave can still offer an access, and a handshake complete, after ``rst_n`` falls, ``csr`` must not enter reset with the rest of the core. It takes ``rst_n`` through ``u_csr_reset``, a ``reset_delay`` of ten plain flops on ``clk``, in which two flops synchronize the fall and eight delay it. We count the worst case in core edges after the fall. The first ``s_axi_aclk`` edge is the first or second of them, the ``core_up`` flops take two AXI edges to fall, or three when the first flop resolves late, and an offer made at the last edge before that completes at the next one. The last handshake therefore completes at the latest at the fourth AXI edge after the fall, the eighth core edge. ``csr`` enters reset at the tenth core edge (the eleventh when its first flop resolves late), two cycles later, and leaves it ten edges after ``rst_n`` rises, long before the memories are initialised and the core is ready. An access that reached ``csr`` in between is served and answered OKAY, and a write is then cleared by the reset. One that the slave accepted with ``core_up`` already low is answered SLVERR with zero data. The flops of ``reset_delay`` hold the reset active high, so that flops starting at 0 in simulation leave ``csr`` released until the fall arrives, which gives its asynchronous clears an edge. In scan shift ``test_mode`` passes ``rst_n`` straight through, as in the ``reset_sync`` instances. The testbenches leave out falls of ``rst_n`` on a clock edge, where the order of reset and clock is not defined in simulation.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 8.55 ns
     - everything but the AXI protocol logic
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 17.1 ns
     - ``axi_slave``

Modes are ``func`` and ``shift`` (scan shift, both clocks at 25 MHz). Every flop is a scan flop. There are eight chains: chains 0 to 6 hold core-domain flops and chain 7 the AXI-domain flops, so no chain mixes clocks. Scan ports stand in the RTL with outputs tied low until stitching. In ``shift``, ``scan_en`` and ``test_mode`` are 1, the clock gates are open through their test enable, reset synchronizers are bypassed and macro enables are held off. Clock gating uses the ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` on register groups of eight bits or more with a common enable. The gate enable of a context register is a registered decode, so the window's update result never drives a gate.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) a core cycle holds 8.55 ns less 0.26 ns of setup uncertainty, and every cell and net is derated by 5%, so about 7.9 ns of logic and wire remain.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Macro to its read data register
     - 6.42 ns of access (5.25 ns for the bitmap macros), so about 1.2 ns of wire and setup. The register is placed at the pins, with no logic between
   * - Window W2 update
     - word and context bypass, bit test and set, 64-bit find-first-zero and clear mask, within one cycle. The W1 and W2 registers sit beside this logic, and wire is spent in W1 and W3
   * - Window W1
     - the 32-entry context mux and the 32-bit distance compares, registered before W2
   * - Ingress ports
     - 3.4 ns outside the block each way, so an input reaches its first register with about 4.5 ns left
   * - Egress ports
     - 4.3 ns outside each way, driven from a register beside the east pins
   * - AXI ports
     - 7.7 ns outside each way against the 17.1 ns ``axi_clk``, from and to ``axi_clk`` registers
   * - Handoff between ``axi_slave`` and ``csr``
     - a full core cycle, since both clocks rise together every other core edge

Placed timing with scan flops, clock gates, derates and uncertainty must come within 5% of the period (-0.43 ns) before routing starts.

Synthesis maps the logic with the flow's ABC script only (``SYNTH_ARGS = -noabc``). Yosys's own quick area mapping, which otherwise runs first, turned the window's 64-bit prefix AND and the encoder behind it into ripple chains that the later mapping kept. Synthesized alone at the slow corner with ideal clocks and no wires, the W3 registers gained 1.9 ns without it, for 18% more logic area in the window and 1.1% more area in the block (run r15). On the placed block the gain at the clock tree was 0.36 ns, since the update's path also crosses about 500 um of band A.

Clock tree
----------

Both clock trees are built by the project's own script (``flow/clock_tree.tcl``) in place of the flow's tree builder, which balanced gated and ungated registers coarsely and spread each group over about 0.5 ns (run r21). The budgets are 2.5 ns of insertion delay and 0.35 ns of skew for each clock at the slow corner, and 0.35 ns of skew at the fast corner, measured on the final layout by the project's layout check.

The tree has three parts: leaf drivers next to the registers, buffer levels above them built for each logic band, and a trunk from the ``clk`` pin into band A.

**Leaf drivers.** About 89% of the 11,181 ``clk`` registers sit behind one of 197 clock gates, so the gates decide the tree. In the tree of release 1.1 (trial r41) the registers of each gate are grouped by position into leaf nets of at most eight registers (the kit's fanout limit) and 96 fF of clock pins and wire, counted as 2.94 fF a pin and 0.186 fF/um on a Steiner estimate from the centroid, with the wire counted twice, since routed leaf nets of registers spread along their data paths carried more wire than the estimate (run r25). Each leaf net has a ``sg13g2_buf_8`` at its centroid, which gives its clock pins about 80 ps of slew at 96 fF at the typical corner, against sign-off's limit of 150 ps. The leaf buffers of one gate are grouped again, at most eight and 26 fF of inputs and wire a group, and each group hangs on a copy of the gate at its centroid, with the same ``GATE`` and ``SCE`` nets as the original. The registers on a clock port get the same two stages with a ``sg13g2_buf_1`` (a stem) in place of the gate. Behind the gates the clock runs only while they are open, about one cycle in seven on the sustained workload (run r39's activity), so the leaf buffers and their nets draw little power, and the tree above sees one sink for each gate copy or stem. A gate whose enable has less than 0.8 ns of slack at placement, with ideal clocks, drives its registers itself in groups of at most eight registers and 26 fF, since the two stages take its clock a leaf buffer's delay earlier than its registers'; in trial r41 that was ``u_egress.u_out_gate`` alone (0.213 ns). On release 1.0.1's placement this gave 2,296 leaf buffers under 1,994 gate copies and 204 stems, and 29 copies of ``u_egress.u_out_gate`` on their registers (trial r41, attempt C).

Up to release 1.0.1 each gate was copied until every copy drove one group of at most eight registers and 26 fF itself, as the gate cell has the drive of a ``buf_1``. The registers of one gate are spread by placement along their data paths, so a copy drove 1.6 registers on average, and release 1.0.1 had 6,207 gate copies and 591 leaf buffers (run r39).

**Buffer levels.** The leaf drivers and the nine SRAMs' clock pins are grouped by position, level by level, with at most eight loads and 320 fF a group, and each group gets a buffer at its centroid. A group is halved along its longer side in the proportion of the groups that each half needs, so that groups stay compact. The buffer is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` with at least one unit of drive per 12 fF, so that a level's delay depends little on its load (a buf_16 takes the largest groups at up to 20 fF a unit). The two logic bands get separate levels, split at the middle of the centre strip, so that no tree net crosses the SRAM rows except the trunk. On r20's placement band A and band B each took four levels.

**Trunk.** A ``sg13g2_buf_16`` beside the ``clk`` pin (south edge, x = 1,010 um) drives band B's top buffer and a trunk buffer at the south mouth of the widest channel that runs straight through both rows of the centre strip, the 40 um channel between ``u_link`` and ``u_bank1`` (x = 1,524 to 1,564 um). A second trunk buffer at the channel's north mouth drives band A's top level. The root and trunk nets have a non-default rule of double width and double spacing, and they keep it in the final layout: the repair rounds route them again with the rule in every round, and the project's trunk check (``make check-trunk-rule``) fails when a trunk net has no rule or no double-width segment. Nothing else is placed in the channel, which is narrower than 60 um and so carries a hard placement blockage, but signal wires share its routing tracks with the trunk.

**Balance.** The leaf drivers' arrivals are then evened out from the root down. For each driver, the latest arrival among its loads' registers is the target, and a load whose registers come earlier gets delay cells ahead of its input: ``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and ``sg13g2_buf_1``, taken as 0.68, 0.38, 0.30 and 0.17 ns at the slow corner, slightly more than each adds in the tree. A shortfall under the smallest cell is carried down to the loads below, where it adds to their own, so that it is made up as soon as the sum reaches a cell's delay and never adds up from level to level. The latest leaf of the first pass stays the target, so that a cell that adds a little more than its estimate does not make every other branch follow it. The nine SRAMs' twelve clock pins are leaves of the balance with their offset below. A pin can be delayed up to its branch's target but never sets that target, because delay can be added ahead of a pin and not taken away, and its delay cells are placed at the pin. Three passes run on placement estimates, and two more on a global route of the placed tree, because routed arrivals follow the global-route estimate more closely (see the figures after the table below). In run r33 the first three passes placed 3,334 delay cells, most of them one buf_1 ahead of a gate copy, and left the leaves within 0.298 ns of the target on placement estimates, with derates. The two passes on global routes added 2,607 cells (5,941 in all) and left them within 0.258 ns on global-route estimates.

**Leaf tuning.** Since delay cells come in steps of at least 0.17 ns, the balance leaves each leaf up to that much short of its target. A ``buf_8`` leaf has almost the same delay at any load (0.139 to 0.167 ns at the slow corner from 3 to 48 fF, in the kit's Liberty at 0.12 ns of input slew), so after the last pass on global routes a leaf left at least 0.02 ns short gets the slower of ``buf_4``, ``buf_2`` and ``buf_1`` that brings it closest to its target without passing it by more than 0.01 ns, each tried on the timer, within 24 fF of load a unit of drive. In the same tables these add 0.042 to 0.084 ns. Trial r41 found that resizing leaf buffers that had been sized by their load moved nothing: a ``buf_4`` is no faster than a ``buf_2`` below about 30 fF.

**SRAM pins.** Up to release 1.0.1 the balance named an SRAM leaf by its instance, so each two-port SRAM's two clock pins were one leaf and only one was balanced; in release 1.0.1 the other pins happened to lie close to their branch's arrival. Each SRAM clock pin is now a leaf of its own, and a buffer that drives SRAM pins alone is balanced as such a pin, which took the pins' spread on trial r41's global routes from 0.445 to 0.159 ns.

**Deliberate offsets.** These are stated at the slow corner. At the fast corner each is 0.45 of its slow value, since it is made of cell delays.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Offset from the balanced registers' mean
     - Why
   * - registers behind ``u_window.u_w3_gate`` (362)
     - +0.25 ns
     - the W2 update is the longest logic of the block, and the W3 registers have about 0.45 ns to spare on their way to the bitmap write port
   * - registers behind ``u_window.u_stage_gate`` (38)
     - +0.15 ns
     - the first-zero stage takes part of the same update, with about 0.15 ns to spare towards the assembler
   * - SRAM clock pins (12)
     - -0.25 ns
     - the SRAM pins hang one level above the registers, so the read into each wrapper's output register gains a leaf stage, and the address and data paths into the SRAMs have nanoseconds of setup slack

The balance aims each offset group at its offset above the latest balanced register, and the layout check compares each group's mean with the balanced registers' mean, within 0.10 ns (0.045 ns at the fast corner). Skew is taken over the balanced registers only.

**AXI clock.** ``s_axi_aclk`` has 82 registers behind its own leaf drivers, one buffer level and a ``sg13g2_buf_16`` beside its pin. Every register access crosses between the two clocks, so the AXI tree is delayed as a whole to the latest balanced ``clk`` arrival.

**Power.** On the sustained workload at the typical corner, release 1.0.1's tree drew 50.73 mW of the block's 91.66 mW (run r39, sign-off's ``clock_power_mw`` and ``power_mw``). ``make clock-power`` splits it by part (trial r41 gives the table): the 6,207 gate copies drew 18.9 mW, the 986 upper-level, trunk and root buffers with their 30 pF of wire 15.9 mW, and the 5,941 delay cells with their nets 12.4 mW, 8.2 mW of it in the 4,628 cells right ahead of gate copies. Behind the gates, the gate-copy outputs and all the register clock pins carried 55 pF and drew 2.0 mW. The power is drawn above the gates, where the clock runs every cycle, in proportion to the number of leaf drivers. The tree of release 1.1 is built against that table, and each change is expected to save, by trial r41's figures on global-route estimates (attempt C, against release 1.0.1's tree on the same estimates, 52.68 mW):

.. list-table::
   :header-rows: 1

   * - Change
     - Expected
   * - leaf buffers behind the gates, so that a gate copy serves up to eight leaf nets (gate copies from 6,207 to 2,023)
     - gate copies -12.7 mW; leaf buffers, stems, and the wire and clock pins behind them +3.7 mW
   * - one sink for each gate copy or stem (the upper tree's sinks from 6,810 to 2,239, its buffers from 986 to 329)
     - upper levels, trunk and their wire -9.8 mW
   * - ``buf_8`` leaves, whose delay hardly depends on their load, and leaf tuning in place of delay cells (delay cells from 5,941 to 1,875)
     - delay cells and their nets -9.2 mW
   * - in all
     - 24.78 mW on global-route estimates (-27.9 mW); release 1.0.1's tree read 3.8% more there than on its final layout

The figures are estimates: the stage's parasitics, and the gates' activity of run r39 for every copy of a gate. Release 1.1's targets are at most 32 mW for the clock tree and 75 mW for the block on that workload and corner. On the final layout of run r44, release 1.1's build from an empty folder, sign-off read 23.82 mW for the clock tree and 64.59 mW for the block, with ``clk`` skew 0.299 ns and insertion 2.274 ns at the slow corner by the layout check (the table by part is in run record r44).

On the final layout of run r44 (release 1.1's build), extracted and read as sign-off reads it, without derates, the trees came to these figures (the project's layout check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` insertion, min, mean and max
     - 1.658, 1.972, 2.274 ns
     - 0.691, 0.842, 0.988 ns
   * - ``clk`` skew over the balanced registers
     - 0.299 ns
     - 0.173 ns
   * - W3, stage and SRAM offsets
     - +0.229, +0.135, -0.236 ns
     - +0.105, +0.070, -0.102 ns
   * - spread of the SRAM clock pins
     - 0.152 ns
     - 0.083 ns
   * - ``axi_clk`` insertion max and skew
     - 2.250 ns, 0.146 ns
     - 0.942 ns, 0.063 ns

Every figure meets its budget at both corners. At the slow corner skew is 0.051 ns under its budget and insertion leaves 0.226 ns. Release 1.0.1 (run r39, the tree before leaf buffers) read 0.336 ns of skew, an SRAM spread of 0.288 ns and 2.423 ns of insertion, and release 1.0 (run r33, trunk at single width) 0.334 ns, 0.327 ns and 2.372 ns. The passes on global routes came from reading where the spread arises. On r25's databases, read without derates at the slow corner, the leaves' latest registers spread over 0.205 ns on placement estimates after the tree stage, 0.301 ns on global-route estimates and 0.365 ns extracted after detailed routing (run r27), and global-route estimates followed the extraction more closely than placement estimates did (correlation 0.87 against 0.69 over 4,721 leaves). Balanced on placement estimates alone, run r31's final layout read 0.403 ns. Part of the spread is the balance's step, since a leaf short by less than the smallest cell (0.17 ns) keeps its shortfall. Run r25's final layout read 0.656 ns, because its repair rounds gave 122 registers a ``sg13g2_buf_8`` of their own for clock-pin slew. Counting the leaf wire twice (from run r26) left no clock pin over the slew limit, so later rounds gave none.

**Sizes after routing.** The balance works on global-route estimates, which count the trunk at single width. Routed with its rule, band A came 0.033 ns earlier and band B 0.015 ns later than routed at single width, and skew and the SRAM spread grew from 0.334 and 0.327 ns to 0.383 and 0.377 ns (run r34's router database against its final one, trial r37). The first repair round therefore times the tree on its extraction and changes masters only, so that no cell moves and only the nets at the changed cells are routed again. It sizes the south trunk driver, the north trunk driver and band B's top buffer together (buf_16, buf_8 or buf_4, twelve sets), then each buffer and delay cell above at least 200 balanced registers in turn, and then, while skew falls, the nearest delay cell or leaf buffer of the latest balanced register one step faster and of the earliest one step slower (the steps are buf_2, buf_1, ``dlygate4sd1``, ``sd2`` and ``sd3``, and a leaf buffer stays a buffer, since a delay cell's slew would miss the clock-pin limit: faster is ``buf_1`` to ``buf_2`` and ``buf_2`` or ``buf_4`` to ``buf_8``, slower the reverse steps, and a leaf buffer is made slower only while its extracted load is at most 24 fF a unit of drive). Each choice is scored by the larger of skew and SRAM spread, with every offset group held within 0.08 ns of its offset. The skew is set by a few leaves at either end: on trial r37's final layout the balanced registers spread over 0.351 ns, and over 0.306 ns without the earliest and latest 0.2%.

**Repair on the routed tree.** Delaying early leaves on the routed database was tried and taken out again. A round measured skew on the extraction and put a buffer or delay cell ahead of every leaf driver more than 0.26 ns before the latest leaf, sized by the timer, and split a leaf whose clock pins were over the slew limit with a copy of its driver. On r25's routed database two such rounds took skew, as the repair session reads it (derates kept, capacitance 14% high), from 0.364 to 0.297 ns and the clock pins over the limit from 113 to 0 (run r27). On r26's routed database the first round delayed 2,649 of about 6,600 leaves and took skew from 0.436 to 0.693 ns (run r28), and sizing the cells only after they were legalized did no better (0.738 ns after one round and 0.631 ns after two, run r29). The cells came out 0.07 to 0.5 ns later once routed than the timer had sized them. Among the locked cells they were legalized a median 14 um and up to 185 um from their leaf, and the error grew with that distance (0.07 ns on average within 15 um, 0.20 ns beyond 40 um, in r28). The leaves that got no cell came 0.05 to 0.07 ns later too, once the changed clock nets had been routed again. Delaying half the leaves also raised the insertion delay over its budget (2.588 ns in r28) and took the W3 and stage offsets below their tolerance, since they are measured against the balanced registers' mean. The repair rounds now only measure skew. Two more balance passes on a global route of the placed tree, with the same cells (run r30), took the routed skew from 0.416 to 0.354 ns before any repair and brought the W3 offset back within its tolerance, for 2,602 more delay cells and 0.11 ns more insertion (2.359 ns). In r30 the balance looked only at the registers, and the SRAM clock pins spread over 0.381 ns. With the pins balanced as leaves at their offset, the same passes gave a final layout within every budget of the layout check (trial r32, then run r33), and the first repair round after routing cleared the global-route stage's setup shortfall (0.125 ns on 14 clock-gate enable pins).

The SDC is read again once the tree is built, so that every port delay counts from the mean clock arrival at the registers, and setup and hold are then repaired at the slow and fast corners with a hold margin of 0.03 ns (``flow/post_cts.tcl``). Runs r04, r12, r17 and r21 record the flow's own tree and what limited it.

Repair estimates
----------------

Sign-off extracts the routed layout with the kit's rules and reads the capacitance 12% high at the slow corner and 12% low at the fast one. The platform's estimates are nominal and count 2 ohms for a Via1 to Via4 cut, where the technology LEF and the extraction count 20. From the clock tree on, the flow estimates with the LEF's via resistance and the same 12% spread by corner (``flow/parasitics.tcl``), so that repair aims at the figures that sign-off will read.

The wire capacitance per micron comes from the extraction too. A least-squares fit of the extracted capacitance of 366 routed nets of run r11 against their routed length on each layer gave 0.159, 0.193, 0.194 and 0.182 fF/um on Metal2 to Metal5, where the platform gives 0.169, 0.183, 0.166 and 0.086. Metal5 carries much of the long nets, and routed nets of 1.1 to 1.3 mm read two to three times their placement estimate in r11 (a 470 um connection routed in 1,070 um, and at twice the platform's capacitance per micron on Metal5). The estimates take the fitted figures, and 0.186 fF/um for wires without a layer.

After detailed routing, the ``eco`` stage (``flow/eco.tcl``) repairs the routed database against its extraction, one OpenROAD session a round. A round reads the database that the router or the round before it wrote, extracts it in a process of its own, reads the SPEF at both corners with that spread, and, if anything is missed, repairs slew, capacitance, setup and hold. Only new and resized cells move. The wires of every net whose pins changed are taken up: nets of new, moved or resized cells, and nets that gained or lost a pin, since the repair removes buffers and swaps the pins of commutative inputs without moving a cell. The global router routes the nets without wires, the detailed router reads every other wire back and routes round it, and antenna repair follows as in the route stage. On the database of run r08 the extraction gave the sign-off run's figures to the picosecond (setup -1.703 ns, TNS -93.97 ns, hold -0.476 ns) and the same 1,117 slew misses.

These points of the repair were learnt on runs r10 to r12:

- ``extract_parasitics`` removes the router's minimum-area patches from the wires that it extracts (4,763 on the first 4,000 nets before it, none after), and the router does not draw them again, so run r10 lost every patch (58,092 minimum-area markers in the kit's maximum rule set). The round writes a copy of the database and extracts it in an OpenROAD process of its own; on r11's database that gave the same SPEF, net for net, as extraction in the session, and r12's routed files were clean in every DRC deck.
- Nets that the repair makes had no estimate (EST-0027), so the resizer took them as wireless: r11's round saw -0.090 ns after its repair and -1.166 ns once routed. The session now estimates every net from placement first and reads the SPEF over it, so new nets get a placement estimate and the rest keep their extracted figures.
- Runs r10 and r11 repaired inside the router's session, where the router routes again only what changed, as it does after antenna repair. In run r12 the router crashed there (signal 11 in its pin access, which it recomputes for each row in which a cell moves) after the repair's placement step. A new session reads the routed wires back: on r12's routed database a round that changed 810 nets took up 497 wires, and the router started from 4,132 violations where the block's first routing had 71,656. An earlier try on run r08 had routed every net again (739,018 violations 90% through the first pass); its script was not kept, so what differed is not known.
- In a new session the global router does not count the wires that are there. On r12 its routes for the round's nets overflowed one Metal2 cell, which stops it unless congestion is allowed, so the round's global routing allows it. ``repair_antennas`` then routes its diodes' nets globally again, and the global router marks some of their guides congested; the detailed router refuses any congested guide (DRT-0352), whether congestion was allowed for that step (``grt::set_allow_congestion``) or not, and also when the diodes went in on the global routes before detailed routing. The round now destroys each guide marked congested and makes it again, unmarked, with its layers, box and flags, before every detailed routing; what the router cannot resolve shows in its violation report and in the sign-off checks. On r12's routed database the round then ran through: 990 nets touched and 628 wires taken up, 5,563 violations after the router's first pass and none after its last, then antenna repair on 14 nets (33 diodes, 419 guides made again) and on one net (2 diodes, 11 guides), each routed clean. It took about 45 minutes at 8 threads beside another run.
- A first version of the stage compared only cells, and 18 nets that the repair had changed without moving a cell (merged by a buffer removal, or with swapped input pins) kept a wire that missed a pin; the router stopped on them (DRT-0206). The stage now compares each net's pins before and after the repair.
- The rounds repeat on each new extraction, up to ``ECO_ROUNDS`` times (3), while setup or hold slack gains 10 ps or the slew or capacitance misses fall. Hold counts at the slow and fast corners alike, since sign-off found r12's worst hold at the slow corner (SRAM address pins). The repair works 20% inside the slew and capacitance limits, since its new and rebuffered nets are known only by their placement estimate until the next round extracts them. On r12's routed database, the next session's extraction read the first round's result as: setup -0.781 ns (TNS -19.63 ns; -0.741 ns before), hold +0.033 ns at the slow corner and 0.000 ns at the fast one (-0.230 and -0.101 ns before), slew misses 19 and capacitance misses 7 (35 and 21 before). The setup repair had estimated -0.560 ns; the window paths read worse once routed. After the second round (run r13): setup -0.738 ns, hold +0.034 and +0.001 ns, 12 slew and 5 capacitance misses, and sign-off found hold met at every corner in both modes. A third round, run by hand on r13's database, read setup -0.616 ns, 8 slew and 4 capacitance misses, so two rounds stopped the repair while it was still gaining.
- Setup repair leaves chains of single-load ``rebuffer`` cells, placed within 15 um of each other, on the window's paths: r13's worst path ran through ten ``buf_1`` in a row (1.1 ns), and r13's final database held 92 such links. After its setup repair a round removes every ``rebuffer`` cell whose only load is another one, so the last of each chain still drives the loads, and the hold repair follows. On r13's database with placement estimates this took setup from -0.622 to -0.424 ns. In run r14, whose routed database read the same extraction figures as r13's, the three rounds removed 71, 41 and 43 such cells and read setup -0.512, -0.520 and -0.512 ns (TNS -11.82, -11.31 and -10.73 ns), against r13's -0.781 and -0.738 ns after one and two rounds; slew and capacitance misses fell to 5 and 5, hold stayed met at both corners (+0.034 ns slow, +0.002 ns fast).
- From run r25 on, the stage works in point rounds only (``ECO_ROUNDS`` 0, ``ECO_POINT_ROUNDS`` 4). On r25's routed database (setup -0.098 ns, hold -0.153 ns slow and -0.100 ns fast, 24 slew, 16 capacitance and 113 clock-pin misses) the resizer's round took setup to -1.319 ns: buffers that its design repair added for fanout were legalized among the locked cells far from their nets, and a ``buf_1`` then drove 277 fF. Its second round stopped with signal 11 in the global router's callback while the resizer sized a cell. Four point rounds then took the database to setup +0.129 ns and hold +0.002 ns at sign-off. Nets with a non-default rule (the clock root and trunk) are routed again in every round, since the router's connectivity check failed on their kept wires (DRT-0206). Up to run r34 they also lost the rule there; they keep it from commit 9a79913 on. A round's global router does not count the kept wires, and in run r42's second round its overflow removal gave the trunk between the channel's two mouths a guide 870 um east of the channel: the net's capacitance went from 66 to 229 fF at the slow corner, band A came 0.34 ns later and skew read 0.677 ns. The trunk nets therefore keep the guides of the flow's own global route in every round, and only their wires are made again. A clock pin's limit in the rounds is 210 ps at the slow corner, since the leaf drivers' Liberty tables give 1.5 times the typical slew there.
- Up to run r34 the rounds repaired only what was over a limit or below zero, and sign-off read hold at +2.4 ps and a slew 0.45% and a capacitance 1.5% under their limits. From commit 9a79913 on, an endpoint below 30 ps of hold counts as missed at the slow and fast corners alike, and every pin within 7% of its slew or capacitance limit gets a drive point, since the session reads the slow corner 2% higher than sign-off does. A buffer at an SRAM pin goes 2 um outside the macro edge nearest the pin. At the macro's origin, where the first form of the change put it, its wire alone gave the SRAM data inputs 0.35 to 1.2 ns of hold and up to 2 ns of slew (trial r37). The session reads the SDC only once the extraction is in, so that each port delay counts from the register at the mean arrival of the extracted tree, as sign-off does. With the constraints that the global route wrote, the rounds read 66 ps of hold at a scan input where sign-off read 16 ps (trial r37).
- The resizer estimates from placement every net that it changes, so its rounds end on a few misses that only the extraction shows. After r17's three rounds these were one setup path through a ``nand3_1`` driving 69 fF (the kit has no stronger ``nand3``), one hold endpoint at the slow corner that the hold repair read as met without changing anything, a clock-gate enable net 600 um from its ``nor3_2`` (2.75 ns of slew), two nets a few percent over their drivers' capacitance, and two clock pins over the typical clock-pin limit on trunk nets of the register tree, 1 mm and more from their drivers. Point rounds (up to ``ECO_POINT_ROUNDS``, 3) follow the resizer's and work from the extraction alone, one change at a time. A net over its slew or capacitance limit gets a ``sg13g2_buf_8`` beside its driver. A register or SRAM clock pin over 170 ps at the slow corner gets a ``sg13g2_buf_8`` of its own; the flow does not load the typical corner, and the slow slew of r17's worst clock pin was 1.2 times its typical slew. A round that changes a clock net leaves timing to the next round, since the rest of that net is then only estimated. The slowest stage of the worst failing setup path gets a ``sg13g2_buf_4`` beside its driver, or is sized up if it is a buffer, and the change stays only if the path gains 20 ps and the worst slack does not lose, down to a margin of 50 ps. A failing hold endpoint gets a ``sg13g2_buf_1`` ahead of it, and longer delay cells while hold is short of 30 ps and setup allows. On r17's database (run r18) two point rounds cleared every miss in the flow's extraction, and sign-off then found only one capacitance miss of 0.6 fF, on a net that the session's timer read just under its limit. The rounds therefore read the slow corner's capacitance 14% high, 2% above sign-off, which took 69 ps from r18's worst setup slack (+0.070 to +0.001 ns) and showed five nets within 2% of their limits; one more point round repaired them, and sign-off then passed every check (run r20, setup +0.113 ns, hold +0.009 ns at the fast corner).

Floorplan
---------

The outline follows the measured area. The nine macros take 1,181,629 um2 (six 512x64 of 784.48 x 191.34 um, two 256x32 of 702.83 x 136.97 um and the 512x16 of 402.61 x 219.77 um). Cells after scan replacement took 979,308 um2 at 32 contexts (run r02). At 56% utilisation the core needs 3.859 mm2, which at 1.6:1 is 2,484 x 1,554 um. The floorplan script measures the area and sizes the core the same way on every run, and the outline is fixed at RTL freeze.

Every macro has its pins on its bottom edge in R0, so each faces a logic band:

.. list-table::
   :header-rows: 1

   * - Strip
     - Orientation
     - Macros, west to east
   * - north edge
     - R0, pins face south into band A
     - ``u_bitmap_lo``, ``u_bitmap_hi``, then ``u_bank0`` at the east end
   * - centre, upper row
     - MX, pins face north into band A
     - ``u_desc``, ``u_link``, then ``u_bank1`` at the east end
   * - centre, lower row
     - R0, pins face south into band B
     - ``u_stream``, then ``u_bank2`` at the east end
   * - south edge
     - MX, pins face north into band B
     - ``u_bank3`` at the east end only

Band A holds the parser, the window, the assembler and the egress walker. Band B holds the stream queues, the registers and the AXI logic beside the south pins. The east channel between the centre strip and the east edge carries the write bus and read addresses to banks 2 and 3 and the banks' transport registers, and is kept at 150 um. The centre upper row is 2,031.6 um long, with 20 um between the descriptor and link SRAMs and 40 um between the link SRAM and bank 1, so at a core width of 2,488 um the west opening that joins the two bands is about 306 um. The 40 um channel is the only way between the bands east of the west opening, and at 20 um it overflowed in global routing where it leaves the link SRAM's corner (runs r05 and r07). The link SRAM is taller than its row, so below it, between ``u_stream`` and ``u_bank2``, lies a pocket of 443 x 173 um that no macro pin faces. In run r08 the placer filled it with assembler logic and registers whose nets reached band A only round the link SRAM, one of them with 555 fF on a single buffer. Both channels beside the link SRAM run down into the pocket, so it stays open to routing and to repair buffers, under a soft blockage that keeps global placement out. Channels narrower than 60 um get a hard placement blockage, and every macro has a 10 um halo. Rows end at the halos, and a row piece narrower than 60 um is removed, since the TopMetal1 straps (50.4 um apart) might miss its rails.

Pins: ingress on the west edge at band A, egress on the east edge beside the east channel, AXI, scan, clock and resets on the south edge west of ``u_bank3``.

Power: Metal1 rails, Metal5 stripes, a macro grid of Metal5 stripes across the SRAMs' Metal4 supply pins, and TopMetal1 straps over the core as the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip grid. Signals route on Metal2 to Metal5.

Every rail has a via stack up to each TopMetal1 strap of its net, and the stack's Metal5 pad reaches 0.31 um above and below the rail's centre line. The Metal5 stripes (1.4 um wide, 75.6 um apart per net) therefore sit exactly between two rails, half a row (1.89 um) above one, with 0.88 um to the pads on each side. Run r08 had them 1.19 um above a rail, 0.18 um from the pads of the rail below, and the kit's deck found 1,309 Metal5 spacing errors (M5.b, 0.21 um) at the strap crossings.

Verification
------------

The top-level testbench is written from the interface document and checks every delivered message against a reference model of the delivery rules and counters. Its twelve runs cover the sustained workload and its rate, the 20-byte-chunk rate, each reset alone and together, every review case above and the model cases. Every unit also has a bench of its own under ``tests/unit``, and the chunk-buffer bench measures the five-cycle read with reads and writes aligned on one bank.

The sign-off command's mutants catch 28 of 30 drawn over all modules and 19 of 20 in control logic. Its mutant check runs the top-level testbench only, and three survivors stay alive there. For none of them does any input make it visible at the block's ports:

- ``hold_full[2]`` inverted in the chunk buffer only repeats a write of the same data, since the egress never reads bank 2 in two cycles running and payload writes to one bank are at least three cycles apart.
- ``item_new`` stuck at 1 in the parser pushes empty items, which the assembler ignores. It costs one cycle in about 7,000 of the 20-byte run, within the rate figure.
- ``next_write`` stuck at 1 in the window's word select picks the previous step's registered word when it did not write, and that word then equals the stored one.

The unit benches kill all three. Each has a check aimed at its survivor, and the survivors check (``tests/cases/survivors/run.sh``, part of ``make unit``) writes each mutant into an RTL copy outside the repository, runs the unit bench on it and fails unless the bench fails with that check's message.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Unit bench
     - Check
     - On the mutant
   * - ``hold_full[2]`` inverted, ``chunk_buffer.sv`` line 62
     - chunk buffer
     - the write enables at each bank's macro pins equal the accepted writes once the holding registers have drained
     - bank 2 writes 64 words for 32 accepted writes in the fill phase
   * - ``item_new`` stuck at 1, ``chunk_parser.sv`` line 736
     - chunk parser
     - every item carries a beat or a record
     - 21,814 empty items
   * - ``next_write`` stuck at 1, ``tsn_window.sv`` line 590
     - TSN window
     - W2 takes its word from the W3 entry only when that entry writes
     - 1,175 cycles with the W3 entry picked without a write

The first two are also caught by checks the benches had before. The chunk-buffer bench writes bank 2 in consecutive cycles in its random phase, where the mutant loses a write and holds ``wr_ready`` low, and the parser bench compares every item with its model. The window mutant changes no result, no context state and no bitmap write, because a W3 entry that does not write carries the word it read. Its check therefore reads the select flops ``pick_w3`` and ``w3_write`` inside the window, which is the one place where the mutant differs.

The core reset's effect on the register port is checked in the ``axi_slave`` unit bench, which wires ``csr`` behind the slave through ``reset_delay`` as the top level does. It sweeps the fall of ``rst_n`` in steps of 0.855 ns around a held write and a held read, once with a master that samples the slave's outputs at each ``s_axi_aclk`` edge and once with a master whose flops see them as they were 7.7 ns before the edge, the full budget outside the block on the ``s_axi_*`` outputs. It checks that the master and the pins count the same handshakes, that every completed access is answered exactly once with the answer of the contract, that no ready is high from the fifth AXI edge after the fall until the core is ready, and that no handshake completes and no request reaches ``csr`` while ``csr`` is in reset. On the RTL of release 1.2, which cleared the readies at once, the late master completes handshakes that the slave never took, for every fall from 0.9 to 7.7 ns before the edge at which the handshake completes (8 falls for a write and 8 for a read), and none of them is answered.

Known weaknesses:

- The window's three-entry replay queue follows from ``op_ready`` coming from registers only. The window model was checked with two entries and an input that is refused in the cycle of a cancel, so the third entry rests on the window's unit test alone.
- The ``axi_slave`` bench no longer reaches the SLVERR that the slave gives an access already handed to ``csr`` when ``core_up`` falls before the answer, since ``csr`` answers within one AXI cycle, long before its delayed reset. Its core-reset sweep uses one lag of the late master (7.7 ns) and one phase of the access against the clock, and it leaves out falls on any clock edge.

The assembler keeps 12 TSN bits, and a cumulative-TSN jump of exactly 256 + k x 4,096 used to look to it like a jump of exactly 256, so the next fragment joined an open message across the gap. The ``review_a`` run drives that case by a SACK, by a slide and across the TSN wrap, and it failed on the RTL before the fix (case V-1 of the review table). The window now flags every jump whose 32-bit length is not 256 as far.

Coverage over all runs, as the sign-off command measures it, is 99.2% of lines and 96.3% of branches (run r49). The branches left out include the SLVERR answers of ``axi_slave``, which the top-level testbench no longer meets because its accesses across a core reset reach ``csr`` before its reset. The axi_slave unit bench covers them.

.. include:: ../model/README.rst
