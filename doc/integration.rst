Integration of kakinada-lae
===========================

The engine is delivered as one block, ``lae_top``, in ASAP7 at 800 MHz. It holds eight hardened copies of the head partition ``lae_head``, placed in two rows on either side of the spine: ``u_head0`` to ``u_head3`` in the upper row (R0) and ``u_head4`` to ``u_head7`` in the lower row (MX), so head k and head k + 4 face each other across the spine in column k. All eight heads share one layout and one set of timing models. These notes give what the chip's integration needs at both levels: the top as a block of the chip, and the head as a macro of the top.

Neither level is signed off yet. The open items, with their figures, are in *kakinada-lae*, section Status, and we do not repeat them here.

Hand-off views
--------------

``make views`` builds the views of each revision into ``build/views/<revision>/<level>/``. They are built from the final databases and are not committed. Each revision folder holds ``manifest.sha256`` with the hash of every file.

.. list-table::
   :header-rows: 1

   * - View
     - ``lae_head``
     - ``lae_top``
   * - Layout
     - ``lae_head.gds``
     - ``lae_top.gds``, with the heads' layout in it
   * - Abstract
     - ``lae_head.lef``
     - none
   * - Timing models
     - ``lae_head.SS.lib``, ``lae_head.TT.lib``, ``lae_head.FF.lib``
     - none
   * - Netlist
     - ``lae_head.v``
     - ``lae_top.v``, with the heads as instances of ``lae_head``
   * - Parasitics
     - ``lae_head.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``lae_top.SS.spef``, ``.TT.spef``, ``.FF.spef``
   * - Constraints
     - ``lae_head.func.sdc``, ``lae_head.shift.sdc``
     - ``lae_top.func.sdc``, ``lae_top.shift.sdc``

Note that the kit has one set of extraction rules, so the three SPEF files of a level hold the same wires, and the corners differ only in the cells' Liberty. The SDCs are written by OpenSTA from the project's constraints read on the final database, so they stand alone, and each names the register that its port budgets count from, the one nearest the mean clock arrival. The SRAMs have no layout in ASAP7, and they are empty cells in both GDS files.

A flat timing run needs the top's netlist and SPEF, the head's netlist and SPEF once for each of the eight instances, and the top's SDC. The head's SDC and timing models are for timing a head alone or the top through the models.

Pins
----

Top
~~~

Every pin of the top is on its west edge except the pass-through output, which leaves on the east edge. On the west edge the ring port sits at the south-west corner and the egress port below the spine. The pass-through input, the clocks, ``rst_n`` and the scan pins take the spine's height, and the ingress port sits above the spine. Counts are from the top's RTL.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Clock
     - Edge
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - ``clk``
     - west, spine
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``
     - 256, 1, 1
     - in
     - ``clk``
     - west, above the spine
   * - ``in_tready``
     - 1
     - out
     - ``clk``
     - west, above the spine
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``
     - 256, 1, 1
     - out
     - ``clk``
     - west, below the spine
   * - ``out_tready``
     - 1
     - in
     - ``clk``
     - west, below the spine
   * - ``pt_clk``, ``pt_in_data``
     - 1, 288
     - in
     - ``pt_clk``
     - west, spine
   * - ``pt_out_data``
     - 288
     - out
     - ``pt_clk``
     - east, spine
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - 1, 1, 1, 48
     - in
     - ``ring_clk``
     - west, south-west corner
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 48
     - out
     - ``ring_clk``
     - west, south-west corner
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 1, 1, 11
     - in
     - chain's own
     - west, spine
   * - ``scan_out``
     - 11
     - out
     - chain's own
     - west, spine

That is 614 inputs and 607 outputs.

Head
~~~~

The head's pins are all on its south edge, toward the spine, on M3 and M5. They are placed once, at the head's floorplan, and no later step moves them. Counts are from the head's RTL.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Direction
     - Place on the south edge
   * - ``cmd_valid``, ``cmd_sel``
     - 1 each
     - in
     - middle group
   * - ``cmd_kind``, ``cmd_addr``, ``cmd_flags``
     - 3, 8, 4
     - in
     - middle group
   * - ``cmd_free``
     - 2
     - out
     - middle group
   * - ``rst_n``, ``clk``
     - 1 each
     - in
     - middle group
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - middle group
   * - ``res_ready``
     - 1
     - in
     - middle group
   * - ``res_valid``, ``res_last``, ``res_kind``
     - 1 each
     - out
     - middle group
   * - ``res_data``
     - 128
     - out
     - middle group
   * - ``cmd_data``
     - 256
     - in
     - bytes p, p + 8, p + 16 and p + 24 in slot p
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - chain p at the west and east ends of slot p

