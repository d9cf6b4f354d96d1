Design review
=============

The plan was reviewed twice before design work, on the requirements and the plan alone, by readers who had no part in it. Each finding below gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Rows R1 to R15 come from the first round and S1 to S6 from the second. Rows T1 to T8 come from a third round on the specification as changed by the first two, read by a reviewer who saw only the requirements, the specification and the interface. Runs are those of the top-level testbench (``+test=NAME``), and cases are the reference model's vector sets, which run ``stream`` plays.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update S[i][j] += k[i] v[j] with o[i] = sum_j S[i][j] q[j] matches the query against the values. One token with k = 64 e0, v = 64 e1, q = 64 e0 and zero decay gives o = 0, where (q.k) v is non-zero at index 1.
     - serious
     - S[i][j] = sat(decay(d[i], S[i][j]) + (v[i] k[j]) >> shift). Lanes share d[i] and v[i], lane p has k[j] and q[j].
     - Model test of the R1 token, case ``basic``, and the workload against the model.
   * - R2
     - A token-layer that starts one cycle after the previous one in the same layer half reads ``u_state_e0`` in the cycle in which the previous one writes group 124 there. A one-cycle stall inside a token-layer does the same.
     - serious
     - The read stream never pauses inside a token-layer, and a token-layer starts after a gap of 0, 2, 4 or at least 5 cycles (spec, State memory and bank alternation). ``res_ready`` never stalls the loop.
     - Run ``gaps`` (paced so that gaps of 1 to 3 cycles are requested) and run ``backpressure``, with the sequencer's assertion that no state macro reads and writes in one cycle.
   * - R3
     - The heads need 512 bits of activations a cycle and the ingress carries 256, so back-to-back tiles reach at most 96 MACs a cycle.
     - serious
     - Each activation tile runs against three column groups with nine columns of weights resident.
     - Run ``workload``, ``FIGURE conv_macs_per_cycle``.
   * - R4
     - At 6 lanes the words of one macro word straddle two lane cycles, so the write-back comes six cycles after the read, an even latency.
     - serious
     - ``LANES`` is 8 and the sequencer stops elaboration for any other value.
     - First synthesis count in runs/.
   * - R5
     - With ``rst_n`` low and ``ring_rst_n`` high, the ring stop accepts a write to a core register that cannot be served, and the handshake cannot return to idle.
     - serious
     - The core's synchronized reset crosses into the ring domain, requests for the engine pass on unchanged while it is set, and the ring side abandons an access in flight.
     - Run ``core_reset``.
   * - R6
     - During ``ring_rst_n`` a synchronously reset output register drops packets for other stops.
     - serious
     - The forwarding register has no reset and loads the ring input every ring cycle.
     - Run ``ring_reset``.
   * - R7
     - The value-key product added without a shift saturates the state on the fourth token at decay 115/128 and k = v = 100.
     - minor
     - The layer's shift is applied to the product before the add.
     - Case ``basic`` (shift 0 and 15, extreme values).
   * - R8
     - A 256-bit q vector and its header cannot share one 256-bit beat.
     - minor
     - Packets are a header beat and payload beats ended by ``in_tlast``.
     - Interface specification, all runs.
   * - R9
     - With K_h = 4 a tile computes in 4 cycles but its 24 partials take 6 cycles on the result bus.
     - minor
     - The specification gives the K_h for full rate. With the holding register's pass rule it is 11, not 6, because the partials reach the register 5 cycles after the pass's last read.
     - Case ``basic`` (K_h = 1, 5, 6, 11) checks results, not rate.
   * - R10
     - A reset asserted asynchronously just before an edge lets the upstream complete a beat that the ingress drops.
     - minor
     - Assertion and release both pass through the synchronizer, and the ports are gated by the synchronized reset.
     - Run ``core_reset`` (reset in mid-traffic, ``in_tready`` low while in reset).
   * - R11
     - The pass-through has no flow control, so a reset of its stages loses writes silently.
     - minor
     - The stages have no reset and there is no pass-through reset.
     - Every run checks the pass-through from its first clocks.
   * - R12
     - ECO flops placed on the convolution accumulators' gated leaf are not clocked in attention mode.
     - minor
     - They join a leaf under the write register's gate, or an ungated leaf.
     - ECO equivalence and case ``sos_eco``.
   * - R13
     - (8,076 + 26,000 x 0.13) / 0.52 gives 182 x 121.5 um, not 188 x 125 um (48.7%).
     - minor
     - First estimate 182 x 121.5 um, set again from the first placement.
     - Floorplan utilization in runs/.
   * - R14
     - The top's units (about 3,300 flops, sixteen 32-bit three-input adders, about 1,150 pass-through repeaters) reach about 18,000 cells as placed.
     - minor
     - Planned size corrected after the first synthesis.
     - First synthesis count of ``lae_top`` in runs/.
   * - R15
     - With both boundary registers next to the pins, a head register clocked 30 ps after the spine register fails hold at FF.
     - minor
     - The top's tree reaches each head's ``clk`` early by the head's insertion delay, and the head's constraints carry minimum delays.
     - Flat timing across the hierarchy at FF.
   * - S1
     - Attention on all heads at full sender rate: one round needs 32 to 48 ingress beats against 128 cycles of compute, so a third set of vectors arrives while both vector sets are in use and overwrites live data. Weights can likewise overwrite those that a tile still reads.
     - serious
     - Each head returns ``cmd_free`` pulses as vector sets and activation memories are released. The ingress counts them and holds a header until its heads have room. WEIGHT and TABLE wait until every head is idle.
     - Run ``workload`` and cases ``modes`` and ``queues`` (the sender never paces itself, and ``queues`` fills every job queue while the egress is held).
   * - S2
     - A tile beat of four 64-bit words for one head needs four cycles of the head's 64-bit activation port, so loading eight heads takes 1,024 cycles against 384 of compute, 72 MACs a cycle.
     - serious
     - A tile payload beat carries one 64-bit word for each of four heads, alternating between heads 0 to 3 and 4 to 7. WEIGHT and TABLE beats use the same layout.
     - Run ``workload``, ``FIGURE conv_macs_per_cycle``.
   * - S3
     - Attention results carry no head number, and the merge order at a reduction node is undefined, so the receiver cannot tell which head an egress beat belongs to.
     - serious
     - Each node forwards one head's 8 beats whole, in the order upper head, lower head, east. Every round uses all eight heads, so the egress order is 0, 4, 1, 5, 2, 6, 3, 7 with one head a beat.
     - Model egress order test, every run compares the egress in order.
   * - S4
     - Start of segment set only on the first token-layer of a segment clears one layer of eight in the changed revision, so the other layers carry the previous utterance's state.
     - serious
     - The flag is set on the first token of a segment for every layer, eight times a segment in each head.
     - Case ``sos`` (all eight layers with non-zero old state) and ``sos_eco`` for the changed revision.
   * - S5
     - Row scales are stored in the decay memory but no equation, multiplier or port applies them, so different scales for rows 0 and 1 give equal outputs.
     - serious
     - y[i] = (o[i] r[i] + 64) >>> 7, with r read beside d and applied by one shared multiplier in ``head_result``, one row every four cycles.
     - Case ``workload`` (random row scales) and the model tests.
   * - S6
     - A ring request accepted in the window before the ring side sees a core reset is taken off the ring and never answered, so the requester waits forever.
     - serious
     - The stop keeps the request until its access completes, and if a core reset cuts it, passes the original request on unchanged in the first empty slot, as for requests during reset.
     - Run ``resets`` (core reset in each cycle of a ring access) and run ``core_reset``.
   * - T1
     - Head 7 receives its TOKENs for rounds 0 to 4 before any other head gets round 0. Its rounds 0 and 1 fill its result buffer with beats that cannot leave before head 3's round 0, rounds 2 and 3 wait for room, and round 4's header waits for a vector set forever, with every other head's round 0 behind it.
     - serious
     - Ordering rule: a TOKEN of round R + 2 only after all eight TOKENs of round R (interface, Flow control at the ingress).
     - The model's generator refuses run-ahead, so every case keeps the rule. The deadlock itself is not run.
   * - T2
     - A TABLE admitted when every vector set is free reaches ``u_decay`` while the last token-layer is still forming y[31] from r[31].
     - minor
     - Every job reads the decay and weight memories for the last time before it frees its resources, and r travels with the row. The head-level rule is stated against the free pulses.
     - Case ``queues`` (table writes that wait for idle heads between tiles and rounds).
   * - T3
     - The full convolution rate at K_h = 11 also depends on the skew between heads and the reduction's buffers, which the specification did not give.
     - minor
     - The specification claims full rate only where it is measured, K_h = 128, and says that below about 16 it is not established.
     - Run ``workload`` (K_h = 128). Open for small K_h.
   * - T4
     - The cost given for a one-token-layer result buffer (130 cycles) does not follow from the pipeline, which gives about 136.
     - minor
     - The figure is for the ten-beat buffer that was run, and names its run record.
     - Run ``workload``.
   * - T5
     - A ring reset that takes effect just after the stop accepts a write leaves it open whether the write was done and whether a response comes.
     - minor
     - Stated: the access or pending response is dropped without a response, and the write may or may not have been done.
     - Run ``ring_reset`` (reset in mid-access).
   * - T6
     - An acknowledge and the core's reset can reach the ring side in the same ring cycle, and the interface did not say which rule applies.
     - minor
     - The acknowledge wins: an access acknowledged no later than the reset gets its response. The core's read-data register has no reset and is not loaded while the core is in reset, so that response carries the value read.
     - Run ``resets`` (core reset swept over every core cycle of a write, and of a read of a register that holds a value other than its reset value, whose normal response must carry that value).
   * - T7
     - If the ring reset cleared the ring-side copy of the core's reset to "out of reset", a request right after a ring reset could be accepted while the core is in reset.
     - minor
     - The synchronizer has no reset.
     - Run ``resets`` (both resets together).
   * - T8
     - A core reset in the middle of a TABLE leaves the words already written, which "the packet is lost" hides.
     - minor
     - Stated in the interface's reset section.
     - Every case rewrites the memories before it reads them.

