Read data across a core reset
=============================

Runs of 28 December on commits 3853834 (release 1.0's RTL) and 6358d72. Bench figures are from the project's bench (``build/sim/obj/lae_tb``, Verilator, rated clocks), run by hand and by ``make sim``.

The case
--------

*Interface of kakinada-lae*, Register ring, rule 4: an access whose acknowledge reaches the ring side no later than the core's reset gets its normal response, and a read response carries the data read. On the RTL of release 1.0 a ring read of ``REQUANT_ATT`` holding 0x000a0003, with ``rst_n`` falling a few core cycles after the stop accepted the request, was answered normally with 0x00000001, the register's reset value.

Cause: ``top_regs`` clocks ``core_rdata`` through ``u_read_gate``, whose enable was ``access = request && !core_ack``. The core reset clears ``core_ack`` while the ring side still holds its request (it takes 2 to 3 ``ring_clk`` cycles to see the acknowledge or the reset), so the gate was open in every reset cycle and ``core_rdata`` reloaded from the read multiplexer, which by then read the registers' reset values. The ring side, having synchronized the acknowledge, took those data. ``core_rdata`` is the only signal that crosses from ``clk`` to ``ring_clk`` under the acknowledge; the acknowledge and the core's reset cross through two-stage synchronizers.

Fix (commit 6358d72): the gate's enable is ``access && rst_n``, with ``rst_n`` the core's synchronized reset in ``top_regs``, so the read data are not loaded while the core is in reset. The crossing entry of ``u_regs.core_rdata`` in both top configurations, the specification's *Clock-domain crossings* and design review row T6 say so. The RTL freeze list was written again for ``rtl/top_regs.sv``.

The bench
---------

Run ``resets`` now also sweeps a core reset over each core cycle from 0 to 39 after the stop accepts a ring read of ``REQUANT_ATT``, which the sweep first writes with a value other than its reset value. A normal response must carry that value. The run also fails if no response came after the reset fell or no request was returned, since the sweep would then have missed the window between the core's acknowledge and the ring side's sampling of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0's RTL (3853834 with the new bench)
     - Commit 6358d72
   * - ``+test=resets +seed=8`` (40 positions)
     - BENCH FAIL: 16 reads answered with 0x00000001 (positions 5 to 19 and 33)
     - BENCH PASS: 33 answered, 32 of them sent after the reset fell, 7 returned
   * - ``+test=resets +seed=11 +test_mode=1 +sweep_step=4`` (10 positions)
     - BENCH FAIL: 4 reads answered with 0x00000001 (positions 8, 12, 16 and 20)
     - BENCH PASS: 8 answered, all 8 after the reset fell, 2 returned

``make sim`` at 6358d72 passed all twelve runs of the bench list. The top's sign-off configuration has a new fault, ``read_data_loaded_in_reset`` (``tests/faults/read_data_in_reset.patch``, the old enable), which the ``bench`` check must fail: ``signoff run signoff/lae_top.toml --only bench,faults`` passed bench (17 of 17) and faults (2 of 2). ``mutants`` in CI at 4109ffc kept the five survivors of record *Open verification items* at the top, none in ``top_regs``.

Layout on the current RTL
-------------------------

The change reaches the top's synthesis, so ``make`` builds the top of both revisions again from synthesis. The machine of these runs began with no build folder at all, so the head was built again too. Clone of this repository under ``/var/cache`` at commit 6358d72, build folder empty, the pinned thread counts (head 8, top 7):

- Head, ``make signoff-built-head-eco`` (17:38 to 20:33 for synthesis to views, 2 h 55 min): detailed route 7 violations after 24 iterations as before. The final rounds also repeated: the timing round put in 5 buffers and 17 delay cells and its route ended at 1 violation (714, 43, 18, 16, 16, 8, 8, 3, ..., 3, 1). The repeaters round put in 8 repeaters and routed to 0 (926, 53, 48, 7, 2, 2, 0). The stage reports read as signed off: setup +180.4 ps at SS; hold +15.9 ps at SS, +10.5 ps at TT and +4.9 ps at FF; clock-pin slew 52.7 ps at TT. The change order's stage, its views and the patched RTL's synthesis followed.
- Full runs of the heads, ``signoff run signoff/lae_head.toml -j 4`` and ``signoff/lae_head_eco.toml -j 4`` side by side, beside the top's flow (21:09 to 21:40)::

      SIGNOFF PASS lae_head: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
      SIGNOFF PASS lae_head_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  with setup +180.4 ps and hold +4.9 ps, 55.46 mW (``lae_head``).
- Top, synthesized at 6358d72 (SLVT 28.3% of 41,379 cells in the synthesis netlist; the budget is held on the placed netlist). Floorplan and global placement ran at 18:05 on the head's early abstract, from its clock-tree database. That abstract has the same content as the final one (``cmp``), so ``make final-top`` kept them once the final views existed (20:33).
- Placement: setup +20.5 ps on the estimate, SLVT 1,693 of 47,787 cells (3.5%).
- Tree: head insertion delay 341.7 ps at SS, the heads' clk pins at 517.2 to 519.6 ps, core registers at 852.0 ps, 0 delay stages; after repair setup +3.82 ps, hold +7.84 ps.
- Global route and repair (20:52 to 22:05): no overflow, no congestion marker. Before repair: setup -32.54 ps, hold -10.15 ps. The repair added 91 + 20 buffers and 497 hold buffers. After it, on the estimate with both corners loaded: setup -3.44 ps (TNS -7.4 ps), hold +19.10 ps.
- The detailed route started at 22:05 and was ended with the session in its second iteration (19,556 violations after the first).

Second session: route and the balance round
-------------------------------------------

The build folder survived, so ``make final-top`` in the same clone (brought to commit 8c22120 by ``git pull``; only bench, documents, run records and the pending list had changed, so make kept every stage) went on from the saved global route:

- Detailed route, 00:37 to 02:20 (1 h 43 min, 7 threads): 19,556, 3,022, 2,128, 78, 7, 7 and 0 violations after its seven iterations; the DRC repair stage had nothing to do.
- Balance round (``balance``, first of the three final rounds), on the extracted route: before it, setup -48.45 ps and hold -26.41 ps with both corners loaded. The trials chose 40 ps at FF (worst boundary hold +11.0 ps, against -26.4 ps with none), and three BUFx4 stages gave 41.2 ps, as in release 1.0. Its route did not converge, twice:

  - Stages beside the register tree's root ``wire6421`` (140.94, 156.60 um, inside ``u_requant``), as the script then placed them. The six nets crossing the stages were taken up, among them ``u_requant/_11580_`` (eleven pins over 106 um) and ``net3219`` (96 um). After one DRT-1231 (the SE pin of ``u_ingress/g_column[2].data[180]``, 400 um away, which the round's own remedy cleared), the route stood at 34 violations from its fifth iteration to its sixteenth, and after two repair rounds that took up 697 and 690 nets it met the same 34 at the same places: shorts along those two nets' new M2 runs, one at each pin of another net that they passed. Stopped at 03:42.
  - Stages in the run of fill that no routed net crosses within 15 um (commit b5038af; 138.51, 152.01 um, 4.6 um below the root). One net crossed the legalized stages. The root's own net, ``clk_root6405`` (from the clk port buffer at x = 2.4 um, 138 um long), is routed again whole in every balance round, and this time its new route ran east in the port buffer's row band (y = 150.2 to 150.4 um, M4 and M6): 32 of the 34 violations that stood from the fifth iteration on were shorts of that net with others along it, the markers 4 um apart at the global route's cell boundaries. Stopped at 04:36, in its first repair round.

  The rounds before the balance had no such trouble, since only short nets were taken up. Commit dfe5e11 therefore keeps the stages in the root's own row or a row next to it, in the run of fill whose crossing nets span the least: 136.24, 156.87 um, 4.97 um from the root, crossed by three nets that span 7.8 um together. The root's net then keeps about its old corridor, as in the first try, where it met one violation.

  The stages then stood 4.97 um from the root, one row up, crossed by three short nets (7.8 um together). The route went 165, 52, 51, 39, 39 and then 37 violations from the sixth iteration to the sixteenth; 26 of the 37 were again shorts of ``clk_root6405`` along y = 150.2 to 150.4 um, at the same places as in the second try. Stopped at 05:31, in its first repair round (586 nets taken up).

  The cause is the root net's global route, not the stages' place. In the routed database before the round (``5_route.odb``) that net runs on M6 at y = 156.0 and 156.4 um, in the gcell row of the root, with guides to match. The balance changes its pins, so the incremental global route routes it again, and its new guides ran in the port buffer's gcell row (y = 149 to 153 um), where ``net3582`` has an M6 run at y = 150.40 um from x = 112.6 to 147.9 um and ``u_passthru/net5246`` one at y = 150.14 to 150.18 um from x = 23.7 to 83.8 um. Every long run of the root net's new wires there lay on a track that another net's run held, and the router, kept to those guides, left the shorts. In the first try the same net met one violation, so its new guides can fall either way.

  Fourth try (commit ee74360): the balance round keeps the root net's guides from before the change and puts them back after the global route, each guide at the root's input pin stretched to cover the first stage's input pin. ``route_final.tcl`` is shared with the head's final step, and a first form that changed it made ``make`` start the head's final rounds again in the clone (05:32 to 05:42, two starts, both stopped before writing a database). They had rewritten the head's ``reports/5_3_final/drc.rpt`` (the timing round's report, read by the next round), removed its ``drc_count.txt`` and extracted ``5_3_final.spef`` again. The report was put back from the router's last iteration report of the 20:17 run (``drc.rpt-16.rpt``, the one violation recorded above), the count line written again, and the stamps of the head's final rounds recomputed from the restored files and dated back, so that make kept the head's databases of 20:17 and 20:28, which neither start had touched. The recomputed stamp of the head's last round has the byte length of the one it replaced; its old content was lost, so equality was not shown. The committed form wraps the round's ``global_route`` in ``top_clock_balance.tcl``, which only the balance round reads.

  On the fourth try (started 05:42; 41 guides put back, 5 of them stretched by -4.32, 0.27 um) the route met the same DRT-1231 on ``u_ingress/g_column[2].data[180]``'s SE pin and restarted, then had 105 violations after its first iteration, against 163 and 165 in the second and third tries, and 65 at 30% of its second, against 116 and 120. It was running at 06:16, when this was written, and ends with the session; its result is not known.

Third session: balance by threshold-voltage swaps
-------------------------------------------------

The fourth try above, in the same clone, met the DRT-1231 again and restarted, had 105 violations after its first iteration and 13 after its seventeenth, and three repair rounds (123, 121 and 120 nets taken up) each came back to the same 13: shorts of ``clk_root6405`` with ``u_passthru/net5466`` on M6 at (15.94, 153.60) um and with ``res_data[566]`` on M4 at (139.57, 157.01) um, of ``u_requant/_01064_`` with ``_14524_`` on M2, M3 and V2 at (131.65, 156.82) um, and of ``u_requant/_00992_`` with ``_14384_`` on M3 at (151.70, 156.73) um. The round wrote its database with the 13 at 08:58, and make went on to the timing round, which was stopped at about 09:40. That clone's top final rounds were not used further.

Probes on the routed top (``5_route.odb`` and its SPEF, slow and fast corners, boundary hold read as the balance round reads it) showed that the skew could be moved without a new cell. The R, L and SL variants of a cell have the same LEF but for the implant layer, so a swap changes no pin, obstruction or wire. Hold at FF into the heads and out of them, as routed: -26.4 and +53.3 ps. The register tree's two trunk buffers ``wire6421`` and ``wire6420``, SLVT as placed, one step each to RVT: -16.2 / +41.6 ps, then -8.0 / +32.3 ps. Then the heads' branch, one level at a time from LVT to SLVT: level 0 -3.5 / +25.2, level 1 +1.4 / +14.3, level 2 +6.0 / +2.4, level 3 +9.4 / -5.7, level 4 +13.2 / -15.3, level 5 +17.1 / -24.3 ps, while setup into the heads fell from 147.6 to 108.2 ps. Below the heads' first branch the register tree's levels are not uniform (levels 0 to 3 together: into +0.96, out +8.98, core hold -3.38 ps), so only the trunk is swapped on that side.

Commit 83d0cef makes the balance round these swaps: the steps in that order, the best prefix by the smaller of the two boundary holds kept and the rest undone, each swap checked to keep the cell's outline, pins and routing shapes (``clock balance: X differs from Y in outline, pins or routing shapes`` stops the round otherwise; the fault ``make fault-vt-swap`` passes the kit's RVT BUFx16f and fails a copy with one pin shape moved by 18 nm, commit 58f0e7e). The stages, their placement search and the guide keeping went. The swapped cells are recorded as unchanged, so the round routes nothing.

