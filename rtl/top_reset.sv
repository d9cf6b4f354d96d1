// Reset synchronizers and the core reset pipeline along the spine.
module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] head_rst_n,        // by column
  output logic       heads_ready,
  output logic       ring_sync_rst_n,
  output logic       ring_core_in_reset
);

  // CORE DOMAIN
  lae_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  logic west_rst_n;

  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
  end

  // SPINE PIPELINE
  always_ff @(posedge clk) begin
    head_rst_n <= {head_rst_n[2:0], west_rst_n};
  end

  // The ingress waits for the last column to leave reset, so that no command
  // reaches a head that is still being reset.
  always_ff @(posedge clk) begin
    heads_ready <= head_rst_n[3];
  end

  // RING DOMAIN
  lae_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  logic ring_core_rst_n;

  lae_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (ring_core_rst_n)
  );

  assign ring_core_in_reset = !ring_core_rst_n;

endmodule
