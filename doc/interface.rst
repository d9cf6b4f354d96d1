Interface of kakinada-lae
=========================

This note gives what is seen at the ports and registers of ``lae_top`` and of its head partition ``lae_head``. It is written so that a testbench can be built from it without the RTL. Number formats, the state schedule and the convolution loop order are in the specification (*kakinada-lae specification*), which this note does not repeat.

All three clocks are asynchronous to each other, and each may run slower than its rated period. Every port belongs to exactly one clock, given in the tables. Bit 0 is the least significant bit of every field, and element ``n`` of a vector of bytes sits in bits ``[8n+7:8n]``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     - core
     - 800 MHz core clock
   * - ``rst_n``
     - in
     - core
     - Core reset, active low, asynchronous to ``clk`` (synchronized inside)
   * - ``in_tdata[255:0]``, ``in_tvalid``, ``in_tlast``
     - in
     - core
     - Ingress AXI4-Stream from the projection unit
   * - ``in_tready``
     - out
     - core
     - Ingress ready
   * - ``out_tdata[255:0]``, ``out_tvalid``, ``out_tlast``
     - out
     - core
     - Egress AXI4-Stream
   * - ``out_tready``
     - in
     - core
     - Egress ready
   * - ``pt_clk``
     - in
     - pass-through
     - 1.0 GHz clock of the image processor's write bus
   * - ``pt_in_data[287:0]``
     - in
     - pass-through
     - Write bus, west edge
   * - ``pt_out_data[287:0]``
     - out
     - pass-through
     - Write bus, east edge, two ``pt_clk`` cycles after ``pt_in_data``
   * - ``ring_clk``
     - in
     - ring
     - 100 MHz register ring clock
   * - ``ring_rst_n``
     - in
     - ring
     - Ring reset, active low, asynchronous (synchronized inside)
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ring
     - Ring slot from the previous stop
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ring
     - Ring slot to the next stop
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - per chain
     - Scan chains 0 to 7 (core, through chain k of every head), 8 and 9 (pass-through), 10 (ring)

Ingress stream
--------------

A packet is one header beat followed by payload beats. ``in_tlast`` ends it. The ingress takes the payload length from the header. Payload beats after that length, up to ``in_tlast``, are discarded. If ``in_tlast`` comes before the full length, the ingress completes the packet itself with zero payload beats, and ``in_tready`` is low while it does so. Every header therefore produces exactly the work it describes.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - kind
     - 1 TOKEN, 2 TILE, 3 WEIGHT, 4 TABLE. Any other value: the packet is discarded up to ``in_tlast``.
   * - ``[15:8]``
     - heads
     - TOKEN only: bit ``h`` sends the vectors to head ``h``. Ignored by the other kinds, which carry a word for every head.
   * - ``[18:16]``
     - layer
     - TOKEN: state layer 0 to 7
   * - ``[23:20]``
     - shift
     - TOKEN: right shift applied to the value-key product, 0 to 15
   * - ``[24]``
     - start
     - TOKEN: start of segment
   * - ``[22:16]``
     - length
     - TILE: K_h - 1, so K_h is 1 to 128
   * - ``[23:16]``
     - address
     - WEIGHT, TABLE: first memory address written
   * - ``[31:24]``
     - count
     - WEIGHT, TABLE: number of words a head, minus one

Header bits that the kind does not use are ignored.

Payload by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Beats
     - Content
   * - TOKEN
     - 3
     - q, k, v: each 32 INT8 elements, element ``n`` in bits ``[8n+7:8n]``
   * - TILE
     - 2 K_h
     - Beat ``2w``: activation word ``w`` for heads 0 to 3, head ``h`` in bits ``[64h+63:64h]``. Beat ``2w+1``: the same for heads 4 to 7, head ``h`` in bits ``[64(h-4)+63:64(h-4)]``.
   * - WEIGHT
     - 2 (count + 1)
     - As TILE, one 64-bit weight word a head a beat, written to ``address + w``
   * - TABLE
     - 2 (count + 1)
     - As TILE, the low 32 bits of each 64-bit slice are one decay table entry, written to ``address + w``; the high 32 bits of each slice are ignored

Addresses of WEIGHT and TABLE wrap at 256.

Flow control at the ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress holds a header in its input register, with ``in_tready`` low, until the heads can take the packet. It keeps a count of free resources for every head, from the ``cmd_free`` pulses of the heads:

- TOKEN waits until every addressed head has a free vector set (two a head).
- TILE waits until every head has a free activation memory (two a head).
- WEIGHT and TABLE wait until every head has both vector sets and both activation memories free, which means that no token-layer or tile is queued or running anywhere.

A header that waits holds back all later packets, so the order of work is the order of packets. ``in_tready`` is high from the cycle after the heads take the header from the input register until the beat with ``in_tlast`` is accepted, so payload beats are accepted one a cycle.

Ordering rules for the user:

