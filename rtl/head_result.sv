// Result unit of a head, forming the outputs y and sending result beats.
module head_result (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [7:0][23:0]      query_products,
  input  logic [7:0][2:0][23:0] column_sums,

  input  logic                  result_valid,
  input  logic [3:0]            result_position,   // row bits 1:0 and column group of the state group
  input  logic                  result_start,
  input  logic                  scale_write,
  input  logic [1:0]            scale_index,
  input  logic [7:0]            row_scale,
  input  logic                  token_start,
  input  logic                  pass_start,
  input  logic                  pass_end,
  input  logic                  vector_free,
  input  logic                  activation_free,
  output logic                  token_room,
  output logic                  pass_room,
  output logic                  copy_pending,

  input  logic                  res_ready,
  output logic                  res_valid,
  output logic                  res_last,
  output logic                  res_kind,
  output logic [127:0]          res_data,
  output logic [1:0]            cmd_free
);

  // Two token-layers of results: the last head in the egress order still holds
  // one token-layer when the next one must start.
  localparam logic [4:0] ENTRIES        = 5'd16;
  localparam logic [4:0] BEATS          = 5'd8;    // result beats of a token-layer
  localparam logic [2:0] LAST_PASS_BEAT = 3'd5;

  // LANE SUM

  logic signed [23:0] products [8];

  for (genvar p = 0; p < 8; p++) begin : gen_product
    assign products[p] = query_products[p];
  end

  logic               sum_valid;
  logic [3:0]         sum_position;
  logic               sum_start;
  logic signed [25:0] lane_sum_low;
  logic signed [25:0] lane_sum_high;

  logic               total_valid;
  logic [3:0]         total_position;
  logic               total_start;
  logic signed [26:0] group_sum;

  always_ff @(posedge clk) begin
    sum_position   <= result_position;
    sum_start      <= result_start;
    lane_sum_low   <= 26'(products[0]) + 26'(products[1]) + 26'(products[2]) + 26'(products[3]);
    lane_sum_high  <= 26'(products[4]) + 26'(products[5]) + 26'(products[6]) + 26'(products[7]);
    total_position <= sum_position;
    total_start    <= sum_start;
    group_sum      <= 27'(lane_sum_low) + 27'(lane_sum_high);
  end

  // OUTPUT ACCUMULATOR

  logic               row_valid;
  logic [3:0]         row_position;
  logic signed [28:0] row_sum;

  // Start of segment clears the accumulator, so every y of the token-layer is zero.
  always_ff @(posedge clk) begin
    row_position <= total_position;
    if (total_start) begin
      row_sum <= 29'sd0;
    end else if (total_position[1:0] == 2'd0) begin
      row_sum <= 29'(group_sum);
    end else begin
      row_sum <= row_sum + 29'(group_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid   <= 1'b0;
      total_valid <= 1'b0;
      row_valid   <= 1'b0;
    end else begin
      sum_valid   <= result_valid;
      total_valid <= sum_valid;
      row_valid   <= total_valid;
    end
  end

  // ROW SCALE

  logic [3:0][7:0]    scale_table;      // r of the rows in flight, by row bits 1:0
  logic [7:0]         scale;
  logic signed [2:0]  scale_slices [4];
  logic signed [30:0] scale_parts [4];
  logic               scale_complete;
  logic [1:0]         scale_word;
  logic signed [38:0] output_sum;
  logic [31:0]        output_value;

  always_ff @(posedge clk) begin
    if (scale_write) begin
      scale_table[scale_index] <= row_scale;
    end
  end

  assign scale = scale_table[row_position[3:2]];

  for (genvar n = 0; n < 4; n++) begin : gen_scale_slice
    assign scale_slices[n] = {1'b0, scale[2*n +: 2]};
  end

  // The product o r is formed from four 2-bit slices of r in two stages.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      scale_parts[n] <= 31'(row_sum) * 31'(scale_slices[n]);
    end
    scale_word <= row_position[3:2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_complete <= 1'b0;
    end else begin
      scale_complete <= row_valid && row_position[1:0] == 2'd3;
    end
  end

  assign output_sum = 39'(scale_parts[0]) + (39'(scale_parts[1]) <<< 2) + (39'(scale_parts[2]) <<< 4) + (39'(scale_parts[3]) <<< 6) + 39'sd64;

  always_ff @(posedge clk) begin
    output_value <= 32'(output_sum >>> 7);
  end

  // RESULT BUFFER

  logic [3:0]        write_word_select;
  logic [15:0]       write_entry;
  logic              entry_written;
  logic [15:0][127:0] buffer_entries;

  assign entry_written = write_word_select[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word_select <= 4'd0;
      write_entry       <= 16'd1;
    end else begin
      write_word_select <= scale_complete ? 4'd1 << scale_word : 4'd0;
      if (entry_written) begin
        write_entry <= {write_entry[14:0], write_entry[15]};
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : gen_entry
    for (genvar w = 0; w < 4; w++) begin : gen_word
      logic        word_clk;
      logic [31:0] stored;

      lae_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_entry[e] && write_word_select[w]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= output_value;
      end

      assign buffer_entries[e][32*w +: 32] = stored;
    end
  end

  // HOLDING REGISTER

  logic                  pass_ready;
  logic                  holding_full;
  logic                  copy;
  logic                  holding_clk;
  logic [5:0][3:0][23:0] holding;       // partial 3p + m in word 4b + s
  logic [2:0]            holding_beat;
  logic [3:0][23:0]      holding_words;
  logic [3:0][31:0]      holding_data;

  // The sums wait in the accumulators while the previous pass still occupies
  // the holding register. The pass rule keeps the next pass from starting until
  // then, so the accumulators are not overwritten.
  assign copy         = pass_ready && !holding_full;
  assign copy_pending = pass_ready;

  lae_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= column_sums;
  end

  assign holding_words = holding[holding_beat];

  for (genvar s = 0; s < 4; s++) begin : gen_holding_value
    assign holding_data[s] = 32'(signed'(holding_words[s]));
  end

  // SERIALIZER

  logic       ready;
  logic [4:0] buffer_count;
  logic [3:0] read_entry;
  logic [2:0] buffer_beat;
  logic [4:0] buffer_ahead;     // buffered beats that precede the holding register
  logic [4:0] token_credit;
  logic [1:0] passes_pending;
  logic       send_buffer;
  logic       send_holding;
  logic       holding_done;

  assign send_buffer  = ready && buffer_count != 5'd0 && (!holding_full || buffer_ahead != 5'd0);
  assign send_holding = ready && holding_full && buffer_ahead == 5'd0;
  assign holding_done = send_holding && holding_beat == LAST_PASS_BEAT;

  assign token_room = token_credit >= BEATS;
  assign pass_room  = passes_pending < 2'd2 || holding_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready          <= 1'b0;
      buffer_count   <= 5'd0;
      read_entry     <= 4'd0;
      buffer_beat    <= 3'd0;
      buffer_ahead   <= 5'd0;
      token_credit   <= ENTRIES;
      passes_pending <= 2'd0;
      pass_ready     <= 1'b0;
      holding_full   <= 1'b0;
      holding_beat   <= 3'd0;
    end else begin
      ready        <= res_ready;
      buffer_count <= buffer_count + {4'd0, entry_written} - {4'd0, send_buffer};
      token_credit <= token_credit - (token_start ? BEATS : 5'd0) + {4'd0, send_buffer};

      if (send_buffer) begin
        read_entry  <= read_entry + 4'd1;
        buffer_beat <= buffer_beat + 3'd1;
      end

      if (copy) begin
        buffer_ahead <= buffer_count - {4'd0, send_buffer};
      end else if (send_buffer && buffer_ahead != 5'd0) begin
        buffer_ahead <= buffer_ahead - 5'd1;
      end

      passes_pending <= passes_pending + {1'b0, pass_start} - {1'b0, holding_done};

      if (pass_end) begin
        pass_ready <= 1'b1;
      end else if (copy) begin
        pass_ready <= 1'b0;
      end

      if (copy) begin
        holding_full <= 1'b1;
      end else if (holding_done) begin
        holding_full <= 1'b0;
      end

      if (holding_done) begin
        holding_beat <= 3'd0;
      end else if (send_holding) begin
        holding_beat <= holding_beat + 3'd1;
      end
    end
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_kind  <= 1'b0;
      cmd_free  <= 2'b00;
    end else begin
      res_valid <= send_buffer || send_holding;
      res_last  <= send_holding ? holding_beat == LAST_PASS_BEAT : buffer_beat == 3'd7;
      res_kind  <= send_holding;
      cmd_free  <= {activation_free, vector_free};
    end
  end

  always_ff @(posedge clk) begin
    res_data <= send_holding ? holding_data : buffer_entries[read_entry];
  end

endmodule
