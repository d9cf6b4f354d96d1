// Requantizer of results to INT8.
module top_requant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Settings
  input  logic [15:0]  att_multiplier,
  input  logic [4:0]   att_shift,
  input  logic [15:0]  conv_multiplier,
  input  logic [4:0]   conv_shift,
  // Reduction
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_kind,
  input  logic [127:0] in_data,
  output logic         in_ready,
  // Egress
  output logic         out_valid,
  output logic         out_last,
  output logic         out_kind,
  output logic [31:0]  out_data,
  input  logic         out_ready
);

  // STALL
  logic input_valid;
  logic partial_valid;
  logic product_valid;
  logic input_free;
  logic partial_free;
  logic product_free;
  logic out_free;
  logic input_load;
  logic partial_load;
  logic product_load;
  logic out_load;

  assign out_free     = !out_valid || out_ready;
  assign product_free = !product_valid || out_free;
  assign partial_free = !partial_valid || product_free;
  assign input_free   = !input_valid || partial_free;
  assign in_ready     = input_free;

  assign input_load   = in_valid && input_free;
  assign partial_load = input_valid && partial_free;
  assign product_load = partial_valid && product_free;
  assign out_load     = product_valid && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= in_valid;
      end
      if (partial_free) begin
        partial_valid <= input_valid;
      end
      if (product_free) begin
        product_valid <= partial_valid;
      end
      if (out_free) begin
        out_valid <= product_valid;
      end
    end
  end

  // INPUT STAGE
  logic                   input_clk;
  logic                   input_last;
  logic                   input_kind;
  logic [3:0][31:0]       input_data;
  logic [15:0]            multiplier;
  logic [4:0]             shift;

  lae_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_last <= in_last;
    input_kind <= in_kind;
    input_data <= in_data;
    multiplier <= in_kind ? conv_multiplier : att_multiplier;
    shift      <= in_kind ? conv_shift : att_shift;
  end

  // PARTIAL PRODUCT STAGE
  logic       partial_clk;
  logic       partial_last;
  logic       partial_kind;
  logic [4:0] partial_shift;

  lae_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (partial_load),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_last  <= input_last;
    partial_kind  <= input_kind;
    partial_shift <= shift;
  end

  // PRODUCT STAGE
  logic       product_clk;
  logic       product_last;
  logic       product_kind;
  logic [4:0] product_shift;

  lae_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_last  <= partial_last;
    product_kind  <= partial_kind;
    product_shift <= partial_shift;
  end

  // LANES
  // The multiplier is split into bytes so that each stage holds one 32 x 9
  // product or one add. Adding 2^(s-1) before the shift equals adding bit s-1
  // of the product after it, which keeps the rounding out of the multiplier.
  logic [31:0] saturated;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [31:0] value;
    logic signed [40:0] low_part;
    logic signed [40:0] high_part;
    logic signed [47:0] product;
    logic signed [47:0] shifted;
    logic               round_up;
    logic               in_range;
    logic [8:0]         rounded;

    assign value = input_data[lane];

    always_ff @(posedge partial_clk) begin
      low_part  <= 41'(value) * 41'(signed'({1'b0, multiplier[7:0]}));
      high_part <= 41'(value) * 41'(signed'({1'b0, multiplier[15:8]}));
    end

    always_ff @(posedge product_clk) begin
      product <= (48'(high_part) <<< 8) + 48'(low_part);
    end

    assign shifted  = product >>> product_shift;
    assign round_up = product_shift != 5'd0 && product[{1'b0, product_shift} - 6'd1];
    assign in_range = shifted[47:7] == {41{shifted[47]}};
    assign rounded  = {shifted[7], shifted[7:0]} + {8'd0, round_up};

    always_comb begin
      if (!in_range) begin
        saturated[8*lane +: 8] = shifted[47] ? 8'h80 : 8'h7F;
      end else if (rounded == 9'h080) begin
        saturated[8*lane +: 8] = 8'h7F;
      end else begin
        saturated[8*lane +: 8] = rounded[7:0];
      end
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_last <= product_last;
      out_kind <= product_kind;
      out_data <= saturated;
    end
  end

endmodule