- Every token-layer round uses all eight heads. Each head receives exactly one TOKEN per round, in any order of packets, and its rounds are processed in the order received. A TOKEN whose head mask is zero does no work.
- A TOKEN of round R + 2 may be sent only after all eight TOKENs of round R. A head that runs further ahead fills its result buffer with results that cannot leave before the other heads' results of the same round, and the ingress then waits forever for its vector set.
- A TILE always runs on all eight heads. A TILE, WEIGHT or TABLE packet may follow only complete rounds, in which every head has received its TOKEN. Otherwise the egress order is undefined and the reduction can wait forever.
- Attention results leave the egress in the order of rounds, and within a round in head order 0, 4, 1, 5, 2, 6, 3, 7.

Egress stream
-------------

One egress beat carries at most 32 INT8 results. ``out_tdata`` and ``out_tlast`` hold while ``out_tvalid`` is high and ``out_tready`` is low.

.. list-table::
   :header-rows: 1

   * - Work
     - Beats
     - Content
   * - Token-layer round
     - 8
     - One beat a head, in order 0, 4, 1, 5, 2, 6, 3, 7. Byte ``n`` is the requantized output ``y[n]`` of that head. ``out_tlast`` on the eighth beat.
   * - Tile
     - 3
     - One beat a column group ``c``. Byte ``3p + m`` (p = 0 to 7, m = 0 to 2) is the requantized sum over the eight heads for activation row ``p`` and output column ``3c + m``. Bytes 24 to 31 are zero. ``out_tlast`` on the third beat.

Register ring
-------------

The ring carries one 48-bit packet a ``ring_clk`` cycle with a valid bit. This stop's number is 5.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[47:44]``
     - destination
     - Stop addressed
   * - ``[43:40]``
     - source
     - Stop that sent the packet
   * - ``[39:38]``
     - type
     - 0 read request, 1 write request, 2 read response, 3 write acknowledge
   * - ``[37:32]``
     - address
     - Register address
   * - ``[31:0]``
     - data
     - Write data in a write request; ignored in a read request. Read data in a read response. A write acknowledge returns the request's data unchanged, with no bit masked, also for read-only and unused addresses.

Every ring cycle the stop copies ``ring_in_valid`` and ``ring_in_data`` to its outputs, one cycle later, with these exceptions, which apply only while the ring domain is out of reset:

1. A request (type 0 or 1) for stop 5 is accepted when the stop is idle and the core is out of reset as seen by the ring domain. The stop then sends an empty slot (``ring_out_valid`` low) in its place. The stop is idle when it holds no access or response and has seen the acknowledge of its last access low again: at the rated clocks a second request 1 to 5 ``ring_clk`` cycles behind the first is passed on, and one 6 or more cycles behind it is served. After a ring reset the stop is idle once the acknowledge is low.
2. When the access has completed, the response is sent in the first empty input slot: destination is the request's source, source is 5, type is 2 or 3, address as requested, data as above.
3. A request for stop 5 that arrives while the stop is busy, or while the core is in reset, is passed on unchanged.
4. If the core enters reset while an accepted request is in progress, the access is abandoned and the original request is passed on unchanged in the first empty input slot, as in rule 3. A write may or may not have been done in that case, and the register file is reset anyway. An access whose acknowledge reaches the ring side no later than the core's reset gets its normal response (rule 2).

A packet of type 2 or 3 is always passed on. Packets are never reordered except by rules 1, 2 and 4. During a ring reset every packet is passed on unchanged.

