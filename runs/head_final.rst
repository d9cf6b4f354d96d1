Head to GDS and its first full sign-off run
===========================================

Run: ``make final-head views-head`` at commit 6f86799, at 8 threads, from the detailed route of run *Head layout on the outline from its first placement* (``5_2_route``, 233 violations), then ``signoff run signoff/lae_head.toml -j 4 --record``. Figures are the tools' own lines from the head's logs and reports and from the run's ``report.json``.

What was tried on the routed head first
---------------------------------------

Two trials in scratch folders, from the same routed database, each at 6 to 7 threads:

- The router's own iterations once more on the routed database (``detailed_route`` with the wires in place, no wire taken up). Its first iteration stood at 32 violations at 30%, then stopped::

      [ERROR DRT-1231] Pin u_ingress/key_vectors\[119\]$_DFF_P_/SE does not have access point
      [ERROR DRT-1231] Pin u_result/holding\[171\]$_DFF_P_/SE does not have access point

  Both pins are on small nets of the buffered scan enable (16 and 14 pins), and nothing had touched them.

- The final step with its repair on extracted wires (``route_final.tcl``, wires read into each corner)::

      before repair:
      worst slack max -30.96
      worst slack min 3.36
      [INFO RSZ-0034] Found 135 slew violations.
      [INFO RSZ-0039] Resized 21 instances.
      [INFO RSZ-0038] Inserted 101 buffers in 135 nets.
      [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
      [INFO RSZ-0032] Inserted 3 hold buffers.
      repair: wires of 151 nets taken up

  Its route met 3,737 violations at 30% of the first iteration and the same two DRT-1231 errors; the step then took up 154 nets around the two cells and began again. It was stopped there.

The DRC repair step of the run before had met the same two pins (``DRT-1231 on 2 pins``) in its first round. Each rerouting of the routed head so far has met them. What blocks them is taken up in the last section of this record.

Change
------

The head goes to its GDS as the detailed route left it: ``HEAD_DRC_REPAIR_ROUNDS = 0`` and ``HEAD_FINAL_REPAIR = 0`` (``flow/backend.mk``). The DRC repair step then only counts and places the violations, and the final step checks the database and writes it, carrying the count of the step before (it had written 0 when it changed nothing). The final step now also locks every cell that its repair left alone while it legalizes, so that only new and resized cells move; on the routed top this took up 185 nets where the free legalization took up 552 (record *Top on the head's final views*).

Final database
--------------

::

    detailed route violations 233
    net names: 0 nets renamed
    6_final at the slow corner, parasitics extracted (6_final.spef)
      setup  worst    -31.0 ps  total      -41.1 ps
      hold   worst     25.5 ps  total        0.0 ps
      clock  8008 sinks, latency 425.5 to 516.3 ps (mean 482.1), spread 90.8 ps
    6_final at the typical corner, parasitics extracted (6_final.spef)
      setup  worst    291.6 ps  total        0.0 ps
      hold   worst     14.3 ps  total        0.0 ps
      clock  slew at sinks at most 51.5 ps (u_sequencer/state_write[0]$_SDFF_PP0_/CLK)
    6_final at the fast corner, parasitics extracted (6_final.spef)
      setup  worst    446.6 ps  total        0.0 ps
      hold   worst      3.4 ps  total        0.0 ps

The GDS streamed with the SRAMs as empty cells and no missing via. The abstract written from the final database is byte for byte the early one (from the clock-tree database), so a top built on the early views takes this GDS. The timing views differ from the early ones by up to 47 ps at SS and 34 ps at FF in their table values, so the top was built again on them (record *Top on the head's final views*). The layout picture is ``doc/images/lae_head_routed.png``.

Full sign-off run
-----------------

``SIGNOFF FAIL lae_head``, 15 checks passed, in 25 minutes at ``-j 4``::

    SIGNOFF FAIL lae_head (not signed off): 15 passed; failed: power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_token_layer_cycles=128 bench_conv_macs_per_cycle=192 synth_cells=54595 die_area_um2=31184 core_area_um2=30469 cell_area_um2=8630 wire_length_um=5.3099e+05 power_mw=57.985 period_ns=1.25

The nine failed checks failed only on their pending rows, which described the global-route database and had nothing left to hold (``nothing fails under the pending row ...: remove the row``); those rows are removed. The run wrote 14 figures to ``runs/signoff.csv``. What stays open, each with its row in ``signoff/pending``:

- routing: the router's 233 violations::

      rules/Short/M2 | 42 ... clock_trim_net_1058 and gen_lane[2].u_lane/_0290_ at 126.049 52.425 um ...
      rules/Metal_Spacing/M3 | 19 ... VDD and clknet_3_1__leaf_gen_lane[1].u_lane/accumulate_clk at 126.785 54.270 um ...
      rules/Short/M4 | 20 ... VDD and column_sums[322] at 126.732 53.727 um ...

  Nearly all stand at x = 123 to 128 um, y = 49 to 57 um. The M5 VDD strap at x = 126.672 to 126.792 um runs the head's full height there and drops via stacks to every VDD rail (M1 and M2 every 0.54 um), right at the mouth of channel B; the M3 and M4 violations name VDD at x = 126.73 and 126.79 um, on those stacks.
- drc: 46 deck violations on the 66 of 330 windows the deck ran on, all at x = 126.3 to 126.8 um, y = 49 to 52 um::

      rule/M4.AUX.3 | 20 of 'M4 may not bend' at (126.49, 50.76) ...
      rule/M4.S.1 | 24 of 'Min. vertical spacing between M4 : 24nm' at (126.73, 51.02) ...
      rule/M4.S.2 | 2 of 'Min. horizontal spacing between M4 : 40nm' at (126.35, 49.26) ...

- lvs: 39 shorts, the route's own (VDD to column_sums[322] and two lane nets, VSS to three lane nets, and 37 more).
- slack: ``setup/func/SS | -0.030956 ns ... u_sequencer/shared_value[1]$_DFFE_PP_/QN to gen_lane[0].u_lane/value_product[12]$_DFF_P_/D; 4 of 16903 endpoints miss, by 0.04113 ns in all``. Hold is +3.4 ps at FF.
- electrical: ``slew/func/SS | 433 pins over; worst wire6792/A 0.4394 ns (at most 0.32)``, 32 at TT and 27 at FF, the same in shift mode.

Passed: lock, placement, size, structure, grid, design, equiv, crossings, rtl, bench, coverage, macros, gatesim, mutants and goals. The shorts and the deck's markers come from the route's leftovers; the strap's via stacks at the mouth of channel B are the first thing to change for a clean route.

Afterwards: the wires over the two flops taken up
-------------------------------------------------

A third trial in scratch, from the same routed database, looked at what lies over the two flops. SDFHx1's SE pin has an M2 shape of its own 0.036 to 0.054 um above the cell's edge, and the routed database holds one preferred access point for each. The wires of the 18 nets with M1 or M2 shapes over either flop (both SE nets among them) were taken up, and the router's own iterations run again at 7 threads, with no other change::

    taken up: 18 nets over the two scan flops
    233 (start)  419 251 243 222 ... 221 219 (iterations 0 to 6)
    continued route: 219

No DRT-1231 was met, and each iteration took 2.5 minutes or less, against 10 to 50 minutes at the end of the first route. The repairs' own handling of DRT-1231 took up the nets on cells within 1 um of the flop, not the wires crossing it, which is why they kept meeting it. Taking up the wires that cross a cell is the change that the DRC repair and the final step's repair need before they can run on the head; it was added to both after this run (commit 86f9075), and both stay off on the head.

A fourth trial ran the final step's repair on extracted wires with that take-up added: the wires crossing each new, resized or moved cell, and those crossing the cell of any pin that DRT-1231 names. The repair was the same as in the second trial (135 slew repairs, 5 setup resizes, 3 hold buffers)::

    repair: wires of 151 nets taken up, and of 374 nets over 129 changed cells
    drc repair: DRT-1231, wires of 14 nets over 2 cells taken up
    20575 8948 8290 7838 7690 7610 7551 7439 7392 (iterations 0 to 8, stopped)

DRT-1231 came once more and was cleared by the take-up, but routing the 539 nets again in the lane band is nearly as hard as the first route: the taken-up nets are routed among the wires that stand, and the count stalls near 7,400. A repair on the routed head needs far fewer changed cells, or room in the lane band.
