kakinada-lae specification
==========================

kakinada-lae is the linear-attention and convolution engine of a wearable speech-and-vision NPU. Eight identical head partitions (``lae_head``, instances ``u_head0`` to ``u_head7``) sit in two rows on either side of a horizontal spine in the top (``lae_top``). Each head has eight lanes. A lane has one INT8 multiplier and two 16x8 multipliers, so a head has 24 and the engine 192. In attention mode a lane updates one INT16 state word a cycle and multiplies it by the query. In convolution mode the same multipliers run INT8 matrix tiles. The top unpacks a 256-bit AXI4-Stream of queries, keys, values and tiles, sums or gathers the heads' results, requantizes them to INT8 and sends them out on a 256-bit AXI4-Stream. A 288-bit write bus of the image processor crosses the engine on its own clock, and a register ring reaches it at its south-west corner.

The target is ASAP7 with its fakeram macros at 800 MHz. Ports, packets and registers are given in *Interface of kakinada-lae*.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Sign-off configuration
   * - partition
     - ``lae_head``
     - 8 (``u_head0`` to ``u_head7``)
     - ``signoff/lae_head.toml``
   * - top
     - ``lae_top``
     - 1
     - ``signoff/lae_top.toml``

Heads 0 to 3 form the upper row (orientation R0) and heads 4 to 7 the lower row (MX), so head k and head k+4 face each other across the spine in column k.

The modes are ``func`` and ``shift``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Contains
   * - core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - Heads, ingress, reduction, requantizer, egress, register file, core side of the ring handshake
   * - pass-through
     - ``pt_clk``
     - 1.00 ns
     - 10 ns
     - The two pass-through stages
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring stop

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each period (37.5, 30 and 300 ps), hold uncertainty 8 ps, and on-chip variation 5% early and late. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF. The SRAMs have a typical timing view only, so they are derated by 10% and every figure that rests on them is an estimate.

In ``shift`` every clock runs at 10 ns with ``scan_en`` and ``test_mode`` at 1. Scan chains never mix clock domains.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

- Ring to core: the ring side holds address, write flag and write data stable and raises a request. The core synchronizes the request in two stages, performs the access and raises an acknowledge with the read data held; the read-data register is not loaded while the core is in reset, so an access acknowledged before a core reset is answered with the value read. The ring side synchronizes the acknowledge, takes the read data, and drops the request. The core drops the acknowledge when it sees the request low. Data are qualified by the synchronized request or acknowledge.
- Core reset into the ring domain: the core's synchronized reset passes through a two-stage synchronizer clocked by ``ring_clk``. The synchronizer has no reset, so a ring reset never shows the core as out of reset while it is not.
- ``rst_n`` and ``ring_rst_n``: each passes through a two-stage synchronizer of its own domain, both at assertion and at release.
- The pass-through bus has no crossing. Its data and its valid bit stay in ``pt_clk``.

Resets
~~~~~~

Both resets are active low. The clock must run during reset. A domain is in reset while its synchronized reset is asserted. Every flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous one. ``test_mode`` bypasses both synchronizers so that capture is controllable. The reset pins then reach the logic directly, so ``in_tready`` and ``out_tvalid`` are low from the first ``clk`` edge at which ``rst_n`` is low, where functional mode takes two edges for the synchronizer and holds them low from the third.

The core reset reaches the heads as a registered synchronous reset: the synchronizer output is registered once at the west end and once in each column of the spine, and registered again inside each head. Its minimum length of 64 ``clk`` cycles is set by the slowest item it must clear:

- the synchronizer (2 cycles), the spine stages (up to 5) and the head's own register and reset (4);
- the ring domain seeing the core in reset, which takes up to 3 ``ring_clk`` cycles, or 24 ``clk`` cycles, before the ring side abandons an access;
- the ring side's request then falling before the core leaves reset, so that the core does not start a new access on a stale request, another 3 ``ring_clk`` cycles.

This gives 11 ``clk`` cycles plus 6 ``ring_clk`` cycles, 59 ``clk`` cycles at the rated periods, rounded up to 64. Each clock may run slower than rated; ``rst_n`` must then stay low for 11 ``clk`` cycles plus 6 ``ring_clk`` cycles where that is longer than 64 ``clk`` cycles.

The ring reset's minimum length is 4 ``ring_clk`` cycles: 2 for its synchronizer and 2 for the stop's control to clear. The ring side then waits for the acknowledge to be low before it raises a new request, so no core cycles need to be covered.

