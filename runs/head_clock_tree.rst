Head clock tree and first global route
======================================

Run: ``make cts-head`` on the placed head of run *Head placement at 800 MHz* (RTL of fd17500), 8 threads, then trial global routes of the result. Figures are from build/lae_head/reports/4_cts/timing.txt of the last tree built in this session, with parasitics estimated from placement.

Tree
----

The SRAM clock pins are taken off before the tree is built and hung on the register tree afterwards, clock wires are estimated on M5, and the SDC is read again with the tree built before setup and hold are repaired with the slow and fast corners loaded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Latency at 8,008 sinks (ps)
     - Spread (ps)
     - Clock-pin slew (ps)
   * - SS
     - +157.0
     - +18.3
     - 396 to 475
     - 78.8
     - 51.0
   * - TT
     - +430.8
     - +16.0
     - 302 to 358
     - 56.0
     - 41.4 (limit 60)
   * - FF
     - +490.9
     - +9.1
     - 246 to 292
     - 46.0
     - 36.9

TNS is zero at every corner for setup and hold. The mean insertion delay at SS, 445 ps, is the figure the top's tree must lead each head's ``clk`` pin by (design-review case R15).

Global route
------------

A trial global route of the placed head before the tree had no overflow. After the tree and the hold repair it does not converge::

    Total wire overflow:   77001
    [INFO GRT-0101] Running extra iterations to remove overflow.

so detailed routing was not started. The overflow sits at the mouths of the three channels and along the lane band under the macros, where the clock buffers, the buffers of the hold repair and the SRAM clock taps were added to a band that placement had already filled to about 70%. The trials in this session (tree variants, removal of repair buffers on the worst nets, a wider spacing of the clock taps) lowered it but did not clear it.

Open from this run
------------------

- Global route overflow after the tree. The next run lowers the placement density in the lane band (the head's outline has room: utilization 53.8%) and keeps the hold buffers out of the channel mouths, before any routing setting is changed.
- Detailed routing, GDS, abstract and Liberty views of the head: not run.
