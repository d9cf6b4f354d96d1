Top layout against the new head's early views
=============================================

Run: ``make views-head-early`` and ``make route-top TOP_HEAD_VIEWS=early TOP_THREADS=8``, then the rest of the top's flow, in the session of commits 182ebd1 to the commit that adds this record. Figures are the tools' own lines from build/lae_top/logs and reports.

Why the top was built again
---------------------------

The top of the session before had been built against early views of the head's previous layout, and its global route was taken up again in this session and sent into detailed routing. The abstract of the rebuilt head differs from the old one in the places of its pins (``place_pins`` follows the cells after the first global placement), for example::

    <       LAYER M3 ;
    <         RECT  100.224 0 100.242 0.037 ;
    ---
    >       LAYER M5 ;
    >         RECT  102.816 0 102.84 0.084 ;

so that route would have met the heads at the wrong places. It was stopped in its second iteration (18,857 violations after the first, 37 minutes at 4 threads) and the top was built again from its floorplan with the new head's early views: the abstract from the head's clock-tree database, which carries the final pins, and timing models from its global route, one corner a session. The top now reads the head's views from copies of its own (build/lae_top/head_views) that are rewritten only when their content changes.

Floorplan to clock tree
-----------------------

::

    outline: die 908.784 x 332.100 um, 301807 um2; heads 212.256 x 141.480 um; channels 11.952 um (edges 11.952 um), spine 48.06 um
    scan: chain 0 has 885 flops, ends on u_egress/g_segment\[2\].value\[8\]$_DFF_P_
    scan: chain 8 has 286 flops, ends on u_passthru/west_stage\[15\]$_DFF_P_
    scan: chain 9 has 290 flops, ends on u_passthru/west_stage\[14\]$_DFF_P_
    scan: chain 10 has 103 flops, ends on u_reset/u_ring_sync/stage2$_DFF_P_
    worst slack max 20.1
    vt share: SLVT 1350 of 48242 cells, 2.8%, LVT 21504, RVT 25388
    head insertion delay: 437.6 ps at the slow corner
    clock balance: 1 delay stages, head pins at 487.7 ps, core registers at 928.1 ps, offset -2.7 ps
    worst slack max 9.50
    worst slack min 8.02

The heads' ``clk`` pins are reached 440.4 ps before the spine's registers, against the head's insertion delay of 437.6 ps in its early slow view (R15).

Global route
------------

The clock nets take M3 to M7 and the signal nets M2 to M7, all layers keeping 75% of their tracks. The first route::

    Total         15500763       1701306           10.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1068895 um
    [INFO GRT-0303] Global routing runtime = 00:00:29
    global route congestion markers 4 in the first route, 0 after repair

The first route's report still lists four gcells over capacity in the two-dimensional route (x = 188.7 to 191.0 um, y = 149.3 um, the spine's south edge over the first lower head, among ``u_reduce0``'s nets and clock nets), although its layer assignment ends with no overflow; the script now counts them beside the overflow, and any left after the repair's incremental route stops the flow (there were none). Repair with routed wires::

    before repair:
    worst slack max -107.17
    worst slack min -70.28
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    [INFO RSZ-0046] Found 3322 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 194 hold buffers.
    vt share: SLVT 1463 of 58174 cells, 2.5%, LVT 24291, RVT 32420
    after repair:
    worst slack max -14.09
    worst slack min 7.20
    tns max -96.67

Setup is 14.1 ps short with estimated parasitics (TNS -96.7 ps) and went into detailed routing so; the top has no repair on extracted wires, so sign-off reads what detailed routing leaves.

Detailed route
--------------

Violations after each of the 24 iterations, at 8 threads beside the head's detailed route (16:19 to 18:05)::

    17443 2657 1621 84 32 32 16 16 16 16 16 16 16 16 16 16 16 16 16 16 ...

All 16 are M5 spacing between a head's pin and the head's own supply strap, at the south edge of the four upper-row heads (y = 190.08 um), for example::

    violation type: Metal Spacing
    	srcs: net:res_data\[130\] net:VSS
    	bbox = (422.0400, 190.0800) - (422.0640, 190.1640) on Layer M5

The head's abstract puts three of its M5 pins 0.024 um from its M5 supply straps: ``cmd_data[131]`` in the 0.072 um gap between a VSS and a VDD strap, ``cmd_data[204]`` and ``res_data[2]`` beside one. Reached from below, each makes one or two violations; the lower row, whose pins are reached from above, shows none. The first DRC repair round took up the wires of 1,695 nets, every net on the heads' pins, since each violation's window held a head; macros are now left out of the window, and a violation inside a macro's outline that names a supply net is counted and left, since no route at the top mends it::

    drc repair: 16 violations between a macro's pin and its supply, left as they are
    detailed route: 16 violations, places in build/lae_top/reports/5_route/drc.rpt

