`timescale 1ns/1ps

// Shifts a pseudo-random stream through every scan chain of a netlist and checks what comes out.
module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam real PERIOD_NS = 10.0;   // shift clock
  localparam int TAIL = 16;           // extra cycles past twice the longest chain

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // STREAM
  // Each chain gets its own stream, so that two swapped chains also fail.
  function automatic bit stream(input int chain, input int cycle);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9E3779B1 + 32'(chain) * 32'h7F4A7C15;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[0];
  endfunction

  // CHAIN LENGTHS
  logic [31:0] lengths [CHAINS];
  string       lengths_file;
  int          longest = 0;
  int          total = 0;

  // OUTPUT RECORD
  logic [CHAINS-1:0] outputs [];

  function automatic int mismatches(input int chain, input int delay, input bit invert);
    int count;
    count = 0;
    for (int m = delay; m < total; m++)
      if (outputs[m][chain] !== (stream(chain, m - delay) ^ invert))
        count++;
    return count;
  endfunction

  function automatic bit follows(input int chain, input int delay, input bit invert);
    for (int m = delay; m < total; m++)
      if (outputs[m][chain] !== (stream(chain, m - delay) ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity(input bit invert);
    if (invert)
      return "inverted";
    return "not inverted";
  endfunction

  // Names the delay and polarity that the output follows, if any.
  function automatic string diagnose(input int chain);
    for (int delay = 1; delay < total - TAIL; delay++)
      for (int invert = 0; invert < 2; invert++)
        if (follows(chain, delay, invert[0]))
          return $sformatf("the output follows the input after %0d cycles, %s", delay, polarity(invert[0]));
    return $sformatf("the output follows the input at no delay of 1 to %0d cycles, in either polarity", total - TAIL - 1);
  endfunction

  // SHIFT
  initial begin
    int failures;
    failures = 0;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths=FILE");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      lengths[c] = '0;
    $readmemh(lengths_file, lengths);
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %s", c, lengths_file);
        $finish;
      end
      if (int'(lengths[c]) > longest)
        longest = int'(lengths[c]);
    end
    total = 2 * longest + TAIL;
    outputs = new[total];

    // Bit k goes in before rising edge k + 1, and the output is read before the
    // falling edge, so outputs[m] holds scan_out after m rising edges.
    outputs[0] = scan_out;
    for (int k = 0; k + 1 < total; k++) begin
      #1.0;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream(c, k);
      #(PERIOD_NS / 2 - 1.0);
      clock = 1'b1;
      #(PERIOD_NS / 2 - 1.0);
      outputs[k + 1] = scan_out;
      #1.0;
      clock = 1'b0;
    end

    // CHECK
    // A chain of length L gives at cycle m the bit shifted in at m - L,
    // inverted once for every SDFH stage, since each SI takes the QN before
    // it. Every chain is filled and then emptied completely, so each bit that
    // was loaded is seen at scan_out.
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int wrong;
      length = int'(lengths[c]);
      wrong = mismatches(c, length, length[0]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after %0d cycles, %s, all as shifted in",
                 c, length, total - length, length, polarity(length[0]));
      end else begin
        failures++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %s",
                 c, length, wrong, total - length, diagnose(c));
      end
    end
    $display("shifted %0d cycles at %0.1f ns", total - 1, PERIOD_NS);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