A second clone (commit d8fc1f6 with these scripts, build folder copied from the first one's up to ``5_route``; later brought to commit 4962604 by ``git pull``, which changed no stage input) ran ``make final-top``:

- The first balance round (09:13) kept the five swaps, but the round's ``global_route -end_incremental`` took up the wires of every net on a swapped cell: the 14 clock nets were bare in the next round's extraction, and hold read -149.9 ps at SS. Commit fdcbc00 makes the swaps with the incremental global route closed and checks, after the round's last global route, that the nets on swapped cells keep their wires (the round stops otherwise).
- Balance round (09:16, again at 10:34 after commit ad9a354, the same result, 3 minutes, no route): steps 1 to 5 kept, ``wire6421`` and ``wire6420`` SLVT to RVT, ``head_clock_repeater_0`` and ``_1`` (BUFx12) and ``head_clock_root`` (BUFx16f) LVT to SLVT; hold at FF into the heads +6.0 ps, out of them +2.4 ps; ``the 6 nets on swapped cells keep their wires``; 0 violations. Its extraction has all 61,424 nets.
- Timing round, first run (09:17 to 10:33, guides from the incremental global route): before repair setup -48.45 ps and hold -3.98 ps; 11 buffers in 14 nets and 3 cells resized for slew, 24 cells resized for setup (6 up, 18 Vt), 1 clone, 2 pin swaps, 19 hold delay cells; 91 nets on 50 changed cells and 103 crossing them taken up. After a DRT-1231 restart the route went 1,825, 674, 669, 633 and then 632 through its sixteenth iteration, and its first repair round (6,146 nets) came back to 632: 370 shorts and 185 end-of-line keep-outs, on M2 (274), M3 (145) and M4 (140), along the spine (y = 140 to 180 um) and the west edge, most on ``u_regs/net17207``, VSS and ``u_regs/net17206``. Stopped.
- Commit ad9a354: a net routed again whose pins lie within its guides from before the round gets those guides back after the incremental global route.
- Timing round, second run (10:37 to 12:52): the same repair; 200 nets routed again, 116 with their old guides, 84 with a pin just outside them (``output798/A`` 15 nm above ``net798``'s guide) with new ones. DRT-1231 restart, then 1,811, 664, 659, 622 and 621 through the sixteenth iteration; three repair rounds taking up 6,072, 6,003 and 5,995 nets within 0.5 um each came back to 621. The round wrote its database with the 621, as the make graph allows, for the repeaters round to take up.
- Repeaters round (12:52 to 13:22): before it setup -11.74 ps, hold +6.00 ps; 14 pins within 5% of the slew limit, 2 repeaters (``eco_repeater_1`` on ``net6316``, ``eco_repeater_2`` on ``net6367``); the wires of 1,158 nets in the 621 violations taken up, 1,164 nets routed again (796 with their old guides). The route went 3,158, 108, 51, 4, 4 and 0 violations in six iterations.
- Final files, GDS and stage reports (13:24): setup -12.4 ps at SS (``u_passthru/west_stage[1]`` to ``pt_out_data[1]``, through five BUFx16f repeaters of 62 to 147 ps each), -8.3 and -7.7 ps (``u_requant``); hold +12.2 ps (SS), +14.3 ps (TT), +6.2 ps (FF); 14 pins above 304 ps of slew, 6 of them above the 320 ps limit (at most 335.9 ps, ``u_requant/u_input_gate/u_icg/SE``). The repeaters round's route had moved enough wires to undo what the timing round repaired, and no round came after it.

Commit 4962604 adds a second timing and repeaters pair after the first (``5_5_timing``, ``6_final``); the first pair's repeaters round now writes ``5_4_repeaters``. Its stamp is unchanged, so the clone's database of 13:22 was renamed to ``5_4_repeaters`` (database, reports and log), as make would have written it, and the old final files were moved aside.

- Second timing round (``5_5_timing``, 14:33 to 15:05): before repair setup -12.44 ps, hold +6.19 ps; 3 slew violations found (1 cell resized, 2 buffers), 9 setup endpoints (9 cells resized, 3 up and 6 Vt; 3 pin swaps), no hold violation; 29 nets on and 18 crossing 11 changed cells taken up, 53 nets routed again (34 with their old guides). No DRT-1231; the route went 263, 5, 1 and 0 violations.
- Second repeaters round (``6_final`` as then named, 15:05 to 15:07): before it setup -0.39 ps, hold +6.18 ps; 3 pins within 5% of the slew limit, all on ``net6383``, left (``its 53 loads stand in no group 20 um beyond the rest``); nothing inserted, nothing routed. Stage reports: setup -0.4 ps at SS (``u_requant/g_lane[0].value[11]`` to ``g_lane[0].low_part[40]``), +145.3 ps at TT, +219.9 ps at FF; hold +12.2, +14.3 and +6.2 ps. Slew above 304 ps at SS on the three clock gates' test enables in ``u_requant``: 334.9, 329.8 and 308.5 ps.

  ``net6383`` is a scan-enable net driven by ``load_slew6395`` (BUFx24, at 38.97, 149.18 um): 50 of its loads lie within 30 um of the driver, the three gates 53 to 110 um away (92.04, 154.57; 109.75, 169.43; 130.11, 168.34 um). The timing round's ``repair_design`` buffers and sizes a net on its own estimate of the wires, where those pins stand within the limit, so it did not mend them; the repeaters round's rule asks for a group 20 um beyond the rest, and the farthest gate stands 19.3 um beyond the next load along the net.

Commit 8827647 adds the closure round: a timing round in a session of its own (``top_closure_setup.tcl``) whose ``repair_design`` first puts each net's loads that stand within 5% of the slew limit on the extracted wires behind a BUFx4f at the net's nearest other load. The second repeaters round's database was renamed to ``5_6_repeaters`` as above, and ``make final-top`` went on:

- Closure round (``6_final``, 15:28 to 16:02): before repair setup -0.39 ps, hold +6.18 ps; ``closure_split_1 at (61.69, 154.51) um on net net6383, driving 3 of its 53 loads, the nearest 30.4 um away``; 2 setup endpoints (21 cells resized, 1 up and 20 Vt; 1 clone), no hold violation; 63 nets on and 45 crossing 23 changed cells taken up, 109 routed again (73 with their old guides). The route went 475, 8, 1 and 0 violations.
- Final files and GDS (16:02 to 16:05). Stage reports on ``6_final.spef``: setup +5.1 ps at SS, +144.9 ps at TT, +219.5 ps at FF; hold +12.2, +14.3 and +6.2 ps. A probe on the same database and SPEF at SS found no pin above the libraries' 320 ps slew limit.

Sign-off of the rebuilt top
---------------------------

In the second clone, after ``make final-top`` (16:05), with both heads' full runs of 14:33 to 15:00 (``SIGNOFF PASS lae_head`` and ``SIGNOFF PASS lae_head_eco``, 29 checks each, setup +180.4 and +178.2 ps, hold +4.9 ps):

- ``make final-top-eco`` (16:21 to 16:26): the changed top's GDS and stage reports on the base top's database with the changed heads' views, setup +5.1 ps at SS and hold +6.2 ps at FF as in the base.
- First full run of ``lae_top`` (16:21), stopped after 5 minutes: every check that had ended failed only on its stale row in ``signoff/pending`` (``nothing fails under the pending row lae_top:size: remove the row``). Commit 51080a0 empties the list.
- ``signoff run signoff/lae_top.toml -j 7`` (16:27 to 17:58)::

      SIGNOFF FAIL lae_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt

  ``record``: ``fail excepted_endpoints: 1244, recorded as 1242``; the figures in ``runs/signoff.csv`` were last recorded at commit 824cfe2, on the top before the rebuild. Every other check passed: setup +5.1 ps (SS), +135.6 ps (TT), +209.5 ps (FF); hold +12.2, +14.3 and +6.2 ps; worst slew 0.301 ns at SS (``u_ingress/beat_data[166]``); clock-pin slew 49.9 ps at TT; port skew 19.6 ps (clk), 25.8 ps (pt_clk) and 46.6 ps (ring_clk) at SS; drop 0.664% (VDD, at ``u_head3``) and 0.709% (VSS, at ``u_head2``); no routing violation, LVS with 0 shorts and 0 of 61,470 nets open; no DRC violation on the deck's 633 windows (84 minutes beside the changed top's run); 467.3 mW on the workload at TT; ``mutants`` with the survivors 7, 30, 31, 92 and 101 of record *Open verification items*.
- ``signoff run signoff/lae_top_eco.toml -j 7`` beside it (16:27), with its out-of-memory score raised: the out-of-memory killer ended it at about 16:45, in the same phase as the base run (its main process held 10.8 GB). Until then size, placement, structure, grid, design, equiv, crossings, macros, bench, frozen, parasitics, electrical, slack, power, corners and rtl had passed.
- Project checks, ``make`` in the clone: ``rtl-freeze``, ``four-state``, ``scan-shift-head-final``, ``scan-shift-head-eco`` and ``check-targets-final`` (16:28) all pass; ``flat-timing`` (17:18 to 17:48): func setup +4.2 ps at SS, hold +15.9 ps at SS and +2.0 ps at FF (``u_head0``'s lane register ``write_word[6]`` to its state SRAM ``u_state_o0``), shift setup +77.3 ps, ``FLAT TIMING PASS`` in both modes; ``scan-shift-top``: all 11 chains as shifted in; ``flat-timing-eco`` (18:05 to 18:25, on the files that the killed run's layout and parasitics checks had written): setup +4.2 ps, hold +16.2 ps at SS and +2.0 ps at FF in func, setup +77.3 ps in shift, ``FLAT TIMING PASS`` twice. ``make views`` (18:35 to 18:49) wrote both revisions' hand-off views.
- ``signoff run signoff/lae_top.toml -j 8 --record`` (17:58 to 19:21), run alone at first and beside the changed top's runs from 18:49::

      SIGNOFF PASS lae_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

  with the figures of the run before it (DRC 4,614 s). It wrote ``runs/signoff.csv``'s rows of ``lae_top`` (excepted endpoints 1,244, setup +5.1 ps, hold +6.2 ps, 467.3 mW, 9,453.85 um2 of cells, 1.00232e6 um of wire).
- ``signoff run signoff/lae_top_eco.toml -j 6`` (18:49), its out-of-memory score raised again: size to lvs passed (``frozen``: 0 cells added, moved or rerouted against the base top), and it was stopped at 19:27, before its DRC, since its ``record`` check would fail as the base top's did (excepted endpoints recorded as 1,242 for ``lae_top_eco`` too). ``signoff run signoff/lae_top_eco.toml -j 14 --record`` (19:28 to 20:30, alone; DRC 3,329 s)::

      SIGNOFF PASS lae_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

  with setup +5.1 ps and hold +6.2 ps as the base, 467.6 mW, and ``frozen`` 7 of 7 (0 cells added, moved or rerouted). It wrote ``runs/signoff.csv``'s rows of ``lae_top_eco``; ``signoff/pending`` is empty again.

Not done on the current RTL: ``make signoff`` as one make in a clone whose build folder began empty (the stages ran across three sessions and two clones, each stage once, as recorded above). The second clone's build folder holds every stage and both full runs' folders.

CI (``.ci/run`` on a clean clone, empty HOME) passed at commit ea27b25 in 22 min 8 s, at commit d560154 in 24 min 43 s beside the top's route, at commit d8fc1f6 in 23 min 22 s, at commit fdcbc00 in 22 min 58 s, and at commit 51080a0 in 32 min 57 s beside both tops' full runs. The commits after 51080a0 change run records, the README, the layout picture, ``runs/signoff.csv`` and the pending list (emptied again at the end); CI was not run on them.
