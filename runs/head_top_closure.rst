Head and top closure
====================

Runs of 26 December, on the head's third placement (record *Head floorplan rework*) and the top built on its views. Figures are the tools' own lines from the logs of the runs named; trials ran in scratch folders with the committed scripts of the commit named, at the thread counts given.

Head: DRC repair on the routed database
---------------------------------------

Trials of ``route_drc_repair.tcl`` on the third placement's detailed route (38 violations), in a scratch folder at 8 threads, commit 1704031 and edits of it as named. Each round takes up the wires of the nets named in a violation, of the small nets on cells within a window around it and, from 1704031 on, of the nets whose wires cross that window on any layer, and routes them again for at most 16 iterations. Violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets taken up
     - Violations by iteration
   * - 1, window 0.5 um
     - 164
     - 1,917, 322, 251, 160, 140, 112, 104, 77, 32, 32, 32, 15, 15, 14, 14, 14 (about 25 minutes)
   * - 2, window 2 um
     - 351
     - 2,969, 459, 326, 263, 239, 230, 214, 206 (stopped)
   * - 2, window 0.5 um
     - 103
     - 1,157, 248, 142, 88, 88, 38, 38, 34, 34 (stopped)
   * - 1, window 0.5 um, M2 and M3 kept clear 0.6 um along the pin edge near each violation, also below the macro
     - 164 and 53
     - 5,259, 1,660, 1,313, 1,200 (stopped)
   * - the same, 0.15 um wide
     - 164 and 50
     - 3,129, 972, 859, 730 (stopped)
   * - the same, 0.15 um wide, alongside the macro only
     - 164 and 11
     - 2,373, 533, 368, 264 (stopped)

Each round moved the violations along the same two edges rather than removing them. The 14 left after the first round all stand at the pin edges of ``u_state_o0`` (x = 55.632 um) and ``u_state_e1`` (x = 160.624 um), the two state SRAMs whose corners face the die's middle: ten are metal spacing or end-of-line spacing on M4 between the macro's M4 obstruction or pins and the M4 landing of a wire running on M3 right beside the edge, the rest M2 and M3 shorts at the macro's lower corner. The wires are long repeater nets from the lane band's middle (x = 115 to 122 um) to the SRAMs' upper pins (address and write data, y = 106 to 132 um), which turn up the channel at those corners, and the read data that come down past them. A strip kept clear during a round, on a database already routed through the corner, only took the pins' own escapes' room.

Changes taken from these trials:

- ``route_drc_procs.tcl`` (1704031): wires that only pass through a violation's window are taken up too, and every round keeps the 0.5 um window.
- ``route_global.tcl``: a strip four M3 tracks wide (0.15 um) along each SRAM's pin edge, over the macro's whole height, is kept free of M2 and M3 from the global route on. No cell stands under any of the eight strips (the script checks it); the pins' own stubs cross them on M4.
- ``backend.mk``: two rounds of DRC repair after the detailed route, and the final step's repair on extracted wires (slew with 5% margin, setup with 5 ps, hold with 15 ps), with the same rounds after its route.

Head: the route with the pin-edge keep-out
------------------------------------------

Each route starts from the third placement's clock-tree database (placement and tree unchanged) and runs ``make final-head`` at 8 threads: with M2 and M3 kept free in the build folder, on the scripts of 1704031 with the keep-out and repair settings of dbb8bbc but without M5 in the strip, and with M2, M3 and M5 kept free in a scratch folder at dbb8bbc. The global routes have no overflow; after the repair on the global route's estimate, setup is +164.75 ps and hold +7.65 ps with M2 and M3 kept free, +165.79 ps and +9.16 ps with M5 too.

Detailed route, violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - No keep-out (record *Head floorplan rework*)
     - M2 and M3 kept free
     - M2, M3 and M5 kept free
   * - 0 to 5
     - 28,008, 5,576, 4,380, 1,184, 768, 697
     - 27,828, 5,649, 4,530, 1,053, 674, 600
     - 28,220, 6,179, 4,914, 1,402, 1,036, 960
   * - 6 to 11
     - 542, 509, 504, 461, 412, 345
     - 535, 521, 509, 423, 413, 318
     - 749, 741, 658, 556, 514, 442
   * - 12 to 17
     - 274, 250, 177, 153, 145, 557
     - 279, 108, 50, 50, 36, 37
     - 363, 271, 245, 174, 84, 82
   * - 18 to 23
     - 147, 57, 57, 38, 38, 38
     - 26, 24, 24, 19, 19, 19
     - 30, 29, 23, 23, 7, 7 (and 7 at iterations 22 and 23)
   * - time
     - 81 min at 6 threads
     - 57 min at 8 threads, beside the top's route
     - 83 min at 8 threads, the top's route beside it until the 10th iteration

With M2 and M3 kept free, the 19 left are all on M4 at the same two pin edges (13 metal spacing, 6 end-of-line spacing), between the macro's M4 obstruction or pins and the M4 landing of a via from M5: one of them, ``net9426``, runs on M5 at x = 160.656 um, 0.032 um from ``u_state_e1``'s edge, from y = 62.35 to 73.13 um, and its VIA45 at 160.645 um lands M4 0.021 um from the macro. The macros have no obstruction on M5, so the strip now keeps M5 free too.