That is 286 inputs and 141 outputs, 427 signal pins.

The middle group is 48 um wide and centred on the edge, where the head's sequencer and result unit sit, and it holds its 155 pins in the order of the table. Slots 0 to 3 lie west of it and slots 4 to 7 east of it. Each slot holds the 34 pins of one lane and its scan chain, above that lane and the chain's strip. The core's width less the middle group gives eight slots of (214.56 - 48) / 8 = 20.82 um. The pins alternate between M3 and M5 tracks, and an M5 pin that would come within 0.1 um of a supply strap is put on M3. In the abstract of run *Head floorplan rework* 222 pins are on M3 and 205 on M5, and the pins' centres span:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x from (um)
     - x to (um)
   * - slot 0
     - 34
     - 1.161
     - 21.372
   * - slot 1
     - 34
     - 22.005
     - 42.204
   * - slot 2
     - 34
     - 42.813
     - 63.036
   * - slot 3
     - 34
     - 63.621
     - 83.817
   * - middle group
     - 155
     - 84.285
     - 131.985
   * - slot 4
     - 34
     - 132.453
     - 152.652
   * - slot 5
     - 34
     - 153.261
     - 173.484
   * - slot 6
     - 34
     - 174.105
     - 194.316
   * - slot 7
     - 34
     - 194.913
     - 215.100

The coordinates of every pin, and the supply straps, are in *Head pin table*. That table is generated from a head's abstract (``make pin-table``) and names the run that wrote it. Since the pins are fixed at the floorplan, it holds for every head built from the same floorplan, and it is generated again whenever the floorplan changes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, ``func``
     - Period, ``shift``
     - Reaches
   * - core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - the heads, ingress, reduction, requantizer, egress, registers, the core side of the ring handshake
   * - pass-through
     - ``pt_clk``
     - 1.00 ns
     - 10 ns
     - the two pass-through stages
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring stop

The three clocks are asynchronous to each other. The constraints take 3% of each period as setup uncertainty, 8 ps for hold and 5% on-chip variation each way.

Inside the top, the tree must reach each head's ``clk`` pin earlier than the spine registers by the head's port-register latency, since both ends of every path between the spine and a head stand next to the pins. That latency is the mean clock arrival, from ``clk``, at the head's registers that take an input pin's data or drive an output pin. Each of the head's timing models carries it in its library comment, and the top's clock tree reads it from the SS model. On the signed-off head's views (run *Head and top closure*, commit c635972), rising edges:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base head (ps)
     - Change-order head (ps)
   * - SS
     - 341.7
     - 341.8
   * - TT
     - 257.9
     - 258.0
   * - FF
     - 209.9
     - 210.0

The top's tree is balanced to the SS figure. On the top rebuilt from placement on the signed-off head (run record *Head and top closure*, commit 3d3cd76), the tree reached the heads' ``clk`` pins at 517.2 to 519.6 ps at SS and the core registers at a mean of 856.5 ps, 3.6 ps off the head's 341.7 ps (placement estimate). On that top's detailed route, read with the sign-off's SPEF one corner at a time, the core registers' mean was 798.6 ps at SS and 507.7 ps at FF, and the heads' pins 523.9 to 545.4 ps and 374.3 to 392.6 ps. The heads' port registers then stand 67 to 88 ps (SS) and 77 to 95 ps (FF) after the core registers, which costs hold at the heads' inputs (-37.7 ps at FF before the final rounds). The top's final step therefore begins with a round that sets the register tree's root against the heads' branch on the extracted wires: on that top it chose 55 ps at FF, the best worst hold across the boundary (+14.6 ps into the heads, +15.8 ps out of them, both corners, before repair), and inserted four BUFx4 stages (54.5 ps at FF). An integrator who builds a different top should read the heads' ``clk`` arrivals and the core registers' mean on extracted wires, not on the tree's estimate. On the signed-off top (run record *Head and top closure*, section *Top: the timing and repeaters rounds, and the full run*, commit e25955c; the flow's report on its extraction), the heads' ``clk`` pins are reached at 543.2 to 564.7 ps at SS and 389.5 to 407.8 ps at FF, and the core registers at a mean of 934.0 ps and 590.0 ps.

