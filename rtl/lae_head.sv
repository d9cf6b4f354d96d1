// Head partition of the linear-attention and convolution engine.
module lae_head #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic         cmd_sel,
  input  logic [2:0]   cmd_kind,
  input  logic [7:0]   cmd_addr,
  input  logic [3:0]   cmd_flags,
  input  logic [255:0] cmd_data,
  output logic [1:0]   cmd_free,

  output logic         res_valid,
  output logic         res_last,
  output logic         res_kind,
  output logic [127:0] res_data,
  input  logic         res_ready,

  input  logic         scan_en,
  // Scan chains are stitched in the flow, so the RTL leaves these inputs unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // RESET REGISTER

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // COMMAND INGRESS

  logic [1:0][31:0][7:0] query_vectors;
  logic [1:0][31:0][7:0] key_vectors;
  logic [1:0][31:0][7:0] value_vectors;
  logic [1:0]            activation_write;
  logic                  weight_write;
  logic                  decay_write;
  logic [7:0]            memory_address;
  logic [63:0]           memory_data;
  logic                  job_take;
  logic                  job_ready;
  logic                  job_tile;
  logic                  job_buffer;
  logic [2:0]            job_layer;
  logic [3:0]            job_shift;
  logic                  job_start;
  logic [6:0]            job_length;

  head_ingress u_ingress (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_sel          (cmd_sel),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_flags        (cmd_flags),
    .cmd_data         (cmd_data),
    .query_vectors    (query_vectors),
    .key_vectors      (key_vectors),
    .value_vectors    (value_vectors),
    .activation_write (activation_write),
    .weight_write     (weight_write),
    .decay_write      (decay_write),
    .memory_address   (memory_address),
    .memory_data      (memory_data),
    .job_take         (job_take),
    .job_ready        (job_ready),
    .job_tile         (job_tile),
    .job_buffer       (job_buffer),
    .job_layer        (job_layer),
    .job_shift        (job_shift),
    .job_start        (job_start),
    .job_length       (job_length)
  );

  // SEQUENCER

  logic                  token_room;
  logic                  pass_room;
  logic                  copy_pending;
  logic                  token_start;
  logic                  pass_start;
  logic                  pass_end;
  logic                  vector_free;
  logic                  activation_free;
  logic [3:0]            state_enable;
  logic [3:0]            state_write;
  logic [3:0][7:0]       state_address;
  logic                  decay_read;
  logic [7:0]            decay_address;
  logic [1:0]            activation_read;
  logic [7:0]            activation_address;
  logic                  weight_read;
  logic [7:0]            weight_address;
  logic                  conv_mode;
  logic                  pipeline_enable;
  logic                  accumulate_enable;
  logic [1:0]            read_select;
  logic [2:0]            key_select;
  logic                  activation_select;
  logic [3:0]            value_shift;
  logic [2:0]            query_select;
  logic                  accumulate_first;
  logic [7:0]            shared_value;
  logic [7:0]            shared_decay;
  logic [7:0]            shared_weight;
  logic                  scale_write;
  logic [1:0]            scale_index;
  logic                  result_valid;
  logic [3:0]            result_position;
  logic                  result_start;

  // The upper half of a decay entry and bytes 6 and 7 of a weight word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           decay_read_data;
  logic [63:0]           weight_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][127:0]     state_read_data;
  logic [1:0][63:0]      activation_read_data;

  head_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .job_ready          (job_ready),
    .job_tile           (job_tile),
    .job_buffer         (job_buffer),
    .job_layer          (job_layer),
    .job_shift          (job_shift),
    .job_start          (job_start),
    .job_length         (job_length),
    .job_take           (job_take),
    .token_room         (token_room),
    .pass_room          (pass_room),
    .copy_pending       (copy_pending),
    .token_start        (token_start),
    .pass_start         (pass_start),
    .pass_end           (pass_end),
    .vector_free        (vector_free),
    .activation_free    (activation_free),
    .state_enable       (state_enable),
    .state_write        (state_write),
    .state_address      (state_address),
    .decay_read         (decay_read),
    .decay_address      (decay_address),
    .decay_data         (decay_read_data[7:0]),
    .activation_read    (activation_read),
    .activation_address (activation_address),
    .weight_read        (weight_read),
    .weight_address     (weight_address),
    .weight_data        (weight_read_data[47:0]),
    .value_vectors      (value_vectors),
    .conv_mode          (conv_mode),
    .pipeline_enable    (pipeline_enable),
    .accumulate_enable  (accumulate_enable),
    .read_select        (read_select),
    .key_select         (key_select),
    .activation_select  (activation_select),
    .value_shift        (value_shift),
    .query_select       (query_select),
    .accumulate_first   (accumulate_first),
    .shared_value       (shared_value),
    .shared_decay       (shared_decay),
    .shared_weight      (shared_weight),
    .scale_write        (scale_write),
    .scale_index        (scale_index),
    .result_valid       (result_valid),
    .result_position    (result_position),
    .result_start       (result_start)
  );

  // LANES

  logic [LANES-1:0][15:0]      write_words;
  logic [LANES-1:0][23:0]      query_products;
  logic [LANES-1:0][2:0][23:0] column_sums;

  for (genvar p = 0; p < LANES; p++) begin : gen_lane
    logic [3:0][15:0]     state_words;
    logic [7:0][7:0]      key_bytes;
    logic [7:0][7:0]      query_bytes;
    logic [1:0][7:0]      activation_bytes;

    for (genvar x = 0; x < 4; x++) begin : gen_macro
      assign state_words[x] = state_read_data[x][16*p +: 16];
    end

    for (genvar s = 0; s < 2; s++) begin : gen_set
      for (genvar m = 0; m < 4; m++) begin : gen_group
        assign key_bytes[4*s + m]   = key_vectors[s][8*m + p];
        assign query_bytes[4*s + m] = query_vectors[s][8*m + p];
      end

      assign activation_bytes[s] = activation_read_data[s][8*p +: 8];
    end

    head_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .pipeline_enable   (pipeline_enable),
      .accumulate_enable (accumulate_enable),
      .conv_mode         (conv_mode),
      .read_select       (read_select),
      .state_words       (state_words),
      .key_select        (key_select),
      .key_bytes         (key_bytes),
      .activation_select (activation_select),
      .activation_bytes  (activation_bytes),
      .shared_value      (shared_value),
      .shared_decay      (shared_decay),
      .shared_weight     (shared_weight),
      .value_shift       (value_shift),
      .query_select      (query_select),
      .query_bytes       (query_bytes),
      .accumulate_first  (accumulate_first),
      .write_word        (write_words[p]),
      .query_product     (query_products[p]),
      .column_sums       (column_sums[p])
    );
  end

  // RESULT UNIT

  head_result u_result (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .query_products  (query_products),
    .column_sums     (column_sums),
    .result_valid    (result_valid),
    .result_position (result_position),
    .result_start    (result_start),
    .scale_write     (scale_write),
    .scale_index     (scale_index),
    .row_scale       (decay_read_data[15:8]),
    .token_start     (token_start),
    .pass_start      (pass_start),
    .pass_end        (pass_end),
    .vector_free     (vector_free),
    .activation_free (activation_free),
    .token_room      (token_room),
    .pass_room       (pass_room),
    .copy_pending    (copy_pending),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_kind        (res_kind),
    .res_data        (res_data),
    .cmd_free        (cmd_free)
  );

  // STATE MEMORIES

  // Macro index 0 to 3 is bank E and O of layers 0 to 3, then of layers 4 to 7.
  // The write register of every lane drives all four macros.
  logic [127:0] state_write_data;

  assign state_write_data = write_words;

  lae_sram_256x128 u_state_e0 (
    .clk        (clk),
    .enable     (state_enable[0]),
    .write      (state_write[0]),
    .address    (state_address[0]),
    .write_data (state_write_data),
    .read_data  (state_read_data[0])
  );

  lae_sram_256x128 u_state_o0 (
    .clk        (clk),
    .enable     (state_enable[1]),
    .write      (state_write[1]),
    .address    (state_address[1]),
    .write_data (state_write_data),
    .read_data  (state_read_data[1])
  );

  lae_sram_256x128 u_state_e1 (
    .clk        (clk),
    .enable     (state_enable[2]),
    .write      (state_write[2]),
    .address    (state_address[2]),
    .write_data (state_write_data),
    .read_data  (state_read_data[2])
  );

  lae_sram_256x128 u_state_o1 (
    .clk        (clk),
    .enable     (state_enable[3]),
    .write      (state_write[3]),
    .address    (state_address[3]),
    .write_data (state_write_data),
    .read_data  (state_read_data[3])
  );

  // DECAY MEMORY

  // The sequencer reads and the ingress writes. The top sends no table while a
  // job is queued or running, so the two never meet.
  logic       decay_enable;
  logic [7:0] decay_port_address;

  assign decay_enable       = decay_read || decay_write;
  assign decay_port_address = decay_write ? memory_address : decay_address;

  lae_sram_256x32 u_decay (
    .clk        (clk),
    .enable     (decay_enable),
    .write      (decay_write),
    .address    (decay_port_address),
    .write_data (memory_data[31:0]),
    .read_data  (decay_read_data)
  );

  // ACTIVATION AND WEIGHT MEMORIES

  logic [1:0]      activation_enable;
  logic [1:0][7:0] activation_port_address;
  logic            weight_enable;
  logic [7:0]      weight_port_address;

  for (genvar m = 0; m < 2; m++) begin : gen_activation
    assign activation_enable[m]       = activation_read[m] || activation_write[m];
    assign activation_port_address[m] = activation_write[m] ? memory_address : activation_address;
  end

  assign weight_enable       = weight_read || weight_write;
  assign weight_port_address = weight_write ? memory_address : weight_address;

  lae_sram_256x64 u_act0 (
    .clk        (clk),
    .enable     (activation_enable[0]),
    .write      (activation_write[0]),
    .address    (activation_port_address[0]),
    .write_data (memory_data),
    .read_data  (activation_read_data[0])
  );

  lae_sram_256x64 u_act1 (
    .clk        (clk),
    .enable     (activation_enable[1]),
    .write      (activation_write[1]),
    .address    (activation_port_address[1]),
    .write_data (memory_data),
    .read_data  (activation_read_data[1])
  );

  lae_sram_256x64 u_weight (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_port_address),
    .write_data (memory_data),
    .read_data  (weight_read_data)
  );

endmodule