What each reset does alone is given in *Interface of kakinada-lae*, section Resets.

Head partition
--------------

Each head holds a command ingress (``head_ingress``), a sequencer (``head_sequencer``), eight lanes (``head_lane``), a result unit (``head_result``) and eight SRAMs.

Attention
~~~~~~~~~

Each head keeps eight layers of recurrent state. Layer l's state S is a 32x32 matrix of INT16, with rows i indexed by the value dimension and columns j by the key dimension. A token-layer takes the head's vectors q, k, v (32 INT8 each), the layer l, the layer's shift sh (0 to 15) and the start-of-segment flag. With the decay d[i] and row scale r[i] of layer l read from the decay memory, it computes for every i and j:

.. code-block:: text

   D[i][j]  = (S[i][j] * d[i] + 64) >>> 7                  decayed term, round half up
   P[i][j]  = (v[i] * k[j]) >>> sh                         value-key product, floor
   S'[i][j] = sat16(D[i][j] + P[i][j])                     new state, written back
   o[i]     = sum over j of S'[i][j] * q[j]                29 bits
   y[i]     = (o[i] * r[i] + 64) >>> 7                     head output, INT32

``>>>`` is an arithmetic shift right and ``sat16`` clamps to -32768 to 32767. d and r are unsigned 8-bit values in units of 1/128, so 128 is 1.0 and 255 is 1.99. The widths follow from the ranges: ``|S d|`` < 2^23, so D fits in 17 bits. ``|S' q|`` <= 2^22, and 32 of them fit in 28 bits plus sign. ``|o r|`` < 2^36, so y fits in 30 bits.

**Start of segment.** In this revision the flag clears the output accumulator only: the head's outputs y of a flagged token-layer are all zero, while the state is updated as usual. The user sets the flag on the first token of a segment for every layer, so eight times a segment in each head. The changed revision (see ECO frame) also forces D to zero in every lane, so the flagged token-layer restarts the layer from S' = sat16(P).

Decay memory entry for layer l and row i, at address 32 l + i:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - decay d
   * - ``[15:8]``
     - row scale r
   * - ``[31:16]``
     - not used, ignored

State memory and bank alternation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row group is eight words of one state row, S[i][8m .. 8m+7], with group number g = 4i + m, so a layer has 128 groups and one 128-bit macro word holds one group, word ``8m + p`` of the row in bits ``[16p+15:16p]``. Lane p works on column j = 8m + p. All lanes work on the same row, so d[i] and v[i] are shared.

Group g of layer l sits in bank g mod 2. Bank E is ``u_state_e0`` (layers 0 to 3) and ``u_state_e1`` (layers 4 to 7), bank O is ``u_state_o0`` and ``u_state_o1``, and the address is 64 (l mod 4) + g / 2.

A token-layer reads group t in cycle t (t = 0 to 127) and writes it back in cycle t + 5, in the other bank from the one read in that cycle. The five cycles are fixed:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - SRAM read of group t (address registered in t - 1)
   * - t + 1
     - Bank select into the read register
   * - t + 2, t + 3
     - Decay multiply (two stages), value-key product beside it
   * - t + 4
     - Add and saturate into the write register
   * - t + 5
     - SRAM write of group t

An even latency would put a read and a write on the same single-port macro, and so would any odd gap in the read stream shorter than the latency. The sequencer therefore keeps to these rules:

- The read stream never pauses inside a token-layer. ``res_ready`` never stalls it.
- A token-layer starts only when its q, k and v are complete and the result unit has room for its 8 result beats.
- A token-layer that follows another in the same layer half (layers 0 to 3, or 4 to 7) starts after a gap of 0, 2, 4 or at least 5 cycles after the previous one's last read. A gap of 1 or 3 cycles is stretched by one cycle. The derivation: the previous layer writes groups 123 to 127 in the 5 cycles after its last read, in banks O, E, O, E, O. A new layer's read of group y after a gap of n falls in the write slot of group 123 + n + y, which is in the same bank when n is odd.

An RTL assertion in the sequencer checks in every cycle that no state macro is asked to read and write at once.

