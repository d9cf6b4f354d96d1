First synthesis of both levels
==============================

Run: ``make synth-head synth-top`` (ORFS synthesis, hierarchical, slow corner, 1250 ps), RTL at commit fd17500 for the head and 1470a33 for the top. Counts are from the flow's ``synth_stat.txt`` and ``scripts/slvt_share.tcl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - SLVT share
   * - ``lae_head`` (10-beat result buffer, commit 12d3d82)
     - 26,000
     - 51,814
     - 7,232
     - 20.8%
   * - ``lae_head`` (16-beat result buffer, commit fd17500)
     - 26,000
     - 54,602
     - 8,000
     - 20.0%
   * - ``lae_top`` (heads as black boxes)
     - 14,000
     - 40,561
     - 7,428
     - 32.2%

What the count shows
--------------------

The head is about twice the plan. Nearly two thirds of it is in the lanes, about 4,400 cells each, which is the three multipliers and the decay rounding of every lane with their pipeline registers. The cells are about the size the plan assumed (0.14 um2 a cell placed, against 0.13), so the cell area doubled with the count: 7,700 um2 placed against the 3,380 um2 of the first floorplan estimate. The head's outline was therefore set again from the first placement, as the specification provides, at (8,076 + 7,736) / 0.52 = 30,400 um2, 212.3 x 141.5 um. ``LANES`` stays 8 (design-review case R4), and the planned size in the specification is corrected to the measured one. The planned size in the sign-off limits is already 52,000 for the head, within the size check's 1.5 times.

The top is nearly three times the plan. The requantizer's four 32 x 16 multipliers are 1,860 um2 of the top's 5,660 um2, and the reduction nodes' input buffers and three-input adders are most of the rest. The count is under the size check's 1.5 times the locked 28,000.

Open from this run
------------------

- The top's SLVT share at synthesis is 32.2%, over the 28% budget. The budget is held on the placed netlist, since repair changes threshold voltages, and the top has not been timing-repaired yet.
