Head placement at 800 MHz
=========================

Run: ``make place-head`` at commit 129d850 (RTL of fd17500), 8 threads. Slow corner (SS), ideal clocks, 5% OCV on cells and nets, 10% on the SRAMs, 37.5 ps setup uncertainty, every flip-flop a scan flip-flop (8 chains of 1,000) and 87 clock gates in.

First placement
---------------

The first run, at placement density 0.60, placed at +166.8 ps with placement parasitics. A trial global route of it overflowed::

    GRT-0115 Global routing finished with congestion
    Total overflow 97

and with global-route parasitics WNS fell to -425 ps. The layout picture showed the cause: timing repair had chained buffers through the two gaps without macro pins (between ``u_state_o0`` and ``u_act0``, and between ``u_decay`` and ``u_state_e1``), straight across the macro band, where M4 and M2 are taken by the macros and their pin escapes. The outline of (8,076 + 7,470) / 0.52 needs a density of at least 0.61 once macros and blockages are out::

    GPL-1004 Minimum Feasible Density 0.6100

Fixes in the next run:

- The two pinless gaps have no rows above the channels' lower quarter, so no cell can be placed or repaired across the macro band.
- Placement density 0.70, above the feasible minimum.
- ``scan_en`` held at 0 by the SDC was skipped by repair, leaving 7,287 loads on one driver at 85 ns of slew. The placement script now releases it for ``repair_design`` only.

Result
------

::

    outline: macros 8076 um2, cells 7470 um2, 212.256 x 141.480 um
    RSZ-0098 No setup violations found
    worst slack max 228.8
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Placed WNS (ps)
     - TNS
     - Trial global route
     - WNS at global route (ps)
   * - first
     - 0.60
     - +166.8
     - 0
     - overflow 97
     - -425
   * - gap rows removed
     - 0.60
     - not recorded
     - 0
     - no overflow
     - +83.6
   * - gap rows removed, final
     - 0.70
     - +228.8
     - 0
     - no overflow
     - +12.2

The worst placed paths all start at ``u_sequencer/conv_mode``, which selects the multiplier operands of every lane: about 450 ps of the 960 ps arrival is its buffer tree to 24 multipliers. With global-route parasitics the worst path is ``u_sequencer/key_select[0]`` into a lane's read register, through weak drivers on long wires. Both are the sequencer's broadcast controls crossing the lane band, and a registered copy a lane is the fix if the clock tree takes the margin.

The utilization is 53.8% (cells, taps and macros over the core). Hold was not judged, since clocks are ideal. The SLVT share of the placed netlist is 15.3%.

Unchecked here: hold, clock tree, routing, and the shift mode's timing (OpenSTA leaves the registers behind clock gates unconstrained with ``SE`` held at 1, so CI reads the shift SDC for names only).
