Head layout on the outline from its first placement
===================================================

Run: ``make route-head`` and the steps after it, from the head's floorplan, in the session of commits 8fadf6f to the commit that adds this record, at 8 threads (``HEAD_THREADS``, ``HEAD_ROUTE_THREADS``). Figures are the tools' own lines from the head's logs and reports.

Why the detailed route stalled
------------------------------

The placement with the region below channel B thinned (record *Head layout from its new netlist*) was routed once more, now with the router's violations written after each iteration. Its counts repeated the earlier run's exactly (43,981, 17,142, 15,868, 6,412, 4,506), and it went on to 1,545 after the twelfth iteration at up to 9 minutes an iteration; it was then stopped for the change below. The cell density of its global-route database, in bins of 10 x 4 um, was 60 to 92% across most of the lane band::

    y16:  48  69  73  67  77  79  87  74  51  46  41  42  63  76  80  78  84  92  91  91  87   3
    y48:  53  61  64  84  60  64  82  83  43  47  44  41  68  77  69  65  67  89  58  57  73   3

The lane band holds nearly all cells below a macro band that takes 84 of the head's 141.5 um. The outline had been sized from the synthesized netlist at 52% (7,474 um2 of cells with the scan flops), but the first placement already held 8,060 um2 (1.078 times as much), so the head stood at 53.7% placed and 56% routed. The placer's density of 0.70 then packed the band unevenly.

Change
------

- The outline is sized from the first placement's cell area, as the plan has it: (8,076 + 1.078 x 7,474) / 0.52 gives 216.288 x 144.180 um against 212.256 x 141.480 um. The macro band keeps its height, so the lane band gains 2.7 um of height and 4 um of width.
- The placer's density is 0.62 against 0.70.
- The target check now counts the one-pitch gap between the stacked SRAMs in the macro band; on the new outline the lower SRAMs stood 0.012 um below the band it allowed.

Placed (``3_place``) at 53% of the core, WNS +234.8 ps, legalized HPWL 391,184 um. The global route has no overflow::

    Total          2891071        895074           30.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 632240 um
    before repair:
    worst slack max -30.97
    worst slack min -7.52
    after repair:
    worst slack max 12.93
    worst slack min 7.44

The bins are more even: the lane band holds mostly 50 to 70%, with some bins of 80 to 89% in its east. Violations after each iteration of the detailed route, against the placement before::

    this placement   39861 13978 12862 4561 3203 2307 1875 1627 1458 1147 931 764 654 580 528 465 425 1238 559 387 357 287 249 249 233
    before           43981 17142 15868 6412 4506 3494 3009 2633 2275 2102 1735 1545 (stopped)

The route ended its 24 iterations with 233 violations, after 4 h 25 min; from the 19th iteration on each took 10 to 50 minutes, mostly on one thread.

After the seventh iteration nearly all that was left stood at the mouths of channels B and C, where the SRAMs' wires turn into the lane band's horizontal layers: of 528 violations after the fourteenth, 300 lay at x = 120 to 130 um, y = 44 to 56 um (east of channel B's mouth, under u_decay) and 170 at x = 170 to 190 um, y = 48 to 60 um (channel C's mouth). The cell density there was 60 to 70%, no higher than elsewhere. After the seventeenth iteration the count rose to 1,238, and fell to 559 after the next, as the router's schedule widens its windows at that point.

Tried and dropped: cells held at the channel mouths
---------------------------------------------------

A scratch build (own folder and worktree, nothing committed) held cells to 40% of the area at the mouth of each channel during global placement: from 8 um west to 12 um east of the channel, 16 um below the macro band, the blockages taken away before detailed placement as before. It routed globally with less wire (609,723 um against 632,240) and more setup slack after repair (+90.9 ps), but its detailed route was no better::

    mouths held     39073 13787 12482 4126 2508 1958 1712 1566 1452 1248
    this placement  39861 13978 12862 4561 3203 2307 1875 1627 1458 1147

After its tenth iteration the mouths of channels B and C were clear (6 violations at x = 170 to 180 um), but 516 stood at x = 50 to 60 um, y = 48 to 60 um (beside channel A, under u_state_o0) and 330 at x = 80 to 100 um near the bottom edge. The congestion moved with the cells, so the lane band is short of routing tracks as a whole rather than at the mouths. The build was stopped and its change not kept.

DRC repair step
---------------

The repair step (``route_drc_repair.tcl``) then took up the wires around the 233 violations and routed them again::

    drc repair round 1: 233 violations, wires of 724 nets taken up within 0.5 um
    drc repair: DRT-1231 on 2 pins, wires of 160 nets within 1 um of their cells taken up
    10185 4786 4137 3531 3360 3050 2960 2883 2827 2735 2546 2456

The incremental route met 10,185 violations in its first iteration, far more than the nets taken up can account for, and was still at 2,456 after twelve of the round's 16 iterations. It was stopped there, so the head has no database after the repair step. The top's repair on extracted wires met the same kind of jump (record *Top layout on the grown head outline*). A probe on the routed top, with nothing changed but an incremental global route and one detailed-route iteration, counted 102 violations early in that iteration; with all fill removed and placed again as well (every fill cell came back as the same master at the same place), 112; with only ``extract_parasitics`` run before them in the same session, 440,014. The top's jump therefore comes from the extraction in the session that routes, which the final step does; in the head's DRC repair step, which extracts nothing, the jump has another cause, not found.

Open
----

- The DRC repair step makes the head's route worse, not better, and the cause of the jump in its first iteration is not found. The final step must extract in a session of its own and read the parasitics back, since a detailed route after ``extract_parasitics`` in the same session meets hundreds of thousands of violations. The final step, the GDS, the views one corner a session and a full sign-off run of the head wait on it.
- The lane band carries nearly all cells and the SRAMs' wiring on M2 to M5. If the route cannot be closed, the remedies are a taller lane band (a macro band of other proportions or a different outline), or M6 for the head, which the plan does not allow.
