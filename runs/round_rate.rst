Round rate of the sustained workload
====================================

Run: testbench ``+test=workload`` on commit c2f3275, then on fd17500.

The first full workload run measured 130 cycles a round against the goal of at most 128::

    FIGURE token_layer_cycles 130
    BENCH FAIL 10879.685 ns: 130 cycles a round, goal at most 128

The intervals between rounds at the egress repeated 128, 128, 128, 128, 132, 130, and ``in_tready`` fell for 14 to 25 cycles before the TOKEN headers of heads 5 to 7.

Cause
-----

Each reduction node forwards one head's eight result beats whole, in the egress order 0, 4, 1, 5, 2, 6, 3, 7 (design-review case S3). All heads finish a token-layer at about the same time, so the heads late in that order still hold most of their results when their next token-layer is due. A head starts a token-layer only with room for its eight beats, and with a ten-beat buffer head 7 had room for two. It waited, its vector sets stayed in use, and the ingress held the next TOKEN header for it, which also held back every later packet.

The same RTL with the clock-gate model changed to a falling-edge flip-flop also gave 130, so the loss is not an artefact of how the simulator orders the gated clocks.

Fix
---

The result buffer holds 16 beats, two token-layers (commit fd17500). It costs 768 flip-flops a head.

.. list-table::
   :header-rows: 1

   * - Result buffer
     - token_layer_cycles
     - conv_macs_per_cycle
     - Head cells at synthesis
   * - 10 beats
     - 130
     - 192
     - 51,814
   * - 16 beats
     - 128
     - 192
     - 54,602
