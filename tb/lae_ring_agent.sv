`timescale 1ns/1ps

// Rest of the register ring, seen from stop 5 of the engine.
module lae_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam logic [3:0] STOP = 4'd5;
  localparam logic [3:0] SOURCE = 4'd2;
  localparam logic [3:0] PROBE_SOURCE = 4'd9;
  localparam int NONE = 0;
  localparam int RESPONSE = 1;
  localparam int RETURNED = 2;
  localparam int LOST = 3;
  localparam realtime NEVER = 1.0e15;
  localparam int MAX_BOUNCES = 100;

  // SETTINGS FROM THE BENCH
  real core_period = 1.25;
  real ring_period = 10.0;
  int  load_percent = 0;        // slots filled with packets for other stops
  bit  probes = 1'b1;           // extra requests while the stop must pass them
  int  errors = 0;
  int  passed_packets = 0;
  int  passed_requests = 0;     // requests for this stop passed on while it had to

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns ring: %s", $realtime, text);
  endfunction

  function automatic string show(input logic [47:0] packet);
    return $sformatf("dst %0d src %0d type %0d addr %02h data %08h",
                     packet[47:44], packet[43:40], packet[39:38], packet[37:32], packet[31:0]);
  endfunction

  // RESET WINDOWS
  // The stop sees the core reset through two synchronizers, so each window
  // allows for up to four cycles of each clock around the port edges.
  realtime core_fall = 0.0;
  realtime core_rise = NEVER;
  realtime ring_fall = 0.0;
  realtime ring_rise = NEVER;

  function automatic realtime core_delay();
    return 4.0 * core_period + 4.0 * ring_period;
  endfunction

  function automatic bit core_maybe(input realtime t);
    return t >= core_fall && t < core_rise + core_delay();
  endfunction

  function automatic bit core_sure(input realtime t);
    return t >= core_fall + core_delay() && t < core_rise;
  endfunction

  function automatic bit ring_maybe(input realtime t);
    return t >= ring_fall && t < ring_rise + 4.0 * ring_period;
  endfunction

  function automatic bit ring_sure(input realtime t);
    return t >= ring_fall + 3.0 * ring_period && t < ring_rise;
  endfunction

  // REGISTER MODEL
  logic [31:0] model [64];
  bit          known [64];

  function automatic logic [31:0] writable(input logic [5:0] address);
    return (address == 6'd1 || address == 6'd2) ? 32'h001F_FFFF : 32'h0;
  endfunction

  function automatic void reset_model();
    for (int a = 0; a < 64; a++) begin
      model[a] = 32'h0;
      known[a] = 1'b1;
    end
    model[0] = 32'h4C41_4501;
    model[1] = 32'h1;
    model[2] = 32'h1;
    known[3] = 1'b0;
  endfunction

  function automatic void uncertain_write(input logic [47:0] packet);
    logic [5:0] address;
    address = packet[37:32];
    if (packet[39:38] == 2'd1 && (packet[31:0] & writable(address)) != model[address])
      known[address] = 1'b0;
  endfunction

  initial reset_model();

  // SLOTS
  logic        slot_valid = 1'b0;
  logic [47:0] slot_data = '0;
  bit          slot_ours = 1'b0;
  bit          seen_valid = 1'b0;
  logic [47:0] seen_data = '0;
  bit          seen_ours = 1'b0;
  realtime     seen_time = 0.0;
  int          reset_edges = 0;     // ring edges that have seen ring_rst_n low
  longint      ring_cycle = 0;

  assign ring_in_valid = slot_valid;
  assign ring_in_data = slot_data;

  // BENCH REQUEST
  int          request_id = 0;
  logic [47:0] request = '0;
  bit          want_send = 1'b0;
  longint      retry_cycle = 0;
  int          bounces = 0;
  int          result = NONE;
  logic [31:0] read_data = '0;
  realtime     sample_time = 0.0;
  event        request_sent;

  // ACCEPTED ACCESS
  bit          busy = 1'b0;
  logic [47:0] busy_packet = '0;
  int          busy_id = 0;
  realtime     busy_time = 0.0;
  bit          busy_reset = 1'b0;
  realtime     last_event = 0.0;

  // ACCESS ABANDONED BY A RING RESET
  bit          stale = 1'b0;
  logic [47:0] stale_packet = '0;
  int          stale_id = 0;
  bit          stale_reset = 1'b0;

  always @(negedge rst_n) begin
    core_fall = $realtime;
    core_rise = NEVER;
    reset_model();
    if (busy)
      busy_reset = 1'b1;
    if (stale)
      stale_reset = 1'b1;
  end

  always @(posedge rst_n)
    core_rise = $realtime;

  always @(negedge ring_rst_n) begin
    ring_fall = $realtime;
    ring_rise = NEVER;
    if (busy) begin
      stale = 1'b1;
      stale_packet = busy_packet;
      stale_id = busy_id;
      stale_reset = busy_reset;
      busy = 1'b0;
    end
  end

  always @(posedge ring_rst_n) begin
    ring_rise = $realtime;
    last_event = $realtime;
    if (stale && stale_id == request_id && stale_id != 0 && result == NONE)
      result = LOST;
  end

  function automatic bit answers(input logic [47:0] response, input logic [47:0] original);
    logic [1:0] kind;
    kind = original[39:38] == 2'd0 ? 2'd2 : 2'd3;
    return response[47:44] == original[43:40] && response[43:40] == STOP &&
           response[39:38] == kind && response[37:32] == original[37:32] &&
           (kind == 2'd2 || response[31:0] == original[31:0]);
  endfunction

  function automatic void complete(input int id, input int outcome, input logic [31:0] data);
    last_event = $realtime;
    if (id != 0 && id == request_id && result == NONE) begin
      result = outcome;
      read_data = data;
    end
  endfunction

  // CHECK OF ONE SLOT
  // seen_* is the slot that the stop sampled at seen_time, and ring_out_*
  // is what it made of it.
  task automatic check_slot();
    bit for_stop;
    bit must_pass;
    bit may_pass;
    logic [5:0] address;

    for_stop = seen_valid && seen_data[47:44] == STOP && seen_data[39:38] < 2'd2;

    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end else if (seen_valid && !for_stop) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== seen_data)
        fail($sformatf("packet %s not passed on unchanged", show(seen_data)));
      else
        passed_packets++;
    end else if (for_stop) begin
      must_pass = busy || core_sure(seen_time) || ring_sure(seen_time);
      may_pass = must_pass || stale || core_maybe(seen_time) || ring_maybe(seen_time) ||
                 seen_time < last_event + 6.0 * ring_period;
      if (ring_out_valid === 1'b1 && ring_out_data === seen_data) begin
        if (!may_pass)
          fail($sformatf("request %s passed on while the stop is idle", show(seen_data)));
        if (must_pass)
          passed_requests++;
        if (seen_ours) begin
          bounces++;
          if (bounces > MAX_BOUNCES) begin
            fail("request passed on too often");
            complete(request_id, LOST, 32'h0);
          end else begin
            want_send = 1'b1;
            retry_cycle = ring_cycle + $urandom_range(1, 3);
          end
        end
      end else if (ring_out_valid === 1'b0) begin
        if (must_pass)
          fail($sformatf("request %s accepted while busy or in reset", show(seen_data)));
        if (busy)
          complete(busy_id, LOST, 32'h0);
        // The stop can take a request in the two cycles before its reset
        // synchronizer asserts. Such a request, and one taken just before a
        // ring reset, is abandoned.
        if (ring_fall > seen_time || seen_time < ring_rise) begin
          stale = 1'b1;
          stale_packet = seen_data;
          stale_id = seen_ours ? request_id : 0;
          stale_reset = core_maybe(seen_time) || core_fall > seen_time;
        end else begin
          busy = 1'b1;
          busy_packet = seen_data;
          busy_id = seen_ours ? request_id : 0;
          busy_time = seen_time;
          busy_reset = core_maybe(seen_time) || core_fall > seen_time;
        end
      end else begin
        fail($sformatf("request %s replaced by %s", show(seen_data), show(ring_out_data)));
      end
    end else if (ring_out_valid === 1'b0) begin
      if (ring_out_data !== seen_data)
        fail("data of an empty slot not copied");
    end else if (busy && answers(ring_out_data, busy_packet)) begin
      busy = 1'b0;
      address = busy_packet[37:32];
      if (busy_packet[39:38] == 2'd1 && !busy_reset && writable(address) != 0)
        model[address] = busy_packet[31:0] & writable(address);
      complete(busy_id, RESPONSE, ring_out_data[31:0]);
    end else if (busy && ring_out_data === busy_packet) begin
      if (!busy_reset)
        fail($sformatf("request %s returned without a core reset", show(busy_packet)));
      busy = 1'b0;
      complete(busy_id, RETURNED, 32'h0);
    end else if (stale && (answers(ring_out_data, stale_packet) || ring_out_data === stale_packet)) begin
      stale = 1'b0;
      address = stale_packet[37:32];
      if (!stale_reset && ring_out_data === stale_packet)
        uncertain_write(stale_packet);
      else if (!stale_reset && stale_packet[39:38] == 2'd1 && writable(address) != 0)
        model[address] = stale_packet[31:0] & writable(address);
      complete(stale_id, ring_out_data === stale_packet ? RETURNED : RESPONSE, ring_out_data[31:0]);
    end else begin
      fail($sformatf("unexpected packet %s in an empty slot", show(ring_out_data)));
    end
  endtask

  // TIME LIMITS
  task automatic check_limits();
    realtime limit;
    if (busy) begin
      limit = busy_time + 40.0 * ring_period;
      if (busy_reset && core_rise + 40.0 * ring_period > limit)
        limit = core_rise + 40.0 * ring_period;
      if ($realtime > limit) begin
        fail($sformatf("no answer to request %s", show(busy_packet)));
        busy = 1'b0;
        complete(busy_id, LOST, 32'h0);
      end
    end
    if (stale && ring_rst_n && $realtime > ring_rise + 4.0 * ring_period) begin
      stale = 1'b0;
      if (!stale_reset)
        uncertain_write(stale_packet);
      complete(stale_id, LOST, 32'h0);
    end
  endtask

  // NEXT SLOT
  function automatic logic [47:0] other_packet();
    logic [3:0] destination;
    logic [1:0] kind;
    destination = 4'($urandom_range(0, 15));
    kind = 2'($urandom_range(0, 3));
    if (destination == STOP)
      kind = 2'($urandom_range(2, 3));
    return {destination, 4'($urandom_range(0, 15)), kind, 6'($urandom), 32'($urandom)};
  endfunction

  always @(posedge ring_clk) begin
    bit          next_valid;
    logic [47:0] next_data;

    // Checks start once the first ring reset has acted, since the stop
    // starts from an unknown state.
    ring_cycle++;
    if (reset_edges > 4)
      check_slot();
    check_limits();
    if (!ring_rst_n && reset_edges <= 4)
      reset_edges++;

    seen_valid = slot_valid;
    seen_data = slot_data;
    seen_ours = slot_ours;
    seen_time = $realtime;

    slot_ours = 1'b0;
    next_data = {16'($urandom), 32'($urandom)};
    next_valid = 1'b0;
    if (want_send && ring_cycle >= retry_cycle) begin
      next_valid = 1'b1;
      next_data = request;
      slot_ours = 1'b1;
      want_send = 1'b0;
      sample_time = $realtime + ring_period;
      -> request_sent;
    end else if (probes && (busy && $urandom_range(0, 3) == 0 ||
                            core_sure($realtime + ring_period) && $urandom_range(0, 1) == 0)) begin
      next_valid = 1'b1;
      next_data = {STOP, PROBE_SOURCE, 2'd0, 6'($urandom), 32'($urandom)};
    end else if ($urandom_range(0, 99) < load_percent) begin
      next_valid = 1'b1;
      next_data = other_packet();
    end
    #(0.25 * ring_period);
    slot_valid = next_valid;
    slot_data = next_data;
  end

  // ACCESS TASKS
  // Callers take turns. A request that the stop passes on is sent again.
  bit in_use = 1'b0;

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output int outcome, output logic [31:0] value);
    while (in_use)
      @(posedge ring_clk);
    in_use = 1'b1;
    request_id++;
    request = {STOP, SOURCE, write ? 2'd1 : 2'd0, address, write ? data : 32'($urandom)};
    result = NONE;
    bounces = 0;
    retry_cycle = 0;
    want_send = 1'b1;
    while (result == NONE)
      @(posedge ring_clk);
    outcome = result;
    value = read_data;
    in_use = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    int outcome;
    logic [31:0] value;
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b1, address, data, outcome, value);
      if (outcome == RESPONSE)
        return;
    end
    fail($sformatf("write of %08h to register %02h not done", data, address));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    int outcome;
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b0, address, 32'h0, outcome, value);
      if (outcome == RESPONSE)
        return;
    end
    fail($sformatf("read of register %02h not done", address));
  endtask

  task automatic check_register(input logic [5:0] address);
    logic [31:0] value;
    read_register(address, value);
    if (known[address] && value !== model[address])
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, model[address]));
  endtask

  // Waits until the stop has been idle long enough to accept at once.
  task automatic wait_idle();
    while (busy || stale || want_send || core_maybe($realtime) || ring_maybe($realtime) ||
           $realtime < last_event + 8.0 * ring_period)
      @(posedge ring_clk);
  endtask

endmodule
