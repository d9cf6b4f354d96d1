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
