// Egress packing of requantized results into stream beats.
module top_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Requantizer
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_kind,
  input  logic [31:0]  in_data,
  output logic         in_ready,
  // Egress stream
  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  // Register file
  output logic         packet_done
);

  localparam logic KIND_CONV = 1'b1;

  // PACKING
  // The packing register drives the stream directly and takes no new result
  // until its beat has left, so out_tready never reaches the requantizer's
  // stall. This costs one cycle a beat, against at least six results a beat.
  logic       accept;
  logic       full;
  logic       full_kind;
  logic [2:0] segment;
  logic [2:0] round_heads;
  logic [1:0] tile_passes;

  assign in_ready = !full;
  assign accept   = in_valid && !full;

  logic [7:0][31:0] segments;

  for (genvar index = 0; index < 8; index++) begin : g_segment
    logic        segment_clk;
    logic [31:0] value;

    lae_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (accept && segment == 3'(index)),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      value <= in_data;
    end

    assign segments[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment     <= 3'd0;
      full        <= 1'b0;
      round_heads <= 3'd0;
      tile_passes <= 2'd0;
    end else begin
      if (accept) begin
        segment <= in_last ? 3'd0 : segment + 3'd1;
      end
      if (accept && in_last) begin
        full <= 1'b1;
      end else if (out_tready) begin
        full <= 1'b0;
      end
      if (accept && in_last && in_kind == KIND_CONV) begin
        tile_passes <= tile_passes == 2'd2 ? 2'd0 : tile_passes + 2'd1;
      end
      if (accept && in_last && in_kind != KIND_CONV) begin
        round_heads <= round_heads + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_last) begin
      full_kind <= in_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
    end else if (accept && in_last) begin
      out_tlast <= in_kind == KIND_CONV ? tile_passes == 2'd2 : round_heads == 3'd7;
    end
  end

  // STREAM
  // A pass fills 24 bytes, and the other 8 go out as zero.
  assign out_tdata[191:0]   = segments[5:0];
  assign out_tdata[255:192] = full_kind == KIND_CONV ? 64'd0 : segments[7:6];
  assign out_tvalid         = full && rst_n;
  assign packet_done        = out_tvalid && out_tready && out_tlast;

endmodule
