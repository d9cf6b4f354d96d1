// Register file and the core side of the ring handshake.
module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Ring handshake
  input  logic        ring_req,
  input  logic [5:0]  ring_addr,
  input  logic        ring_write,
  input  logic [20:0] ring_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  // Requantizer settings
  output logic [15:0] att_multiplier,
  output logic [4:0]  att_shift,
  output logic [15:0] conv_multiplier,
  output logic [4:0]  conv_shift,
  // Egress
  input  logic        packet_done
);

  localparam logic [5:0]  ADDR_ID           = 6'h00;
  localparam logic [5:0]  ADDR_REQUANT_ATT  = 6'h01;
  localparam logic [5:0]  ADDR_REQUANT_CONV = 6'h02;
  localparam logic [5:0]  ADDR_PACKETS      = 6'h03;
  localparam logic [31:0] ID_VALUE          = 32'h4C41_4501;

  // HANDSHAKE
  logic request;
  logic access;

  lae_sync u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request)
  );

  assign access = request && !core_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  // READ
  logic [31:0] packet_count;
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (ring_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_REQUANT_ATT:  read_value = {11'd0, att_shift, att_multiplier};
      ADDR_REQUANT_CONV: read_value = {11'd0, conv_shift, conv_multiplier};
      ADDR_PACKETS:      read_value = packet_count;
      default:           read_value = 32'd0;
    endcase
  end

  // The read data have no reset and are not loaded while the core is in
  // reset: the reset takes the acknowledge down while the request is still
  // high, and the ring side may be taking the data read before it.
  lae_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access && rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_value;
  end

  // WRITE
  logic write;

  assign write = access && ring_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      att_multiplier <= 16'd1;
      att_shift      <= 5'd0;
    end else if (write && ring_addr == ADDR_REQUANT_ATT) begin
      att_multiplier <= ring_wdata[15:0];
      att_shift      <= ring_wdata[20:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_multiplier <= 16'd1;
      conv_shift      <= 5'd0;
    end else if (write && ring_addr == ADDR_REQUANT_CONV) begin
      conv_multiplier <= ring_wdata[15:0];
      conv_shift      <= ring_wdata[20:16];
    end
  end

  // PACKET COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_count <= 32'd0;
    end else if (packet_done) begin
      packet_count <= packet_count + 32'd1;
    end
  end

endmodule
