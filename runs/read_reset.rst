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

Not done on the current RTL: the balance round's route to no violation, the timing and repeaters rounds, the top's GDS and ``make final-top-eco``; the full runs of ``lae_top`` and ``lae_top_eco``, flat timing, scan shift of both tops, and ``make views``. Until they pass, ``signoff/pending`` lists both tops as open. The clone's build folder holds the top's routed database (``5_route.odb``, 02:20), from which ``make final-top`` starts the final rounds again. A clean build does not fit one working session on this machine: the head takes about 3 h to its views, the top about 5.5 h more to its route, and each top's full run about an hour.

CI (``.ci/run`` on a clean clone, empty HOME) passed at commit ea27b25 in 22 min 8 s, and at commit d560154 in 24 min 43 s beside the top's route. The later commits change the balance round's script, run records, the README and the pending list; CI was not run on them.
