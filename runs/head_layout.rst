Head layout from its new netlist
================================

Run: ``make final-head`` from the head's floorplan, after synthesis of the RTL of eb78a22 (54,595 cells), in the session of commits f747fc7 to the commit that adds this record, 8 threads. Figures are the tools' own lines from build/lae_head/logs and reports.

Placement
---------

The first build of the new netlist, with the scripts of the session before, placed and built its tree cleanly, but its first global route overflowed::

    Total          2611170        967797           37.06%             6 / 14 / 3177
    [INFO GRT-0018] Total wirelength: 699750 um
    [INFO GRT-0303] Global routing runtime = 00:17:14

against 752,003 of demand, 547,302 um and no overflow for the earlier netlist on the same floorplan. The 2,513 congested gcells lay in the west of the die (x = 0 to 60 um, y = 40 to 140 um), and the placement picture showed the lane band spread over the whole width instead of packed toward the middle. The global placement log showed why: at an overflow of 0.19 the placer kept its timing repair (1,974 buffers in, 1,480 out), and in its last 70 iterations the wirelength rose from 300,000 to 396,000 um::

    [INFO GPL-0101]    Iter: 1358, overflow: 0.194, keep resizer changes at: 1, HPWL: 299583192
         1425 |   0.0974 |  3.960487e+05 |          |  8.35e-05 |

With the placer's repairs kept virtual (``-keep_resize_below_overflow 0``; the placement step repairs for real afterwards) the same netlist ended at::

    [INFO GPL-0101]    Iter: 1047, overflow: 0.194, keep resizer changes at: 0, HPWL: 328528606
         1093 |   0.0994 |  3.280230e+05 |          |  3.74e-05 |
    legalized HPWL         353203.5 u
    worst slack max 305.98

and the clock tree then repaired hold from -56.4 to +9.7 ps with setup at +203.0 ps (estimated parasitics, both corners in one session).

Global route
------------

The first route of the new placement, with M2 to M5 keeping 25% of their tracks and M4 5% as before, left 190 overflow in 16 minutes, all of it in one column of gcells at x = 92.9 to 94.6 um from y = 1.7 to 57.6 um, each 2 to 4 horizontal tracks over a capacity of 13 to 18::

    Total          2610994        852518           32.65%             9 /  1 / 190

That is where the traffic between the west and east lanes crosses the sequencer, ingress and result logic in the middle of the lane band. A region adjustment of M2 and M4 over that column made the router count both layers at three times their tracks (``GRT-0053`` showed reductions of -199% and -225%) and overflow by 23,379, so it is not used. M2 now keeps 15% and M4 none, everywhere::

    M2              656459        227883           34.71%             0 /  0 /  0
    M4              788207        246558           31.28%             0 /  0 /  0
    Total          2756568        812245           29.47%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:15

A trial at M2 10% (scratch, same database) also routed with no overflow, in 1 minute 22 seconds. The skew trim against the routed wires and the second route::

    skew trim: round 0, 607 buffers added, 0 removed
    skew trim: round 1, 262 buffers added, 0 removed
    skew trim: leaves from 472.0 to 526.3 ps
    Total          2756568        810342           29.40%             0 /  0 /  0

Repair with routed wires, in a session of its own::

    before repair:
    worst slack max 32.70
    worst slack min -20.99
    [INFO RSZ-0038] Inserted 179 buffers in 116 nets.
    [INFO RSZ-0032] Inserted 272 hold buffers.
    after repair:
    worst slack max 82.08
    worst slack min 7.15
    global route overflow 0

The repair step's first run repaired and then stopped on a stray brace left by splitting the routing script into one script a step; it was mended and run again.

Detailed route
--------------

The detailed route now stops after its 24th iteration and leaves what remains to a DRC repair step on the routed database. Violations after each iteration, 8 threads, from the log::

    50977 22660 21067 9645 6920 5700 4665 4166 3686 3234 2264 1845 1561 1298 1162 1052 1017 4168

The first iterations took 8 to 10 minutes each, like the previous netlist's, but the count fell far more slowly (1,017 after the 17th iteration against 81 then), and the 15th to 18th iterations took 15 to 25 minutes each. After 173 minutes, with the count back at 4,168 and six iterations left, the route was stopped to free the machine for the top's sign-off run; it writes no database until it ends, so the head has no routed layout from this session. The breakdown after the 11th iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0    448     24     95      4    140      1      4
    eolKeepOut           0    432      0    162      0    301      0     15
    EOL                  0    115      0     47      0     48      0      4
    Metal Spacing        4     83      0    106      0     55      0      8

M2 took most, then M4 (which the global route now fills to its last track). A second build beside it, from the same clock tree with M2 keeping 20% (global route with no overflow, setup +82.2 ps and hold +2.1 ps after repair), had 50,682, 23,198 and 21,021 after its first three iterations, no better than the route at 15%, and was stopped. The cause of the slow convergence is therefore in the placement rather than in M2's reserve, and it was not found in this session: the next step is the router's own violation map (``-drc_report_iter_step``) over the lane band and the hub in its middle.