With M5 kept free as well, the route ends with 7 violations, all at ``u_state_e1``'s lower corner (x = 160.8 to 162.4 um, y = 58.3 to 59.4 um): six M3 shorts between wires that turn down past the corner, and one M2 short and one M3 spacing where a wire meets the strip's lower end. The pin edges themselves are clean. A DRC repair round on those 7 (146 nets taken up) met 1,705 in its first iteration and stood at 287, 189, 142, 111, 102, 90 and 84 after the next seven, when it was stopped. The rounds are off on the head since (``HEAD_DRC_REPAIR_ROUNDS = 0``), and the final step runs on the route as it ends.

Head: the final step on the keep-out route
------------------------------------------

``make final-head`` in a scratch folder at 8 threads from the 7-violation route, with no DRC repair round. On the extracted wires before repair: setup +181.24 ps, hold -10.76 ps. ``repair_design`` found 13 slew violations and inserted 5 buffers; the hold repair, with its 15 ps margin, found 866 endpoints under the margin and inserted 876 delay cells. The wires of 867 nets on changed cells and of 2,133 nets crossing the 881 changed cells were taken up, and the route's first iteration stood at 12,292 violations. The router then stopped twice with DRT-1231 (the scan input of ``u_result/gen_entry[6].gen_word[1].stored[19]``, then the scan enables of two lane write registers); each time the wires crossing those cells were taken up (7 and 4 nets) and the route started again: 12,292, 881; 13,188, 1,761; 13,804, 2,337, 2,029, 1,568, 1,507, 1,505, 1,483, when it was stopped after 43 minutes. A repair of this size does not belong on the routed head: 876 delay cells land among routed wires. The hold margin has to be won before the detailed route (the global route's repair left +7.65 ps and +9.16 ps on its estimate, and extraction read -10.76 ps), so that the final step only mends the last few endpoints. On that route's extracted wires, 9 endpoints stand under 0 ps of hold at FF, 10 under 2 ps, 17 under 5 ps, 55 under 10 ps and 864 under 15 ps: the global route's repair leaves a wall of endpoints at its own 10 ps margin. The final step's hold margin is now 5 ps, at both levels (``route_final.tcl``); it has not run since.

The build folder now holds the keep-out route's global and detailed route databases (7 violations) with their stamps, from the scratch folder, made by ``make`` at 8 threads with the scripts of dbb8bbc.

Top: pass-through wires
-----------------------

The top's global route (commit 905ba7a scripts, head views of the third placement) plans the 2,930 pass-through nets at twice the width and spacing on M2 to M7. Its detailed route's first iteration, by progress:

.. list-table::
   :header-rows: 1

   * - Rule in the detailed route
     - First iteration
   * - previous top, no rule (record *Top on the head's final views*)
     - 2,045 at 10% after 1.4 min, 14,591 at 100% after 21 min
   * - twice width and spacing, M2 to M7
     - 57,412 at 20% after 14 min, 87,300 at 30% after 31 min (stopped)
   * - twice width and spacing, M4 to M7 only
     - 17,671 at 10% after 8 min (stopped)
   * - default rule
     - 1,658 at 10% after 2 min, 20,075 at 100%

The detailed route now draws them at the default rule (commit b2a9fc9); the global route still plans their corridors at the double rule, and their setup is left to the repair on extracted wires. At the default rule the route ended with no violation after seven iterations (20,075, 2,676, 1,643, 32, 1, 1, 0).

On its extracted wires, before the final step's repair: setup -122.55 ps (``u_passthru`` pt_out_data, 158 endpoints, TNS -4,219.8 ps) and hold -7.15 ps. The repair inserted 25 buffers for slew (41 violations), resized 222 cells for setup (-122.5 ps to +5.0 ps against its 5 ps margin), and inserted 251 delay cells for hold (262 endpoints, -9.8 ps to +15.0 ps against its 15 ps margin). The wires of 813 nets on changed cells and of 1,060 nets crossing the 523 changed cells were taken up, and the route stood at 9,647 and 2,146 violations after its first two iterations, then stopped with DRT-1231 on the D pin of ``u_reduce1/g_buffer[1].g_slot[0].value[65]``; the wires of the 5 nets crossing that cell were taken up and the route started again. It was stopped there, after 68 minutes, to give the head's run the machine. This trial ran with the 15 ps hold margin of that time.

Top: global route
-----------------

``make final-top`` at 7 threads on the third placement's final views. After the tree (placement estimate), setup +2.9 ps and hold +9.3 ps at SS, hold +6.8 ps at FF; the heads' clock pins at 520.7 to 523.0 ps at SS and the top's registers at 846.5 to 920.0 ps (mean 864.0, against the heads' 521.9 plus their port registers' 339.7). After the global route's repair (setup margin 35 ps, hold margin 30 ps; 88 buffers and 971 resized cells for setup, 5,507 hold buffers after the tree), the whole route after it reads setup -46.35 ps and hold -12.20 ps on its estimate; at SS alone, setup -33.8 ps (``u_reduce1`` read-slot fanout into ``west_data``, ``u_requant`` products) and the clock at 854.2 to 1,011.2 ps with up to 93.2 ps of slew at the registers, the heads' pins at 564.4 to 662.3 ps.

Change order on the third placement
-----------------------------------

``make final-head-eco`` in a scratch folder at 4 threads (commit 10b6073 scripts) on the third placement's routed head without its repairs (38 violations): 163 cells added, 2 of them delay cells on the change's own hold paths (before legalization, on the base's extracted wires, the first flag register's data input read -0.6 ps, then +11.9 ps after one and +23.1 ps after two), no cell of the base moved or resized, 1,313 fill cells taken out, 153 nets routed again; 29 violations after the route, 6 of them away from the base's own. On extracted wires: setup +185.5 ps at SS; hold at FF -10.5 ps, all ten worst paths the base's own into the state SRAMs' write data.

Head: the final step at a 5 ps hold margin
------------------------------------------

``make final-head`` in the build folder at 8 threads (commit 8952b78) from the keep-out route (7 violations). Before repair, on extracted wires: setup +181.24 ps, hold -10.76 ps. The repair inserted 5 buffers for 13 slew violations and 17 delay cells for the 17 endpoints under 5 ps; the wires of 22 nets on changed cells and of 60 nets crossing the 22 changed cells were taken up. The route then stood at 714 violations after its first iteration, and at 43, 18, 16, 16, 8, 8, 3, 3, 3, 3 and 3 after the next (iterations 12 to 14 wrote no report), then 3 and 1 after its 15th and 16th; it took 31 minutes, with no DRT-1231. After the fourth iteration the violations stood at ``u_state_e1``'s lower corner (x = 161 to 164 um, y = 58 to 59 um), where some of the new delay cells for the SRAM's write data landed, with one at x = 145 um, y = 54 um and one at y = 73 um on the pin edge. The one left is an M3 short there, between ``gen_lane[2].u_lane/_3737_`` and ``net9447`` at x = 160.81 um, y = 59.04 to 59.14 um, at the strip's lower end.

On the final database's extracted wires (the stage reports, one corner a session): setup +181.1 ps at SS, +412.2 ps at TT; hold +15.7 ps at SS, +10.4 ps at TT and +5.0 ps at FF; clock-pin slew at most 52.6 ps at TT. The route step's log was overwritten by the final files' step, which wrote to the same name; the series above is from the router's reports (``drc.rpt-N``) and this session's reading of the log while it ran, and the final files' log now has a name of its own.

Head: full sign-off run
-----------------------

``signoff run signoff/lae_head.toml -j 8 --record`` on that final database and its GDS (build folder, scripts of commit 8952b78). Setup and hold pass at every corner in both modes, and so do clocks, IR (0.64% on VDD and 0.63% on VSS, against the head's 2%), power (55.5 mW), equivalence, the RTL proof, gate simulation, coverage, crossings and the rest listed below. Open: routing and LVS (the one M3 short, ``gen_lane[2].u_lane/_3737_`` to ``net9447`` at x = 160.821 um, y = 59.05 um) and electrical (5 pins over 0.32 ns at SS, worst ``wire6237/A`` 0.5095 ns and ``wire6418/A`` 0.3561 ns; 3 at TT and FF). The slack check failed only on its stale pending row, which is removed. DRC passes on the 66 of 330 windows the deck ran on, and the mutants check passes. The verdict line: ``SIGNOFF FAIL lae_head (not signed off): 25 passed; failed: slack; open: routing, lvs, electrical``. Figures (``runs/signoff.csv``): setup slack 0.1811 ns, hold slack 0.00497 ns, 34,088 timed endpoints, cell area 8,457.9 um2, wire length 469,770 um, 55.453 mW.

Picture: ``doc/images/lae_head_routed.png`` (the final database). The bundles of M5 wires that run up channels A and C beside ``u_state_o0``'s and ``u_state_e1``'s pin edges, just outside the strips, show where the long nets to the SRAMs' upper pins go.

Head: the final step's second round, long-wire repeaters
---------------------------------------------------------

Runs of 27 December. The 5 slew pins of the full run above are the inputs of repeaters at the far end of two-pin nets of 140 to 166 um, from the lane band's west half (x = 63 um) to ``u_state_e1``'s write-data pins in channel C (x = 163 um, y = 100 to 115 um), with about 37 fF of wire each. One of them, ``net9720`` into ``wire6237/A`` (0.510 ns), is driven by a BUFx2 (``wire9728``) that the final step's slew repair had put beside the driver: the repair reads the extracted wires, and a net that it creates has none, so it sized the buffer for a net with no wire. ``repair_design -slew_margin 10`` on the final database, tried in a scratch session, found 33 pins and inserted 17 BUFx2, none of them halfway along these nets, and left three of the five.

The final step now runs a second round (``route_final.tcl``, round ``repeaters``; ``backend.mk`` and ``top.mk`` run the rounds ``timing`` then ``repeaters``, each on wires extracted in a session of its own): a BUFx16f goes halfway along each two-pin net whose load pin is within 5% of the slew limit on the extracted wires, on whichever L-shaped path has its midpoint clear of the macros, and the wires of the nets in the previous round's violations, and of those crossing their boxes, are taken up. Tried in a scratch folder at 8 threads (scripts of this change) on the final database of the run above: 8 pins within 5% of the limit, 8 repeaters (7 in the lane band at x = 144 to 157 um, one on a 72 um net in ``u_result``), the wires of 4 nets at the M3 short and of 8 + 48 nets on and crossing the new cells taken up; the route then stood at 926, 53, 48, 7, 2, 2 and 0 violations after its seven iterations (20 minutes in all). On its extracted wires (one corner a session): no pin over the slew or load limit at any corner; setup +180.4 ps at SS, +412.7 ps at TT; hold +15.9 ps at SS, +10.5 ps at TT, +4.9 ps at FF.

``make final-head views-head`` in the build folder at 8 threads (commit c635972) then ran both rounds from the keep-out route. The first round repeated the final step of the run above exactly (5 buffers for 13 slew violations, 17 delay cells, 22 + 60 nets taken up, the same single M3 short, 31 minutes), and the second repeated the scratch trial exactly: 8 repeaters, 926, 53, 48, 7, 2, 2, 0 violations. The stage reports on the final database (one corner a session, extracted wires): setup +180.4 ps at SS, +412.7 ps at TT, +479.4 ps at FF; hold +15.9 ps at SS, +10.5 ps at TT, +4.9 ps at FF; clock-pin slew at most 59.1 ps at SS and 52.7 ps at TT. The head's views changed by at most 0.4 ps in their arcs and 0.2 ps in the port registers' latency (209.9 ps at FF against 209.7); the abstract is unchanged.

Head: full sign-off run on the two-round final step
---------------------------------------------------

``signoff run signoff/lae_head.toml -j 8 --record`` on that final database and its GDS (build folder, head scripts of commit c635972, the same at 5533f7b) failed only on the three pending rows that its checks no longer needed (routing, LVS, electrical), which were removed (commit 6654bab); the run after it, at 4 jobs, gave ``SIGNOFF PASS lae_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. Its items, from its report: setup +180.4 ps and hold +4.9 ps (``runs/signoff.csv``: setup_slack_ns 0.180379, hold_slack_ns 0.004921); the worst slew 0.3037 ns at SS (``wire6040/A``) against 0.32, the worst load 12.3 fF against 23.04; port skew 46.4 ps at SS against 62.5 (410 port registers), clock-pin slew 52.7 ps at TT against 60; static drop 0.635% on VDD and 0.628% on VSS against the head's 2%; power 55.46 mW; LVS clean; no routing violation; the DRC deck with no violation on the 66 of 330 windows it ran (17,254 markers in 11 rules that stock blocks break too, not judged by the check); equivalence with 8 of 25,012 compare points resting on 20,000 random cycles; one head mutant survives (``!holding_full`` in ``head_result``), within the check's bar. Cell area 8,460.5 um2, wire length 470,009 um.

Picture: ``doc/images/lae_head_routed.png`` (this final database).

Change order on the two-round final head
----------------------------------------

``make final-head-eco views-head-eco`` in the build folder at 4 threads on that base. The first run (commit 5533f7b) added 163 cells, moved none and routed clean (1,537, 102, 51, 5, 5, 0), with setup +110.7 ps at SS and hold +5.1 ps at FF, but its full sign-off run failed ``electrical`` on 7 pins at SS, all on the change's own nets:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS (ns)
     - Cause
   * - ``eco_hold_19754/A``
     - 0.514
     - delay cell at the first flag register, at the far end of the flag's branch from the sequencer
   * - ``u_sequencer/stage_start[3]$_DFF_P_/D``
     - 0.468
     - the branch hung on the base inverter that drives this input
   * - ``eco_decay_clear_lane_7/A``, ``eco_decay_gate_139/B``
     - 0.397, 0.396
     - the trunk's one net reaching the lane inverters and every AND gate of the lanes

The stage now takes the flag from the source register's QN by an inverter of its own beside it, and gives each lane a buffer for the inverted flag next to the lane's inverter, so that the trunk drives 13 cells (commit 97e8a52). That run's sign-off found five nets without parasitics: the new buffers bore their nets' names, and the SPEF's name map held both. The buffers are named ``eco_decay_clear_buffer_N`` since (commit 32b822e). Its run: 169 cells added (149 gates, 8 lane inverters, 5 lane buffers, the trunk, the source inverter, the stage inverter, 2 flag registers on the clock leaf ``clock_far_net_99154``, 2 delay cells), no cell of the base moved or resized, 1,368 fill cells taken out, 153 nets routed again, the route at 1,453, 96, 57, 4, 3, 3 and 0 violations. On extracted wires: setup +178.2 ps at SS, +413.1 ps at TT; hold +16.2 ps at SS, +10.7 ps at TT, +4.9 ps at FF. Scan chain 3 has 1,002 flops. The abstract equals the base's.

Its full run, ``signoff run signoff/lae_head_eco.toml -j 8 --record`` (scripts of commit 32b822e): ``SIGNOFF PASS lae_head_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Against the base database, ``frozen`` finds no change of ports, pins, pin order, outline, placement or clock tree beyond the two flag registers; 169 cells added, 0 removed, resized or moved, 377 nets routed again (sign-off's own count). ``equiv`` proves all 133 outputs and 8,002 registers equal to the patched RTL's synthesis, and ``rtl`` the outputs and 8,015 of 8,021 registers equal to the patched RTL. Setup +178.2 ps and hold +16.2 ps at SS, hold +4.9 ps at FF; worst slew 0.304 ns at SS; port skew 46.7 ps at SS; clock-pin slew 52.7 ps at TT; drop 0.634% on VDD; 55.50 mW on the workload; mutants 30 of 30, control 19 of 20.

Top on the reworked head
------------------------

The top at 7 threads on the head's views of its final step's first round, which differ from the signed-off head's views by at most 0.4 ps in their arcs (the abstract is the same). Its placement, tree, global and detailed route were made by one ``make final-top`` started at commit 4347fc0 (the views' area change); its final rounds by ``make final-top HEAD_VIEW_DIR=<those views>`` from a checkout at commit 32b822e, since the top's stamps hold the head's view content and the signed-off head's views would have sent it back to the tree. Sign-off reads the signed-off head's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup +20.7 ps at SS (placement estimate); SLVT 3.5% of 47,746 cells
   * - clock tree
     - heads' clk pins at 517.2 to 519.6 ps at SS, core registers at 857.7 ps (the heads' port-register latency 341.4 ps, offset 2.0 ps); after repair setup +2.0 ps, hold +8.9 ps
   * - global route and repair (109 minutes)
     - no overflow, 1 congestion marker after repair; setup -29.0 ps, hold -32.5 ps on the estimate with both corners loaded, -19.9 ps at FF alone (``u_reduce0`` slot registers)
   * - detailed route (134 minutes, beside the head's runs)
     - 19,713, 2,610, 1,651, 19, 0 violations
   * - first final round, on extracted wires
     - before: setup -157.05 ps, hold -9.24 ps; 23 buffers and 19 resized cells for 33 slew violations, 221 resized for setup (214 of them Vt swaps), 47 delay cells for 45 hold endpoints; wires of 578 nets on and 613 crossing the 312 changed cells taken up; the route stood at 7,807 violations after its first iteration (40 minutes) and at 6,280 at 30% of its second, when it was stopped for the end of the session. No top GDS on the reworked head was written.

Flow: repeated routing steps written once
-----------------------------------------

The head's and top's DRC repair scripts became one (``route_drc_repair.tcl``, with the level's setup named by ``ROUTE_SETUP``), the global-route procedures moved to ``route_global_procs.tcl``, the stage reports' slack section to ``stage_slack.tcl``, the top's fill recipe to one procedure, and the top's final files to the head's ``final.tcl`` (merge commit 7009ac1). Old and new scripts were run on the same databases in a scratch folder at 4 threads, and compared:

.. list-table::
   :header-rows: 1

   * - Script and input
     - Outputs
   * - head DRC repair, no round, on the head's detailed route (7 violations)
     - database and reports identical
   * - head stage reports on the final database with its SPEF (three corners) and on the global route
     - all 23 files identical
   * - top stage reports on the top's clock-tree database (SS and FF)
     - all 9 files identical
   * - final files, top clock-tree database and head final database
     - DEF, netlist and picture identical; SPEF identical but for its date line
   * - head final step with no repair, on the final database
     - database, reports and log identical
   * - top DRC repair, no round, on a clean top route of the trial folder
     - database, reports and log identical
   * - top fill, old inline recipe and new procedure, on the top's clock-tree database
     - fill DEF identical

The routing steps that only source the moved procedures (global route, repair, detailed route, the change order) were not run end to end on the new scripts. ``duplicates`` lists 102 pairs, from 104.

The routed top before its final rounds was judged by ``signoff run signoff/lae_top.toml -D stage=5_route --only clocks,slack,electrical,ir -j 8`` (not recorded; the signed-off head's views), while the first round ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the reworked head's top (5_route)
     - Previous head's top (6_final)
   * - IR drop
     - 0.302% on VDD, 0.320% on VSS (limit 1%)
     - 1.58% and 1.68%
   * - setup at SS
     - -157.05 ps, 114 endpoints (pass-through at the default rule)
     - -15.7 ps, 10 endpoints
   * - hold at FF
     - -9.2 ps, 21 endpoints (``u_reduce3`` scan paths)
     - -15.0 ps, 141 endpoints
   * - slew at SS
     - 77 pins, worst ``u_head3/cmd_flags[3]`` 1.06 ns
     - 20 pins, worst 0.370 ns
   * - port skew at SS
     - 94.3 ps, 257 of 553 port registers over 62.5 ps
     - 80.6 ps (``u_ingress/ready``)
   * - clock-pin slew at TT
     - 69.8 ps on 4 pins (``u_requant``)
     - 65.6 ps on 8 pins

The grid with an M6 pair on each head row's centre line holds the drop to a third of the limit. Setup, hold and slew are what the final rounds repair. The port skew is the tree's: on the extracted wires the ``clk`` sinks of ``u_ingress`` span 759.8 to 876.1 ps at SS (mean 802.4), those of the reduction nodes 747.5 to 836.8 ps and ``u_egress`` 776.1 to 808.8 ps, while on the tree's placement estimate no port register stood more than 40 ps from the mean. It needs a change at the tree (its leaf clusters in ``u_ingress``) or a clock repair on the routed top, neither of which was made.

Head: make on the refactored routing scripts
--------------------------------------------

``make final-head views-head`` at commit 7e4fbb4, at 8 threads, in a checkout of its own with a copy of the signed-off head's build folder, so that the stamps that the refactor changed sent the head back to its global route (started 07:10, views written at 09:52, beside the top's runs). The outputs were compared with the signed-off head's by SHA-256:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - ``5_0_grt.odb``, ``5_1_grt.odb`` (global route, repair)
     - identical
   * - ``5_2_route.odb`` and ``5_route.odb`` (detailed route, 25 iterations, 92 minutes; 7 violations left as before)
     - identical
   * - ``5_3_final.odb``, ``6_final.odb`` (the two final rounds; 0 violations)
     - identical
   * - ``6_final.def``, ``6_final.v``, ``lae_head.lef``, ``lae_head_slow.lib``, ``lae_head_typical.lib``, ``lae_head_fast.lib``
     - identical
   * - ``6_final.gds``
     - same size; of its 9,964,348 records only the 209 BGNLIB and BGNSTR records differ, which hold the date

So the signed-off head is what the committed scripts build. Commit 3d3cd76 then gave the shared global-route procedure an optional list of options, which the head does not pass; the head's stamps hold that file, so a make at that commit or later routes the head again.

Top rebuilt from placement on the signed-off head
-------------------------------------------------

The detailed route of the first top on the reworked head (section *Top on the reworked head*) was read for the causes of its misses:

- **Slew at the heads' cmd_flags[3:2].** These pins carry each head's column number, a constant. Synthesis left one TIEHI and one TIELO for the whole top, each wired to all eight heads across the die, and repair does not buffer a constant net: 1.9 ns of slew at SS on the global route's estimate, 1.06 ns on extracted wires.
- **Port skew.** Signoff holds each register on a port path within 62.5 ps of the mean arrival over all of the clock's registers. The input stage's beat registers (257, behind one clock gate with three tree levels of its own) arrived 35 to 42 ps after that mean on the tree's estimate and 80 to 94 ps after it on extracted wires. The skew trim only adds delay, so a gated branch that is late stays late.
- **Pass-through setup (-157.05 ps).** Of the pass-through's length, 50% was on M2 (46 mohm/um) and 43% on M4 (20), against 5% on M6 (12), read from the signoff DEF. The global route had planned these nets at twice the width and spacing, but the detailed route drew them at the default rule, so the estimate behind the repair was optimistic. On extracted wires the tree also clocked the east stage 38 ps before the west one; on its own estimate the gap was 6 ps.
- **Layer assignment.** On the first top's tree database, the global route before repair read setup -74.5 ps and hold -71.6 ps at the default rule (pass-through -69.6 ps, 75 slew pins). With ``-resistance_aware -critical_nets_percentage 10`` it read -33.2 ps and -14.3 ps (pass-through -14.1 ps, 58 slew pins), in 4 minutes of routing against 33 seconds. Adding an M2 adjustment of 0.5 gave -42.0 ps in 9 minutes. These are probe runs in a scratch folder and are not recorded.

Changes (commit 3d3cd76): a tie cell beside each load of a constant (``top_place.tcl``, 9 TIELO and 8 TIEHI); late clock gates take their clock one level higher in the tree, a round at a time (``top_cts.tcl``); the east stage's leaves of the pass-through take BUFx4 stages until that stage arrives about 50 ps after the west stage on the estimate (each stage stays within the 50 ps that pt_clk's port registers are allowed); 20% slew and load margin in the repairs after the tree and the global route; a resistance-aware global route and no wider rule on the pass-through (``top_route_global.tcl``). ``make final-top`` at 7 threads, from placement (the head's signed-off views replaced those of its first final round):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup +20.7 ps at SS (estimate); SLVT 3.5% of 47,760 cells
   * - clock tree (07:29 to 07:51)
     - late gates: ``u_ingress/u_beat_gate`` raised twice (its registers 51.0 ps, then 30.1 ps, after the mean), one ``u_reduce0`` slot gate twice and ``u_reduce1/u_out_gate`` twice; register leaves 829.2 to 867.1 ps (899.6 before); pass-through east stage 51.1 ps after the west stage with 4 buffers; heads' clk pins 517.2 to 519.6 ps, core registers 856.5 ps, offset 3.6 ps; after repair setup +2.85 ps, hold +8.89 ps
   * - global route and repair (07:51 to 08:58)
     - no overflow (26 congestion markers in the first route, 1 after repair); before repair setup -35.65 ps, hold -14.50 ps; 73 buffers for 44 slew violations, 86 hold buffers (about 45 minutes of hold repair over 5,835 endpoints under its 30 ps margin); after repair setup -13.43 ps (TNS -56.0 ps), hold +18.48 ps on the estimate with both corners loaded
   * - detailed route (08:58 to 11:10, beside the head's make and CI)
     - 20,673, 3,306, 2,379, 57, 0 violations

The detailed route was judged by ``signoff run signoff/lae_top.toml -D stage=5_route --only clocks,slack,electrical -j 4`` (not recorded; folder ``signoff_top_5route2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuilt top (5_route)
     - First top on the reworked head (5_route)
   * - port skew, clk, SS / TT / FF
     - 29.5 / 22.5 / 20.5 ps, none of 553 port registers over 62.5 ps
     - 94.3 / 78.3 / 69.5 ps, 257 over at SS
   * - port skew, pt_clk, SS
     - 33.3 ps (limit 50)
     - 30.5 ps
   * - clock-pin slew at TT
     - 47.5 ps, none over 60
     - 69.8 ps on 4 pins
   * - setup at SS
     - -17.0 ps in 15 endpoints (``u_requant`` product_shift to out_data); the pass-through meets
     - -157.05 ps in 114 endpoints (pass-through)
   * - hold at FF / TT
     - -37.7 ps in 428 endpoints (``u_ingress`` column flags into the heads' cmd_flags) / -6.3 ps in 2 (``scan_in[3]`` into ``u_head0``)
     - -9.2 ps in 21 (``u_reduce3`` scan paths) / met
   * - slew at SS
     - 10 pins, worst 0.352 ns (``u_ingress`` stage gates' SE pins)
     - 77 pins, worst 1.06 ns (the heads' cmd_flags)

The clocks check passes, so its pending row is gone. The new hold misses are at the heads' inputs. A probe on the detailed route, reading the sign-off's SPEF one corner at a time with the flow's libraries (``flow/scripts/corners.tcl``; not recorded), found the cause. The core clock's register mean fell from 856.5 ps on the tree's estimate to 798.6 ps at SS on extracted wires, while the heads' clk pins rose from 517.2 to 519.6 ps to 523.9 to 545.4 ps. With the heads' port-register latency from their views (341.7 ps at SS, 209.9 ps at FF), the heads' port registers now stand 67 to 88 ps after the core registers' mean at SS, and 77 to 95 ps after it at FF (pins at 374.3 to 392.6 ps, mean 507.7 ps). The tree is balanced on its estimate of the clock wires (M5) and the resistance-aware route moved the core tree's wires, while the heads' branch along the spine did not speed up with them. At FF, ``u_ingress/g_column[1].flags[0]`` is clocked at 444.8 ps and ``u_head5/clk`` at 389.5 ps, and the data takes 48 ps. The first final round's hold repair puts delay cells on these paths (519 in its first round). The balance itself wants the heads' branch set against extracted wires, which was not done.

The first final round on the rebuilt top (started 11:12 from 5_route) read setup -17.00 ps and hold -37.70 ps before repair on its own extraction. It added 7 buffers and resized 6 cells for slew, resized 13 for setup (9 of them Vt swaps) and added 519 hold delay cells. It took up the wires of 577 nets on and 581 crossing the 545 changed cells. Its route stood at 3,991 violations after the first iteration (about 45 minutes) and 2,112 after the second, and was in its third when the session landed. The round was left running.

Top: the register tree's root set against the heads' branch on extracted wires
-------------------------------------------------------------------------------

Runs of 27 December, second session. The first final round above ended when the machine stopped. Started again from the same database, it repeated its repair (519 hold delay cells), and its route stood at 3,589 violations after the first iteration; it was stopped in the second, since those delay cells answered a clock balance, not a few paths. Probes on the rebuilt top's detailed route (``5_route``, its own extraction, the slow or fast corner alone, the flow's libraries; scratch scripts, not committed) read the balance from three sides.

Clock arrivals at the slow corner, the core registers' mean (7,081 registers of ``clk``) and the heads' clk pins:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Core registers' mean
     - Heads' clk pins
   * - Extracted (SPEF)
     - 798.6 ps
     - 523.9 to 545.4 ps
   * - Placement estimate, clock wires on M5 (the tree's)
     - 862.9 ps
     - 520.6 to 522.9 ps
   * - Placement estimate on M4 / M6 / M7
     - 897.4 / 801.7 / 768.2 ps
     - 557.6 to 560.2 / 442.8 to 444.4 / 412.8 to 414.3 ps
   * - Global route estimate (tree database routed again, resistance-aware)
     - 820.4 ps
     - 451.0 to 452.7 ps

The heads' branch keeps to the tree's estimate: along it, the extracted arrivals are within 4 ps of the estimate up to the branch's root (313.4 against 316.1 ps at its output) and the east pair, and 15 to 23 ps later on the west pair's two nets, which gives the spread from 524 to 545 ps between the heads. The core registers arrive 64 ps earlier than the tree's estimate, about where an estimate on M6 puts them. Neither estimate that the flow reads shows the balance as the extracted wires have it, and the global route's puts the heads' branch about 80 ps early, so its hold repair saw nothing at the heads' inputs.

A delay at the register tree's root moves every core register by the same amount. Emulated on the extracted wires by scaling the root cell's delay (``wire6388``, 19.5 ps at FF) with timing derates, hold across the heads' boundary at FF, into the heads and out of them: -37.7 and +82.6 ps as routed, +2.3 and +42.6 ps at 40 ps, +22.3 and +22.6 ps at 60 ps, +42.3 and +2.6 ps at 80 ps. At SS, setup across the boundary stayed at 123.4 ps from 0 to 90 ps and the worst setup at -17.0 ps (``u_requant``, inside the core), and hold out of the heads fell to -11.0 ps at 120 ps.

The top's final step now begins with a round of its own, ``balance`` (``flow/scripts/top_clock_balance.tcl``; commit e5507de): on the extracted wires, before any change, it scales the root's delay in 5 ps steps up to 120 ps at FF, keeps the step with the best worst boundary hold at either corner, and inserts BUFx4 stages at the root's input one at a time until their delay at FF is within half a stage of it. The new cells are legalized with every other cell locked, the wires of the root's input net and of the nets crossing the new cells are taken up, and the route and its DRC repair rounds run as in the other rounds. The rounds ``timing`` and ``repeaters`` follow, each on a new extraction.

On the rebuilt top (``make final-top`` at 7 threads, head views taken as they stand with ``make -o``): the search chose 55 ps (hold +14.6 ps into the heads and +15.8 ps out of them, both corners), and four stages gave 14.9, 28.1, 41.3 and 54.5 ps at FF. The wires of one net were taken up and of 8 crossing the 4 new cells. The fill was placed again (186,600 cells). The route's first iteration met 2,127 violations, nearly all metal spacing on M1 (1,256) and M2 (725), 502 of them on gated clock trunks of the reduction tree (``clknet_0_u_reduce*``), far from the change; the second left 1,984. In the third, DRT-1231 stopped it on ``u_reduce0/west_data[106]$_DFF_P_/SE``, the same pin as in the stopped round above, and the route began again after the wires of the 5 nets crossing that cell were taken up. The second start met 4,129 and then 3,968 violations, and DRT-1231 stopped it in the third iteration on ``u_reduce2/g_buffer[0].g_slot[1].value[60]$_DFF_P_/SE``; the third start met 6,126 and 5,950, and stopped on ``u_reduce0/g_buffer[2].g_slot[1].value[88]$_DFF_P_/SI``. After three starts the step gives up (``route_repair_round``), and the round failed at 17:08 with no database written. Each start's first iteration added about 2,000 violations to what the one before left, and its second iteration removed fewer than 200. Those in the first start's second iteration (1,984) were metal spacing on M1 (1,256) and M2 (725), nearly all between clock nets (trim buffers' nets, gated clock trunks ``clknet_0_*``, ``u_requant/partial_clk``) and the VDD or VSS rails, at cells far from the four new ones. The DRT-1231 pins are the SE and SI pins of SDFHx1 flops in the reduction tree; SE has an M2 shape across the whole cell. The cause of the new spacing violations was not found in this session; the fill, placed again by the round, is the same as before it (a probe removed and placed the fill of ``5_route`` again: 200,717 cells before and after, all of the same master at the same place).

Release checkout: the head from a clean build folder
----------------------------------------------------

``make signoff`` in a fresh clone at commit 5f952a0, its build folder empty, started at 12:58 at the makefile's thread counts (8 for the head), beside the top's runs. The head's part (``make final-head views-head``) wrote its timing views at 15:45. Every output was compared with the signed-off head's by SHA-256: ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb`` (7 violations, as before), ``5_3_final.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``lae_head.lef`` and the three Liberty views are identical. The synthesized netlist differs only in the source paths that Yosys writes into its attributes. The third placement, first made in a scratch folder at 6 threads, is therefore what the makefile builds at 8.

The clone was then brought to commit e5507de (the top's balance round) while the head's part ran. The top's part read the changed ``route_final.tcl`` into the head's final-step stamp and made the head's final step again; its first round's database came out identical once more.

Top: the router on the unchanged routed top, with and without the tree's rules
-------------------------------------------------------------------------------

Two probes on the rebuilt top's ``5_route`` database as it stands (scratch script in the flow's session, ``top_route_setup.tcl``; no change, no incremental global route, ``detailed_route`` for one iteration as the flow calls it):

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after the first iteration
   * - As routed, the clock tree's non-default rules on 503 nets (7 threads)
     - 1,985 (rising steadily with the router's progress, 92 at 10%, 1,062 at 50%)
   * - The same, with the rules taken off every net first (4 threads)
     - 0

So the violations that every final round met came from the router itself on the routed top, not from the rounds' changes or the incremental global route: with the clock tree's double-spacing rules in force, its check finds the clock nets' M1 and M2 shapes too close to the rails, where the first route had drawn them. The first final round now takes the rules off every net before its route (``clear_clock_rules`` in ``flow/scripts/top_clock_balance.tcl``, commit 3fce222); the wires keep the width and spacing that they were drawn with, and the later rounds read the database without the rules. The balance round was started again on that commit at 17:44.

The balance round on commit 3fce222 (``make final-top``, 7 threads, started 17:44): the rules came off 503 nets, the search chose 55 ps again and inserted the same four stages, the wires of one net and of 8 crossing the new cells were taken up, and the route stood at 62, 1 and 0 violations after its three iterations; ``5_3_clock.odb`` was written at 18:08, with no DRT-1231.

The timing round then read that database's own extraction. Before repair, with SS and FF loaded together: setup -16.73 ps (the ``u_requant`` paths, as before the balance) and hold -8.10 ps, against -17.00 and -37.70 ps on ``5_route``. Its repair found 13 slew violations (6 cells resized, 7 buffers), 25 setup endpoints (13 cells resized, 9 of them Vt swaps) and 2 hold endpoints (2 delay cells, against 767 endpoints and 519 delay cells in the round on the unbalanced top), and took up the wires of 60 nets on and 56 crossing the 28 changed cells. Its route stood at 700 violations after its first iteration (18:31) and was running when the session landed; the repeaters round, the final files, the GDS and the top's full run had not run.
