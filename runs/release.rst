Release 1.0
===========

Runs of 28 December. Figures are the tools' own lines from the logs of the runs named. The release clone is a checkout of this repository under ``/var/cache`` whose build folder began empty (record *Head and top closure*, section *Release checkout at the signed-off top*); it is brought forward by ``git pull``, and its make redoes a stage only when the content of that stage's inputs changes. Probes ran in scratch folders at 2 to 4 threads on the databases named.

The views' derate
-----------------

Flat timing at commit e25955c missed hold by 6.9 ps at SS in 13 endpoints of ``u_reduce0`` fed by ``u_head4``, where sign-off, which times the heads through their Liberty views, read +9 to +10 ps (record *Head and top closure*, section *Flat timing*). The view session itself shows the cause. Read as ``views.tcl`` reads it (the head's final database and SPEF, the slow corner, the head's SDC without its driving cell), the path from ``clk`` to ``res_data[21]`` is:

::

    max: clk 0.00, register clock 329.73, QN 397.18, output buffer 448.90, pin 449.21 ps
    min: clk 0.00, register clock 289.89, QN 348.85, output buffer 391.04, pin 391.32 ps

The same cells make both: the difference is the head SDC's 5% derate, late on one and early on the other, on the clock tree and the data path alike. ``write_timing_model`` writes one arc for each output, from the late path (``cell_rise`` 431.6 to 663.3 ps for 1.44 to 92.16 fF). The top's SDC then derates the model's cell again, so a hold check out of a head saw 1.05 x 0.95 of the head's nominal delay, against 0.95 of it in a flat run: about 20 ps on these arcs. The earlier record's reading, that the views hold a different, later path, is superseded: it is the same path, derated twice.

Remedy: ``flow/constraints/lae_top.views.sdc``, read after each mode's SDC wherever the top is timed through the views (the final rounds, the stage reports, sign-off, the hand-off SDCs), sets the early cell derate of the eight head instances to 0.904 (0.95 / 1.05, rounded down). The late side keeps both derates, 5% pessimistic. A probe on the signed-off top (its SS view, sign-off's SS SPEF, the top's SDC): ``u_reduce0/g_buffer[1].g_slot[1].value[21]`` read +10.05 ps without the file and -10.17 ps with it, against -6.88 ps flat; the worst hold became -11.43 ps in 21 endpoints, all in ``u_reduce0``. The corrected view is about 3 ps more pessimistic than flat timing on these paths.

Not done: views written without any derate, which the top would derate once. That is the cleaner form, but the views are inputs of the top's placement, so it would rebuild the top from placement (its route alone took 2 h 10 min), and the placement, tree and route would change for a difference that the final rounds can repair. The top's placement, tree and route therefore ran without the file; its final rounds are the first step that reads it.

The flat run's port reference
-----------------------------

