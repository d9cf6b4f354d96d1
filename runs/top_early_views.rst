Top with the head's early views
===============================

Run: the top's flow from floorplan on (``make build/lae_top/5_route.odb`` with ``TOP_HEAD_LEF``, ``TOP_HEAD_LIBS`` and ``TOP_THREADS=8`` set on the command line), at commits d11119e to e57d55e, while the head was still in detailed routing. Figures are the tools' own lines from build/lae_top/logs.

Early head views
----------------

The head's abstract was written from its clock-tree database (``write_abstract_lef -bloat_occupied_layers``), and its slow, typical and fast timing views from its global-route database with estimated parasitics, one corner a session, from the functional SDC without the clock port's driving cell, by a scratch script beside the build. The abstract has the routed head's outline and pins, since both are fixed at the head's floorplan. ``make`` builds the top from the head's final views, so this run is not what ``make`` reproduces; it was made to find the top's own faults before the head is routed. The slow view gives the head's clock tree as::

    head insertion delay: 488.2 ps at the slow corner

Floorplan
---------

With the head's real outline the top grows from 787.8 x 292.1 um (placeholder heads) to::

    outline: die 908.784 x 332.100 um, 301807 um2; heads 212.256 x 141.480 um; channels 11.952 um (edges 11.952 um), spine 48.06 um

Placement
---------

The first placement with the views read -563.6 ps of setup slack. The worst paths were the scan hops between heads: ``u_head3/scan_out[2]`` to ``u_head4/scan_in[2]`` crosses the die from the east end of the upper row to the west end of the lower one, and was left unbuffered (3,540 ps of slew, 1,164 ps of wire), since the head's view sets no slew or capacitance limit on its pins and ``repair_design`` saw nothing to mend. The top's placement now repairs every wire longer than 150 um (commit e57d55e)::

    vt share: SLVT 1511 of 48148 cells, 3.1%, LVT 21352, RVT 25285
    worst slack max 20.649
    tns max 0.000

Scan
----

With the net from ``u_head7.scan_out[k]`` renamed, the placed netlist keeps the top's flops in chains 0 to 7 (``.SI(u_head7_scan_out_0)`` on the first top flop of chain 0)::

    scan: chain 0 has 885 flops, ends on u_egress/g_segment\[1\].value\[18\]$_DFF_P_
    scan: chain 8 has 286 flops, ends on u_passthru/west_stage\[22\]$_DFF_P_
    scan: chain 9 has 290 flops, ends on u_passthru/west_stage\[18\]$_DFF_P_
    scan: chain 10 has 103 flops, ends on u_reset/u_ring_sync/stage2$_DFF_P_

``make scan-shift-top SCAN_TOP_NETLISTS="build/lae_top/3_place.v build/scratch/lae_head_5_1_grt_named.v"`` shifted every chain through the placed top and eight copies of the head's global-route netlist (with its port-named nets renamed as in run *Head routing*); chains 0 to 7 now hold the head's 1,000 flops of each of the eight heads and the top's own::

    chain 0: 8885 flops, 8903 bits out after 8885 cycles, inverted, all as shifted in
    chain 7: 8886 flops, 8902 bits out after 8886 cycles, not inverted, all as shifted in
    chain 8: 286 flops, 17502 bits out after 286 cycles, not inverted, all as shifted in
    chain 9: 290 flops, 17498 bits out after 290 cycles, not inverted, all as shifted in
    chain 10: 103 flops, 17685 bits out after 103 cycles, inverted, all as shifted in
    scan_shift: build 925 s, shift 2 s

Chains 1 to 6 gave the same line as chain 0.

Clock tree
----------

The heads' branch leads the spine's registers by the head's insertion delay (design-review case R15)::

    clock balance: 4 delay stages, head pins at 487.7 ps, core registers at 986.2 ps, offset -10.3 ps
    after repair:
    worst slack max 0.81
    worst slack min -4.77

Global route
------------

::

    Total         15500852       1709913           11.03%             0 /  0 /  0
    before repair:
    worst slack max -94.69
    worst slack min -65.84
    tns max -2130.76
    tns min -99275.91

The first route, after its report path was mended (commit 0a218e9), and the repair::

    [INFO RSZ-0046] Found 3340 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    vt share: SLVT 1573 of 58344 cells, 2.7%, LVT 24185, RVT 32586
    after repair:
    worst slack max -10.62
    worst slack min 0.96
    tns max -55.70
    tns min 0.00
    global route overflow 0

Four buffers cleared the hold misses: they sat on a few nets of high fanout from the heads' result ports into the reduction buffers. Setup is 10.6 ps short (TNS -55.7 ps) with estimated parasitics; the worst endpoint after the setup repair was ``u_head7/cmd_valid``.

The overflow line counts the first route only. The incremental route after repair left four gcells congested, side by side at x = 188.7 to 191.0 um, y = 149.3 um, on the edge of the spine over the pins of the lower row's first head (build/lae_top/reports/5_1_grt/congestion.rpt). The top's route script does not yet count these, as the head's does; until it does, the top's global route is not clean, and detailed routing was not started.

Open from this run
------------------

- Count the congestion after repair at the top, and spread the lower row's pin access at x = 189 to 191 um.
- Setup of the top against the heads: -10.6 ps at global route.
- Build the top from the head's final views once they exist; the early views stand in here.
