Top floorplan, placement and clock tree
=======================================

Runs: ``make congestion-top`` at commit cc5699e, then placement and clock tree of the requantizer fix (commit ffd4ea4). The heads are a placeholder abstract of the first planned outline, 182.0 x 121.5 um, because the head's own abstract is not written yet. Figures from build/lae_top/reports.

Floorplan
---------

Two rows of four heads on a 48.06 um spine, upper row R0 and lower row MX, five channels of 11.952 um, die 787.824 x 292.140 um (0.230 mm2). With the head's placed outline of 212.256 x 141.480 um the die becomes 908.784 x 332.100 um (0.302 mm2), which the next run uses. The heads are placed on a 0.144 um grid in x, the smallest step that keeps their M3 and M5 pins on the top's tracks.

Spine routing
-------------

A first placement with only the west-end units fenced overflowed by 272 at the fence's east edge, because the broadcast stages of columns 1 to 3 drifted west along their chain of two-pin nets. Fencing each column's stage and reduction node left 236, with 2,338 nets crossing x = 199.9 um: the inverters behind each stage's flip-flops had stayed in column 0. Pulling them into their stage's fence cleared it::

    global route: no overflow after 2 rerouting rounds, 918,001 um of wire
    M2 37.6%, M4 33.0%, M6 5.8%

The densest cut, the middle of column 0, uses 58% of M2, 46% of M4 and 43% of M6, so the pass-through's fallback to M6 over the upper row is not needed.

Timing and threshold voltages
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - SLVT share
   * - placement, requantizer product in one stage
     - -191 (TNS -4,600)
     - not judged
     - 32.2% at synthesis
   * - placement, product over two stages, Vt recovery
     - -130.8 before repair, +21.0 after
     - not judged
     - 2.1% placed
   * - clock tree, SS / TT / FF
     - +1.7 / +200.1 / +272.3
     - -0.1 / +7.6 / +2.1
     - 2.1%

Clock arrivals at SS: core registers 760 to 857 ps, the eight head ``clk`` pins 800 ps, pass-through registers 543 to 551 ps, ring registers 148 to 174 ps. The heads' pins are not yet early by the head's insertion delay (445 ps at SS), because the placeholder has no timing model.

Open from these runs
--------------------

- Hold at SS misses by 0.1 ps after the tree.
- The head pins' clock lead of one head insertion delay (case R15) waits for the head's Liberty views.
- Scan at the top: the chain file is written, but in the placed netlist the net from ``u_head7.scan_out[k]`` keeps the port's name, so the Verilog has two drivers on ``scan_out[k]`` and the top's 885 flip-flops of each chain are bypassed in simulation. With the net renamed in a copy, all 11 chains shift (run of ``make scan-shift-top``).
- Routing, GDS and sign-off of the top: not run.
