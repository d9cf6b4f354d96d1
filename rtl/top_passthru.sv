// Pass-through stages of the image processor's write bus.
module top_passthru (
  input  logic         pt_clk,
  input  logic [287:0] pt_in_data,
  output logic [287:0] pt_out_data
);

  logic [287:0] west_stage;
  logic [287:0] east_stage;

  always_ff @(posedge pt_clk) begin
    west_stage <= pt_in_data;
    east_stage <= west_stage;
  end

  assign pt_out_data = east_stage;

endmodule