The query products S' q of the eight lanes are summed and accumulated over the four groups of a row into o[i]. The shared row-scale multiplier in the result unit then forms y[i], one row every four cycles. Four rows make one result beat. The result buffer holds 16 beats, two token-layers. The reduction sends the heads' results in a fixed order, so the last head in that order still holds most of one token-layer's results when its next token-layer must start, and a buffer of ten beats cost two cycles a round (130 against 128, run record *Round rate of the sustained workload*).

Convolution
~~~~~~~~~~~

A tile is an INT8 matrix product split over the heads along the reduction dimension. Each head holds an activation tile of 8 rows by K_h reduction steps (K_h = 1 to 128) and 9 columns of weights. Head h computes the partial sums

.. code-block:: text

   C_h[p][c] = sum over k of a[p][k] * w[k][c]       p = 0..7, c = 0..8, 24 bits

and the top adds the eight partials, C[p][c] = sum over h of C_h[p][c].

Activation word k (64 bits) holds a[p][k] in byte p. Weight word 2k holds w[k][0..5] in bytes 0 to 5, and weight word 2k + 1 holds w[k][6..8] in bytes 0 to 2. The other weight bytes are not used.

Loop order: a tile runs three passes, one a column group cg = 0, 1, 2 (columns 3cg to 3cg + 2). A pass reads activation word k and the weight word of its group in cycle k, k = 0 to K_h - 1, so lane p multiplies a[p][k] by the three weights of the group, and accumulates 24 partials. Passes follow each other with no gap, and so do tiles, as long as the next tile's activations are in place and the result rule below allows. After its third pass a tile frees its activation memory.

A pass's 24 partials are copied to a holding register when the pass ends, and leave the head in 6 result beats in the order 3p + m. A pass starts only when the results of every earlier pass but the one just before have left the head. The holding register is then free when the pass ends, whatever ``res_ready`` did.

A head keeps full rate with K_h of at least 11: the partials of the pass before reach the holding register 5 cycles after that pass's last read and need 6 cycles on the result bus. Smaller tiles are computed correctly at a lower rate.

The engine needs larger tiles than a head for full rate. The ingress holds each TILE header until every head has freed an activation memory, and with short tiles the reduction, which joins the heads' partials beat by beat through buffers of three beats a head, holds back the head that runs ahead through the pass rule. Each tile then costs its 2 K_h + 1 ingress beats and about 14 cycles of waiting for the freed memory. Back-to-back tiles take max(6 K_h, 4 K_h + 30) cycles a pair (measured for K_h = 7 to 16, run record *Open verification items*), so the engine keeps full rate, 192 MACs a cycle, from K_h = 15. Below that it gives 576 K_h / (2 K_h + 15) MACs a cycle, rounded down: 187 at K_h = 14, 171 at K_h = 11 and 164 at K_h = 10.

The weights of the nine columns stay in ``u_weight`` for as many tiles as the user wants and are loaded only while the heads are idle. One TILE packet carries one word for each head in every two beats (see *Interface of kakinada-lae*), so loading the next tile takes 2 K_h + 1 ingress beats against 3 K_h cycles of compute, and from K_h = 15 the memory swap costs no cycle.

Lanes and multipliers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Attention
     - Convolution
   * - INT8 (8x8)
     - v[i] k[j]
     - a[p][k] w[k][3cg]
   * - first 16x8
     - S[i][j] d[i] (d unsigned)
     - a[p][k] w[k][3cg+1]
   * - second 16x8
     - S'[i][j] q[j]
     - a[p][k] w[k][3cg+2]

Between a token-layer and a tile, in either order, the sequencer waits until the lanes' pipeline is empty, because the two modes use the second 16x8 multiplier in different stages. A token-layer after a tile also waits until the last pass's partials are in the holding register, so that they leave the head ahead of its outputs. The partials reach the holding register 5 cycles after the tile's last read, and the token-layer reads its first group 2 cycles later, 7 cycles after the tile's last read. With ``out_tready`` high, a round queued behind a tile that started on idle heads therefore sends its first egress beat exactly 125 cycles after the tile's last egress beat for K_h of at least 22, and min(135, 147 - K_h) cycles for smaller tiles (run record *Open verification items*).

