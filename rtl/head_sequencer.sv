// Job sequencer of a head, issuing state groups of token-layers and words of tile passes.
module head_sequencer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  job_ready,
  input  logic                  job_tile,
  input  logic                  job_buffer,
  input  logic [2:0]            job_layer,
  input  logic [3:0]            job_shift,
  input  logic                  job_start,
  input  logic [6:0]            job_length,
  output logic                  job_take,

  input  logic                  token_room,
  input  logic                  pass_room,
  input  logic                  copy_pending,
  output logic                  token_start,
  output logic                  pass_start,
  output logic                  pass_end,
  output logic                  vector_free,
  output logic                  activation_free,

  output logic [3:0]            state_enable,
  output logic [3:0]            state_write,
  output logic [3:0][7:0]       state_address,
  output logic                  decay_read,
  output logic [7:0]            decay_address,
  input  logic [7:0]            decay_data,
  output logic [1:0]            activation_read,
  output logic [7:0]            activation_address,
  output logic                  weight_read,
  output logic [7:0]            weight_address,
  input  logic [5:0][7:0]       weight_data,
  input  logic [63:0][7:0]      value_vectors,      // by vector set and row

  output logic                  conv_mode,
  output logic                  pipeline_enable,
  output logic                  accumulate_enable,
  output logic [1:0]            read_select,
  output logic [2:0]            key_select,
  output logic                  activation_select,
  output logic [3:0]            value_shift,
  output logic [2:0]            query_select,
  output logic                  accumulate_first,
  output logic [7:0]            shared_value,
  output logic [7:0]            shared_decay,
  output logic [7:0]            shared_weight,

  output logic                  scale_write,
  output logic [1:0]            scale_index,
  output logic                  result_valid,
  output logic [3:0]            result_position,
  output logic                  result_start
);

  // LANE COUNT CHECK

  // A macro word holds eight state words. With fewer lanes a word straddles two
  // lane cycles and the write-back can no longer come at an odd latency.
  if (LANES != 8) begin : gen_lanes_check
    lanes_must_be_eight u_lanes_must_be_eight ();
  end

  localparam logic [6:0] LAST_GROUP  = 7'd127;
  localparam logic [3:0] TOKEN_DEPTH = 4'd13;    // issue to result buffer write
  localparam logic [3:0] TILE_DEPTH  = 4'd5;     // issue to accumulator update
  localparam logic [2:0] GAP_LONG    = 3'd5;

  // JOB STATE

  logic       token_active;
  logic [6:0] group;
  logic       token_set;
  logic [2:0] token_layer;
  logic [3:0] token_shift;
  logic       segment_start;

  logic       tile_active;
  logic       pass_active;
  logic [1:0] pass_index;
  logic [6:0] word;
  logic       tile_memory;
  logic [6:0] tile_length;

  logic [3:0]      drain;
  logic [1:0][2:0] read_gap;    // cycles since the last state read of each layer half

  // START CONDITIONS

  logic idle;
  logic drained;
  logic gap_ok;
  logic start_token;
  logic start_tile;
  logic start_pass;
  logic issue_token;
  logic issue_conv;

  assign idle    = !token_active && !tile_active;
  assign drained = drain == 4'd0;

  // A gap of 1 or 3 cycles after the last read of the same layer half would put
  // a read of the new token-layer on a macro that is being written back.
  assign gap_ok = read_gap[job_layer[2]] != 3'd1 && read_gap[job_layer[2]] != 3'd3;

  // After a tile, a token-layer also waits until the last pass's sums are in the
  // holding register, so the result unit sends them ahead of its outputs.
  assign start_token = idle && job_ready && !job_tile && token_room && gap_ok && (!conv_mode || (drained && !copy_pending));
  assign start_tile  = idle && job_ready && job_tile && pass_room && (conv_mode || drained);
  assign start_pass  = tile_active && !pass_active && pass_room;
  assign issue_token = token_active || start_token;
  assign issue_conv  = pass_active || start_tile || start_pass;

  assign job_take    = start_token || start_tile;
  assign token_start = start_token;
  assign pass_start  = start_tile || start_pass;

  // ISSUE

  logic [6:0] issue_group;
  logic       current_set;
  logic [2:0] current_layer;
  logic [3:0] current_shift;
  logic       current_start;
  logic [6:0] issue_word;
  logic       current_memory;
  logic [6:0] current_length;
  logic       word_last;

  assign issue_group    = token_active ? group : 7'd0;
  assign current_set    = start_token ? job_buffer : token_set;
  assign current_layer  = start_token ? job_layer : token_layer;
  assign current_shift  = start_token ? job_shift : token_shift;
  assign current_start  = start_token ? job_start : segment_start;
  assign issue_word     = pass_active ? word : 7'd0;
  assign current_memory = start_tile ? job_buffer : tile_memory;
  assign current_length = start_tile ? job_length : tile_length;
  assign word_last      = issue_word == current_length;

  always_ff @(posedge clk) begin
    if (start_token) begin
      token_set     <= job_buffer;
      token_layer   <= job_layer;
      token_shift   <= job_shift;
      segment_start <= job_start;
    end
    if (start_tile) begin
      tile_memory <= job_buffer;
      tile_length <= job_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_active <= 1'b0;
      group        <= 7'd0;
      tile_active  <= 1'b0;
      pass_active  <= 1'b0;
      pass_index   <= 2'd0;
      word         <= 7'd0;
      conv_mode    <= 1'b0;
    end else begin
      if (issue_token) begin
        token_active <= issue_group != LAST_GROUP;
        group        <= issue_group + 7'd1;
      end

      if (start_tile) begin
        tile_active <= 1'b1;
      end else if (issue_conv && word_last && pass_index == 2'd2) begin
        tile_active <= 1'b0;
      end

      if (issue_conv) begin
        pass_active <= !word_last;
        word        <= issue_word + 7'd1;
      end
      if (issue_conv && word_last) begin
        pass_index <= pass_index == 2'd2 ? 2'd0 : pass_index + 2'd1;
      end

      if (start_tile) begin
        conv_mode <= 1'b1;
      end else if (start_token) begin
        conv_mode <= 1'b0;
      end
    end
  end

  // MODE CHANGE AND GAP COUNTERS

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 4'd0;
    end else if (issue_token) begin
      drain <= TOKEN_DEPTH;
    end else if (issue_conv) begin
      drain <= TILE_DEPTH;
    end else if (!drained) begin
      drain <= drain - 4'd1;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_half
    always_ff @(posedge clk) begin
      if (reset) begin
        read_gap[h] <= GAP_LONG;
      end else if (issue_token && current_layer[2] == 1'(h)) begin
        read_gap[h] <= 3'd0;
      end else if (read_gap[h] != GAP_LONG) begin
        read_gap[h] <= read_gap[h] + 3'd1;
      end
    end
  end

  // STATE MEMORY CONTROL

  logic [1:0] read_macro;
  logic [1:0] write_macro;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [3:0] read_request;
  logic [3:0] write_request;
  logic [3:0] state_read;

  // Control of stage n describes the data in the registers of pipeline stage n.
  logic [7:0]      token_valid;
  logic [4:0]      conv_valid;
  logic [5:0][6:0] stage_group;
  logic [7:6][3:0] stage_position;
  logic [4:0]      stage_set;
  logic [4:0][2:0] stage_layer;
  logic [3:0][3:0] stage_shift;
  logic [7:0]      stage_start;
  logic [1:0][1:0] stage_pass;
  logic [4:0]      stage_first;
  logic [4:0]      stage_last;
  logic [1:0]      stage_tile_last;

  assign read_macro    = {current_layer[2], issue_group[0]};
  assign write_macro   = {stage_layer[4][2], stage_group[4][0]};
  assign read_address  = {current_layer[1:0], issue_group[6:1]};
  assign write_address = {stage_layer[4][1:0], stage_group[4][6:1]};

  for (genvar x = 0; x < 4; x++) begin : gen_state
    assign read_request[x]  = issue_token && read_macro == 2'(x);
    assign write_request[x] = token_valid[4] && write_macro == 2'(x);

    always_ff @(posedge clk) begin
      state_address[x] <= write_request[x] ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_read  <= 4'd0;
      state_write <= 4'd0;
    end else begin
      state_read  <= read_request;
      state_write <= write_request;
    end
  end

  assign state_enable = state_read | state_write;

  // No state memory is read and written in one cycle. Judged only once reset
  // has been seen: the registers start unknown, and the head's reset comes
  // through the top's synchronizer, whose stages start unknown too. The flag
  // feeds the assertion alone, and synthesis removes both.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(state_read[0] && state_write[0]));
      assert (!(state_read[1] && state_write[1]));
      assert (!(state_read[2] && state_write[2]));
      assert (!(state_read[3] && state_write[3]));
    end
  end

  // DECAY, ACTIVATION AND WEIGHT READS

  always_ff @(posedge clk) begin
    if (reset) begin
      decay_read      <= 1'b0;
      activation_read <= 2'b00;
      weight_read     <= 1'b0;
    end else begin
      decay_read         <= issue_token && issue_group[1:0] == 2'd0;
      activation_read[0] <= issue_conv && !current_memory;
      activation_read[1] <= issue_conv && current_memory;
      weight_read        <= issue_conv;
    end
  end

  always_ff @(posedge clk) begin
    decay_address      <= {current_layer, issue_group[6:2]};
    activation_address <= {1'b0, issue_word};
    weight_address     <= {issue_word, pass_index == 2'd2};
  end

  // CONTROL PIPELINE

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 8'd0;
      conv_valid  <= 5'd0;
    end else begin
      token_valid <= {token_valid[6:0], issue_token};
      conv_valid  <= {conv_valid[3:0], issue_conv};
    end
  end

  always_ff @(posedge clk) begin
    stage_group     <= {stage_group[4:0], issue_group};
    stage_position  <= {stage_position[6], stage_group[5][3:0]};
    stage_set       <= {stage_set[3:0], issue_token ? current_set : current_memory};
    stage_layer     <= {stage_layer[3:0], current_layer};
    stage_shift     <= {stage_shift[2:0], issue_token ? current_shift : 4'd0};
    stage_start     <= {stage_start[6:0], current_start};
    stage_pass      <= {stage_pass[0], pass_index};
    stage_first     <= {stage_first[3:0], issue_word == 7'd0};
    stage_last      <= {stage_last[3:0], word_last};
    stage_tile_last <= {stage_tile_last[0], word_last && pass_index == 2'd2};
  end

  // SHARED OPERANDS

  logic [7:0] weight_first;
  logic [7:0] weight_second;
  logic [7:0] weight_third;

  // Pass 0 takes bytes 0 to 2 of word 2k, pass 1 bytes 3 to 5, pass 2 bytes 0 to 2 of word 2k + 1.
  assign weight_first  = stage_pass[1] == 2'd1 ? weight_data[3] : weight_data[0];
  assign weight_second = stage_pass[1] == 2'd1 ? weight_data[4] : weight_data[1];
  assign weight_third  = stage_pass[1] == 2'd1 ? weight_data[5] : weight_data[2];

  always_ff @(posedge clk) begin
    if (conv_valid[1]) begin
      shared_value  <= weight_first;
      shared_decay  <= weight_second;
      shared_weight <= weight_third;
    end else if (token_valid[1]) begin
      shared_value <= value_vectors[{stage_set[1], stage_group[1][6:2]}];
      if (stage_group[1][1:0] == 2'd0) begin
        shared_decay <= decay_data;
      end
    end
  end

  // LANE AND RESULT CONTROL

  assign read_select       = {stage_layer[1][2], stage_group[1][0]};
  assign key_select        = {stage_set[1], stage_group[1][1:0]};
  assign activation_select = stage_set[1];
  assign value_shift       = stage_shift[3];
  assign query_select      = {stage_set[4], stage_group[4][1:0]};
  assign accumulate_first  = stage_first[4];
  assign pass_end          = conv_valid[4] && stage_last[4];
  assign scale_write       = token_valid[1] && stage_group[1][1:0] == 2'd0;
  assign scale_index       = stage_group[1][3:2];
  assign result_valid      = token_valid[7];
  assign result_position   = stage_position[7];
  assign result_start      = stage_start[7];

  // The gate enables are registered one cycle ahead of the edges they open.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipeline_enable   <= 1'b0;
      accumulate_enable <= 1'b0;
      vector_free       <= 1'b0;
      activation_free   <= 1'b0;
    end else begin
      pipeline_enable   <= (|token_valid[5:0]) || (|conv_valid[2:0]);
      accumulate_enable <= conv_valid[3];
      vector_free       <= token_valid[5] && stage_group[5] == LAST_GROUP;
      activation_free   <= conv_valid[1] && stage_tile_last[1];
    end
  end

endmodule
