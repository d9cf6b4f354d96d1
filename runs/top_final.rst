Top on the head's final views, and its first full sign-off run with the heads' layout
=====================================================================================

Run: ``make route-top final-top`` at commit 6f86799 (the steps of ``make signoff`` were run one at a time this session: the head's ``final-head views-head``, then the top's, then each level's ``signoff run``, then the project scripts; ``make signoff`` was not run as one command) (``TOP_THREADS`` = 7), against the head's final views and GDS of run *Head to GDS and its first full sign-off run*, then ``signoff run signoff/lae_top.toml -j 8 --record``. The top's floorplan, pins and netlist were those of run *Top layout on the grown head outline*: the head's final abstract is the early one byte for byte, so the flow started again at placement, where the head's timing views come in. Figures are the tools' own lines from the top's logs and reports.

Layout
------

Placement, 47,666 cells outside the heads::

    worst slack max 21.118
    vt share: SLVT 1475 of 47666 cells, 3.1%, LVT 21514, RVT 24677

Clock tree, balanced to the head's final insertion delay (429.4 ps at SS, against 434.2 ps in the early view)::

    head insertion delay: 429.4 ps at the slow corner
    clock balance: 1 delay stages, head pins at 493.6 ps, core registers at 921.3 ps, offset 1.8 ps
    worst slack max -8.50
    worst slack min 9.82

Global route and repair (setup margin 35 ps, hold margin 30 ps), no overflow::

    before repair:
    worst slack max -85.50
    worst slack min -63.11
    [INFO RSZ-0051] Resized 1745 instances: 254 up, 0 up match, 0 down, 1491 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    after repair:
    worst slack max -19.43
    worst slack min 17.69
    global route overflow 0
    global route congestion markers 0 in the first route, 0 after repair

The step took 60 minutes, 47 of them in hold repair over 7,571 endpoints below the margin. Detailed route, violations after each iteration, in 1 h 16 min::

    14591 2322 1459 46 11 7 7 0

On extracted wires (the flow's report, one corner a session)::

    6_final at the slow corner, parasitics extracted (6_final.spef)
      setup  worst    -15.7 ps  total      -59.9 ps
      hold   worst     32.5 ps  total        0.0 ps
      clock  clk registers       7081, arrival 873.3 to 1000.3 ps (mean 905.9), slew at most 73.3 ps
      clock  head pins              8, arrival 474.7 to 516.1 ps (mean 493.6), slew at most 26.7 ps
    6_final at the typical corner, parasitics extracted (6_final.spef)
      setup  worst    145.1 ps  total        0.0 ps
      hold   worst     18.4 ps  total        0.0 ps
      clock  clk registers       7081, arrival 678.2 to 786.2 ps (mean 707.3), slew at most 65.6 ps
    6_final at the fast corner, parasitics extracted (6_final.spef)
      setup  worst    217.0 ps  total        0.0 ps
      hold   worst    -15.0 ps  total     -867.4 ps

Against the top built on the early views (record *Top layout on the grown head outline*), setup at SS is -15.7 ps against -23.9 and hold at FF -15.0 ps against -10.4. The GDS now holds the eight heads' layout (the head's ``6_final.gds``), with the SRAMs as empty cells. The picture is ``doc/images/lae_top_routed.png``.

Repair on extracted wires, tried on the routed top
--------------------------------------------------

Before this run, the final step (``route_final.tcl`` in the top's session) was tried again in scratch on the top of the record before, now with unchanged cells locked while it legalizes::

    worst slack max -23.87
    worst slack min -10.41
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0039] Resized 9 instances.
    [INFO RSZ-0038] Inserted 9 buffers in 17 nets.
    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0046] Found 174 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 127 hold buffers.
    repair: wires of 185 nets taken up

It took up 185 nets where the free legalization had taken up 552. Its route ended the first iteration with 1,899 violations and the second with 1,587, then met DRT-1231 on ``u_ingress/beat_data[19]``'s SE pin, took up 54 nets on cells within 1 um and began again; it was stopped there. The head's trials (record *Head to GDS and its first full sign-off run*) show that the wires crossing such a cell, not the nets on its neighbours, block the pin. The top's flow has no repair stage on extracted wires yet.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` (``scripts/flat_timing.tcl`` in OpenSTA at 4 threads) read both levels' final netlists from the two full runs (558,388 instances) with each level's SPEF from its run, one session a mode::

    flat_timing: func, 558388 instances from .../signoff_full/lae_top/layout/final.v and .../signoff_full/lae_head/layout/final.v
    setup SS: worst slack -118.5 ps, 50 endpoints negative
    hold  SS: worst slack 25.5 ps, 0 endpoints negative
    hold  FF: worst slack -30.5 ps, 391 endpoints negative
    FLAT TIMING FAIL: setup SS -118.5 ps, hold FF -30.5 ps
    flat_timing: shift, 558388 instances ...
    setup SS: worst slack 118.9 ps, 0 endpoints negative
    hold  SS: worst slack 25.5 ps, 0 endpoints negative
    hold  FF: worst slack -30.5 ps, 391 endpoints negative
    FLAT TIMING FAIL: hold FF -30.5 ps

