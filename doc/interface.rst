Biarritz-SEQ interface
======================

Biarritz-SEQ sits between the upstream packet classifier and the host DMA of the signaling probe. It takes SCTP packets of the tapped associations as a 64-bit stream, removes duplicate DATA chunks, reassembles fragmented user messages and hands each stream's messages to the DMA in SSN order. This document gives everything that can be seen at the ports and registers. The block's structure is in the specification.

Clocks, resets and sizes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 117 MHz (8.55 ns)
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously
   * - ``s_axi_aclk``
     - in
     - AXI clock, ``clk`` divided by two outside the block, rising edges aligned with every other ``clk`` rising edge
   * - ``s_axi_aresetn``
     - in
     - AXI reset, active low, asserted asynchronously

The parameter ``NUM_ASSOC`` sets the number of tracked associations. Each association has two directions, and each direction is one context, so ``NUM_CTX = 2 * NUM_ASSOC``. Contexts ``2a`` and ``2a + 1`` are the two directions of association ``a``. The delivered netlist is built with ``NUM_ASSOC = 16`` (32 contexts).

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - Beat valid
   * - ``in_ready``
     - out
     - Beat accepted when both are high
   * - ``in_data[63:0]``
     - in
     - Byte lane ``i`` is ``in_data[8i+7:8i]``
   * - ``in_keep[7:0]``
     - in
     - Valid lanes, all ones except on the last beat, where they are contiguous from lane 0
   * - ``in_first``
     - in
     - First beat of a packet
   * - ``in_last``
     - in
     - Last beat of a packet
   * - ``in_ctx[5:0]``
     - in
     - Context of the packet, sampled on the first beat

Byte ``8k + i`` of a packet travels in lane ``i`` of beat ``k``. A packet starts with the 12-byte SCTP common header, which is skipped, and continues with chunks. Multi-byte fields are in network order, so the first byte on the wire is the most significant. A one-beat packet has ``in_first`` and ``in_last`` both set. Beats that arrive between a packet's end and the next ``in_first`` are accepted and dropped.

Chunks
~~~~~~

Each chunk starts with type, flags and a 16-bit length that counts the chunk header and value without padding. The next chunk starts at the next multiple of four bytes. The block acts on four chunk types and skips the rest.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Minimum length
     - Fields read
     - Action
   * - DATA (0)
     - 16
     - flags U (bit 2), B (bit 1), E (bit 0), TSN, SID, SSN, PPID, user data
     - stored and sequenced in its context
   * - INIT (1), INIT ACK (2)
     - 20
     - initial TSN (bytes 16 to 19)
     - arms the packet's own context
   * - SACK (3)
     - 16
     - cumulative TSN ack (bytes 4 to 7)
     - retires the TSNs up to and including it in the opposite context (``ctx ^ 1``)
   * - any other
     - 4
     - length
     - counted in ``OTHER_CHUNKS`` and skipped

A packet is malformed, and counted in ``MALFORMED``, when it is shorter than its common header, or a chunk's length is below the minimum of its type. The parser stops at the first such chunk and drops the rest of the packet. A chunk whose length runs past the end of the packet is truncated. A truncated DATA chunk is counted in ``TRUNCATED`` and leaves no trace in its context, so a later intact copy of the same TSN is delivered. A truncated chunk of another type is dropped. Both count the packet in ``MALFORMED``. Fewer than four bytes after the last chunk are ignored.

A packet whose context is ``NUM_CTX`` or more is dropped whole and counted in ``BAD_CONTEXT`` alone. An ``in_first`` that arrives while a packet is still open ends that packet as if its last beat had come before. ``OTHER_CHUNKS``, ``NO_STORE`` and the chunk counters count complete chunks only, so a truncated chunk counts in ``MALFORMED`` alone, and in ``TRUNCATED`` too when it is a DATA chunk.

A DATA chunk with no user data (length 16), a SID of 8 or more, or more than 2,047 bytes of user data is counted in ``NO_STORE``. Its TSN is still marked as seen, so it is never taken for a hole, but its message cannot be completed.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - Beat valid
   * - ``out_ready``
     - in
     - Beat taken when both are high
   * - ``out_data[63:0]``
     - out
     - Byte lane ``i`` is ``out_data[8i+7:8i]``
   * - ``out_keep[7:0]``
     - out
     - Valid lanes, all ones except on the last beat, where they are contiguous from lane 0
   * - ``out_first``
     - out
     - Header beat of a message
   * - ``out_last``
     - out
     - Last beat of a message

Every message leaves as one header beat followed by its user data. The header beat has ``out_first`` set and all lanes valid:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Content
   * - 0 to 3
     - PPID, as received (lane 0 holds the first byte on the wire)
   * - 4 and 5
     - SSN, as received
   * - 6
     - SID (0 to 7)
   * - 7
     - bits 5 to 0: context, bit 6: U flag, bit 7: zero

