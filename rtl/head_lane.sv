// One lane of a head, with an INT8 and two 16x8 multipliers.
module head_lane (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 pipeline_enable,
  input  logic                 accumulate_enable,
  input  logic                 conv_mode,

  input  logic [1:0]           read_select,
  input  logic [3:0][15:0]     state_words,
  input  logic [2:0]           key_select,
  input  logic [7:0][7:0]      key_bytes,          // by vector set and column group
  input  logic                 activation_select,
  input  logic [1:0][7:0]      activation_bytes,
  input  logic [7:0]           shared_value,       // v[i], or weight 3cg of the pass
  input  logic [7:0]           shared_decay,       // d[i], or weight 3cg + 1
  input  logic [7:0]           shared_weight,      // weight 3cg + 2
  input  logic [3:0]           value_shift,
  input  logic [2:0]           query_select,
  input  logic [7:0][7:0]      query_bytes,
  input  logic                 accumulate_first,

  output logic [15:0]          write_word,
  output logic [23:0]          query_product,
  output logic [2:0][23:0]     column_sums
);

  // CLOCK GATES

  logic pipeline_clk;
  logic accumulate_clk;

  lae_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  lae_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  // READ REGISTER

  logic signed [15:0] read_word;
  logic signed [7:0]  lane_byte;        // k[j] in attention, a[p][k] in convolution

  always_ff @(posedge pipeline_clk) begin
    read_word <= state_words[read_select];
    lane_byte <= conv_mode ? activation_bytes[activation_select] : key_bytes[key_select];
  end

  // MULTIPLIER OPERANDS

  logic signed [15:0] lane_operand;
  logic signed [15:0] decay_operand;
  logic signed [15:0] query_operand;
  logic signed [7:0]  value_factor;
  logic [7:0]         query_byte;
  logic [7:0]         query_factor;
  logic signed [2:0]  decay_slices [4];
  logic signed [2:0]  query_slices [4];

  assign lane_operand  = 16'(lane_byte);
  assign decay_operand = conv_mode ? lane_operand : read_word;
  assign query_operand = conv_mode ? lane_operand : write_word;
  assign value_factor  = shared_value;
  assign query_factor  = conv_mode ? shared_weight : query_byte;

  // The 8-bit factors are cut into 2-bit slices. The decay is unsigned, so its
  // top slice is signed only for a weight.
  for (genvar n = 0; n < 3; n++) begin : gen_slice
    assign decay_slices[n] = {1'b0, shared_decay[2*n +: 2]};
    assign query_slices[n] = {1'b0, query_factor[2*n +: 2]};
  end

  assign decay_slices[3] = {conv_mode && shared_decay[7], shared_decay[7:6]};
  assign query_slices[3] = {query_factor[7], query_factor[7:6]};

  // FIRST MULTIPLY STAGE

  logic signed [15:0] value_product;
  logic signed [17:0] decay_parts [4];
  logic signed [17:0] query_parts [4];

  always_ff @(posedge pipeline_clk) begin
    value_product <= 16'(lane_byte) * 16'(value_factor);
    for (int n = 0; n < 4; n++) begin
      decay_parts[n] <= 18'(decay_operand) * 18'(decay_slices[n]);
      query_parts[n] <= 18'(query_operand) * 18'(query_slices[n]);
    end
  end

  // SECOND MULTIPLY STAGE

  logic signed [24:0] decay_rounding;
  logic signed [24:0] decay_sum;
  logic signed [23:0] query_sum;
  logic signed [15:0] shifted_product;
  logic signed [16:0] decay_term;

  // The rounding constant is added only in attention, where D = (S d + 64) >>> 7.
  assign decay_rounding = conv_mode ? 25'sd0 : 25'sd64;
  assign decay_sum      = 25'(decay_parts[0]) + (25'(decay_parts[1]) <<< 2) + (25'(decay_parts[2]) <<< 4) + (25'(decay_parts[3]) <<< 6) + decay_rounding;
  assign query_sum      = 24'(query_parts[0]) + (24'(query_parts[1]) <<< 2) + (24'(query_parts[2]) <<< 4) + (24'(query_parts[3]) <<< 6);

  always_ff @(posedge pipeline_clk) begin
    shifted_product <= value_product >>> value_shift;
    decay_term      <= conv_mode ? 17'(decay_sum) : 17'(decay_sum >>> 7);
    query_product   <= query_sum;
  end

  // WRITE REGISTER

  logic signed [17:0] update_sum;
  logic [2:0]         update_top;
  logic [15:0]        update_saturated;

  assign update_sum       = 18'(decay_term) + 18'(shifted_product);
  assign update_top       = update_sum[17:15];
  assign update_saturated = (update_top == 3'b000 || update_top == 3'b111) ? update_sum[15:0] : {update_sum[17], {15{!update_sum[17]}}};

  always_ff @(posedge pipeline_clk) begin
    write_word <= update_saturated;
    query_byte <= query_bytes[query_select];
  end

  // CONVOLUTION SUMS

  always_ff @(posedge accumulate_clk) begin
    column_sums[0] <= accumulate_first ? 24'(shifted_product) : column_sums[0] + 24'(shifted_product);
    column_sums[1] <= accumulate_first ? 24'(decay_term) : column_sums[1] + 24'(decay_term);
    column_sums[2] <= accumulate_first ? query_product : column_sums[2] + query_product;
  end

endmodule
