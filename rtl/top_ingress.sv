// Command ingress and its broadcast along the spine.
module top_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              heads_ready,
  input  logic              scan_en,
  // Ingress stream
  input  logic [255:0]      in_tdata,
  input  logic              in_tvalid,
  input  logic              in_tlast,
  output logic              in_tready,
  // Head commands
  output logic [3:0]        cmd_valid,  // by column
  output logic [7:0]        cmd_sel,    // by head
  output logic [3:0][2:0]   cmd_kind,
  output logic [3:0][7:0]   cmd_addr,
  output logic [3:0][1:0]   cmd_flags,
  output logic [3:0][255:0] cmd_data,
  input  logic [7:0][1:0]   cmd_free    // by head
);

  localparam logic [2:0] PACKET_TOKEN   = 3'd1;
  localparam logic [2:0] PACKET_TILE    = 3'd2;
  localparam logic [2:0] PACKET_WEIGHT  = 3'd3;
  localparam logic [2:0] PACKET_TABLE   = 3'd4;

  localparam logic [2:0] COMMAND_Q      = 3'd1;
  localparam logic [2:0] COMMAND_ACT    = 3'd4;
  localparam logic [2:0] COMMAND_WEIGHT = 3'd5;
  localparam logic [2:0] COMMAND_TABLE  = 3'd6;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    PAD,
    DISCARD
  } state_t;

  // INPUT REGISTER
  logic         ready;
  logic         accept;
  logic         consume;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         beat_clk;

  assign in_tready = ready && rst_n;
  assign accept    = in_tvalid && in_tready;

  lae_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= in_tlast;
    beat_data <= in_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  // HEADER CHECK
  logic [2:0] header_kind;
  logic [7:0] header_heads;
  logic       header_known;
  logic [7:0] vector_some;
  logic [7:0] vector_all;
  logic [7:0] act_some;
  logic [7:0] act_all;
  logic       room;

  assign header_kind  = beat_data[2:0];
  assign header_heads = beat_data[15:8];
  assign header_known = header_kind >= PACKET_TOKEN && header_kind <= PACKET_TABLE;

  always_comb begin
    case (header_kind)
      PACKET_TOKEN: room = &(vector_some | ~header_heads);
      PACKET_TILE:  room = &act_some;
      default:      room = &{vector_all, act_all};
    endcase
  end

  // PACKET STATE
  state_t      state;
  state_t      state_next;
  logic [2:0]  packet_kind;
  logic [31:8] packet_fields;
  logic [8:0]  beat_index;
  logic [8:0]  last_index;
  logic        start;
  logic        send;
  logic        final_beat;
  logic        valid_next;

  assign start      = state == HEADER && beat_valid && (room || !header_known);
  assign send       = (state == PAYLOAD && beat_valid) || state == PAD;
  assign final_beat = beat_index == last_index;
  assign valid_next = accept || (beat_valid && !consume);

  always_comb begin
    case (packet_kind)
      PACKET_TOKEN: last_index = 9'd2;
      PACKET_TILE:  last_index = {1'b0, packet_fields[22:16], 1'b1};
      default:      last_index = {packet_fields[31:24], 1'b1};
    endcase
  end

  always_comb begin
    state_next = state;
    consume    = 1'b0;
    case (state)
      HEADER: begin
        consume = start;
        if (start && !header_known && !beat_last) begin
          state_next = DISCARD;
        end else if (start && header_known && beat_last) begin
          state_next = PAD;
        end else if (start && header_known) begin
          state_next = PAYLOAD;
        end
      end
      PAYLOAD: begin
        consume = beat_valid;
        if (beat_valid && final_beat && beat_last) begin
          state_next = HEADER;
        end else if (beat_valid && final_beat) begin
          state_next = DISCARD;
        end else if (beat_valid && beat_last) begin
          state_next = PAD;
        end
      end
      PAD: begin
        if (final_beat) begin
          state_next = HEADER;
        end
      end
      DISCARD: begin
        consume = beat_valid;
        if (beat_valid && beat_last) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_kind   <= header_kind;
      packet_fields <= beat_data[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_index <= 9'd0;
    end else if (send) begin
      beat_index <= beat_index + 9'd1;
    end
  end

  // A header is held with in_tready low until it starts, and so is every
  // beat that arrives during padding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= heads_ready && (state_next == PAYLOAD || state_next == DISCARD || (state_next == HEADER && !valid_next));
    end
  end

  // FREE COUNTS
  logic [15:0] returned;  // column c: upper vector, upper act, lower vector, lower act

  for (genvar head = 0; head < 8; head++) begin : g_free
    localparam int BIT = 4 * (head % 4) + 2 * (head / 4);

    logic       vector_taken;
    logic       act_taken;
    logic [1:0] vector_count;
    logic [1:0] act_count;

    assign vector_taken = start && header_kind == PACKET_TOKEN && header_heads[head];
    assign act_taken    = start && header_kind == PACKET_TILE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vector_count <= 2'd2;
        act_count    <= 2'd2;
      end else begin
        vector_count <= vector_count + {1'b0, returned[BIT]} - {1'b0, vector_taken};
        act_count    <= act_count + {1'b0, returned[BIT + 1]} - {1'b0, act_taken};
      end
    end

    assign vector_some[head] = vector_count != 2'd0;
    assign vector_all[head]  = vector_count == 2'd2;
    assign act_some[head]    = act_count != 2'd0;
    assign act_all[head]     = act_count == 2'd2;
  end

  // COMMAND
  logic [7:0]   word;
  logic [7:0]   half_sel;
  logic [2:0]   send_kind;
  logic [7:0]   send_sel;
  logic [7:0]   send_addr;
  logic [1:0]   send_flags;
  logic [7:0]   send_pairs;  // column c: bit 2c upper head, bit 2c+1 lower head
  logic [255:0] send_data;

  assign word     = beat_index[8:1];
  assign half_sel = beat_index[0] ? 8'hF0 : 8'h0F;

  always_comb begin
    case (packet_kind)
      PACKET_TOKEN: begin
        send_kind  = COMMAND_Q + {1'b0, beat_index[1:0]};
        send_sel   = packet_fields[15:8];
        send_addr  = {packet_fields[23:20], 1'b0, packet_fields[18:16]};
        send_flags = {1'b0, packet_fields[24]};
      end
      PACKET_TILE: begin
        send_kind  = COMMAND_ACT;
        send_sel   = half_sel;
        send_addr  = {1'b0, word[6:0]};
        send_flags = {word[6:0] == packet_fields[22:16], 1'b0};
      end
      PACKET_WEIGHT: begin
        send_kind  = COMMAND_WEIGHT;
        send_sel   = half_sel;
        send_addr  = packet_fields[23:16] + word;
        send_flags = 2'b00;
      end
      default: begin
        send_kind  = COMMAND_TABLE;
        send_sel   = half_sel;
        send_addr  = packet_fields[23:16] + word;
        send_flags = 2'b00;
      end
    endcase
  end

  for (genvar column = 0; column < 4; column++) begin : g_pair
    assign send_pairs[2 * column]     = send_sel[column];
    assign send_pairs[2 * column + 1] = send_sel[column + 4];
  end

  assign send_data = state == PAD ? 256'd0 : beat_data;

  // BROADCAST
  // Column k's stage drives heads k and k + 4 and keeps the selects of the
  // columns east of it. The free pulses return west through the same columns.
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int PAIRS = 4 - column;

    logic                 load;
    logic [2*PAIRS-1:0]   load_sel;
    logic [2:0]           load_kind;
    logic [7:0]           load_addr;
    logic [1:0]           load_flags;
    logic [255:0]         load_data;
    logic                 valid;
    logic [2*PAIRS-1:0]   sel;
    logic [2:0]           kind;
    logic [7:0]           addr;
    logic [1:0]           flags;
    logic [255:0]         data;
    logic [4*PAIRS-1:0]   free;
    logic                 stage_clk;

    if (column == 0) begin : g_first
      assign load       = send;
      assign load_sel   = send_pairs;
      assign load_kind  = send_kind;
      assign load_addr  = send_addr;
      assign load_flags = send_flags;
      assign load_data  = send_data;
    end else begin : g_next
      assign load       = g_column[column - 1].valid;
      assign load_sel   = g_column[column - 1].sel[2*PAIRS+1:2];
      assign load_kind  = g_column[column - 1].kind;
      assign load_addr  = g_column[column - 1].addr;
      assign load_flags = g_column[column - 1].flags;
      assign load_data  = g_column[column - 1].data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !load) begin
        valid <= 1'b0;
        sel   <= '0;
      end else begin
        valid <= |load_sel;
        sel   <= load_sel;
      end
    end

    lae_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      kind  <= load_kind;
      addr  <= load_addr;
      flags <= load_flags;
      data  <= load_data;
    end

    assign cmd_valid[column]    = valid;
    assign cmd_sel[column]      = sel[0];
    assign cmd_sel[column + 4]  = sel[1];
    assign cmd_kind[column]     = kind;
    assign cmd_addr[column]     = addr;
    assign cmd_flags[column]    = flags;
    assign cmd_data[column]     = data;

    // Free pulse return
    if (column == 3) begin : g_east_end
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free <= '0;
        end else begin
          free <= {cmd_free[column + 4], cmd_free[column]};
        end
      end
    end else begin : g_return
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free <= '0;
        end else begin
          free <= {g_column[column + 1].free, cmd_free[column + 4], cmd_free[column]};
        end
      end
    end
  end

  assign returned = g_column[0].free;

endmodule