Head floorplan rework
---------------------

Rows P1 to P7 come from a review of the head's reworked floorplan, power grid, pin plan and clock tree settings before they were committed. We read the changed flow scripts against the specification, the interface, the RTL and the top's use of the head's pins. We also ran read-only analyses in OpenROAD on two databases built from the working tree on commit 77f2e8f. One is the global placement at the flow's density of 0.62, whose placement step did not finish. The other is a placement at density 0.55. Neither is a committed run. Where the committed rework covers a row, the last column names run *Head floorplan rework*, and a row without a test or run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The channels are held to 45% only during global placement, so lane logic fills them. At density 0.55, 1,769 um2 of cells (22% of the cell area) stand in the three channels. Each lane reads and writes macros in both channel A and channel C, so this logic has nets that cross the macro band. At 0.62 the read registers of lanes 3 and 7 stand up to y = 99 um in channels A and C, and a trial global route overflows by 183. Of its 179 overflowing gcells, 177 lie over macros, on nets of lane 5 and ``state_write_data[83]`` to ``[86]`` that join channels B and C. The tree stage then moves every cell of a net that crosses a macro into the row at y = 57.64 um and legalizes from there. At 0.55 that is 1,284 cells (275 um2), against 591 to 679 in earlier heads. Of these, 157 um2 land under channel B's mouth (x = 90 to 130 um), about the area of a whole 10 x 4 um bin for every 10 um of the mouth. That is where the last route left its 233 violations.
     - serious
     - Keep rows in a channel only within 21 um of its mouth, the height that the tree stage leaves alone, or hold a channel's upper part at about 10%. The channels then keep their tracks for the macros' escapes and hold buffers. Run the bin density report after the tree stage too, and stop the stage at any bin over 70%.
     - Run *Head floorplan rework*: the channels are held to 10% above their lower 21 um during global placement, and the tree stage no longer moves channel cells. After the tree, 25 bins of 10 x 4 um are over 70%, the highest at 86.2% at the south edge, against 43 bins and 98.7% at the mouths with the move. The flow does not run the bin density report or stop the tree stage at a bin over 70%, so that part is open.
   * - P2
     - The grid falls from 40 strap pairs to 18. In the lane band the widest gaps between pairs are 19.0 um (x = 27.1 to 46.1, 98.6 to 117.6 and 170.1 to 189.2 um), below the channels' mouths, where the band is densest. A cell there can be 9.5 um from a strap along its M1 and M2 rails, against 2.7 um before. The rails' drop grows with the square of that length, about twelve times, and the head last measured 0.35% against its 2% limit. The top already misses its 1% (1.58% on VDD and 1.68% on VSS, worst inside ``u_head6``), and each of its M6 straps now joins a head at 18 pairs instead of 40. Each joint therefore carries more than twice the current. ``u_decay`` is reached by one pair only (x = 132.2 um).
     - serious
     - Add pairs in the lane band so that no gap there exceeds 10.8 um, and stop them 5 um below the mouths so that the escapes stay clear. The full-height pairs remain the supply pins. Measure the drop of the head and of the top, with the new abstract, before the rework is committed.
     - Run *Head floorplan rework*: three pairs in each channel and pairs at most 10.8 um apart between channels, 21 pairs in all, with gaps in the lane band of at most about 14.5 um. The head's drop is estimated at 1.91% (0.87% for the former grid on the same estimate). Open until ``signoff`` ir confirms it on the head. Top grid: 0.69% on VDD and 0.74% on VSS estimated (run *Top supply grid for the head with 21 strap pairs*), open for ``signoff`` ir on the routed top.
   * - P3
     - Slot p's pins pull lane p's vector and port registers under that slot, so the lanes spread over the whole width (lane centroids from x = 30 to 181 um) while the sequencer stands at channel B's mouth (109, 58 um). At global placement the worst path runs from ``u_sequencer/shared_decay[0]`` through one INVx1 that drives 43 loads (92 fF, 1,436 ps slew) into ``gen_lane[0]``. WNS is -447.5 ps and TNS -60.5 ns, against +306.0 ps at the same step in run record *Head layout from its new netlist*. The placement at density 0.55 repairs this to +209.1 ps, but the flow's density of 0.62 has no finished placement yet. The head's open setup miss (-31.0 ps at SS) is on the same paths, from the sequencer to lanes 0 and 3.
     - serious
     - Hold the sequencer's registers that feed the lanes (``shared_value``, ``shared_decay``, ``shared_weight``, ``pipeline_enable`` and the selects) in the middle of the band with a region. Buffer their fan-out as balanced trees in the placement step before timing repair. Show the placed WNS at 0.62 against the -62.5 ps limit before commit.
     - Run *Head floorplan rework* (density 0.55): setup +129 ps at placement. After the global route's repair four endpoints in ``u_sequencer`` miss by up to 34.6 ps. Open.
   * - P4
     - The trim now lets a leaf stand 25 ps early or 57 ps late against its target, a window of 82 ps against 28 ps before. Meanwhile the port registers are spread over the whole width (``command_data`` registers from x = 30 to 202 um). Sign-off holds every register on a port path within 5% of the period (62.5 ps) of their mean at every corner. Each vector-set clock gate clocks 256 registers that now stand in all eight slots (query registers from x = 44 to 173 um). Its gated branch therefore spans about 130 um and arrives later than the ungated ``command_data`` registers that feed it, across one short wire, which is a hold risk at FF.
     - minor
     - Trim the leaves that hold port registers or vector-set registers at the old tolerance of 8 ps, and use 25 ps only for the other leaves. Report the port registers' spread and each gated branch's arrival in the tree stage.
     - Run *Head floorplan rework*: the views carry the port registers' mean clock latency (416.9 ps at SS), which the top balances against. The 25 ps trim window is kept. Open for ``signoff`` clocks (port skew) and hold at FF on the head.
   * - P5
     - Scan chains are still cut into strips of equal flop count, and those strips do not follow the slots. At global placement the chain ends stand 10 to 77 um from their slot's pins. For example, ``scan_out[7]`` is at x = 215.1 um and the last flop of chain 7 at (160.6, 23.0 um), so each chain's first and last wires cross other chains' strips.
     - minor
     - Cut the strips at the slots' edges and share the middle's flops between chains 3 and 4. Otherwise, end each chain on the flop that may end a chain nearest its pin.
     - Open. ``make scan-shift-head`` checks the shift, not where the chains end.
   * - P6
     - At global placement the write registers of lanes 3 and 7 stand in channels A and C (up to y = 92 and 67 um), and the tree stage moves such cells to the mouths, the densest rows (P1). The change order must legalize 17 AND gates for each lane within 10 x 5 um of its adder, and add two flag registers and a tree of nine drivers across all eight lanes. This is on a routed base where every reroute so far met DRT-1231.
     - minor
     - Keep about 10% of the sites free within 5 um of each lane's write register, with padding or a density screen. Run the change order's script on the reworked base before the base is frozen.
     - Open until the change order is placed on the reworked base. The ECO stage (at most 300 cells added or moved, with legalization at the first clearing of fill).
   * - P7
     - *kakinada-lae specification*, section Floorplan, still gives channels of 22 um, soft blockages that keep cells out of the upper channels, pins grouped as command, result and scan, and an outline of 212.256 x 141.480 um. *Head pin table* comes from run head_final, and *kakinada-lae*, section Known weaknesses, still says that pins are placed again after placement.
     - minor
     - Derive the channel width (core width less six macro columns, divided by three, 38.048 um), the strap positions and the slots in the specification. Regenerate the pin table from the first reworked head that is handed off.
     - *kakinada-lae specification*, section Floorplan, and *Integration of kakinada-lae* follow the rework, and *Head pin table* is generated from the abstract of run *Head floorplan rework*. *kakinada-lae*, section Known weaknesses, still says that pins are placed again after placement, and stays open.
