// Reduction node of one spine column.
module top_reduce #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Upper head
  input  logic         upper_valid,
  input  logic         upper_last,
  input  logic         upper_kind,
  input  logic [127:0] upper_data,
  output logic         upper_ready,
  // Lower head
  input  logic         lower_valid,
  input  logic         lower_last,
  input  logic         lower_kind,
  input  logic [127:0] lower_data,
  output logic         lower_ready,
  // East node
  input  logic         east_valid,
  input  logic         east_last,
  input  logic         east_kind,
  input  logic [127:0] east_data,
  output logic         east_ready,
  // West node or requantizer
  output logic         west_valid,
  output logic         west_last,
  output logic         west_kind,
  output logic [127:0] west_data,
  input  logic         west_ready
);

  localparam int UPPER   = 0;
  localparam int LOWER   = 1;
  localparam int EAST    = 2;
  localparam int SOURCES = COLUMN == 3 ? 2 : 3;

  // A head sends a beat only if res_ready was high at its pin two cycles
  // before, so the beats granted in the last two cycles may still arrive when
  // res_ready is decided. Three slots then take three beats every four cycles,
  // more than either kind of result needs. The east node sees a registered
  // ready, and two slots let it send every cycle.
  localparam int HEAD_DEPTH = 3;
  localparam int EAST_DEPTH = 2;

  localparam logic KIND_CONV = 1'b1;

  typedef enum logic [1:0] {
    FIRST,
    SECOND,
    FROM_EAST
  } phase_t;

  // INPUT BUFFERS
  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0]        source_last;
  logic [SOURCES-1:0]        source_kind;
  logic [SOURCES-1:0][127:0] source_data;
  logic [SOURCES-1:0]        source_ready;
  logic [2:0]        front_valid;
  logic [2:0]        front_last;
  logic [2:0]        front_kind;
  logic [2:0][127:0] front_data;
  logic [2:0]        pop;

  assign source_valid[UPPER] = upper_valid;
  assign source_last[UPPER]  = upper_last;
  assign source_kind[UPPER]  = upper_kind;
  assign source_data[UPPER]  = upper_data;
  assign source_valid[LOWER] = lower_valid;
  assign source_last[LOWER]  = lower_last;
  assign source_kind[LOWER]  = lower_kind;
  assign source_data[LOWER]  = lower_data;

  assign upper_ready = source_ready[UPPER];
  assign lower_ready = source_ready[LOWER];

  if (COLUMN == 3) begin : g_no_east
    logic unused_east;

    assign unused_east       = ^{east_valid, east_last, east_kind, east_data, pop[EAST]};
    assign front_valid[EAST] = 1'b0;
    assign front_last[EAST]  = 1'b0;
    assign front_kind[EAST]  = 1'b0;
    assign front_data[EAST]  = 128'd0;
    assign east_ready        = 1'b0;
  end else begin : g_east
    assign source_valid[EAST] = east_valid;
    assign source_last[EAST]  = east_last;
    assign source_kind[EAST]  = east_kind;
    assign source_data[EAST]  = east_data;
    assign east_ready         = source_ready[EAST];
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_buffer
    localparam int DEPTH     = source == EAST ? EAST_DEPTH : HEAD_DEPTH;
    localparam int SLOT_BITS = source == EAST ? 1 : 2;

    logic [SLOT_BITS-1:0]    write_slot;
    logic [SLOT_BITS-1:0]    read_slot;
    logic [1:0]              count;
    logic [1:0]              count_next;
    logic [2:0]              committed;
    logic                    push;
    logic                    ready;
    logic [DEPTH-1:0][129:0] slots;
    logic [129:0]            front;

    // The east node's beat is taken only with the registered ready. A head
    // keeps to the ready rule on its own, and every beat it sends is taken.
    if (source == EAST) begin : g_handshake
      assign push      = source_valid[source] && ready;
      assign committed = {1'b0, count_next};
    end else begin : g_credit
      logic ready_before;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready_before <= 1'b0;
        end else begin
          ready_before <= ready;
        end
      end

      assign push      = source_valid[source];
      assign committed = {1'b0, count_next} + {2'b00, ready} + {2'b00, ready_before};
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic         slot_clk;
      logic [129:0] value;

      lae_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (push && write_slot == SLOT_BITS'(slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= {source_kind[source], source_last[source], source_data[source]};
      end

      assign slots[slot] = value;
    end

    assign count_next = count + {1'b0, push} - {1'b0, pop[source]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        read_slot  <= '0;
        count      <= 2'd0;
        ready      <= 1'b0;
      end else begin
        if (push) begin
          write_slot <= write_slot == SLOT_BITS'(DEPTH - 1) ? '0 : write_slot + 1'b1;
        end
        if (pop[source]) begin
          read_slot <= read_slot == SLOT_BITS'(DEPTH - 1) ? '0 : read_slot + 1'b1;
        end
        count <= count_next;
        ready <= committed < 3'(DEPTH);
      end
    end

    // A beat that finds every slot taken means the ready rule was broken.
    // It is judged only once the synchronized reset has been low: the
    // synchronizer's stages start unknown, so the first cycles after power-up
    // may show it high over state that no reset has cleared. The flag feeds
    // the assertion alone, and synthesis removes both.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(push && !pop[source] && count == 2'(DEPTH)));
      end
    end

    assign front = slots[read_slot];

    assign source_ready[source] = ready;
    assign front_valid[source]  = count != 2'd0;
    assign front_kind[source]   = front[129];
    assign front_last[source]   = front[128];
    assign front_data[source]   = front[127:0];
  end

  // ORDER
  // Convolution partials of the two heads and the east node are summed beat by
  // beat. Attention outputs pass whole, upper head first, then the lower head,
  // then the heads east of this column.
  localparam int EAST_HEADS = 2 * (3 - COLUMN);

  phase_t     phase;
  logic [2:0] east_heads_left;
  logic       conv;
  logic       chosen_valid;
  logic       chosen_last;
  logic       out_free;
  logic       load;

  assign conv     = phase == FIRST && front_valid[UPPER] && front_kind[UPPER] == KIND_CONV;
  assign out_free = !west_valid || west_ready;

  always_comb begin
    case (phase)
      FIRST: begin
        if (conv) begin
          chosen_valid = front_valid[UPPER] && front_valid[LOWER] && (front_valid[EAST] || COLUMN == 3);
        end else begin
          chosen_valid = front_valid[UPPER];
        end
        chosen_last = front_last[UPPER];
      end
      SECOND: begin
        chosen_valid = front_valid[LOWER];
        chosen_last  = front_last[LOWER];
      end
      default: begin
        chosen_valid = front_valid[EAST];
        chosen_last  = front_last[EAST];
      end
    endcase
  end

  assign load = chosen_valid && out_free;

  always_comb begin
    pop = 3'b000;
    if (load) begin
      case (phase)
        FIRST:   pop = conv ? 3'b111 : 3'b001;
        SECOND:  pop = 3'b010;
        default: pop = 3'b100;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= FIRST;
      east_heads_left <= 3'd0;
    end else if (load && chosen_last && !conv) begin
      case (phase)
        FIRST: begin
          phase <= SECOND;
        end
        SECOND: begin
          if (EAST_HEADS == 0) begin
            phase <= FIRST;
          end else begin
            phase <= FROM_EAST;
          end
          east_heads_left <= 3'(EAST_HEADS);
        end
        default: begin
          if (east_heads_left == 3'd1) begin
            phase <= FIRST;
          end
          east_heads_left <= east_heads_left - 3'd1;
        end
      endcase
    end
  end

  // SUM
  logic [127:0] sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] upper_value;
    logic [31:0] lower_value;
    logic [31:0] east_value;

    assign upper_value        = front_data[UPPER][32*lane +: 32];
    assign lower_value        = front_data[LOWER][32*lane +: 32];
    assign east_value         = front_data[EAST][32*lane +: 32];
    assign sum[32*lane +: 32] = upper_value + lower_value + east_value;
  end

  // OUTPUT REGISTER
  logic [127:0] chosen_data;
  logic         out_clk;

  always_comb begin
    case (phase)
      FIRST:   chosen_data = conv ? sum : front_data[UPPER];
      SECOND:  chosen_data = front_data[LOWER];
      default: chosen_data = front_data[EAST];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else if (out_free) begin
      west_valid <= chosen_valid;
    end
  end

  lae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    west_last <= chosen_last;
    west_kind <= conv;
    west_data <= chosen_data;
  end

endmodule