``LANES`` is a parameter of the lane array and must be 8. The sequencer stops elaboration for any other value, because with fewer lanes a macro word straddles two lane cycles and the write-back cannot come at an odd latency.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_state_e0``, ``u_state_e1``
     - fakeram_256x128
     - 16.72 x 84
     - Even row groups, layers 0 to 3 and 4 to 7
   * - ``u_state_o0``, ``u_state_o1``
     - fakeram_256x128
     - 16.72 x 84
     - Odd row groups
   * - ``u_decay``
     - fakeram7_256x32
     - 8.36 x 42
     - Decay and row scale, 8 layers x 32 rows
   * - ``u_act0``, ``u_act1``
     - fakeram_256x64
     - 16.72 x 42
     - Ping-pong activation tiles (128 words used)
   * - ``u_weight``
     - fakeram_256x64
     - 16.72 x 42
     - Weights, two words a reduction step

The wrappers are ``lae_sram_256x128``, ``lae_sram_256x64`` and ``lae_sram_256x32``. The macros are single-port, read data appear one cycle after the address, and their pins are all on one edge on M4. The macro area of a head is 4 x 1404.5 + 3 x 702.2 + 351.1 = 8,076 um2.

Head command path
~~~~~~~~~~~~~~~~~

``head_ingress`` registers the command port and writes the vectors into one of two vector sets, and the memory words into their SRAMs one cycle later. It queues jobs for the sequencer in arrival order. ``head_result`` returns a ``cmd_free`` pulse as each vector set or activation memory is released.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Place
   * - ingress and broadcast
     - ``top_ingress``
     - core
     - West end, one broadcast register stage a column along the spine
   * - reduction
     - ``top_reduce`` (``u_reduce0`` to ``u_reduce3``)
     - core
     - Spine, one node a column
   * - requantizer
     - ``top_requant``
     - core
     - West end
   * - egress
     - ``top_egress``
     - core
     - West end
   * - register file
     - ``top_regs``
     - core
     - West end
   * - ring stop
     - ``top_ring``
     - ring
     - West end, near the south-west corner
   * - pass-through
     - ``top_passthru``
     - pass-through
     - Stage 1 at the west edge, stage 2 at the east edge
   * - resets
     - ``top_reset``
     - each
     - West end

**Ingress.** The ingress registers each accepted beat, decodes the header, checks the heads' free counts, and sends each beat eastward through one register stage a column. The stage of column k drives the command ports of heads k and k + 4. ``cmd_flags[3:2]`` of those heads is tied to k.

**Reduction.** Node k takes result beats from its upper head k, its lower head k + 4 and the node to its east, through small input buffers, and sends its output west. For convolution partials it waits for a beat from all three (two at node 3) and adds them lane by lane. For attention outputs it forwards one head's 8 beats whole, in the order upper head, lower head, then the beats of the 2 (3 - k) heads that come from the east. Node 0 feeds the requantizer.

**Requantizer.** For each value x (INT32) it forms z = sat8((x M + R) >>> s), with M and s from ``REQUANT_ATT`` or ``REQUANT_CONV`` and R = 2^(s-1) for s > 0, else 0.

**Egress.** It packs one head's 32 outputs, or one pass's 24 sums, into one beat, and sets ``out_tlast`` on the eighth head of a round or the third pass of a tile.

**Ring stop and registers.** See *Interface of kakinada-lae*.

**Pass-through.** Two register stages on ``pt_clk`` with no reset. The bus's own valid bit is data to the engine.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. A head has eight chains of about equal length, stitched by placement. The top has eleven: chains 0 to 7 run through chain k of each head in turn, then through the top's core flip-flops, chains 8 and 9 hold the pass-through stages and chain 10 the ring domain. No chain ends on the first stage of a synchronizer. The RTL declares the scan ports and ties the outputs low. The chains are inserted in the flow.

Clock gates are ASAP7 ICG cells behind the wrapper ``lae_clock_gate``, with their test enable on ``scan_en``. The heads gate the vector sets, the lanes' pipeline (the write register's gate), the convolution accumulators and holding register, and the result buffer. The ECO flip-flops belong on the write register's gate or an ungated leaf, never on the accumulators' gate, which does not run in attention mode.

Floorplan
---------

Head
~~~~

The outline is a rectangle of 3:2 at 52% utilization, (macro area + cell area) / 0.52. With about 0.13 um2 a cell and 26,000 cells the first estimate was (8,076 + 3,380) / 0.52 = 22,031 um2, or 182 x 121.5 um. The first synthesis gave twice the cells (run record *First synthesis of both levels*), and the first placement held 1.078 times the netlist's 7,474 um2 of cells (run record *Head layout on the outline from its first placement*). That sets the outline at (8,076 + 8,057) / 0.52 = 31,025 um2. The height snaps to two row heights (0.54 um) and the width to the M5 pitch (0.048 um), so that the mirrored copies sit on track: 216.288 x 144.180 um. The core keeps 0.864 um at the west and east edges and 1.08 um at the north and south edges, which leaves 214.56 x 142.02 um.