At the rated clocks, with an empty input slot, the response leaves 4 to 5 ``ring_clk`` cycles after the request is accepted (two synchronizers each way and the core's access).

Registers
---------

Registers are in the core domain and are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x4C414501
     - Fixed identification
   * - 0x01
     - ``REQUANT_ATT``
     - RW
     - 0x00000001
     - ``[15:0]`` unsigned multiplier M, ``[20:16]`` shift s, for attention outputs
   * - 0x02
     - ``REQUANT_CONV``
     - RW
     - 0x00000001
     - Same fields, for convolution sums
   * - 0x03
     - ``PACKETS``
     - R
     - 0
     - Egress packets completed (beats with ``out_tlast`` accepted), wraps at 2^32

Bits of a register that are not listed read 0 and ignore writes. Other addresses read 0 and ignore writes, and are still acknowledged. A write to ``ID`` or ``PACKETS`` is acknowledged and has no effect.

A write takes effect in the core cycle after the core performs it. A result that is requantized in that same cycle uses the old value. Software should change the requantization registers only while no results are in flight. When ``PACKETS`` is read in the cycle in which it counts up, the read returns the value before the count.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``rst_n``
     - 64 ``clk`` cycles, or 11 ``clk`` plus 6 ``ring_clk`` cycles where longer
     - Everything in the core domain: ingress, heads (not the SRAM contents), reduction, requantizer, egress, registers, and the core side of the ring handshake
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring stop's control and the ring side of the handshake. The forwarding register has no reset.

The pass-through has no reset.

While the core is in reset, ``in_tready`` and ``out_tvalid`` are low, and the ring stop passes on every packet for stop 5 (rule 3). A packet that was partly accepted on the ingress when the reset arrived is lost, and so are all results in flight. Memory words that a WEIGHT, TABLE or TILE packet had already written stay written, and the rest keep their old contents. After the release, the first ingress beat is taken as a header. The SRAM contents survive a core reset, so the state of any layer that was being updated is unknown afterwards.

A ring reset alone leaves the core running. An access in progress, or a response not yet sent, is dropped without a response when the ring reset takes effect, and an accepted write may or may not have been done. The core completes its half of the handshake when it sees the request fall, and the ring side starts no new access until it sees the acknowledge low.

Both resets may be asserted at any time, in any order, and together.

After the release of ``rst_n``, ``in_tready`` rises once the reset has left the last spine register, about 10 cycles later, so no command reaches a head that is still in reset. The ring side sees the core leave reset 2 to 3 ``ring_clk`` cycles after the core does. A request for stop 5 that arrives before then is passed on unchanged (rule 3), and the first request after that is served normally.

Head partition ports
--------------------

All head ports are in the core domain, and every one is registered inside the head next to its pin. The top drives and samples them from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, at least 4 cycles
   * - ``cmd_valid``
     - in
     - A command beat is on the bus
   * - ``cmd_sel``
     - in
     - The beat is for this head
   * - ``cmd_kind[2:0]``
     - in
     - 1 Q, 2 K, 3 V, 4 ACT, 5 WEIGHT, 6 TABLE
   * - ``cmd_addr[7:0]``
     - in
     - V: ``[2:0]`` layer, ``[7:4]`` shift. ACT: word index K (``[6:0]``). WEIGHT, TABLE: memory address.
   * - ``cmd_flags[3:0]``
     - in
     - ``[0]`` start of segment (V), ``[1]`` last word of the tile (ACT), ``[3:2]`` slice of ``cmd_data`` that holds this head's word (ACT, WEIGHT, TABLE), which is the head's column
   * - ``cmd_data[255:0]``
     - in
     - Vector or memory words
   * - ``cmd_free[1:0]``
     - out
     - One-cycle pulses: ``[0]`` a vector set is free again, ``[1]`` an activation memory is free again
   * - ``res_valid``
     - out
     - A result beat is on the bus
   * - ``res_last``
     - out
     - Last beat of a head's 32 outputs, or of a pass's 24 partials
   * - ``res_kind``
     - out
     - 0 attention outputs, 1 convolution partials
   * - ``res_data[127:0]``
     - out
     - Four INT32 values, value ``s`` in bits ``[32s+31:32s]``
   * - ``res_ready``
     - in
     - The top can take result beats
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains

Commands
~~~~~~~~

A beat is taken when ``cmd_valid`` and ``cmd_sel`` are both 1.

- Q and K write the query and key vectors of the current fill set. V writes the value vector and queues a token-layer on that set with the layer, shift and start flag of the beat, then moves the fill set to the other set.
- ACT writes the 64-bit word in slice ``cmd_flags[3:2]`` to address K of the activation memory being filled. With ``cmd_flags[1]`` set, it also queues a tile of K + 1 words on that memory, and filling moves to the other memory.
- WEIGHT and TABLE write the word in slice ``cmd_flags[3:2]`` (64 bits, or its low 32 bits) to the weight or decay memory at ``cmd_addr``.

Jobs (token-layers and tiles) run in the order they were queued. At most two token-layers and two tiles are queued or running. A vector set is freed (``cmd_free[0]``) when its token-layer has read its last vector element, and an activation memory (``cmd_free[1]``) when its tile has read its last word.

Every job makes its last read of the decay memory and of the weight memory before it frees its vector set or activation memory: the row scale is read with the decay and travels with the row. The top keeps to these rules, so at the head level the following are never seen, and their outcome is undefined: a third queued token-layer or tile, an ACT to a memory whose tile is queued or running, and a WEIGHT or TABLE before every queued job has freed its vector set or activation memory.

Results
~~~~~~~

A head sends a result beat in a cycle only if ``res_ready`` was 1 at its pin two cycles earlier. The top must therefore take up to two beats after it lowers ``res_ready``. For each token-layer a head sends 8 beats of attention outputs ``y[4b .. 4b+3]`` (beat ``b``, value ``s`` is ``y[4b+s]``), with ``res_last`` on the eighth. For each pass of a tile it sends 6 beats of partials, value ``s`` of beat ``b`` being partial ``4b + s`` in the order ``3p + m``, with ``res_last`` on the sixth. A token-layer starts only when the head has room for its 8 result beats, so a low ``res_ready`` delays token-layers between, never inside, themselves. A pass of a tile starts only when the results of all passes but the one just before have left the head.
