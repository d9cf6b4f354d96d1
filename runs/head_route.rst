Head routing
============

Run: ``make route-head`` and ``make final-head`` on the head's clock tree (RTL of d11119e for the top, the head's RTL unchanged since 1470a33), 8 threads, in the session of commits 1fb34a4 to the commit that adds this record. Figures are the tools' own lines from build/lae_head/logs.

Global route
------------

The clock nets take M4 and M5 only, and M2 to M5 keep 25% of their tracks, M4 5%. The first route, with the tree as built::

    Total          2610974        752003           28.80%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:34

Trimmed against the routed wires, the leaves of the tree moved from 547 to 582 ps (at M4 10%, same tree) to::

    skew trim: leaves from 520.3 to 562.0 ps

and the design was routed again with the trim buffers::

    Total          2610974        755745           28.94%             0 /  0 /  0

Three things were changed on the way there, each after a run that showed the cause:

- With M4 keeping 10%, the second route left 13 overflow in three gcells of M4, one track over each, in the middle of the lane band (x = 94 um, y = 37 to 48 um), where the lanes' traffic crosses the die. M4 carries no cell pins, so its reserve went to 5%; both routes then converged without extra iterations, in under six minutes each.
- An incremental route of the thousand trim nets had not ended after 55 minutes (in ``grt::FastRouteCore::mazeRouteMSMD`` under ``endIncremental``), so the trim is followed by a whole route, which takes six.
- Repair in the same session as the trim and the second route stopped with ``[ERROR EST-0104] inconsistent parasitics state``. It runs in a session of its own from the saved database (``5_0_grt.odb``), which reads the same slack as the session before (-4.38 ps checked on the top's database).

Repair with routed wires::

    before repair:
    worst slack max 67.07
    worst slack min -8.83
    [INFO RSZ-0038] Inserted 87 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 177 hold buffers.
    after repair:
    worst slack max 67.46
    worst slack min 5.55
    Design area 16477 um^2 56% utilization.
    global route overflow 0

Names in the written netlist
----------------------------

``signoff run --only structure`` on the placed, clock-tree and routed databases each found::

    fail loop: 4 combinational loops not listed under [[allow]] what = "loop"
    fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The scan stitching moves each ``scan_out`` port onto the last flop of its chain, and port buffering then leaves the flop's own net named like the port while the port hangs on the buffer's output. The database is right, but a written netlist reads the name as the port, so the flop drove the port beside its buffer. The same netlists failed ``gatesim`` on every final-netlist run. ``flow/scripts/net_names.tcl`` now gives such nets a name of their own in the final database of each level; a renamed copy of the routed head passed::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  gatesim      20 of 20 items passed, 366 s

The same run found that the top's full-buffer assertion in ``top_reduce`` fired from random start states before the synchronized reset had been low; it now waits for that reset (commit d11119e).

Detailed route
--------------

Decap and filler cells of every Vt fill the free sites first (``[INFO DPL-0001] Placed 69965 filler instances.``), then ``detailed_route`` runs to at most 64 iterations on M1 to M5 (M1 for pin access only). The violations after each iteration, from the log::

    37151 10904 9668 2397 1231 821 642 588 560 541 392 329 196 128 89 81 81 81 60 45
    44 44 34 34 33 36 20 20 14 14 14 14 12 12 12 11 11 11 11 11 11 11 11

The later iterations took about 2.5 minutes each on mostly one core. With 11 violations from the 35th to the 42nd iteration and 22 iterations left, the route was stopped at the start of the 43rd, so that the session's other runs had the machine; a stopped route writes no report, so where the 11 lie is not known. An earlier route of the same head, with the lower SRAM of each stack one pitch higher, ended at 64 iterations with two M4 spacing violations at the pins of ``u_act1`` and ``u_decay``, which the floorplan now avoids. Open: find the 11 (a route to the same iteration with ``-output_drc`` written at each stage, or a shorter ``-droute_end_iter``), and mend their cause before the next full route.

After the head's RTL changed in commit eb78a22 (an assertion only), the head was synthesized again: 54,595 cells against 54,602 for the netlist that this layout was built from, with different net numbering, so the synthesized netlist is not the same file and ``make`` rebuilds the head's layout from its floorplan. The figures above belong to the earlier netlist.