The worst setup paths end at ``command_valid`` inside ``u_head7`` and ``u_head3`` (-118.5 and -115.0 ps), where sign-off's top run, through the head's view, saw no miss. In the flat path the top's wire reaches the head's first cell, a hold buffer (``u_head7/hold8720``, HB4xp67), with 494 ps of slew, and that buffer alone then takes 253 ps. The head's views set no slew limit on its pins, so nothing at the top held that wire's slew (listed under known weaknesses). Next come ``u_regs/packet_count`` (-41.4 ps), the heads' own -31.0 ps path in each of the eight heads, and ``u_requant`` (-10.7 ps). The hold misses at FF are the top's ``u_ingress`` column data into the heads' ``command_data`` and ``command_address`` registers (-30.5 ps in ``u_head5``), 15 ps worse than the top's own run shows at the head's pins.

Scan shift on the final netlists
--------------------------------

``make scan-shift-head`` on the head's final netlist and ``make scan-shift-top`` on both final netlists shifted every chain as shifted in (``SCAN SHIFT PASS``): the head's eight chains of 1,000 flops, and the top's chains 0 to 7 of 8,885 or 8,886 flops through chain k of each head, 8 and 9 of 286 and 290, and 10 of 103.

Full sign-off run
-----------------

``signoff run signoff/lae_top.toml -j 8 --record``, reading the head's final views and GDS, in 64 minutes; the deck's check, on 633 of the die's 3,162 windows, ended last, at 3,650 s::

    SIGNOFF FAIL lae_top (not signed off): 21 passed; failed: power, lvs; open: ir, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_token_layer_cycles=128 bench_conv_macs_per_cycle=192 synth_cells=41384 die_area_um2=3.1216e+05 core_area_um2=3.1058e+05 cell_area_um2=9569.3 wire_length_um=1.0088e+06 power_mw=487.76 period_ns=1.25 setup_slack_ns=-0.015709 hold_slack_ns=-0.015045 timed_endpoints=36854 exceptions=16 excepted_endpoints=1242 max_delays_ns=1.25

Power and LVS failed only on their pending rows (``nothing fails under the pending row``), written when the heads had no layout; both rows are removed. The run wrote 15 figures to ``runs/signoff.csv``. Open, each with its row in ``signoff/pending``:

- slack: ``setup/func/SS | -0.015709 ns ... u_passthru/west_stage[265]$_DFF_P_/QN to u_passthru/pt_out_data[265]$_DFF_P_/D; 10 of 17821 endpoints miss``; ``hold/func/FF | -0.015045 ns ... u_ingress/g_column[1].data[159]$_DFF_P_/QN to u_head5/cmd_data[159]; 141 of 17814 endpoints miss, by 0.8674 ns in all``, the same in shift mode.
- electrical: ``slew/func/SS | 20 pins over; worst u_reduce1/_8088_/A 0.3697 ns``; ``slew/func/TT | 1 pins over; worst head_clock_west/A 0.3532 ns``, and at FF 0.348 ns.
- clocks: ``port_skew/func/SS/clk | 0.080647 ns (at most 0.0625), u_ingress/ready$_SDFF_PN0_/CLK``; ``slew/func/TT | 65.609 ps (at most 60), u_requant/g_lane[1].value[11]$_DFF_P_/CLK; 8 of 7760 pins over``.
- ir: ``drop/VDD | 1.583 % (at most 1), 11.1 mV at u_head6 (576.276, 72.63)``, VSS 1.675%, with each head counted at the 57.99 mW of its own run.
- drc: 76 violations (M4.AUX.3 36, M4.S.1 36, M4.S.2 4), all inside ``u_head7`` and ``u_head4`` at the head's own route violations east of channel B's mouth (die x = 823 and 138 um); the top's own wiring has none on the windows the deck ran on.
- levels: ``lae_head: .../signoff_full/lae_head/report.json says FAIL``.

Passed: lock, placement, size, design, structure, grid, bench, coverage, equiv, crossings, macros, parasitics, corners, gatesim, constrained, exceptions, sdc, rtl, routing, mutants and goals. The top's LVS is clean with the heads' layout in the GDS.

Other project checks on the final netlists
------------------------------------------

``make slvt-share``::

    PASS SLVT 10400 of 62091 cells, 16.7% (limit 28.0%), LVT 14107, RVT 37584, SRAM 0, in .../lae_head/6_final.v
    PASS SLVT 1593 of 61588 cells, 2.6% (limit 28.0%), LVT 24956, RVT 35039, SRAM 0, in .../lae_top/6_final.v

``make four-state`` (``FOUR-STATE PASS``) and ``make check-targets`` on the head's final database (``TARGETS PASS``) passed as well.