The top's SDC counts each port budget from the register nearest the mean clock arrival (``at_mean_arrival`` of the sign-off command's helper). Sign-off times the top with the heads as blocks, so that mean is over the top's own registers; the flat run reads both netlists, so the same call took the mean over the heads' registers too. At commit e25955c that moved the reference 32 ps earlier at SS and turned ``in_tready``'s +12.7 ps into -21.1 ps. The port budgets are the top's contract with the chip, counted from the top's registers (integration notes, sections *Clocks* and *Port budgets*), as sign-off's port checks count them, so ``scripts/flat_timing.tcl`` now reads a copy of the SDC in which ``at_mean_arrival`` is the script's ``top_reference``: the same choice, over the top's registers only. It prints both means. On the signed-off top of commit e25955c (func mode, both revisions' runs of that commit, 7 minutes):

::

    reference of clk at SS: mean 877.4 ps over 7081 registers of the top, 845.1 ps over 71145 of both levels
    reference of clk at FF: mean 555.5 ps over 7081 registers of the top, 566.6 ps over 71145 of both levels
    budgets of clk from u_reduce1/g_buffer[2].g_slot[1].value[31]$_DFF_P_/CLK
    setup SS: worst slack 3.5 ps, 0 endpoints negative
    hold  SS: worst slack -6.9 ps, 13 endpoints negative
    hold  FF: worst slack 4.9 ps, 0 endpoints negative

The mean over the top's registers equals sign-off's (877.4 ps at SS, its full run of e25955c), and setup equals sign-off's worst (+3.5 ps). The -21.1 ps at ``in_tready`` stays in the earlier record as what the first definition read. The fault case of the flat script (a slow wire in a small netlist) still fails as it must.

The top's final rounds with the views' derate
---------------------------------------------

Release clone, commit e8d9e55, ``make final-top`` (7 threads; the head and the top up to its detailed route taken as built, identical to the signed-off ones). The three rounds ran again from the routed top:

- ``balance``: before repair setup -17.0 ps and hold -37.7 ps (as before). With hold out of the heads read through the derated views, the best root delay was 45 ps at FF (three BUFx4 stages, 41.3 ps), where the signed-off top had taken four stages (54.5 ps): hold into the heads +5.1 ps, out of them +12.5 ps at FF. Route 65, 1, 0.
- ``timing``: 13 slew violations (6 cells resized, 7 buffers), 25 setup endpoints (13 cells resized, 3 pins swapped), 2 hold endpoints (2 delay cells). Route 778, 22, 7, 3, 3, 0.
- ``repeaters``: 8 pins within 5% of the slew limit, 3 repeaters. Route 103, 3, 0.

The final stage reports (one corner a session, the views' derate read): setup +3.3 ps at SS, hold +14.7 ps at SS and +7.9 ps at FF (signed-off top: +3.5, +9.3 and +6.0 ps).

A flat probe on that layout (``scripts/flat_timing.tcl``, func mode, 1 thread; the flow's ``6_final.v`` and ``6_final.spef`` of the top for both corners, the signed-off head's full run): setup +3.3 ps at SS, hold +15.9 ps at SS, hold -1.3 ps at FF in one endpoint, ``u_head5/u_ingress/command_flags[0]``, fed by ``u_ingress/g_column[1].flags[0]``. Through the fast view the same path reads +7.95 ps: the head's clock pin at 404.0 ps in both, the data at the pin at 552.8 ps in both, but the view's hold check at ``cmd_flags[0]`` stands 136.0 ps after the clock pin, and the flat path's equivalent (the register's clock 210.0 ps after the pin, plus its hold of 5.2 ps, less the 70.4 ps from the pin to the register's D) 144.8 ps. So the views read hold into a head some 9 ps better at FF than flat timing does. With 10 ps more hold uncertainty on the heads' clock pins, 3 input pins of the heads stood under 5 ps and 11 under 15 ps at FF.

Remedy, commit cb2fd59: the timing round (``flow/scripts/top_final_setup.tcl``) sets a hold uncertainty of 18 ps (the top's 8 ps and 10 more) on the eight heads' clock pins before its repair, so that the repair at its 5 ps margin brings hold into the heads to at least 15 ps through the views. The balance and repeaters rounds, the reports and sign-off keep the constraints as they are.

The first release run
---------------------

At commit a71c704 (``make signoff`` in the release clone, after the rounds above) the heads' full runs ran first: ``SIGNOFF PASS lae_head`` (29 checks), and ``SIGNOFF FAIL lae_head_eco``: ``size``, ``equiv`` and ``gatesim`` found no ``build/eco/lae_head/1_synth.v``, the patched RTL's synthesis, which ``make signoff`` did not make (the main build had it from ``make eco-synth-head``), and ``record`` missed ``synth_cells`` for that reason. ``make signoff`` now makes it. That run was stopped for the remedy above.

The release run
---------------

``make signoff`` at commit cb2fd59 in the release clone, started at 02:27. The head, its views and the changed head were up to date from the earlier runs of the clone, so make redid only what the commit changed: the patched RTL's synthesis (3 minutes), the top's three final rounds (7 threads, 02:31 to 03:44) and the changed top's GDS and reports. The heads' full runs ran beside the top's rounds at 4 jobs each (25 minutes), the tops' runs after them at 7 jobs each.

The top's final rounds: ``balance`` wrote the same database as at commit e8d9e55 (three BUFx4, 41.3 ps at FF; route 65, 1, 0). ``timing`` found 13 slew violations (6 cells resized, 7 buffers), 25 setup endpoints (13 cells resized) and, with the heads' clock pins at 18 ps of hold uncertainty, 5 hold endpoints (5 delay cells); route 711, 16, 10, 3, 3, 0. ``repeaters``: 3 repeaters, route 102, 3, 0. The final reports, one corner a session: setup +3.6 ps at SS, +141.9 ps at TT, +210.0 ps at FF; hold +14.7 ps at SS, +18.9 ps at TT, +8.2 ps at FF.

A flat probe on that layout before the full runs (the flow's netlist and SPEF, func mode, 1 thread): setup +3.6 ps, hold +15.9 ps at SS and +4.9 ps at FF, ``FLAT TIMING PASS``.

Full runs:

::

    SIGNOFF PASS lae_head: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS lae_head_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS lae_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS lae_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

- ``lock`` is not applicable in the clone, which has no copy of the locked limits beside it; ``signoff lock`` passes in the working checkout, whose ``signoff/*.limits.toml`` the clone holds unchanged.
- The heads read as signed off before: setup +180.4 ps at SS, hold +15.9 ps at SS and +4.9 ps at FF, clock-pin slew 52.7 ps at TT, port skew 46.4 ps, drop 0.635%, 55.46 mW; the changed head setup +178.2 ps, hold +4.9 ps at FF, 169 cells added.
- The top: setup +3.6 ps at SS, +140.4 ps at TT, +211.2 ps at FF; hold +14.7 ps at SS, +18.9 ps at TT, +8.2 ps at FF (func and shift alike); worst slew 0.302 ns at SS (``wire4037/A``); clock-pin slew 47.5 ps at TT; port skew 29.5 ps (clk), 32.6 ps (pt_clk), 42.1 ps (ring_clk) at SS; drop 0.664% (VDD, at ``u_head3``) and 0.709% (VSS, at ``u_head2``); no DRC violation on the deck's 633 windows (62 minutes); 467.1 mW on the workload at TT. ``mutants`` keeps 27 of 30 and 18 of 20 control mutants caught, with the five survivors of the record *Open verification items*.
- The changed top: the same slack (setup +3.6 ps, hold +8.2 ps), ``frozen`` 7 of 7 against the base top's DEF, cells added, removed, resized and moved 0, nets rerouted 0, 467.4 mW.

The changed top's run did not finish inside the make. At 03:59 the machine's out-of-memory killer ended it (``make[1]: *** [scripts/scripts.mk:118: signoff-full-lae_top_eco] Killed``; the kernel's line names the run's Python process, 11 GB resident), while the base top's run, its OpenROAD sessions of 13.7 and 9.8 GB and a flat-timing probe of ours (5.5 GB) shared the 47 GB. The probe was stopped, and the run was started again alone at 04:00 with the make target's own command (``signoff run signoff/lae_top_eco.toml -j 7 --out build/signoff_full/lae_top_eco``), ending at 05:05 with the result above. The make went on with its other steps and marked that target failed, so ``make signoff`` itself ends with an error although every check has passed. The two tops' runs overlap in the make by design, and the make gives no other process room: on this machine they should run one after the other, which the graph in ``scripts/scripts.mk`` does not yet do.

The project checks (three at a time, from 04:49; the changed revision's, which read the changed top's run, read the files of the second run, written at 04:01), their lines shortened:

::

    SCAN SHIFT PASS     lae_head, 8 chains; chain 3: 1000 flops, all as shifted in
    SCAN SHIFT PASS     lae_head_eco, 8 chains; chain 3: 1002 flops, all as shifted in
    SCAN SHIFT PASS     lae_top, 11 chains; chain 3: 8885 flops, chain 8: 286, chain 9: 290, chain 10: 103, all as shifted in
    SCAN SHIFT PASS     lae_top_eco, 11 chains; chain 3: 8901 flops, all as shifted in
    FOUR-STATE PASS     last unknown after reset edge: in_tready 1, out_tvalid 0, out_tlast 2, ring_out_valid 0
    RTL FREEZE PASS     20 files as frozen
    flat_timing: func   setup SS +3.6 ps, hold SS +15.9 ps, hold FF +4.9 ps, FLAT TIMING PASS
    flat_timing: shift  setup SS +78.5 ps, hold SS +15.9 ps, hold FF +4.9 ps, FLAT TIMING PASS
    flat_timing: func   (changed revision, 546,520 instances) setup SS +3.6 ps, hold SS +16.2 ps, hold FF +4.9 ps, FLAT TIMING PASS
    flat_timing: shift  (changed revision) setup SS +78.5 ps, hold SS +16.2 ps, hold FF +4.9 ps, FLAT TIMING PASS
    PASS SLVT           17.1% (head), 2.6% (top), 17.0% (changed head)
    TARGETS PASS

The flat runs took their port reference from the top's registers: for ``clk`` 852.5 ps at SS and 541.0 ps at FF over the top's 7,081 registers, against 842.5 and 565.0 ps over both levels' 71,145. In the flat reports the worst hold at FF, +4.9 ps, lies inside a head, as on the signed-off head alone (+4.9 ps at FF); the worst hold across the boundary is no longer the worst.

Last, ``make views`` wrote both revisions' hand-off views (05:20 to 05:30): GDS, the head's abstract and three Liberty views, the netlists, SPEF for SS, TT and FF, and each mode's SDC, the top's with the heads' early derate (``set_timing_derate -cell_delay -early 0.9040`` on each head). The make ended at 05:30 with ``make: *** [scripts/scripts.mk:129: signoff] Error 1``, whose only cause in its log is the killed run above (``make[1]: *** [scripts/scripts.mk:118: signoff-full-lae_top_eco] Killed``).

Release 1.0 is commit cb2fd59, with the changed top's run made as described. The commits after it change the records, the README, the notes and the sign-off graph's order of the tops' runs, and no flow script, constraint or RTL.

CI (``.ci/run`` on a clean clone at commit e746f3d, empty HOME) passed in 13 min 22 s.

Probe: why the views read hold into a head better
-------------------------------------------------

28 December, on the head rebuilt at commit 6358d72 (record *Read data across a core reset*), identical in its figures to the signed-off head. The fast view's checks at the head's inputs are scalar: ``cmd_flags[0]`` has ``hold_rising`` 131.79 ps (rise) and 135.97 ps (fall), with no table on the data pin's or the clock pin's slew. ``views.tcl`` writes them in a session whose SDC sets no input transition, so the clock reaches ``clk`` as an ideal edge. An OpenROAD session read the head as ``views.tcl`` reads it: ``6_final.odb``, ``6_final.spef``, the fast corner, and the view's SDC with source latency 0. In it, the clock arrival at ``u_ingress/command_flags[0]``'s register was 206.44 ps. With ``set_input_transition 45`` on ``clk`` (about the slew at the heads' clock pins in the top) it was 214.59 ps. The same session with ``build/signoff_full/lae_head/parasitics/FF.spef`` gave the same 206.44 ps. So a view written with an ideal clock edge places the head's registers about 8 ps earlier than the top's clock does, which matches the 8.8 ps by which the views read hold into a head better than flat timing. The same would make the clock-to-output arcs about 8 ps early, which is pessimistic for hold out of a head and optimistic for setup. This was a probe: no view was written with a clock slew, and the top was not timed on one.
