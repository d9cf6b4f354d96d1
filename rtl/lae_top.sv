// Top of the linear-attention and convolution engine.
module lae_top (
  input  logic         clk,
  input  logic         rst_n,
  // Ingress stream
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,
  // Egress stream
  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  // Pass-through
  input  logic         pt_clk,
  input  logic [287:0] pt_in_data,
  output logic [287:0] pt_out_data,
  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic [3:0] head_rst_n;
  logic       heads_ready;
  logic       ring_sync_rst_n;
  logic       ring_core_in_reset;

  top_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .core_rst_n         (core_rst_n),
    .head_rst_n         (head_rst_n),
    .heads_ready        (heads_ready),
    .ring_sync_rst_n    (ring_sync_rst_n),
    .ring_core_in_reset (ring_core_in_reset)
  );

  // INGRESS AND BROADCAST
  logic [3:0]        cmd_valid;
  logic [7:0]        cmd_sel;
  logic [3:0][2:0]   cmd_kind;
  logic [3:0][7:0]   cmd_addr;
  logic [3:0][1:0]   cmd_flags;
  logic [3:0][255:0] cmd_data;
  logic [7:0][1:0]   cmd_free;

  top_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .heads_ready (heads_ready),
    .scan_en     (scan_en),
    .in_tdata    (in_tdata),
    .in_tvalid   (in_tvalid),
    .in_tlast    (in_tlast),
    .in_tready   (in_tready),
    .cmd_valid   (cmd_valid),
    .cmd_sel     (cmd_sel),
    .cmd_kind    (cmd_kind),
    .cmd_addr    (cmd_addr),
    .cmd_flags   (cmd_flags),
    .cmd_data    (cmd_data),
    .cmd_free    (cmd_free)
  );

  // HEADS
  // Chain k of the top runs through chain k of every head in head order.
  logic [7:0]        res_valid;
  logic [7:0]        res_last;
  logic [7:0]        res_kind;
  logic [7:0][127:0] res_data;
  logic [7:0]        res_ready;
  logic [8:0][7:0]   chain;

  assign chain[0] = scan_in[7:0];

  lae_head u_head0 (
    .clk       (clk),
    .rst_n     (head_rst_n[0]),
    .cmd_valid (cmd_valid[0]),
    .cmd_sel   (cmd_sel[0]),
    .cmd_kind  (cmd_kind[0]),
    .cmd_addr  (cmd_addr[0]),
    .cmd_flags ({2'd0, cmd_flags[0]}),
    .cmd_data  (cmd_data[0]),
    .cmd_free  (cmd_free[0]),
    .res_valid (res_valid[0]),
    .res_last  (res_last[0]),
    .res_kind  (res_kind[0]),
    .res_data  (res_data[0]),
    .res_ready (res_ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[0]),
    .scan_out  (chain[1])
  );

  lae_head u_head1 (
    .clk       (clk),
    .rst_n     (head_rst_n[1]),
    .cmd_valid (cmd_valid[1]),
    .cmd_sel   (cmd_sel[1]),
    .cmd_kind  (cmd_kind[1]),
    .cmd_addr  (cmd_addr[1]),
    .cmd_flags ({2'd1, cmd_flags[1]}),
    .cmd_data  (cmd_data[1]),
    .cmd_free  (cmd_free[1]),
    .res_valid (res_valid[1]),
    .res_last  (res_last[1]),
    .res_kind  (res_kind[1]),
    .res_data  (res_data[1]),
    .res_ready (res_ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[1]),
    .scan_out  (chain[2])
  );

  lae_head u_head2 (
    .clk       (clk),
    .rst_n     (head_rst_n[2]),
    .cmd_valid (cmd_valid[2]),
    .cmd_sel   (cmd_sel[2]),
    .cmd_kind  (cmd_kind[2]),
    .cmd_addr  (cmd_addr[2]),
    .cmd_flags ({2'd2, cmd_flags[2]}),
    .cmd_data  (cmd_data[2]),
    .cmd_free  (cmd_free[2]),
    .res_valid (res_valid[2]),
    .res_last  (res_last[2]),
    .res_kind  (res_kind[2]),
    .res_data  (res_data[2]),
    .res_ready (res_ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[2]),
    .scan_out  (chain[3])
  );

  lae_head u_head3 (
    .clk       (clk),
    .rst_n     (head_rst_n[3]),
    .cmd_valid (cmd_valid[3]),
    .cmd_sel   (cmd_sel[3]),
    .cmd_kind  (cmd_kind[3]),
    .cmd_addr  (cmd_addr[3]),
    .cmd_flags ({2'd3, cmd_flags[3]}),
    .cmd_data  (cmd_data[3]),
    .cmd_free  (cmd_free[3]),
    .res_valid (res_valid[3]),
    .res_last  (res_last[3]),
    .res_kind  (res_kind[3]),
    .res_data  (res_data[3]),
    .res_ready (res_ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[3]),
    .scan_out  (chain[4])
  );

  lae_head u_head4 (
    .clk       (clk),
    .rst_n     (head_rst_n[0]),
    .cmd_valid (cmd_valid[0]),
    .cmd_sel   (cmd_sel[4]),
    .cmd_kind  (cmd_kind[0]),
    .cmd_addr  (cmd_addr[0]),
    .cmd_flags ({2'd0, cmd_flags[0]}),
    .cmd_data  (cmd_data[0]),
    .cmd_free  (cmd_free[4]),
    .res_valid (res_valid[4]),
    .res_last  (res_last[4]),
    .res_kind  (res_kind[4]),
    .res_data  (res_data[4]),
    .res_ready (res_ready[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[4]),
    .scan_out  (chain[5])
  );

  lae_head u_head5 (
    .clk       (clk),
    .rst_n     (head_rst_n[1]),
    .cmd_valid (cmd_valid[1]),
    .cmd_sel   (cmd_sel[5]),
    .cmd_kind  (cmd_kind[1]),
    .cmd_addr  (cmd_addr[1]),
    .cmd_flags ({2'd1, cmd_flags[1]}),
    .cmd_data  (cmd_data[1]),
    .cmd_free  (cmd_free[5]),
    .res_valid (res_valid[5]),
    .res_last  (res_last[5]),
    .res_kind  (res_kind[5]),
    .res_data  (res_data[5]),
    .res_ready (res_ready[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[5]),
    .scan_out  (chain[6])
  );

  lae_head u_head6 (
    .clk       (clk),
    .rst_n     (head_rst_n[2]),
    .cmd_valid (cmd_valid[2]),
    .cmd_sel   (cmd_sel[6]),
    .cmd_kind  (cmd_kind[2]),
    .cmd_addr  (cmd_addr[2]),
    .cmd_flags ({2'd2, cmd_flags[2]}),
    .cmd_data  (cmd_data[2]),
    .cmd_free  (cmd_free[6]),
    .res_valid (res_valid[6]),
    .res_last  (res_last[6]),
    .res_kind  (res_kind[6]),
    .res_data  (res_data[6]),
    .res_ready (res_ready[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[6]),
    .scan_out  (chain[7])
  );

  lae_head u_head7 (
    .clk       (clk),
    .rst_n     (head_rst_n[3]),
    .cmd_valid (cmd_valid[3]),
    .cmd_sel   (cmd_sel[7]),
    .cmd_kind  (cmd_kind[3]),
    .cmd_addr  (cmd_addr[3]),
    .cmd_flags ({2'd3, cmd_flags[3]}),
    .cmd_data  (cmd_data[3]),
    .cmd_free  (cmd_free[7]),
    .res_valid (res_valid[7]),
    .res_last  (res_last[7]),
    .res_kind  (res_kind[7]),
    .res_data  (res_data[7]),
    .res_ready (res_ready[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (chain[7]),
    .scan_out  (chain[8])
  );

  // REDUCTION
  // Node k takes heads k and k + 4 and the node east of it, and passes west.
  logic [3:0]        node_valid;
  logic [3:0]        node_last;
  logic [3:0]        node_kind;
  logic [3:0][127:0] node_data;
  logic [3:0]        node_ready;
  logic              unused_east_ready;

  top_reduce #(
    .COLUMN (0)
  ) u_reduce0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .upper_valid (res_valid[0]),
    .upper_last  (res_last[0]),
    .upper_kind  (res_kind[0]),
    .upper_data  (res_data[0]),
    .upper_ready (res_ready[0]),
    .lower_valid (res_valid[4]),
    .lower_last  (res_last[4]),
    .lower_kind  (res_kind[4]),
    .lower_data  (res_data[4]),
    .lower_ready (res_ready[4]),
    .east_valid  (node_valid[1]),
    .east_last   (node_last[1]),
    .east_kind   (node_kind[1]),
    .east_data   (node_data[1]),
    .east_ready  (node_ready[1]),
    .west_valid  (node_valid[0]),
    .west_last   (node_last[0]),
    .west_kind   (node_kind[0]),
    .west_data   (node_data[0]),
    .west_ready  (node_ready[0])
  );

  top_reduce #(
    .COLUMN (1)
  ) u_reduce1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .upper_valid (res_valid[1]),
    .upper_last  (res_last[1]),
    .upper_kind  (res_kind[1]),
    .upper_data  (res_data[1]),
    .upper_ready (res_ready[1]),
    .lower_valid (res_valid[5]),
    .lower_last  (res_last[5]),
    .lower_kind  (res_kind[5]),
    .lower_data  (res_data[5]),
    .lower_ready (res_ready[5]),
    .east_valid  (node_valid[2]),
    .east_last   (node_last[2]),
    .east_kind   (node_kind[2]),
    .east_data   (node_data[2]),
    .east_ready  (node_ready[2]),
    .west_valid  (node_valid[1]),
    .west_last   (node_last[1]),
    .west_kind   (node_kind[1]),
    .west_data   (node_data[1]),
    .west_ready  (node_ready[1])
  );

  top_reduce #(
    .COLUMN (2)
  ) u_reduce2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .upper_valid (res_valid[2]),
    .upper_last  (res_last[2]),
    .upper_kind  (res_kind[2]),
    .upper_data  (res_data[2]),
    .upper_ready (res_ready[2]),
    .lower_valid (res_valid[6]),
    .lower_last  (res_last[6]),
    .lower_kind  (res_kind[6]),
    .lower_data  (res_data[6]),
    .lower_ready (res_ready[6]),
    .east_valid  (node_valid[3]),
    .east_last   (node_last[3]),
    .east_kind   (node_kind[3]),
    .east_data   (node_data[3]),
    .east_ready  (node_ready[3]),
    .west_valid  (node_valid[2]),
    .west_last   (node_last[2]),
    .west_kind   (node_kind[2]),
    .west_data   (node_data[2]),
    .west_ready  (node_ready[2])
  );

  top_reduce #(
    .COLUMN (3)
  ) u_reduce3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .upper_valid (res_valid[3]),
    .upper_last  (res_last[3]),
    .upper_kind  (res_kind[3]),
    .upper_data  (res_data[3]),
    .upper_ready (res_ready[3]),
    .lower_valid (res_valid[7]),
    .lower_last  (res_last[7]),
    .lower_kind  (res_kind[7]),
    .lower_data  (res_data[7]),
    .lower_ready (res_ready[7]),
    .east_valid  (1'b0),
    .east_last   (1'b0),
    .east_kind   (1'b0),
    .east_data   (128'd0),
    .east_ready  (unused_east_ready),
    .west_valid  (node_valid[3]),
    .west_last   (node_last[3]),
    .west_kind   (node_kind[3]),
    .west_data   (node_data[3]),
    .west_ready  (node_ready[3])
  );

  // REGISTERS AND RING
  logic        ring_req;
  logic [5:0]  ring_addr;
  logic        ring_write;
  logic [20:0] ring_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [15:0] att_multiplier;
  logic [4:0]  att_shift;
  logic [15:0] conv_multiplier;
  logic [4:0]  conv_shift;
  logic        packet_done;

  top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ring_req        (ring_req),
    .ring_addr       (ring_addr),
    .ring_write      (ring_write),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .att_multiplier  (att_multiplier),
    .att_shift       (att_shift),
    .conv_multiplier (conv_multiplier),
    .conv_shift      (conv_shift),
    .packet_done     (packet_done)
  );

  top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .core_in_reset  (ring_core_in_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_addr      (ring_addr),
    .ring_write     (ring_write),
    .ring_wdata     (ring_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  // REQUANTIZER AND EGRESS
  logic        requant_valid;
  logic        requant_last;
  logic        requant_kind;
  logic [31:0] requant_data;
  logic        requant_ready;

  top_requant u_requant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .att_multiplier  (att_multiplier),
    .att_shift       (att_shift),
    .conv_multiplier (conv_multiplier),
    .conv_shift      (conv_shift),
    .in_valid        (node_valid[0]),
    .in_last         (node_last[0]),
    .in_kind         (node_kind[0]),
    .in_data         (node_data[0]),
    .in_ready        (node_ready[0]),
    .out_valid       (requant_valid),
    .out_last        (requant_last),
    .out_kind        (requant_kind),
    .out_data        (requant_data),
    .out_ready       (requant_ready)
  );

  top_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (requant_valid),
    .in_last     (requant_last),
    .in_kind     (requant_kind),
    .in_data     (requant_data),
    .in_ready    (requant_ready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .packet_done (packet_done)
  );

  // PASS-THROUGH
  top_passthru u_passthru (
    .pt_clk      (pt_clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // SCAN
  // The flow adds the top's own flip-flops to these chains and builds chains
  // 8 to 10. Only the head chains are wired here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[10:8];
  assign scan_out[7:0]  = chain[8];
  assign scan_out[10:8] = 3'b000;

endmodule
