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
- The detailed route started at 22:05. It was still running when this record was written, and the top has no routed database on the current RTL yet.

Not done on the current RTL: the top's detailed route, DRC repair and three final rounds, its GDS, and ``make final-top-eco``. Also not done: the full runs of ``lae_top`` and ``lae_top_eco``, flat timing, scan shift of both tops, and ``make views``. Until they pass, ``signoff/pending`` lists both tops as open. A clean build does not fit one working session on this machine. The head takes about 3 h to its views. The top, which reads those views from its placement on, takes about 5.5 h more to its GDS, and each top's full run takes about an hour after that. A build can only resume from its saved stages where the build folder survives between sessions.

CI (``.ci/run`` on a clean clone at commit ea27b25, empty HOME) passed in 22 min 8 s.