The user data of all fragments follows without gaps, eight bytes a beat, with ``out_last`` and ``out_keep`` on the last beat. A message therefore takes ``1 + ceil(length / 8)`` beats, where ``length`` is the sum of its fragments' user data.

Delivery rules
--------------

A context is unarmed after reset. An INIT or INIT ACK arms it, and so does the first DATA chunk that it sees while unarmed, which then counts as the first TSN. Every context keeps its cumulative TSN and a bitmap of the 256 TSNs above it. All TSN comparisons are modulo 2\ :sup:`32`. With ``ahead = tsn - cum``:

.. list-table::
   :header-rows: 1

   * - ``ahead``
     - DATA chunk
   * - 0, or above 2\ :sup:`32` - 65,536
     - duplicate, counted in ``DUPLICATES`` and dropped
   * - 1 to 256
     - duplicate if already seen, otherwise new
   * - 257 to 2\ :sup:`31` - 1
     - beyond the window. Everything up to and including ``tsn - 256`` is retired first (counted in ``SLIDES``), then the chunk is new
   * - 2\ :sup:`31` to 2\ :sup:`32` - 65,536
     - the association has restarted unseen. The context is armed again from this TSN, as by an INIT, and the chunk is new

A new chunk with ``tsn = cum + 1`` is in order, and the cumulative TSN then advances over every TSN already seen above it. A SACK with cumulative TSN ack ``x`` retires every TSN up to and including ``x`` when ``x - cum`` lies in 1 to 2\ :sup:`31` - 1, seen or not, and the cumulative TSN then advances as above. An older SACK, and a SACK for an unarmed context, changes nothing.

A chunk is committed when the cumulative TSN passes it, in TSN order per context. A TSN that was passed without a stored chunk (a retired hole, a no-store chunk, or a chunk that could not be stored) is a gap. At commit:

- a B fragment starts a message. If a message is already open in the context, that message is broken: it is discarded and counted in ``BROKEN``.
- a middle or E fragment joins the open message. If there is no open message, or a gap lies between it and the previous commit, the fragment and the open message are discarded and counted in ``BROKEN`` (once per discarded message or lone fragment).
- an E fragment completes the message, which is queued on its stream and counted in ``MESSAGES``.

The fragments of one message carry equal SID, SSN and U flag, as SCTP requires. The block does not check this. It queues a message by the values of its E fragment, and the header beat holds those of its B fragment.

Each stream (context and SID) delivers its messages in commit order, which is SSN order. The order between different streams is free: the block serves ready streams round-robin, and a checker must compare each stream's sequence on its own. When an ordered message is queued, its SSN is compared with the stream's expected SSN. If the stream has an expected SSN and ``d = ssn - expected`` (modulo 2\ :sup:`16`) lies in 1 to 32,767, ``d`` is added to ``MISSING_MESSAGES``. The expected SSN then becomes ``ssn + 1``. Unordered messages (U set) are not checked. A stream has no expected SSN after reset or after its context is armed, so its first ordered message sets it without a count.