Where the violations stand: the same route run again in scratch for four iterations at 8 threads, with a report after each (``-drc_report_iter_step 1``), repeated the counts exactly (50,977, 22,660, 21,067, 9,645). After the third iteration, in 20 um bins (x across, y up, um)::

    y\x     0    20    40    60    80   100   120   140   160   180   200
     40      0   384   336   267  1745  1403   462   767   629    84     0
     20      0     1    13    29  1701   191   401   258     7    30     4
      0      0     0     0   198   531     6   157     0     1    38     2

None stand in the macro band (y above 56 um). 5,914 of the 9,645 lie at x = 78 to 122 um below channel B and its two SRAM stacks, where the lanes' traffic crosses the die's middle and channel B's pin escapes come down; by layer M2 4,568, M4 2,411, M3 2,002; by kind end-of-line keep-out 4,014, short 2,882, spacing 1,103.

The DRC repair step itself ran in trials: on a routed database of the previous netlist, with four violations placed by hand (one on a flop's scan-enable net), the first round stopped with ``[ERROR DRT-1231] Pin u_ingress/command_data\[169\]$_DFF_P_/SE does not have access point``; with that pin's net taken up as well it routed on, from 283 violations to 2, the count that route had ended with, in the same session. Large nets (over 32 pins), clock nets and macros are now left out of the repair's windows.

Pins against the supply straps
------------------------------

The head's abstract places three M5 pins 0.024 um from its M5 supply straps: ``cmd_data[131]`` inside the 0.072 um gap between a VSS and a VDD strap, ``cmd_data[204]`` and ``res_data[2]`` beside one. The top's route met them as 16 spacing violations (run *Top layout against the new head's early views*). The head's global placement now keeps each strap pair's span, with 0.1 um either side, free of pins, and stops if an M5 pin stands closer than 0.1 um to a strap (commit 08623cc). Measured on this layout's placed database, the check reads 0.024 um, so it would stop the flow; with the exclusions, ``place_pins`` on the same database gives 0.12 um. The head's layout above predates that change, so ``make`` rebuilds it from its global placement, and the top from its floorplan.

Checks on the new netlist at global route
-----------------------------------------

``signoff run signoff/lae_head.toml -D stage=5_1_grt_named --only equiv,rtl,structure,gatesim,crossings,placement,macros,grid,size,goals -j 4`` (the copy named by ``net_names.tcl``, which renamed no net this time)::

    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  macros       15 of 15 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  crossings    2 of 2 items passed, 44 s
    PASS  rtl          7 of 7 items passed, 118 s
    PASS  gatesim      20 of 20 items passed, 240 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=54595 die_area_um2=30030 core_area_um2=29326 cell_area_um2=8579.6
    SIGNOFF PARTIAL lae_head (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, frozen, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

Thinning below channel B (placement only)
-----------------------------------------

The global placement now holds cells at x = 78 to 122 um, y below 58 um to 55% of the area (a blockage with a maximum density, taken away before detailed placement). The first try kept the blockage through detailed placement, which took it as hard::

    delta HPWL                   47 %
    [WARNING DPL-0004] Placed in rows check failed (128).
    [ERROR DPL-0033] detailed placement checks failed.

With the blockage taken away after global placement (commit ac708ac), ``make place-head``::

    [INFO GPL-1001] Global placement finished at iteration 2041
    pins: closest M5 signal pin to an M5 strap 0.12 um
    legalized HPWL         376307.1 u
    worst slack max 224.5

Standard-cell area in the region is 944 of 2,552 um2 (37.0%), against 1,651 um2 (64.7%) in the placement routed above (measured in scratch on both placed databases). The clock tree and the global route followed (``make route-head``)::

    Total          2756112        862037           31.28%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 611178 um
    skew trim: leaves from 525.7 to 575.9 ps
    Total          2756112        863510           31.33%             0 /  0 /  0
    before repair:
    worst slack max 51.56
    worst slack min -12.07
    after repair:
    worst slack max 51.56
    worst slack min 9.52

No overflow in either route, with 5% more wire than the placement routed above (611,178 against 584,027 um). The detailed route's first five iterations, against the unthinned placement's::

    thinned     43981 17142 15868 6412 4506
    unthinned   50977 22660 21067 9645 6920

A third fewer after each, and the five took about 25 minutes against 39. That is still well behind the previous netlist's placement (2,397 after the fourth iteration, 1,231 after the fifth), so thinning alone may not be enough. The route was still running at the end of the session and had written nothing.

Open from this run
------------------

- Route the head placed with the region below channel B thinned and its pins clear of the straps (placed, not yet routed), then the DRC repair, the final step, the GDS, the views one corner a session, and a full sign-off run of the head.
