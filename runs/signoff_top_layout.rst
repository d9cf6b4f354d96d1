Full sign-off run of the routed top
===================================

Run: ``signoff run signoff/lae_top.toml -D head=build/lae_head/early --record -j 8 --out build/signoff_full/lae_top`` at commit c7ff996 (the flow of run *Top layout*), signoff 1.6d, on the top's final database: routed in detail with 16 violations left, filled, and streamed with the heads as empty cells. The heads are judged through their early views (abstract from the head's clock tree, timing from its global route), since the head has no routed layout. Every check ran. The tool's own lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 68 s
    OPEN  drc          0 of 1 items passed, 75 s
    OPEN  lvs          0 of 1 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  bench        15 of 15 items passed, 177 s
    PASS  macros       7 of 7 items passed, 178 s
    OPEN  electrical   7 of 13 items passed, 186 s
    FAIL  parasitics   3 of 4 items passed, 186 s
    OPEN  slack        25 of 30 items passed, 187 s
    FAIL  corners      11 of 12 items passed, 187 s
    OPEN  power        0 of 1 items passed, 219 s
    OPEN  ir           0 of 1 items passed, 219 s
    PASS  gatesim      20 of 20 items passed, 223 s
    PASS  rtl          6 of 6 items passed, 271 s
    FAIL  constrained  19 of 20 items passed, 484 s
    FAIL  clocks       22 of 23 items passed, 484 s
    FAIL  exceptions   3 of 4 items passed, 485 s
    FAIL  sdc          24 of 25 items passed, 485 s
    OPEN  routing      5 of 6 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 794 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    figures: ... synth_cells=41384 die_area_um2=3.0181e+05 core_area_um2=3.0025e+05 cell_area_um2=9326.6 wire_length_um=9.8111e+05 period_ns=1.25 setup_slack_ns=-0.039459 hold_slack_ns=-0.021 timed_endpoints=36854 exceptions=16 excepted_endpoints=1242 max_delays_ns=1.25
    SIGNOFF FAIL lae_top (not signed off): 15 passed; failed: corners, parasitics, clocks, sdc, constrained, exceptions, record; open: routing, power, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The seven FAILs are pending rows of the clock-tree run that nothing fails under any more (``fail pending/*: nothing fails under the pending row lae_top:clocks: remove the row``): parasitics, corners, clocks, sdc, constrained, exceptions and record pass on the routed top, and their rows are removed. The record check wrote ``runs/signoff.csv`` (14 figures of the top).

What stays open, from the tool's lines:

- routing: ``fail rules/Metal_Spacing/M5: 16 in .../routing/violations.txt: VDD and cmd_data[387] at 362.820 190.122 um, VDD and cmd_data[643] at 587.028 190.122 um, VDD and cmd_data[899] at 811.236 190.122 um and 13 more``. The places are the south edges of the four upper-row heads, at three M5 pins of each head that the head's abstract puts 0.024 um from its own M5 supply straps (``cmd_data[131]`` between a VSS and a VDD strap, ``cmd_data[204]`` and ``res_data[2]`` beside one). The top's detailed route ended with the same 16, and its DRC repair found all of them inside a head's outline and naming a supply net, and left them. The head's pin placement must keep clear of the strap pairs; the lower row, entered from the other side, shows none.
- slack: ``setup/func/SS: -0.039459 ns ... u_passthru/west_stage[46]$_DFF_P_/QN to u_passthru/pt_out_data[46]$_DFF_P_/D; 27 of 17821 endpoints miss, by 0.4032 ns in all``; ``hold/func/FF: -0.021 ns ... u_reduce0/g_buffer[1].g_slot[1].value[65]$_DFF_P_/QN to u_reduce0/g_buffer[1].g_slot[0].value[65]$_DFF_P_/SI; 113 of 17814 endpoints miss, by 1.452 ns in all``; hold at TT -4.2 ps in 25 endpoints; the shift mode reads the same. The top's flow repairs timing only against the global route's estimate (setup -14.1 ps, hold +7.2 ps there).
- electrical: ``slew/func/SS: 39 pins over; worst u_reset/u_core_sync/_3_/B 1.49 ns (at most 0.32)``. The ``test_mode`` port drives the two reset synchronizers' bypass gates with no buffer (1.39 ns at the port); the other pins are 0.32 to 0.48 ns, behind hold-repair delay cells and on ``u_ingress`` and ``u_passthru`` data inputs.
- drc, lvs, power, ir, levels: ``error run: macro lae_head: there is no file build/lae_head/early/6_final.gds``. They need the head's GDS, which waits for the head's detailed route (run *Head layout from its new netlist*).

Passing items worth naming: equiv, rtl and gatesim on the routed top's netlist; crossings 9 of 9; coverage and mutants as in CI; the clock checks, including clock-pin slew at TT and the heads' insertion, on extracted wires.