Arming a context (by INIT, INIT ACK, an unarmed context's first DATA chunk, or a restart) discards its parked chunks and its open message, each counted in ``ARM_DISCARDS``, and clears its window. Messages already queued are still delivered.

Storage limits
~~~~~~~~~~~~~~

The chunk buffer holds 512 cells of 32 bytes. A stored chunk takes ``ceil((h + length) / 32)`` cells, where ``h`` is 8 for a B fragment (its header beat) and 0 otherwise. Cells are taken as the payload arrives, before the chunk's verdict. A duplicate's or truncated chunk's cells return at once.

- When a cell is needed and none is free, the chunk is not stored. It is counted in ``BUFFER_FULL`` and its TSN is a gap at commit.
- A chunk that arrives ahead of a hole is parked until the hole is filled or retired. It is parked only if its context's parked cells stay within ``PARK_LIMIT`` and at least ``RESERVE`` cells stay free afterwards. Otherwise it is dropped, counted in ``PARK_DROPS``, and is a gap at commit. The reserve keeps room for the chunk that fills the hole.
- A parked chunk is dropped and counted in ``WALK_DROPS`` when more than ``WALK_LIMIT`` entries lie between the entry where the search starts and the chunk's place in the TSN-ordered list. The search starts at the list's tail when the chunk is above it, otherwise at the last chunk parked, while it is still in the list, when the chunk is above it, otherwise at the head. A chunk that this rule and ``PARK_LIMIT`` or ``RESERVE`` both refuse is counted in ``PARK_DROPS``.

Gap timeout
~~~~~~~~~~~

A sweeper visits one context every ``GAP_TIMEOUT`` cycles, in turn, and at most one every two cycles. A visit that falls due while a result of the window is being applied waits for it. When a context has parked chunks and its cumulative TSN has not moved over two visits, the sweeper retires the context's first hole, as a SACK up to the TSN below the first parked chunk would. When a context has an open message and nothing has been committed to it over two visits, the sweeper discards the message. When both fall due at one visit, the message is discarded first. Each action is counted in ``GAP_TIMEOUTS``. ``GAP_TIMEOUT = 0`` stops the sweeper.

Registers
---------

The registers are 32 bits wide on the AXI4-Lite port at 12-bit byte addresses. Accesses with ``s_axi_awprot`` or ``s_axi_arprot`` of any value are served alike, byte strobes are ignored (every write writes the whole register), and unmapped addresses answer OKAY, reading zero and ignoring writes. Address bits 1 and 0 are ignored. Bits outside the fields read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x42530100
     - block identifier and version 1.0
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0: writing 1 clears every counter. Reads zero
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0: ready (memories initialised), bits 25 to 16: free cells
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0: ``BROKEN``, bit 1: ``BUFFER_FULL``, bit 2: ``MALFORMED``, bit 3: ``MISSING_MESSAGES``. A bit is set when its counter counts
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x014
     - ``GAP_TIMEOUT``
     - RW
     - 0x10000
     - bits 23 to 0: cycles between sweeper visits, 0 stops the sweeper
   * - 0x018
     - ``PARK_LIMIT``
     - RW
     - 128
     - bits 9 to 0: parked cells allowed per context
   * - 0x01C
     - ``RESERVE``
     - RW
     - 47
     - bits 9 to 0: free cells kept for in-order chunks. The link table never hands out its last free cell, so 47 keeps room for a 46-cell chunk
   * - 0x020
     - ``WALK_LIMIT``
     - RW
     - 16
     - bits 7 to 0: longest parked-list search
   * - 0x024
     - ``NUM_CTX``
     - RO
     - ``NUM_CTX``
     - number of contexts built
   * - 0x100 + 4n
     - counters
     - RO
     - 0
     - 32-bit event counters, wrapping, listed below

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts
   * - 0
     - ``PACKETS``
     - packets whose first beat was accepted
   * - 1
     - ``DATA_CHUNKS``
     - complete DATA chunks, no-store ones included
   * - 2
     - ``SACK_CHUNKS``
     - complete SACK chunks
   * - 3
     - ``INIT_CHUNKS``
     - complete INIT and INIT ACK chunks
   * - 4
     - ``OTHER_CHUNKS``
     - chunks of other types
   * - 5
     - ``MALFORMED``
     - malformed packets, and packets with a truncated chunk
   * - 6
     - ``BAD_CONTEXT``
     - packets dropped for their context index
   * - 7
     - ``NO_STORE``
     - DATA chunks that cannot be stored by their form
   * - 8
     - ``TRUNCATED``
     - truncated DATA chunks
   * - 9
     - ``DUPLICATES``
     - duplicate DATA chunks
   * - 10
     - ``SLIDES``
     - DATA chunks beyond the window
   * - 11
     - ``PARKED``
     - chunks parked
   * - 12
     - ``BUFFER_FULL``
     - chunks not stored for lack of cells
   * - 13
     - ``PARK_DROPS``
     - chunks refused by ``PARK_LIMIT`` or ``RESERVE``
   * - 14
     - ``WALK_DROPS``
     - chunks refused by ``WALK_LIMIT``
   * - 15
     - ``BROKEN``
     - messages and lone fragments discarded at commit
   * - 16
     - ``ARM_DISCARDS``
     - parked chunks and open messages discarded by an arm
   * - 17
     - ``GAP_TIMEOUTS``
     - holes retired and open messages discarded by the sweeper
   * - 18
     - ``MESSAGES``
     - messages completed and queued
   * - 19
     - ``MISSING_MESSAGES``
     - SSNs skipped, as defined under delivery rules
   * - 20
     - ``ARMS``
     - contexts armed

A counter that counts in the cycle in which ``CONTROL`` clears it keeps that event's count afterwards. ``IRQ_STATUS`` and its clearing write meet the same way: a new event wins over the clear.

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - read data
   * - ``irq``
     - interrupt, level, high active, from an ``s_axi_aclk`` register

The slave handles one access at a time. When a write (address and data both present) and a read are pending in the same cycle, the write goes first. A register read returns its value after every earlier write has taken effect.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan shift: clock gates open, reset synchronizers bypassed, SRAMs disabled. 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs

Chains 0 to 6 hold core flops and chain 7 the flops clocked by ``s_axi_aclk``. Both clocks run at 25 MHz in scan shift.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears all traffic state, counters and registers of the core. Contexts become unarmed. ``in_ready`` and ``out_valid`` are low during reset and while the memories are initialised afterwards, which takes at most 600 cycles. ``STATUS`` bit 0 is then set
   * - ``s_axi_aresetn``
     - 8 ``s_axi_aclk`` cycles
     - Returns the AXI port to idle. Traffic continues and the registers keep their values

The two clocks must run during either reset. A reset of one domain alone does the following:

- Core reset alone: the AXI readies change only on ``s_axi_aclk`` edges, so the master and the block agree on every handshake. The slave can still offer an access after ``rst_n`` falls, so a handshake can complete at any edge up to the fourth ``s_axi_aclk`` edge after the fall. From then on no ready is high until the core is ready again. The registers enter reset ten ``clk`` edges after the fall (eleven when the fall comes close to an edge), two core cycles after that last handshake, and leave it ten edges after ``rst_n`` rises. Every handshake is answered exactly once: OKAY, with the true read data, when the registers served it before their reset, otherwise SLVERR (``2'b10``) with zero read data. A write served before the reset is cleared by it. A message that was leaving is cut without ``out_last``, and the DMA must discard it. Ingress beats up to the next ``in_first`` are dropped after reset.
- AXI reset alone: the core never sees a half-made access. An access that had not been handed to the core when the reset came is lost without effect. One that had been handed over takes effect, but no response is sent. The register values and the counters are kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Window bitmap word
     - back-to-back chunks, SACKs and arms of one context in consecutive cycles
     - as if processed one at a time in arrival order, without a stall
   * - Stream context
     - a message queued on a stream while another of its messages leaves
     - as if in the order the block saw them. A message queued behind a leaving message that was the stream's only one starts a new list and is delivered after it
   * - Buffer bank
     - an egress read and a payload write on one bank in one cycle
     - the read goes first and keeps its five-cycle latency. The write goes one or more cycles later, and ingress may pause for a cycle
   * - Link table
     - a cell taken for new payload while another chain is returned
     - the order is free. A cell returns to use only after the last read of its old content
   * - AXI handoff
     - a write and a read in one cycle
     - the write goes first
   * - Counter
     - an event and a clear in one cycle
     - the event counts after the clear

Performance
-----------

These are the specification's figures. The testbench measures each and fails when a measurement differs from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - Buffer read latency
     - exactly 5 cycles
     - from a read request to the registered data out of the bank select, whatever the writes to the same bank
   * - Ingress rate, chunks of 40 bytes or more
     - one beat per cycle, at least 7,400 Mb/s
     - DATA chunks with at least 24 bytes of user data, messages spread over four or more streams, ``out_ready`` high. One stream alone delivers a message about every 12 cycles, because its next head is known only when the leaving message's last link has been read
   * - Ingress rate, 20-byte chunks
     - at least 4,600 Mb/s and 0.245 chunks a cycle (one message per four cycles at the stream contexts, less a little at packet ends)
     - single-chunk messages with 4 bytes of user data bundled in full packets, messages spread over the eight SIDs of four or more contexts, ``out_ready`` high
   * - Message latency through an idle block
     - at most 40 cycles
     - from the cycle that accepts the last beat of a packet holding one in-order single-chunk message of an armed context to the cycle in which its header beat is first valid at the egress
   * - Latency of the message that arms its context
     - at most 56 cycles
     - as above, for the first DATA chunk of an unarmed context, which waits for its context's four bitmap words to be cleared

Buffer read at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

No port shows a buffer read on its own, so the testbench takes the buffer read latency from the latency of one message through an idle block. The message is a packet holding one in-order DATA chunk of an armed context with 24 bytes of user data (seven beats), and ``out_ready`` is held high. Its first beat at the egress is its header word, which is also the first word that the egress reads from the buffer. From the cycle that accepts the packet's last beat to the first cycle with ``out_valid`` high, the message passes these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - chunk parser, from the last beat to the chunk's record at the fragment assembler
     - 3
   * - fragment assembler and TSN window, from the record to the enqueue at the stream queues
     - 9
   * - stream queues, from the enqueue to the dequeue by the egress engine
     - 9 to 12
   * - egress engine, from the dequeue to the read request of the header word: descriptor request, descriptor read (2), fragment queue and word reader
     - 5
   * - chunk buffer, from the read request to the bank-select register
     - the figure
   * - realigner and output register
     - 1

Only the stream queues vary, because an enqueue waits up to three cycles for its slot in their four-cycle round. The testbench sends the packet four times, each time one cycle later in the round, and takes the shortest of the four latencies, which has no wait. The buffer read figure is that latency less 27 cycles (26 before the read request and 1 after the bank select). The four latencies must be four consecutive counts, which shows that one of them had no wait, and the figure must be exactly 5. On the RTL the latencies are 32 to 35 cycles. With one more register stage in every bank they are 33 to 36 cycles, the figure is 6 and the run fails.
