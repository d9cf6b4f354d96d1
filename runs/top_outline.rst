Top layout on the grown head outline
====================================

Run: ``make views-head-early`` and ``make final-top TOP_HEAD_VIEWS=early TOP_THREADS=7``, from the top's floorplan, in the session of commits 8fadf6f to the commit that adds this record, beside the head's detailed route at 8 threads. Figures are the tools' own lines from the top's logs and reports, and from ``signoff run signoff/lae_top.toml -D head=build/lae_head/early -j 4`` on the result.

Changes since the last top
--------------------------

- The head's outline grew to 216.288 x 144.180 um (record *Head layout on the outline from its first placement*), so the die is 924.912 x 337.500 um (312,158 um2 against 301,807).
- The head's pins keep 0.1 um clear of its M5 strap pairs (0.12 um measured), which had cost the last top 16 routing violations.
- ``scan_en`` and ``test_mode`` are released from their case analysis for the port buffers and the electrical repair after placement. ``test_mode`` had no buffer, and sign-off read 1.49 ns of slew on its 39 loads.
- The global-route repair keeps 35 ps of setup margin and 30 ps of hold margin, against 10 ps each, since the last top lost 25 ps of setup and 28 ps of hold from the global route's estimate to the extracted wires.

Results
-------

::

    outline: die 924.912 x 337.500 um, 312158 um2; heads 216.288 x 144.180 um; channels 11.952 um (edges 11.952 um), spine 48.06 um
    worst slack max 20.2
    vt share: SLVT 1487 of 47667 cells, 3.1%, LVT 21483, RVT 24697
    head insertion delay: 434.2 ps at the slow corner
    clock balance: 1 delay stages, head pins at 493.9 ps, core registers at 921.3 ps, offset 6.8 ps
    Total         15926655       1729035           10.86%             0 /  0 /  0
    global route congestion markers 0 in the first route, 0 after repair
    after repair:
    worst slack max -28.25
    worst slack min 18.95

The global route has no overflow and no congested gcell. The repair left setup 28 ps short with estimated wires: with 35 ps of margin it could not close the same requantizer and pass-through paths as before. Of 7,616 endpoints under the hold margin it took 21 hold buffers, and the worst hold slack stayed at 19 ps, under the 30 ps asked for. The detailed route needed seven iterations at 7 threads (75 minutes)::

    18543 2684 1462 23 1 1 0

No violation is left, so the strap-pair spacing of the last top is gone. The flow's report on the extracted wires, one corner a session::

    6_final at the slow corner:     setup -23.9 ps (TNS -121.1 ps), hold +38.6 ps
    6_final at the typical corner:  setup +151.7 ps, hold +16.8 ps, clock slew at most 61.9 ps
    6_final at the fast corner:     setup +225.0 ps, hold -10.4 ps (TNS -358.9 ps)

Sign-off with the head's early views
------------------------------------

The run passed 20 checks, among them routing (no violation), parasitics, corners, sdc, constrained and exceptions, equiv, rtl, gatesim, crossings, coverage and mutants. Its misses::

    fail setup/func/SS: -0.023874 ns (at least 0), u_passthru/west_stage[229]$_DFF_P_/QN to u_passthru/pt_out_data[229]$_DFF_P_/D; 11 of 17821 endpoints miss, by 0.1211 ns in all
    fail hold/func/FF: -0.010414 ns (at least 0), u_ingress/g_column[1].data[200]$_DFF_P_/QN to u_head5/cmd_data[200]; 83 of 17814 endpoints miss, by 0.3589 ns in all
    fail port_skew/func/SS/clk: 0.10299 ns (at most 0.0625), u_ingress/ready$_SDFF_PN0_/CLK at 0.9549, mean 0.852; 1 of 553 port registers over
    fail slew/func/TT: 61.926 ps (at most 60), u_requant/g_lane[1].value[11]$_DFF_P_/CLK; 4 of 7760 pins over
    fail slew/func/SS: 36 pins over; worst u_ingress/beat_data[189]$_DFF_P_/D 0.3895 ns (at most 0.32), hold7276/Y 0.3881 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst head_clock_west/A 0.3325 ns (at most 0.32)

``test_mode`` no longer appears among the slew misses. DRC, LVS, power, drop and the level check need the head's GDS, which this run did not have. The record check failed because this run was not recorded (``--record`` not given), so ``runs/signoff.csv`` still holds the last recorded run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last top (early views, c7ff996)
     - This top (early views)
   * - Detailed-route violations
     - 16
     - 0
   * - Setup at SS, extracted
     - -39.5 ps, TNS -403 ps
     - -23.9 ps, TNS -121 ps
   * - Hold at FF, extracted
     - -21.0 ps, TNS -1,452 ps
     - -10.4 ps, TNS -359 ps
   * - Slew misses at SS
     - 39 pins (test_mode at 1.49 ns)
     - 36 pins (at most 0.39 ns)
   * - Clock-pin slew at TT
     - 43.8 ps
     - 61.9 ps (4 pins over 60)

Open
----

- A repair on extracted wires at the top, as a scripted stage on the routed database, one corner at a time: setup at SS, hold at FF, the slew misses, and the clock-pin slew and port skew of u_ingress/ready. None of it was tried in this run.
- The top's sign-off against the head's final views and GDS.

Repair on extracted wires, tried in scratch
-------------------------------------------

The head's final step (``route_final.tcl``, which now reads the extracted wires into each corner) was run in scratch on the routed top's database with the top's session. Both corners now read as sign-off does::

    before repair:
    worst slack max -23.87
    worst slack min -10.41
    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 125 hold buffers.
    repair: wires of 211 nets taken up

The repair closed setup (+5.8 ps) with ten cells resized, nine of them to a faster Vt of the same footprint, and hold (+5.1 ps) with 125 buffers. The incremental detailed route then counted ``Completing 10% with 438474 violations`` in its first iteration, with the fill placed again by either the head's recipe or the top's own, and was stopped. Probes on the routed top found the cause (record *Head layout on the outline from its first placement*): one detailed-route iteration after only an incremental global route counted 102 violations early on, and 440,014 once ``extract_parasitics`` had run in the same session. The step must extract in a session of its own. The Vt swaps alone would need no new routing; the hold buffers do.

With the extraction moved to a session of its own (``extract.tcl``, commit 7c1f984), the same repair ran again in scratch: ``repair_design`` mended 17 slew violations (9 buffers, 9 resizes), setup closed at +5.8 ps and hold at +5.1 ps (127 hold buffers), and the wires of 552 nets were taken up. The incremental route then started at 294 violations early in its first iteration instead of 438,474, but ended that iteration at 2,836 and the next at 1,623 (23 and 14 minutes), met DRT-1231 on one pin, took up 54 more nets and began again. It was stopped there for the end of the session, so the top's make flow has no repair stage yet and the routed top above, with its misses, stands.
