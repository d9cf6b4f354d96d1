// Command ingress of a head, holding the vector sets and the job queue.
module head_ingress (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  input  logic                  cmd_sel,
  input  logic [2:0]            cmd_kind,
  input  logic [7:0]            cmd_addr,
  input  logic [3:0]            cmd_flags,
  input  logic [255:0]          cmd_data,

  output logic [1:0][31:0][7:0] query_vectors,
  output logic [1:0][31:0][7:0] key_vectors,
  output logic [1:0][31:0][7:0] value_vectors,

  output logic [1:0]            activation_write,
  output logic                  weight_write,
  output logic                  decay_write,
  output logic [7:0]            memory_address,
  output logic [63:0]           memory_data,

  input  logic                  job_take,
  output logic                  job_ready,
  output logic                  job_tile,
  output logic                  job_buffer,
  output logic [2:0]            job_layer,
  output logic [3:0]            job_shift,
  output logic                  job_start,
  output logic [6:0]            job_length
);

  localparam logic [2:0] KIND_QUERY      = 3'd1;
  localparam logic [2:0] KIND_KEY        = 3'd2;
  localparam logic [2:0] KIND_VALUE      = 3'd3;
  localparam logic [2:0] KIND_ACTIVATION = 3'd4;
  localparam logic [2:0] KIND_WEIGHT     = 3'd5;
  localparam logic [2:0] KIND_TABLE      = 3'd6;

  // INPUT REGISTERS

  logic             command_valid;
  logic             command_select;
  logic [2:0]       command_kind;
  logic [7:0]       command_address;
  logic [3:0]       command_flags;
  logic [3:0][63:0] command_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_select  <= cmd_sel;
    command_kind    <= cmd_kind;
    command_address <= cmd_addr;
    command_flags   <= cmd_flags;
    command_data    <= cmd_data;
  end

  // DECODE

  logic take;
  logic take_query;
  logic take_key;
  logic take_value;
  logic take_activation;
  logic take_weight;
  logic take_table;
  logic tile_complete;

  assign take            = command_valid && command_select;
  assign take_query      = take && command_kind == KIND_QUERY;
  assign take_key        = take && command_kind == KIND_KEY;
  assign take_value      = take && command_kind == KIND_VALUE;
  assign take_activation = take && command_kind == KIND_ACTIVATION;
  assign take_weight     = take && command_kind == KIND_WEIGHT;
  assign take_table      = take && command_kind == KIND_TABLE;
  assign tile_complete   = take_activation && command_flags[1];

  // FILL POINTERS

  logic fill_set;
  logic fill_memory;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_set    <= 1'b0;
      fill_memory <= 1'b0;
    end else begin
      if (take_value) begin
        fill_set <= !fill_set;
      end
      if (tile_complete) begin
        fill_memory <= !fill_memory;
      end
    end
  end

  // VECTOR SETS

  logic [1:0] set_select;

  assign set_select = {fill_set, !fill_set};

  for (genvar s = 0; s < 2; s++) begin : gen_set
    logic             query_clk;
    logic             key_clk;
    logic             value_clk;
    logic [31:0][7:0] query;
    logic [31:0][7:0] key;
    logic [31:0][7:0] value;

    lae_clock_gate u_query_gate (
      .clk       (clk),
      .enable    (take_query && set_select[s]),
      .scan_en   (scan_en),
      .gated_clk (query_clk)
    );

    lae_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (take_key && set_select[s]),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    lae_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (take_value && set_select[s]),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    always_ff @(posedge query_clk) begin
      query <= command_data;
    end

    always_ff @(posedge key_clk) begin
      key <= command_data;
    end

    always_ff @(posedge value_clk) begin
      value <= command_data;
    end

    assign query_vectors[s] = query;
    assign key_vectors[s]   = key;
    assign value_vectors[s] = value;
  end

  // MEMORY WRITES

  always_ff @(posedge clk) begin
    if (reset) begin
      activation_write <= 2'b00;
      weight_write     <= 1'b0;
      decay_write      <= 1'b0;
    end else begin
      activation_write[0] <= take_activation && !fill_memory;
      activation_write[1] <= take_activation && fill_memory;
      weight_write        <= take_weight;
      decay_write         <= take_table;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= take_activation ? {1'b0, command_address[6:0]} : command_address;
    memory_data    <= command_data[command_flags[3:2]];
  end

  // JOB QUEUE

  logic [3:0]      entry_tile;
  logic [3:0]      entry_buffer;
  logic [3:0]      entry_start;
  logic [3:0][7:0] entry_address;      // layer and shift of a token-layer, length of a tile
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      job_count;
  logic            push;

  assign push = take_value || tile_complete;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_tile[write_pointer]    <= take_activation;
      entry_buffer[write_pointer]  <= take_activation ? fill_memory : fill_set;
      entry_start[write_pointer]   <= command_flags[0];
      entry_address[write_pointer] <= command_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      job_count     <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (job_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      job_count <= job_count + {2'd0, push} - {2'd0, job_take};
    end
  end

  logic [7:0] job_address;

  assign job_address = entry_address[read_pointer];
  assign job_ready   = job_count != 3'd0;
  assign job_tile    = entry_tile[read_pointer];
  assign job_buffer  = entry_buffer[read_pointer];
  assign job_start   = entry_start[read_pointer];
  assign job_layer   = job_address[2:0];
  assign job_shift   = job_address[7:4];
  assign job_length  = job_address[6:0];

endmodule