For the chip, the top's port budgets count from the register nearest the mean clock arrival of each clock inside the top (the reference register in the views' SDCs). The chip's registers on those paths must be clocked at about the same arrival. On the top of release 1.0 (sign-off's full run in the release run, commit cb2fd59) the mean arrival that the budgets count from was 852.5 ps at SS, 654.9 ps at TT and 541.0 ps at FF after ``clk`` (pt_clk 571.2, 454.2 and 387.1 ps; ring_clk 131.9, 100.0 and 81.8 ps). A flat timing run of both levels (``make flat-timing``) takes the same reference, the mean over the top's own registers, and prints the mean over both levels beside it, which the heads' 64,000 registers dominate: 842.5 ps at SS in the release, and 845.1 ps against the top's 877.4 ps on the top of commit e25955c, where counted from it the output ``in_tready``'s +12.7 ps read -21.1 ps (run records *Head and top closure*, section *Flat timing*, and *Release 1.0*, section *The flat run's port reference*). The budgets here are the top's, as sign-off reads them.

Resets
------

Both resets are active low and asynchronous at the pins. The clock of the domain must run while its reset is low. Each clock may run slower than rated. ``ring_rst_n`` must reset every stop of the ring: a ring reset drops an access in progress without a response, so a requesting stop that is not reset with it waits for ever.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Path
   * - ``rst_n``
     - 64 ``clk`` cycles, or 11 ``clk`` plus 6 ``ring_clk`` cycles where longer
     - Two-stage synchronizer at the west end, then registered once a spine column and once in each head
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Two-stage synchronizer in the ring domain

The lengths are derived in *kakinada-lae specification*, section Resets, and what each reset clears is in *Interface of kakinada-lae*, section Resets. The head's ``rst_n`` is a registered synchronous reset from the spine and is never a chip signal. The constraints bound each reset pin's path to its synchronizer's first stage by one core period (1.25 ns) and do not check its hold. With ``test_mode`` at 1 both synchronizers are bypassed, so that the tester controls reset during capture.

Power
-----

The head's supply pins are 21 pairs of M5 straps, ``VDD`` and ``VSS``, which run its full height. The top's M6 and M7 straps run over the whole die, with one more M6 pair on each head row's centre line, and join each head's M5 straps where they cross. The top's M7 straps are its supply pins toward the chip. The straps' places are in *Head pin table*, and their derivation in *kakinada-lae specification*, section Floorplan. The SRAMs are supplied from the head's M5.

The static drop budget is 3% of the supply in all, 2% inside a head and 1% at the top. No sign-off ``ir`` figure exists yet for the reworked head or for the top on its grid. The figures so far:

.. list-table::
   :header-rows: 1

   * - Level and grid
     - Drop
     - Source
   * - head, 21 strap pairs
     - 1.91% (estimate)
     - run *Head floorplan rework*
   * - head, former 40 pairs
     - 0.87% (estimate), 0.35% (sign-off)
     - runs *Head floorplan rework* and *Head to GDS and its first full sign-off run*
   * - top, reworked grid with the 21-pair head
     - 0.69% on ``VDD``, 0.74% on ``VSS`` (estimate)
     - run *Top supply grid for the head with 21 strap pairs*
   * - top, former grid with the 40-pair head
     - 1.58% on ``VDD``, 1.68% on ``VSS`` (sign-off)
     - run *Top on the head's final views, and its first full sign-off run with the heads' layout*

The head's estimates are OpenROAD's ``analyze_power_grid`` on the placed head at default activity (76 mW). On the former grid that estimate read well above sign-off, so it bounds the head's drop rather than predicts it. Run *Head to GDS and its first full sign-off run* measured 58.0 mW for one head, counting the SRAMs at the specification's 3.0 mW (256x128), 2.0 mW (256x64) and 1.2 mW (256x32), or 19.2 mW a head.

Port budgets
------------

The budgets are those of the constraints (``flow/constraints``). Each counts from the reference register of its clock. Hold takes no credit from the other side. An input may change right at the reference arrival (minimum delay 0), and an output must be accepted as it changes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the top, ``func``
     - Outside the top, ``shift``
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tready``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``pt_in_data``, ``pt_out_data``
     - ``pt_clk``
     - 500 ps
     - 500 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500 ps
     - 3 ns
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``pt_clk``
     - 500 ps
     - 3 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``ring_clk``
     - 5 ns
     - 3 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1.25 ns to the first register
     - at most 1.25 ns to the first register

Every input of the top is driven by ``BUFx2_ASAP7_75t_R`` in the constraints, and every port but the clocks is loaded with 4 fF, the pass-through pins with 10 fF.

Every port of the head has 45% of the period outside it for setup, 562.5 ps in ``func`` and 4.5 ns in ``shift``, since the spine registers that drive and sample the head stand next to its pins. In the head's own constraints its inputs are driven by ``BUFx2_ASAP7_75t_R`` and its outputs loaded with 4 fF. Its timing models are written without any driving cell, because the top's own wires and buffers drive the pins. They are written from the head's constraints, 5% on-chip variation included, so every arc holds the late derate already and each output has one arc, the late one. A top timed with them derates them again with its own constraints; for hold, the early derate of the head instances must then be 0.95 / 1.05 = 0.904, or paths out of a head read about 20 ps better at SS than they are. The top's constraints do so in ``flow/constraints/lae_top.views.sdc``, read after each mode's SDC; its hand-off SDCs include it. The late side stays derated twice, 5% pessimistic. Instead every input pin carries a slew limit of 320 ps and every output pin a load limit of 46.08 fF, the largest slew and load in the standard cells' delay tables, so that the top's timing flags a pin driven outside the model's tables.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop (SDFH) and every clock gate has its test enable on ``scan_en``. In ``shift`` all three clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. Each SDFH stage takes the inverted output of the stage before it, so a chain of odd length comes out inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Length
   * - 0 to 7
     - ``clk``
     - Chain k of each head in turn, then the top's core flip-flops
     - 8,885 or 8,886
   * - 8
     - ``pt_clk``
     - Pass-through stages
     - 286
   * - 9
     - ``pt_clk``
     - Pass-through stages
     - 290
   * - 10
     - ``ring_clk``
     - Ring domain
     - 103

A head has eight chains of 1,000 flip-flops. The lengths are those of the final netlists of runs *Head to GDS and its first full sign-off run* and *Top on the head's final views, and its first full sign-off run with the heads' layout*, where ``make scan-shift-head`` and ``make scan-shift-top`` shifted every chain as shifted in. The chains are stitched in the flow, and each level's build holds its chain order (``scan_chains.txt``).

``test_mode`` is read only by the top's reset synchronizers. The head's ``test_mode`` pin is kept for a common test interface and is not read inside the head.

Base and ECO revisions
----------------------

Both revisions are handed off with the same set of views. They differ in one function: in the ECO revision a start-of-segment token-layer also forces the decayed term to zero in every lane, so the layer restarts from the value-key product, where the base clears only the output accumulator (*kakinada-lae specification*, sections Attention and ECO frame). Software that relies on the flag must know which revision it runs on.

The change is made from the base head's routed database. Its pins, SRAM placement, clock tree and power grid do not move, so the head's abstract stays the base's and the top's floorplan holds. At most 300 cells are added or moved in a head. The new flip-flops join the scan chains that pass by, so those head chains, and the top chains through them, grow by the new flip-flops. In the signed-off change-order head (run *Head and top closure*, commit 32b822e) the stage added 169 cells and moved none, and the two flag registers joined chain 3, which has 1,002 flip-flops; the other seven chains keep 1,000. Its abstract equals the base's, and its timing models differ from the base's by the new paths only (port-register latency within 0.1 ps, table above). The top's timing with the changed heads comes from ``make final-top-eco``: on the top of release 1.0 (run *Release 1.0*, commit cb2fd59) it reads the same slack as the base, setup +3.6 ps and hold +14.7 ps at SS, hold +8.2 ps at FF, and the top's chain 3 holds 8,901 flip-flops (16 more). ``build/views/eco/`` holds the views once ``make views`` has run.

What the figures rest on
------------------------

ASAP7's SRAM macros (fakeram) have a typical timing view only. The constraints use it at every corner and derate the SRAMs' cell delays by 10% each way, against 5% for the standard cells. Every timing figure through an SRAM, the head's models among them, is therefore an estimate, and so are the SRAM power figures above, which are the specification's counts and not measurements. The SRAMs have no layout, so the GDS shows their outlines as empty cells and their pins only in the abstracts.
