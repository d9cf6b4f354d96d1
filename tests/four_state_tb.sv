`timescale 1ns/1ps

// Four-state run of the engine top that looks for unknown control outputs after reset.
module four_state_tb;

  localparam int RESET_CYCLES = 64;         // minimum length of rst_n
  localparam int RING_RESET_CYCLES = 4;     // minimum length of ring_rst_n
  localparam int RESET_ACTED = 3;           // synchronizer, then the output registers
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_LIMIT = 20000;     // core cycles for the smoke case to finish
  localparam int MAX_BEATS = 1024;
  localparam logic [3:0] STOP = 4'd5;
  localparam logic [3:0] SOURCE = 4'd2;

  // CLOCKS AND RESETS
  localparam real CLK_PERIOD = 1.25;
  localparam real PT_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;

  logic clk = 1'b0;
  logic pt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PT_PERIOD / 2) pt_clk = !pt_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // DESIGN PORTS
  // Every input is known from time 0. Nothing else is initialized.
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  wire          in_tready;
  wire  [255:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  logic         out_tready = 1'b1;
  logic [287:0] pt_in_data = '0;
  wire  [287:0] pt_out_data;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [10:0]  scan_out;

  lae_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .pt_clk         (pt_clk),
    .pt_in_data     (pt_in_data),
    .pt_out_data    (pt_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // MESSAGES
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // The reduction of a vector is X if any bit is X or Z. $isunknown on a
  // concatenation is not used, since Icarus can report a known one as unknown.
  function automatic bit unknown(input logic [47:0] value);
    return (^value) === 1'bx;
  endfunction

  // RESET EDGES
  int core_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk)
    if (!rst_n)
      core_low_edges++;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_low_edges++;

  // CHECKS
  // Each output is sampled in the middle of every cycle of its clock, from
  // the third edge of its domain's reset on: two for the reset synchronizer
  // and one for the registers that it clears. Before that, the edge after
  // which an output was last unknown is only recorded.
  wire core_checked = core_low_edges >= RESET_ACTED;
  wire ring_checked = ring_low_edges >= RESET_ACTED;
  int  core_samples = 0;
  int  ring_samples = 0;
  int  in_tready_last_x = 0;
  int  out_tvalid_last_x = 0;
  int  out_tlast_last_x = 0;
  int  ring_out_valid_last_x = 0;

  always @(negedge clk) begin
    if (unknown(48'(in_tready)))
      in_tready_last_x = core_low_edges;
    if (unknown(48'(out_tvalid)))
      out_tvalid_last_x = core_low_edges;
    if (unknown(48'(out_tlast)))
      out_tlast_last_x = core_low_edges;
    if (core_checked) begin
      core_samples++;
      if (unknown(48'(in_tready)))
        fail("in_tready is unknown");
      if (unknown(48'(out_tvalid)))
        fail("out_tvalid is unknown");
      if (unknown(48'(out_tlast)))
        fail("out_tlast is unknown");
    end
  end

  // Ring slots carry known data in, and the registers are reset, so a valid
  // slot out must be known in full.
  always @(negedge ring_clk) begin
    if (unknown(48'(ring_out_valid)))
      ring_out_valid_last_x = ring_low_edges;
    if (ring_checked) begin
      ring_samples++;
      if (unknown(48'(ring_out_valid)))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid && unknown(ring_out_data))
        fail($sformatf("ring_out_data %h is unknown in a valid slot", ring_out_data));
    end
  end

  // EGRESS
  // out_tready is low one cycle in seven, so the egress also holds beats.
  int core_cycle = 0;
  int egress_beats = 0;
  int egress_packets = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (core_checked && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      egress_beats++;
      if (out_tlast === 1'b1)
        egress_packets++;
    end
    #(0.25 * CLK_PERIOD);
    out_tready = core_cycle % 7 != 0;
  end

  // RING ACCESS
  // One request for stop 5, repeated until its response comes back. A request
  // that the stop passes on comes back unchanged and is sent again.
  int ring_responses = 0;

  task automatic ring_access(input logic [1:0] kind, input logic [5:0] address, input logic [31:0] data);
    bit answered = 1'b0;
    int tries = 0;
    while (!answered) begin
      tries++;
      if (tries > 8) begin
        fail($sformatf("no response to the ring request for address %0d", address));
        return;
      end
      @(posedge ring_clk);
      #(0.3 * RING_PERIOD);
      ring_in_valid = 1'b1;
      ring_in_data = {STOP, SOURCE, kind, address, data};
      @(posedge ring_clk);
      #(0.3 * RING_PERIOD);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      for (int wait_cycles = 0; wait_cycles < 40 && !answered; wait_cycles++) begin
        @(negedge ring_clk);
        if (ring_out_valid === 1'b1 && ring_out_data[47:44] == SOURCE && ring_out_data[43:40] == STOP)
          answered = 1'b1;
        else if (ring_out_valid === 1'b1 && ring_out_data[47:44] == STOP)
          break;
      end
    end
    ring_responses++;
  endtask

  // CASE FILES
  logic [259:0] ingress [MAX_BEATS];
  logic [259:0] egress [MAX_BEATS];
  logic [39:0]  writes [16];
  int           ingress_count = 0;
  int           egress_count = 0;
  int           write_count = 0;
  string        case_folder = "tests/cases/smoke";

  task automatic read_case();
    for (int b = 0; b < MAX_BEATS; b++) begin
      ingress[b] = '1;
      egress[b] = '1;
    end
    for (int w = 0; w < 16; w++)
      writes[w] = '1;
    $readmemh({case_folder, "/ingress.hex"}, ingress);
    $readmemh({case_folder, "/egress.hex"}, egress);
    $readmemh({case_folder, "/regs.hex"}, writes);
    while (ingress_count < MAX_BEATS && ingress[ingress_count][259:256] != 4'hF)
      ingress_count++;
    while (egress_count < MAX_BEATS && egress[egress_count][259:256] != 4'hF)
      egress_count++;
    while (write_count < 16 && writes[write_count][39:36] != 4'hF)
      write_count++;
  endtask

  task automatic send_ingress();
    for (int b = 0; b < ingress_count; b++) begin
      in_tvalid = 1'b1;
      in_tlast = ingress[b][256];
      in_tdata = ingress[b][255:0];
      do
        @(posedge clk);
      while (in_tready !== 1'b1);
      #(0.25 * CLK_PERIOD);
    end
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", case_folder));
    read_case();
    if (ingress_count == 0 || egress_count == 0) begin
      $display("FOUR-STATE FAIL: no beats in %s", case_folder);
      $finish;
    end

    // Both resets fall at time 0 and stay low for exactly their minimum
    // number of edges.
    fork
      begin
        wait (ring_low_edges == RING_RESET_CYCLES);
        #(0.3 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        wait (core_low_edges == RESET_CYCLES);
        #(0.37 * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);
    #(0.25 * CLK_PERIOD);

    // TRAFFIC
    for (int w = 0; w < write_count; w++)
      ring_access(2'd1, writes[w][37:32], writes[w][31:0]);
    ring_access(2'd0, 6'd0, 32'd0);
    fork
      send_ingress();
      begin
        int start;
        start = core_cycle;
        wait (egress_beats >= egress_count || core_cycle - start >= TRAFFIC_LIMIT);
      end
    join
    repeat (100) @(posedge clk);

    // RESULT
    $display("case %s: %0d ingress beats, %0d of %0d egress beats, %0d packets, %0d ring responses",
             case_folder, ingress_count, egress_beats, egress_count, egress_packets, ring_responses);
    $display("core outputs sampled %0d times, ring outputs %0d times", core_samples, ring_samples);
    $display("last unknown after reset edge: in_tready %0d, out_tvalid %0d, out_tlast %0d, ring_out_valid %0d",
             in_tready_last_x, out_tvalid_last_x, out_tlast_last_x, ring_out_valid_last_x);
    if (egress_beats != egress_count)
      fail($sformatf("the traffic did not finish: %0d of %0d egress beats", egress_beats, egress_count));
    if (ring_responses != write_count + 1)
      fail("not every ring access was answered");
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
