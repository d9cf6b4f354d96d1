// Register ring stop of the engine.
module top_ring #(
  parameter logic [3:0] STOP = 4'd5
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_in_reset,
  // Ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  // Core handshake
  output logic        ring_req,
  output logic [5:0]  ring_addr,
  output logic        ring_write,
  output logic [20:0] ring_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    RESEND
  } state_t;

  // INPUT SLOT
  logic [3:0] in_destination;
  logic [3:0] in_source;
  logic [1:0] in_type;
  logic       in_request;

  assign in_destination = ring_in_data[47:44];
  assign in_source      = ring_in_data[43:40];
  assign in_type        = ring_in_data[39:38];
  assign in_request     = ring_in_valid && in_destination == STOP && !in_type[1];

  // ACKNOWLEDGE
  logic acknowledged;

  lae_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (acknowledged)
  );

  // CONTROL
  state_t     state;
  logic [3:0] held_source;
  logic       held_write;
  logic [5:0] held_addr;
  logic [31:0] held_data;
  logic       take;
  logic       insert;

  // A new request waits for the acknowledge of the previous one to fall.
  assign take   = ring_rst_n && state == IDLE && !acknowledged && !core_in_reset && in_request;
  assign insert = ring_rst_n && (state == RESPOND || state == RESEND) && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state    <= IDLE;
      ring_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state    <= REQUEST;
            ring_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledged) begin
            state    <= RESPOND;
            ring_req <= 1'b0;
          end else if (core_in_reset) begin
            state    <= RESEND;
            ring_req <= 1'b0;
          end
        end
        default: begin
          if (insert) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD PACKET
  // The fields stay unchanged while the request is high. Read data replace
  // the request's data only once the access is acknowledged.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_source <= in_source;
      held_write  <= in_type[0];
      held_addr   <= ring_in_data[37:32];
      held_data   <= ring_in_data[31:0];
    end else if (state == REQUEST && acknowledged && !held_write) begin
      held_data <= core_rdata;
    end
  end

  assign ring_addr  = held_addr;
  assign ring_write = held_write;
  assign ring_wdata = held_data[20:0];

  // FORWARDING REGISTER
  logic [47:0] held_packet;

  always_comb begin
    if (state == RESPOND) begin
      held_packet = {held_source, STOP, 1'b1, held_write, held_addr, held_data};
    end else begin
      held_packet = {STOP, held_source, 1'b0, held_write, held_addr, held_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= held_packet;
    end else begin
      ring_out_valid <= ring_in_valid && !take;
      ring_out_data  <= ring_in_data;
    end
  end

endmodule
