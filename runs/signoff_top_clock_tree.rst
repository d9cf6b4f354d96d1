Full sign-off run of the top at its clock tree
==============================================

Run: ``signoff run signoff/lae_top.toml -D stage=4_cts -D head=build/early_head -j 4`` at commit 0a218e9, signoff 1.6d, on the top's clock-tree database of run *Top with the head's early views*, with the head's early abstract and timing views. Every check ran. The top's global route after repair stopped on a fault of its script (since mended), so the clock-tree database was the latest; it has no routed wire and no GDS, and the head has no GDS either. The tool's own lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    ERROR parasitics   0 of 1 items passed, 4 s
    ERROR slack        0 of 1 items passed, 4 s
    ERROR clocks       0 of 1 items passed, 4 s
    ERROR electrical   0 of 1 items passed, 4 s
    ERROR sdc          0 of 1 items passed, 4 s
    ERROR constrained  0 of 1 items passed, 4 s
    ERROR exceptions   0 of 1 items passed, 4 s
    ERROR corners      5 of 6 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    ERROR drc          0 of 1 items passed, 24 s
    ERROR lvs          0 of 1 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  structure    6 of 6 items passed, 50 s
    FAIL  crossings    6 of 9 items passed, 90 s
    PASS  grid         7 of 7 items passed, 90 s
    FAIL  routing      4 of 6 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  macros       7 of 7 items passed, 173 s
    PASS  bench        15 of 15 items passed, 237 s
    ERROR power        0 of 1 items passed, 272 s
    ERROR ir           0 of 1 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 289 s
    FAIL  gatesim      0 of 20 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 853 s
    ERROR levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_token_layer_cycles=128 bench_conv_macs_per_cycle=192 synth_cells=41384 die_area_um2=3.0181e+05 core_area_um2=3.0025e+05 cell_area_um2=9144.2 wire_length_um=0
    SIGNOFF FAIL lae_top (not signed off): 13 passed; failed: gatesim, crossings, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

Items behind the verdict, from report.json:

- equiv: 596 of 596 outputs, 7,760 of 7,760 registers' next states, clocks and resets, and 2,304 of 2,304 macro inputs proved equal to the synthesised netlist. rtl: the same against the RTL (7,757 registers).
- coverage: lines 682 of 682, branches 333 of 334 (the test-mode arm of ``lae_reset_sync``). mutants: 26 of 30 and 18 of 20 in control logic.
- macros: the head's placement, supply pins and LEF, Liberty and model pins agree (7 of 7).
- gatesim: 0 of 20, every run stopped by the state-memory assertion in the heads' RTL (``head_sequencer.sv:271``), which the check uses as the heads' model, from random starts before any reset had acted. The assertion now waits for reset (commit eb78a22), and ``--only gatesim`` on the same database then gave ``PASS  gatesim      20 of 20 items passed, 155 s``.
- crossings: 486 crossings from the ring stop's address and write-flag registers were unlisted, since synthesis names them after the stop's output ports (``u_ring.ring_addr``, ``u_ring.ring_write``) and the entry named them ``held_addr`` and ``held_write``; and the shift-mode reset entry named ``ring_rst_n``, which that mode does not search. With both entries mended (commit aef25bd), ``--only crossings`` gave ``PASS  crossings    9 of 9 items passed, 50 s``.
- routing: 57,577 of 57,585 signal nets open, since the database has no routes; every check that extracts stopped on ``extraction found no routed net``; drc and lvs found no GDS; levels found no GDS of the head; record found no ``runs/signoff.csv``.

The misses left stand in ``signoff/pending`` with this run named.