Final database and GDS
----------------------

The fill step checks the placement and writes the final database, from which the DEF, netlist and SPEF are written, and the GDS is streamed with the heads as empty cells (the head has no layout yet). The flow's own report on the extracted wires, one corner a session with the head's early views::

    6_final at the slow corner, parasitics extracted (6_final.spef)
      setup  worst    -39.5 ps  total     -403.2 ps
      hold   worst      9.4 ps  total        0.0 ps
      clock  clk registers       7081, arrival 872.4 to 992.0 ps (mean 916.3), slew at most 55.8 ps
      clock  head pins              8, arrival 439.9 to 461.6 ps (mean 452.6), slew at most 25.5 ps
    6_final at the typical corner, parasitics extracted (6_final.spef)
      setup  worst    145.1 ps  total        0.0 ps
      hold   worst     -4.2 ps  total      -46.5 ps
      clock  clk registers       7081, arrival 678.4 to 787.9 ps (mean 717.5), slew at most 43.8 ps
    6_final at the fast corner, parasitics extracted (6_final.spef)
      setup  worst    216.9 ps  total        0.0 ps
      hold   worst    -21.0 ps  total    -1452.1 ps

On extracted wires the registers' clock arrives 79 ps earlier on average than the global route estimated (mean 916.3 against 995.5 ps at SS) and the heads' pins 35 ps earlier (452.6 against 487.5 ps), so the heads' pins now lead the registers by 464 ps against the head's early insertion delay of 437.6 ps. The setup misses at SS are on the pass-through's output stage (``u_passthru``), the hold misses at FF on scan paths between ``u_reduce0``'s slots; neither was traced further in this run. The top has no repair on extracted wires yet, as the head's final step has. The layout picture is ``doc/images/lae_top_routed.png``.

The first stream of the GDS stopped on ``Duplicate MACRO name: lae_head``: KLayout reads every LEF in the DEF's folder, which held the placeholder abstract. The placeholder now lives in a folder of its own.

Scan shift on the routed netlist
--------------------------------

``make scan-shift-top SCAN_TOP_NETLISTS="build/signoff_full/lae_top/layout/final.v build/lae_head/3_place.v"``: the routed top's netlist as sign-off wrote it, with the new head's placed netlist in each of the eight heads (the head has no final netlist)::

    chain 0: 8885 flops, 8903 bits out after 8885 cycles, inverted, all as shifted in
    chain 7: 8886 flops, 8902 bits out after 8886 cycles, not inverted, all as shifted in
    chain 8: 286 flops, 17502 bits out after 286 cycles, not inverted, all as shifted in
    chain 9: 290 flops, 17498 bits out after 290 cycles, not inverted, all as shifted in
    chain 10: 103 flops, 17685 bits out after 103 cycles, inverted, all as shifted in
    shifted 17787 cycles at 10.0 ns
    SCAN SHIFT PASS
    scan_shift: build 902 s, shift 2 s

Chains 1 to 6 read as chain 0.

Repair on extracted wires, tried
--------------------------------

A final step like the head's (commit c7e58e9) extracted the routed top, repaired slew with ``test_mode`` released from its case analysis, then setup and hold, and routed the changed nets again. In that session, with the slow and fast corners loaded together and one set of extracted parasitics, the slack read differently from the one-corner report above::

    before repair:
    worst slack max 98.08
    worst slack min -123.67
    [INFO RSZ-0038] Inserted 16 buffers in 5 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 591 hold buffers.
    repair: wires of 1779 nets taken up

so setup was not repaired at all, and hold was repaired against -123.7 ps where the one-corner report reads -21.0 ps. The first incremental detailed route then counted ``757186 violations`` at 20% of its first iteration and was stopped; the step was taken back out (commit dc578d7), and the top's final database is the fill check's, as signed off. Two things to settle before it is tried again: repair one corner at a time with that corner's parasitics, and find why the incremental route meets so many violations (the step removes fill with ``remove_fillers``, which may leave the decap cells in place while ``detailed_placement`` moves cells among them).

Open from this run
------------------

- The head's pin placement must keep its M5 pins clear of the strap pairs (16 violations here).
- A repair on extracted wires at the top, as in the head's final step, for setup -39.5 ps and hold -21.0 ps.
- A buffer on ``test_mode`` (1.49 ns of slew at SS at the synchronizers' bypass gates).
- The top against the head's final views and GDS, once the head is routed.
