Full sign-off run of the head at global route
=============================================

Run: ``signoff run signoff/lae_head.toml -D stage=5_1_grt_named -j 4`` at commit e57d55e, signoff 1.6d, on the head's global-route database of run *Head routing* with the four nets named like ``scan_out`` ports renamed by ``flow/scripts/net_names.tcl`` (as the final step does). Every check ran. The head had not finished detailed routing, so the layout checks that need routed wires or a GDS could not pass; the run was made to see every other miss before the first routed database. The tool's own lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    ERROR parasitics   0 of 1 items passed, 6 s
    ERROR slack        0 of 1 items passed, 6 s
    ERROR clocks       0 of 1 items passed, 6 s
    ERROR electrical   0 of 1 items passed, 6 s
    ERROR sdc          0 of 1 items passed, 6 s
    ERROR exceptions   0 of 1 items passed, 6 s
    ERROR constrained  0 of 1 items passed, 6 s
    ERROR corners      5 of 6 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    ERROR drc          0 of 1 items passed, 24 s
    ERROR lvs          0 of 1 items passed, 24 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 72 s
    FAIL  routing      4 of 6 items passed, 83 s
    PASS  bench        13 of 13 items passed, 92 s
    PASS  macros       15 of 15 items passed, 108 s
    PASS  rtl          7 of 7 items passed, 194 s
    ERROR power        0 of 1 items passed, 471 s
    ERROR ir           0 of 1 items passed, 471 s
    PASS  gatesim      20 of 20 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 569 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_token_layer_cycles=128 bench_conv_macs_per_cycle=192 synth_cells=54602 die_area_um2=30030 core_area_um2=29326 cell_area_um2=8299 wire_length_um=0
    SIGNOFF FAIL lae_head (not signed off): 15 passed; failed: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Items behind the verdict, from report.json:

- equiv: 133 of 133 outputs and 8,000 of 8,000 registers' next states proved equal to the synthesised netlist. rtl: 133 of 133 outputs and 8,013 of 8,019 registers' next states proved equal to the RTL, the rest by random cycles (the check passed).
- coverage: lines 316 of 316, branches 153 of 153. mutants: 30 of 30, and 19 of 20 in control logic (the survivor is ``head_result.sv:231``, ``!holding_full`` stuck at 1, which the bar of 70% allows).
- gatesim: all ten bench runs pass on the synthesised and the global-route netlist, from three random starts and from all ones.
- routing: ``60190 of 60223 signal nets open`` and ``the layout holds no routed net``, since the database has global routes only. Every check that extracts (parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power, ir) stopped on ``extraction found no routed net``. drc and lvs found no GDS. record found no ``runs/signoff.csv``, which the first full run of a routed level writes with ``--record``.

Each of these stands in ``signoff/pending`` with this run named.