The macros are in one band along the north edge, 84 um high and flush with the core edge, pins facing the channels. From west to east:

- ``u_state_e0`` (MY) and ``u_state_o0`` (R0) face channel A.
- ``u_act0`` over ``u_act1`` (MY) and ``u_weight`` over ``u_decay`` (R0) face channel B.
- ``u_state_e1`` (MY) and ``u_state_o1`` (R0) face channel C.

Every macro has one channel on its pin edge, and its other edge abuts the next macro or the core edge. The channels therefore share the core width less six macro columns of 16.72 um: (214.56 - 6 x 16.72) / 3 = 38.08 um. The macros' west edges snap to the 0.048 um grid, where their M4 pins are on track, so each channel is 38.048 um wide and abutting macros stand at most one pitch apart. A channel takes the escapes of two pin edges of about 270 pins, and it also holds logic.

- Rows run across the channels. A channel's lower 21 um holds logic like the lane band. Above that, global placement holds the channel to 10% of its area, so that the escapes keep their tracks and few cells there have nets that cross a macro. The limit is taken away before detailed placement, and the clock tree stage leaves channel cells where placement put them.
- The pocket east of ``u_decay`` and under ``u_weight`` (about 8.4 x 42 um) has no rows, since a cell there could reach only the lane band.
- The lanes, sequencer and ports fill the lane band of about 58 um between the macros and the south edge.
- Signals route on M2 to M5 and clocks on M3 to M5. M5 crosses the macros vertically.
- A strip 0.15 um wide along each macro's pin edge, over the macro's height, is kept free of M2, M3 and M5 from the global route on. The macros have no obstruction on M5, so without it wires ran up the channel right beside the edge and landed their vias on M4 within the spacing of the macro's M4 obstruction and pins. The pins' own stubs cross the strip on M4. No row reaches the strip.

**Power grid.** The grid has M1 and M2 rails on every row and 21 pairs of M5 straps (VDD and VSS, each 0.12 um wide, 0.072 um apart) over the full height of the head, macros included. The M5 straps are the head's supply pins, and they reach the macros' M4 supply rails through V4.

Each strap pair drops a via stack to every rail it crosses, and the stacks take M3 and M4 tracks. A pair must therefore keep at least 5 um from every macro pin edge, where the channel's wires escape and turn into the lane band. The grid's snap to 0.048 um may take up to one pitch off that distance. The pairs are placed as follows:

- In each channel, three pairs stand at a quarter, half and three quarters of its width, 9.5 um apart and 9.5 um from each pin edge.
- Between two channels, a stretch of two macro columns (33.47 um) has a pair 5 um from each pin edge. The 23.16 um between those pairs (less the pair's 0.31 um) is split into steps of at most 10.8 um, so four pairs stand 7.72 um apart.
- At the west and east ends, a stretch of one column has a pair 2 um inside the core edge, which has no pins, and one 5 um from the pin edge. Those pairs are about 9.4 um apart, within 10.8 um, so there are two.

That gives 3 x 3 + 4 + 4 + 2 + 2 = 21 pairs, and every macro, ``u_decay`` included, has a pair over it. The widest gap between pairs in the lane band is about 14.5 um, between each outer pair and channel A's or C's first pair. The grid has 7,246 V2 and V3 stacks, against 12,284 for the former 40 pairs at 5.4 um. OpenROAD's drop estimate on the placed head (default activity, 76 mW) gives 1.91% against 0.87% for the former grid (run *Head floorplan rework*), within the head's 2% but close to it. On the former grid sign-off read 0.35% (run *Head to GDS and its first full sign-off run*), so the estimate runs high. Sign-off's ``ir`` check on the new grid has not been run.

**Pins.** The pins are on the south edge, toward the spine, and they are placed once, at the floorplan. No later step moves them, so the head's abstract is fixed from the floorplan on. The edge is split into a middle group and eight lane slots:

- The middle group is 48 um wide and centred on the edge (x = 84.144 to 132.144 um), where the sequencer and the result unit sit. It holds 155 pins from west to east: the command control, ``cmd_free``, ``rst_n``, ``clk``, ``scan_en``, ``test_mode`` and the result port.
- Slot p holds lane p's command bytes (``cmd_data`` bytes p, p + 8, p + 16 and p + 24), with ``scan_in[p]`` at its west end and ``scan_out[p]`` at its east end, above lane p and scan chain p's strip. Slots 0 to 3 are west of the middle group and slots 4 to 7 east of it. The core width less the middle group gives eight slots of (214.56 - 48) / 8 = 20.82 um, each with 34 pins.

Pins alternate between M3 and M5 tracks. An M5 pin that would come within 0.1 um of an M5 strap goes to M3, because the top's route would otherwise meet an M5 spacing violation there. The place of every pin is in *Head pin table*.

**Clock tree.** The tree clusters the registers in leaves of at most 20 within 40 um, so that a leaf stays inside one lane's span. It balances the clock gates' levels against the ungated branches. The SRAMs are clocked 40 ps ahead of the registers, each through a buffer beside its clock pin at the top of its channel. The tree's target is the 80th percentile of the register arrivals at SS. A trim buffer is added only ahead of a leaf that arrives more than 25 ps before that target, because a tighter window filled the head with chains of trim buffers. A leaf more than 57 ps late loses its trim buffer, if it has one. The placed tree takes 101 trim buffers, and the global route adds 251 more against routed wires (run *Head floorplan rework*).

The head's timing views carry the port registers' mean clock latency in the library comment. These are the registers that take an input pin's data or drive an output pin, so every boundary path starts or ends at one of them. On the early views from the global-route database of run *Head floorplan rework* the latency is 416.9 ps at SS, 315.8 ps at TT and 258.4 ps at FF.

Top
~~~

Two rows of four heads on the spine, columns 0 to 3 from west to east. The heads are placed on a 0.144 um grid, the smallest step that keeps their M3 and M5 pins on the top's tracks. The column pitch is the head's width plus at most 12 um, rounded down to that grid: 228.24 um, which leaves channels of 11.952 um between heads and at the die's west and east edges. The spine is 48 um rounded to 0.54 um, 48.06 um. The die is therefore 2 x 11.952 + 3 x 228.24 + 216.288 = 924.912 um wide and 2 x 144.18 + 48.06 + 2 x 0.54 = 337.500 um high.

The spine carries the broadcast eastward (about 276 wires), the reduction westward (about 136) and the pass-through eastward (288), about 700 horizontal wires on M4 and M6. The pass-through wires cross about 900 um in seven repeater stages. They are drawn at the default rule. The global route's layer assignment is resistance-aware for the 10% of nets with the least slack, which takes them up to the wider layers. The tree clocks the east stage about 50 ps after the west stage, each within the 50 ps that pt_clk's port registers are allowed, and only ports face either stage. Routing is M1 to M7. Ingress and egress are on the west edge, the pass-through enters west and leaves east, and the ring pins are at the south-west corner.

The top's grid has M1 and M2 rails and M5 straps where the top has rows. M6 straps (0.288 um at 5.4 um) and M7 straps (0.288 um at 5.4 um) cross the whole die, heads included, and the M7 straps are the top's supply pins. Each head's M5 straps join the M6 straps where they cross. Most of a head's supply current enters its straps near the head's centre row, so one more M6 pair is centred on each head row's centre line. The grid takes 112 of the spine's 751 M6 tracks. The drop estimate gives 0.69% on VDD and 0.74% on VSS against the top's 1% (run record *Top supply grid for the head with 21 strap pairs*).

The top's clock tree reaches each head's ``clk`` pin earlier than the spine registers by the head's port-register latency at SS, read from the comment of the head's timing view. Both ends of every boundary path are next to the pins, so the top balances its registers against the head's port registers rather than against the head's whole tree, and a head register clocked late would fail hold at FF. The tree's builder balances gated branches against free ones coarsely, so a trim adds delay ahead of early leaves and clock gates, and a clock gate whose registers arrive more than 16 ps after the registers' mean takes its clock one tree level higher. Each constant has a tie cell beside each of its loads. The tree's balance reads its placement estimate, which does not show the balance as routed: on the rebuilt top the core registers came 64 ps earlier at SS on extracted wires than on the estimate, while the heads' branch kept to it. The final step's first round therefore reads the extracted wires before any change, finds the delay at the register tree's root that gives the best worst hold across the heads' boundary at SS and FF (by scaling the root cell's delay with timing derates, in 5 ps steps), and inserts that delay as BUFx4 stages at the root. Every core register moves by the same amount, so no path inside the core changes. The tree's nets are routed first with the builder's double-spacing rules; those rules come off before that round's route, and the clock wires keep the spacing that they were drawn with. The second round repairs slew, setup and hold on the extracted wires at 5 ps margins, and hold into the heads with 10 ps more uncertainty on their clock pins, since the views read that hold about 9 ps better at FF than flat timing does, and the third puts a repeater halfway along each two-pin net whose load stands within 5% of the slew limit, and on a net of more pins a buffer of their own for the loads that lie 20 um or more beyond the rest (on the signed-off top: the scan enables of two far clock gates). The heads' timing models are written from the head's own constraints, so every arc already holds the head's 5% late derate, and a model has one arc from ``clk`` to each output, the late one. Wherever the top is timed with the models (its final rounds, its stage reports, sign-off and the hand-off SDCs), the top's constraints are followed by ``flow/constraints/lae_top.views.sdc``, which sets the early cell derate of the eight head instances to 0.904 (0.95 / 1.05, rounded down): an early arc out of a head is then the head's nominal delay times 0.95, as in a flat timing run of both levels, while the late side keeps both derates and is 5% pessimistic. Without it the top read hold on paths out of the heads about 17 to 20 ps better at SS than flat timing did (run records *Head and top closure*, section *Flat timing*, and *Release 1.0*, section *The views' derate*). The placement, tree and route of the top ran before that file existed, so the final rounds are the first to see it.

Budgets
-------

- Cells: planned at 26,000 a head and 14,000 at the top. The first synthesis gave 54,602 and 40,561, which are the planned sizes from then on. Most of a head is its 24 multipliers with their rounding and pipeline, and most of the top's excess is the requantizer's four 32 x 16 multipliers.
- SLVT at most 28% of the cells. LVT is not limited.
- Static IR drop: 3% a rail in all, 2% inside a head and 1% at the top. The SRAMs count 3.0 mW (256x128), 2.0 mW (256x64) and 1.2 mW (256x32), or 19.2 mW a head.
- Head ports: 45% of the period is outside the head for setup at every port, and the head's constraints give a minimum delay for hold.
- Head pins in the head's timing views: input slew at most 320 ps and output load at most 46.08 fF, the largest slew and load in the standard cells' delay tables. The views have no driving cell, since the top's own wires and buffers drive the pins.
- State loop at SS: SRAM clock to data 0.24 ns (0.218 ns typical, derated 10%), then about 0.8 ns for the channel wire and bank select into the read register. The write register drives four macros over at most 150 um with 0.05 ns setup.
- Top ports: ingress 500 ps, egress 560 ps, pass-through 500 ps in and out, ring 5 ns, scan 3 ns in ``shift``.

Throughput
----------

A token-layer takes 128 cycles, and back-to-back token-layers leave a gap of 0, so a round of all eight heads takes 128 cycles. Its ingress traffic is 8 TOKEN packets of 4 beats, 32 cycles. A tile keeps all 192 multipliers busy for 3 K_h cycles, while the next one loads in 2 K_h + 1 cycles, for K_h of at least 15 (see Convolution). The testbench's sustained workload prints ``FIGURE token_layer_cycles`` (steady state, at most 128) and ``FIGURE conv_macs_per_cycle`` (steady state with K_h = 128, at least 192). Its run on case ``rates`` prints ``FIGURE conv_macs_per_cycle_khN`` for K_h = 15, 14, 11 and 10, each at least the rate given in Convolution, and ``FIGURE tile_to_round_cycles``, measured behind a tile of K_h = 32, which must be exactly 125.

ECO frame
---------

The changed revision forces the decayed term to zero in every lane of a start-of-segment token-layer: an AND on each lane's 17-bit decayed term at the adder input, beside the write register, with the flag delayed to that stage. It is made from the frozen base database by a script, with its RTL change as a patch in ``eco/``. Pins, SRAM placement, the clock tree and the power grid do not move, at most 300 cells are added or moved, and the new flip-flops join an existing clock leaf beside the write registers and the scan chain that passes by. The patch clocks the flag's two flip-flops with ``clk``, as the sequencer's flag is ungated, so they join an ungated leaf: on the write register's gate they would hold a stale flag while the gate is closed. Both revisions are signed off at both levels, and the ECO netlist is proved equal to the patched RTL.
