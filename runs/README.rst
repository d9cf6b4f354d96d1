Runs
====

One row a run that decided something. Setup figures are at SS with 5% OCV and the SRAMs derated 10%, so they are estimates. Hold is at SS and FF once the clock tree exists. Records of the runs are the ``.rst`` files in this folder. ``signoff.csv`` is written by ``signoff run --record`` (first by run *Full sign-off run of the routed top*) and is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - both
     - fd17500
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - head cells 7,470, top cells 5,656
     - first_synthesis.rst
   * - round rate
     - top
     - fd17500
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - round_rate.rst
   * - first placement
     - head
     - 12d3d82
     - placement
     - +166.8
     - 0
     - not judged
     - 97 (trial)
     - -
     - die 30,250
     - head_placement.rst
   * - placement
     - head
     - 129d850
     - placement
     - +228.8
     - 0
     - not judged
     - 0 (trial)
     - -
     - die 30,030
     - head_placement.rst
   * - clock tree
     - head
     - see record
     - clock tree, trial global route
     - +157.0
     - 0
     - +18.3 SS, +9.1 FF
     - 77,001 (after tree)
     - -
     - die 30,030
     - head_clock_tree.rst
   * - top spine route
     - top
     - cc5699e
     - placement, global route
     - -
     - -
     - not judged
     - 0
     - -
     - die 230,155 (placeholder heads)
     - top_floorplan.rst
   * - top clock tree
     - top
     - see record
     - clock tree
     - +1.7
     - 0
     - -0.1 SS, +2.1 FF
     - -
     - -
     - die 230,155 (placeholder heads)
     - top_floorplan.rst
   * - head routing
     - head
     - 1fb34a4
     - global route; detailed route not converged
     - +67.5 (estimated)
     - 0
     - +5.6 SS and FF in one session (estimated)
     - 0
     - 11 from the 35th to the 42nd iteration (stopped)
     - die 30,030
     - head_route.rst
   * - full sign-off, head at global route
     - head
     - e57d55e
     - global route
     - not timed
     - not timed
     - not timed
     - -
     - no GDS
     - die 30,030, cells 8,299 um2
     - signoff_head_global_route.rst
   * - top with early head views
     - top
     - e57d55e
     - global route
     - -10.6 (estimated)
     - -55.7
     - +1.0 SS and FF in one session (estimated)
     - 0 first route, 4 gcells after repair
     - -
     - die 301,807
     - top_early_views.rst
   * - full sign-off, top at the clock tree
     - top
     - 0a218e9
     - clock tree
     - not timed
     - not timed
     - not timed
     - -
     - no GDS
     - die 301,807, cells 9,144 um2 outside the heads
     - signoff_top_clock_tree.rst
   * - head layout from its new netlist
     - head
     - 9eb25b4 to b14f5f9
     - detailed route, stopped
     - +82.1 (estimated)
     - 0
     - +7.2 SS and FF in one session (estimated)
     - 0
     - 1,017 after the 17th iteration, 4,168 after the 18th (stopped)
     - die 30,030
     - head_layout.rst
   * - top layout, new head's early views
     - top
     - 28904da to c7ff996
     - GDS, heads empty
     - -39.5 (extracted, flow's report)
     - -403.2
     - -21.0 FF, -4.2 TT, +9.4 SS (extracted)
     - 0 (4 two-dimensional markers in the first route)
     - 16 (head pins beside the head's straps)
     - die 301,807
     - top_layout.rst
   * - full sign-off, routed top
     - top
     - c7ff996
     - GDS, heads empty
     - -39.5
     - -403.2
     - -21.0 FF
     - -
     - 16 in routing; drc not run (no head GDS)
     - die 301,807, cells 9,327 um2 outside the heads
     - signoff_top_layout.rst
   * - head on the outline from its first placement
     - head
     - a3106b8
     - detailed route, 24 iterations; DRC repair stopped
     - +12.9 (estimated)
     - 0
     - +7.4 SS and FF in one session (estimated)
     - 0
     - 233 after the 24th iteration; 2,456 after twelve iterations of the DRC repair's first round
     - die 31,184
     - head_outline.rst
   * - top on the grown head outline, head's early views
     - top
     - 8fadf6f
     - GDS, heads empty; sign-off with the head's early views, not recorded
     - -23.9 (extracted)
     - -121.1
     - -10.4 FF, +16.8 TT, +38.6 SS (extracted)
     - 0 (no congested gcell)
     - 0
     - die 312,158
     - top_outline.rst
   * - head to GDS as routed, full sign-off run
     - head
     - 6f86799
     - GDS and views; ``signoff run --record``: 15 passed, open routing, drc, lvs, slack, electrical
     - -31.0 (extracted)
     - -41.1
     - +3.4 FF, +25.5 SS (extracted)
     - 0
     - 233 in routing, 46 in the deck
     - die 31,184, cells 8,630
     - head_final.rst
   * - top on the head's final views, full sign-off run with the heads' layout
     - top
     - 6f86799
     - GDS with the heads; ``signoff run --record``: 21 passed, open slack, electrical, clocks, ir, drc, levels
     - -15.7 (extracted)
     - -59.9
     - -15.0 FF, +18.4 TT, +32.5 SS (extracted)
     - 0 (no congested gcell)
     - 0 in routing; 76 in the deck, inside the heads
     - die 312,158, cells 9,569 outside the heads
     - top_final.rst
   * - flat timing across the hierarchy, both modes
     - both
     - 6f86799
     - sta on both final netlists and SPEFs
     - -118.5
     - -
     - -30.5 FF
     - -
     - -
     - -
     - top_final.rst
   * - RTL freeze
     - both
     - 13e22b0
     - freeze list and check
     - -
     - -
     - -
     - -
     - -
     - head 31,184.4, die 312,157.8
     - rtl_freeze.rst
   * - change order as patches, bench on the patched RTL
     - head
     - a4d7ce1
     - ``make eco-sim``, ``make eco-synth-head``
     - -
     - -
     - -
     - -
     - -
     - patched head cells 55,647
     - eco_patch.rst
   * - open verification items (mutants, test mode, small tiles)
     - top
     - 10986e7
     - ``signoff run --only bench,coverage,mutants``
     - -
     - -
     - -
     - -
     - -
     - -
     - verification_open.rst
   * - top grid for the head with 21 strap pairs (estimate)
     - top
     - 3d3b6f9
     - floorplan with the drop estimated
     - -
     - -
     - -
     - -
     - -
     - drop 0.69% and 0.74% estimated
     - top_grid.rst
   * - head floorplan rework, first placement (channel logic moved into the mouths)
     - head
     - e775ab8
     - global route; detailed route stopped at iteration 16
     - -34.6 (global route)
     - -125
     - +9.7 SS
     - 0
     - 684 in routing at iteration 16
     - die 31,184
     - head_rework.rst
   * - head floorplan rework with the mouth corners kept clear, full sign-off run
     - head
     - 9bbb497
     - GDS and views; ``signoff run --record``: 23 passed, open routing, slack, electrical, clocks
     - -181.9 (extracted)
     - -216.1
     - +0.3 FF, +20.4 SS (extracted)
     - 0
     - 11 in routing, 0 in the deck
     - die 31,184, cells 8,542
     - head_rework.rst
   * - head floorplan rework, third placement (channels' upper parts clear, far registers buffered), full sign-off run
     - head
     - 516e23a
     - GDS and views; ``signoff run --record``: 24 passed, open routing, lvs, slack, electrical
     - +187.8 (extracted)
     - 0
     - -10.7 FF, +14.9 SS (extracted)
     - 0
     - 38 in routing, 0 in the deck, 4 shorts in LVS
     - die 31,184, cells 8,454
     - head_rework.rst
   * - DRC repair rounds on the third placement's route (trials)
     - head
     - 1704031
     - repair rounds on the routed database, stopped
     - -
     - -
     - -
     - -
     - 38 to 14 in one round at 0.5 um, then 34; strips kept clear during a round: 264 to 1,200 (stopped)
     - -
     - head_top_closure.rst
   * - third placement routed with M2 and M3 kept free along the SRAM pin edges
     - head
     - dbb8bbc (without M5 in the strip)
     - detailed route
     - +164.75 (global route)
     - 0
     - +7.65 (global route)
     - 0
     - 19 in routing, all M4 landings of M5 wires at two pin edges
     - die 31,184
     - head_top_closure.rst
   * - top trial on the third placement's views, pass-through wire rule
     - top
     - b2a9fc9
     - detailed route (paused at its third iteration)
     - -46.35 (global route)
     - -362.5
     - -12.20 (global route)
     - 0
     - first iteration 87,300 at 30% with the double rule on M2 to M7; 20,075, 2,676, 1,643 at the default rule
     - die 312,158
     - head_top_closure.rst
   * - change order on the third placement's routed head, with delay cells on its own hold paths
     - head
     - 10b6073
     - change routed, extracted
     - +185.5 (extracted)
     - 0
     - -10.5 FF, the base's own (extracted)
     - -
     - 29 in routing against the base's 38, 6 away from the base's
     - 163 cells added, 0 moved
     - head_top_closure.rst
   * - third placement routed with M2, M3 and M5 kept free along the SRAM pin edges
     - head
     - dbb8bbc
     - detailed route (repair rounds and final step running)
     - +165.79 (global route)
     - 0
     - +9.16 (global route)
     - 0
     - 7 in routing, all at u_state_e1's lower corner
     - die 31,184
     - head_top_closure.rst
   * - third placement with the pin-edge keep-out and the final step's repair, full sign-off run
     - head
     - 8952b78
     - GDS; ``signoff run --record``: 25 passed, open routing, lvs, electrical (slack failed on its stale pending row only)
     - +181.1 (extracted)
     - 0
     - +5.0 FF, +15.7 SS (extracted)
     - 0
     - 1 in routing, 0 in the deck, 1 short in LVS
     - die 31,184, cells 8,458
     - head_top_closure.rst
   * - final step in two rounds (timing repair, long-wire repeaters), full sign-off run
     - head
     - c635972
     - GDS and views; ``signoff run --record``: SIGNOFF PASS, 29 passed
     - +180.4 (extracted)
     - 0
     - +4.9 FF, +15.9 SS (extracted)
     - 0
     - 0 in routing, 0 in the deck (66 of 330 windows)
     - die 31,184, cells 8,460
     - head_top_closure.rst
   * - change order on the two-round final head, first run
     - head (ECO)
     - 5533f7b
     - GDS and views; sign-off (not recorded) failed electrical on 7 pins of the change's own nets
     - +110.7 (extracted)
     - 0
     - +5.1 FF, +16.1 SS (extracted)
     - 0
     - 0 in routing
     - 163 cells added, 0 moved
     - head_top_closure.rst
   * - change order with the lanes' flag buffers and its own source inverter
     - head (ECO)
     - 32b822e
     - GDS and views (``make final-head-eco views-head-eco``); ``signoff run --record``: SIGNOFF PASS, 29 passed
     - +178.2 (extracted)
     - 0
     - +4.9 FF, +16.2 SS (extracted)
     - 0
     - 0 in routing
     - 169 cells added, 0 moved
     - head_top_closure.rst
   * - head by make on the refactored routing scripts
     - head
     - 7e4fbb4
     - global route to views (``make final-head views-head``); every database, DEF, netlist and view identical to the signed-off head's, GDS but for its date records
     - +180.4 (as signed off)
     - 0
     - +4.9 FF (as signed off)
     - 0
     - 0 in routing
     - die 31,184
     - head_top_closure.rst
   * - top rebuilt from placement on the signed-off head
     - top
     - 3d3cd76
     - detailed route, judged by ``signoff --only clocks,slack,electrical`` (not recorded); final rounds running at the session's end
     - -17.0 SS (extracted)
     - -166.3
     - -37.7 FF, -6.3 TT (extracted)
     - 0
     - 0 in routing (5 iterations)
     - die 312,158
     - head_top_closure.rst
   * - head from a clean checkout (release checkout)
     - head
     - 5f952a0
     - synthesis to views (``make signoff``, head's part, 8 threads, 2 h 45 min); every database, the DEF, netlist, abstract and three Liberty views identical to the signed-off head's
     - +180.4 (as signed off)
     - 0
     - +4.9 FF (as signed off)
     - 0
     - 0 in routing
     - die 31,184
     - head_top_closure.rst
   * - top balance round on the rebuilt top
     - top
     - e5507de
     - final step's first round (``balance``): 4 BUFx4 stages at the register tree's root (54.5 ps at FF, chosen for +14.6 / +15.8 ps boundary hold by derates on extracted wires); route failed after three starts stopped by DRT-1231
     - not extracted
     - not extracted
     - emulated +14.6 FF at the boundary, before repair
     - not run
     - 2,127 / 4,129 / 6,126 after each start's first iteration; no database
     - die 312,158
     - head_top_closure.rst
   * - top balance round, clock tree's rules off
     - top
     - 3fce222
     - ``5_3_clock`` (balance round routed); the timing round's repair on its extraction, route running at the session's end
     - -16.73 SS and FF loaded (extracted, before the timing round's repair)
     - not read
     - -8.10 (extracted, before repair; 2 endpoints repaired)
     - not run
     - 0 in routing (62, 1, 0)
     - die 312,158
     - head_top_closure.rst
   * - top timing and repeaters rounds, full run
     - top
     - e25955c
     - ``6_final`` and GDS; ``SIGNOFF PASS lae_top`` (30 checks)
     - +3.47 SS
     - 0
     - +9.26 SS, +6.04 FF
     - not run
     - 0 in routing; 0 in the deck on 633 windows
     - die 312,158
     - head_top_closure.rst
   * - flat timing, signed-off levels
     - both
     - e25955c
     - both final netlists with their full runs' SPEF
     - -21.1 SS (``in_tready``, port reference over both levels)
     - -21.1
     - -6.9 SS (13 endpoints), +4.9 FF
     - -
     - -
     - -
     - head_top_closure.rst
   * - change order, both levels on the signed-off top
     - both
     - e25955c
     - ``SIGNOFF PASS lae_head_eco`` (29 checks) and ``SIGNOFF PASS lae_top_eco`` (30 checks)
     - +3.47 SS
     - 0
     - +6.04 FF
     - not run
     - 0 in routing; 0 in the deck
     - die 312,158
     - head_top_closure.rst
   * - flat timing with the top's own port reference, on the top of e25955c
     - both levels
     - e8d9e55
     - ``make flat-timing`` (func) on the full runs of e25955c; the reference over the top's registers (877.4 ps at SS, as sign-off), the earlier one over both levels (845.1 ps) printed beside it
     - +3.5 SS (in_tready's -21.1 gone)
     - 0
     - -6.9 SS (unchanged), +4.9 FF
     - 0
     - not read
     - not read
     - release.rst
   * - top final rounds with the views' early derate (release clone)
     - top
     - e8d9e55
     - ``make final-top``: balance (3 BUFx4, 41.3 ps at FF), timing, repeaters; flat probe on the flow's netlist and SPEF: hold -1.3 ps at FF at ``u_head5/cmd_flags[0]``, +7.95 ps through the view
     - +3.3 SS (extracted)
     - 0
     - +14.7 SS, +7.9 FF (extracted, views derated)
     - 0
     - 0 after each round's route
     - die 312,158
     - release.rst
   * - first release run
     - both levels, both revisions
     - a71c704
     - ``make signoff`` in the release clone: ``SIGNOFF PASS lae_head``, ``SIGNOFF FAIL lae_head_eco`` (the patched RTL's synthesis was not made by the target); stopped for the next change
     - as signed off
     - 0
     - as signed off
     - 0
     - 0
     - as signed off
     - release.rst
   * - release 1.0
     - both levels, both revisions
     - cb2fd59
     - ``make signoff`` in the release clone, every stage to GDS and views, the four full runs and the project checks; the changed top's full run killed by the out-of-memory killer and run again alone
     - +3.6 SS top, +180.4 SS head (extracted)
     - 0
     - +14.7 SS, +8.2 FF top; +4.9 FF head (extracted); flat +15.9 SS, +4.9 FF
     - 0
     - 0 in routing, 0 in the deck
     - die 312,158
     - release.rst
   * - read data across a core reset
     - top
     - 6358d72
     - RTL simulation: ``+test=resets`` with a core reset swept across a ring read; fails on release 1.0's RTL (16 of 40 and 4 of 10 reads answered with the reset value), passes on 6358d72
     - -
     - -
     - -
     - -
     - -
     - -
     - read_reset.rst
   * - head rebuilt on an empty build folder
     - head, both revisions
     - 6358d72
     - synthesis to views in 2 h 55 min, the change order's stage; ``SIGNOFF PASS lae_head``, ``SIGNOFF PASS lae_head_eco``
     - +180.4 SS (extracted)
     - 0
     - +15.9 SS, +4.9 FF (extracted)
     - 0
     - 7 after the route, 0 after the final rounds
     - as signed off
     - read_reset.rst
   * - top on the current RTL
     - top
     - 6358d72
     - placement, tree, global route and repair, detailed route (00:37 to 02:20 after a restart from the saved global route)
     - -3.4 (global route estimate); -48.45 extracted, both corners loaded
     - -7.4
     - +19.1 (estimate, both corners); -26.41 extracted
     - 0
     - 0 after 7 iterations
     - -
     - read_reset.rst
   * - top balance round, stages beside the root
     - top
     - 8c22120
     - first final round: 40 ps chosen, 3 BUFx4 (41.2 ps at FF); six crossing nets taken up; route stuck at 34 violations on two long nets, also after two repair rounds; stopped
     - -
     - -
     - +11.0 FF (boundary, derate trial)
     - -
     - 34
     - -
     - read_reset.rst
   * - top balance round, stages in a run that no net crosses
     - top
     - b5038af
     - first final round, stages 4.6 um below the root; the root's net routed again in the port buffer's row band; route stuck at 34 violations (32 on that net); stopped
     - -
     - -
     - -
     - -
     - 34
     - -
     - read_reset.rst
   * - top balance round, stages in the root's row band
     - top
     - dfe5e11
     - first final round, stages 4.97 um from the root, three short nets crossing; the root's net again in the port buffer's row band; route stuck at 37 violations (26 on that net); stopped
     - -
     - -
     - -
     - -
     - 37
     - -
     - read_reset.rst
   * - top balance round, root net's guides kept
     - top
     - ee74360
     - first final round as above, the root net's old guides put back; 105 violations after the route's first iteration, 13 after the seventeenth, the same 13 after three repair rounds; the timing round after it stopped
     - -
     - -
     - -
     - -
     - 13
     - -
     - read_reset.rst
   * - top balance round by Vt swaps
     - top
     - fdcbc00
     - second clone: 5 clock buffers swapped (trunk to RVT, three levels of the heads' branch to SLVT), no route; the first form (83d0cef) lost the wires of the swapped cells' nets
     - -
     - -
     - +6.0 FF into the heads, +2.4 out (boundary)
     - -
     - 0
     - -
     - read_reset.rst
   * - top timing round, new guides
     - top
     - fdcbc00
     - 11 slew buffers, 24 resized, 19 hold cells; route stuck at 632, the same after a repair round of 6,146 nets; stopped
     - -48.45 before repair
     - -
     - -3.98 before repair
     - -
     - 632
     - -
     - read_reset.rst
   * - top timing and repeaters rounds, old guides back
     - top
     - ad9a354
     - timing round 621 left after three repair rounds; repeaters round took up 1,158 nets and routed to 0; GDS
     - -12.4 SS
     - -28.4
     - +12.2 SS, +6.2 FF
     - -
     - 0
     - -
     - read_reset.rst
   * - top second timing and repeaters pair
     - top
     - 4962604
     - 9 setup endpoints and 3 slew nets repaired, route 0 after four iterations; repeaters round nothing to do
     - -0.4 SS
     - -0.4
     - +12.2 SS, +6.2 FF
     - -
     - 0
     - -
     - read_reset.rst
   * - top closure round
     - top
     - 8827647
     - 1 split buffer on net6383, 21 resized, 1 clone; route 0 after four iterations; GDS, final-top-eco
     - +5.1 SS
     - 0
     - +12.2 SS, +6.2 FF
     - -
     - 0
     - die 312,158
     - read_reset.rst
   * - top full runs and project checks on the current RTL
     - top
     - 51080a0
     - lae_top: 29 passed, record failed (figures of 824cfe2), run again with --record, SIGNOFF PASS lae_top; lae_top_eco: killed for memory, its second run stopped before its record check, its third with --record, alone, SIGNOFF PASS lae_top_eco; flat timing, scan shift, four-state, RTL freeze, targets, SLVT share and views pass
     - +5.1 SS; flat +4.2
     - 0
     - +12.2 SS, +6.2 FF; flat +15.9 SS, +2.0 FF
     - -
     - 0 in routing, 0 in the deck
     - die 312,158
     - read_reset.rst
