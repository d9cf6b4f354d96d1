`timescale 1ns/1ps

// Self-checking testbench of the engine top.
module lae_tb;

  localparam logic [2:0] TOKEN = 3'd1;
  localparam logic [2:0] TILE = 3'd2;
  localparam logic [2:0] WEIGHT = 3'd3;
  localparam logic [2:0] TABLE = 3'd4;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ROUNDS = 4096;
  localparam int RESET_CYCLES = 64;         // minimum length of rst_n
  localparam int RING_RESET_CYCLES = 4;     // minimum length of ring_rst_n
  localparam int STALL_LIMIT = 20000;       // core cycles without a beat at either port
  localparam int TILE_TO_ROUND = 125;       // a tile's last egress beat to the next round's first

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  int    in_gap_percent = 0;
  int    out_gap_percent = 0;
  int    junk_percent = 0;
  int    ring_load = 20;
  int    fill_cycles = 0;
  int    sweep_step = 1;
  int    timeout_us = 100;
  int    max_errors = 20;
  bit    test_mode = 1'b0;    // reset pins straight to the logic, no synchronizers

  // CLOCKS AND RESETS
  real  clk_period = 1.25;
  real  ring_period = 10.01;   // 0.1% long, so the ring edges walk across the core cycle
  logic clk = 1'b0;
  logic pt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DESIGN PORTS
  logic [255:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tlast = 1'b0;
  wire          in_tready;
  wire  [255:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  logic         out_tready = 1'b0;
  logic [287:0] pt_in_data = '0;
  wire  [287:0] pt_out_data;
  wire          ring_in_valid;
  wire  [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [10:0]  scan_out;

  lae_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .pt_clk         (pt_clk),
    .pt_in_data     (pt_in_data),
    .pt_out_data    (pt_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  lae_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // MESSAGES
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge ring_clk)
    if (errors + ring.errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors + ring.errors);
      $finish;
    end

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  // RUN STATE
  bit     egress_on = 1'b0;
  int     packets_seen = 0;          // egress packets since the last core reset
  bit     registers_ready = 1'b0;    // the case's register writes are done
  bit     case_running = 1'b0;
  bit     background_on = 1'b0;
  bit     background_active = 1'b0;

  // CORE CYCLES AND RESET STATE
  longint cycle = 0;
  int     epoch = 0;              // core resets so far, which stop older work
  int     low_edges = 0;
  int     high_edges = 0;
  bit     ports_known = 1'b0;
  bit     port_reported = 1'b0;
  longint release_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic core_reset_fall();
    rst_n = 1'b0;
    epoch++;
    egress_on = 1'b0;
    registers_ready = 1'b0;
    background_on = 1'b0;
  endtask

  // The caller places the fall between clk edges, and exactly `cycles`
  // edges see rst_n low.
  task automatic core_reset(input int cycles);
    core_reset_fall();
    repeat (cycles) @(posedge clk);
    #(0.37 * clk_period);
    rst_n = 1'b1;
    packets_seen = 0;
    egress_on = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(0.3 * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    fork
      begin
        repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
        #(0.3 * ring_period);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + 16) @(posedge clk);
        #(0.37 * clk_period);
        rst_n = 1'b1;
        egress_on = 1'b1;
        release_cycle = cycle;
      end
    join
    repeat (16) @(posedge clk);
  endtask

  // PASS-THROUGH
  logic [287:0] pt_sampled = '0;      // input taken at the last edge
  logic [287:0] pt_expected = '0;     // input taken two edges back
  int           pt_edges = 0;
  int           pt_checked = 0;

  always @(posedge pt_clk) begin
    pt_edges++;
    if (pt_edges >= 3) begin
      pt_checked++;
      if (pt_out_data !== pt_expected)
        fail($sformatf("pt_out_data %h, expected %h", pt_out_data, pt_expected));
    end
    pt_expected = pt_sampled;
    pt_sampled = pt_in_data;
    #0.25;
    pt_in_data = {random_word(), 32'($urandom)};
  end

  // EGRESS MONITOR
  logic [259:0] egress [MAX_BEATS];
  int           egress_count = 0;
  int           egress_next = 0;
  int           egress_expected = 0;
  longint       tlast_cycles [$];
  longint       opening_cycles [$];  // first beat of each packet
  bit           packet_open = 1'b0;
  longint       last_progress = 0;
  longint       last_accept = 0;
  bit           hold_valid = 1'b0;
  logic [256:0] hold_beat = '0;
  int           out_mode = 0;        // 0 ready, 1 random, 2 long stalls
  int           stall_left = 0;
  bit           stall_low = 1'b0;
  bit           ready_next = 1'b0;

  function automatic void check_egress();
    logic [256:0] want;
    last_progress = cycle;
    if (!packet_open)
      opening_cycles.push_back(cycle);
    packet_open = out_tlast !== 1'b1;
    if (out_tlast === 1'b1) begin
      packets_seen++;
      tlast_cycles.push_back(cycle);
    end
    if (egress_next >= egress_expected) begin
      fail($sformatf("unexpected egress beat %0d %h", out_tlast, out_tdata));
      return;
    end
    want = egress[egress_next][256:0];
    if ({out_tlast, out_tdata} !== want)
      fail($sformatf("egress beat %0d is %0d %h, expected %0d %h",
                     egress_next, out_tlast, out_tdata, want[256], want[255:0]));
    egress_next++;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end

    // PORTS IN RESET
    // The synchronizer takes two edges, and from the third the ports must be
    // idle. Test mode bypasses it, so they must be idle from the first.
    if (low_edges == 1)
      port_reported = 1'b0;
    if (low_edges >= (test_mode ? 1 : 3) && !port_reported && (in_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
      fail($sformatf("in_tready %b out_tvalid %b during core reset", in_tready, out_tvalid));
      port_reported = 1'b1;
    end
    if (high_edges >= 4)
      ports_known = 1'b1;
    if (ports_known && $isunknown({in_tready, out_tvalid, out_tlast}))
      fail($sformatf("unknown port: in_tready %b out_tvalid %b out_tlast %b",
                     in_tready, out_tvalid, out_tlast));

    // BEATS
    if (out_tvalid === 1'b1 && out_tready === 1'b1 && egress_on)
      check_egress();
    if (hold_valid && high_edges >= 4 && (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== hold_beat))
      fail("egress beat changed or withdrawn while out_tready was low");
    hold_valid = out_tvalid === 1'b1 && out_tready === 1'b0;
    hold_beat = {out_tlast, out_tdata};

    // READY PATTERN
    case (out_mode)
      0: ready_next = 1'b1;
      1: ready_next = $urandom_range(0, 99) >= out_gap_percent;
      default: begin
        if (stall_left == 0) begin
          stall_low = !stall_low;
          stall_left = stall_low ? $urandom_range(150, 700) : $urandom_range(20, 300);
        end
        stall_left--;
        ready_next = stall_low ? 1'b0 : $urandom_range(0, 1) == 1;
      end
    endcase

    // With fill_cycles set, results leave only after the ingress has taken no
    // beat for that many cycles, so the queues are full whenever they move.
    if (fill_cycles > 0 && cycle - last_accept < longint'(fill_cycles))
      ready_next = 1'b0;
    #(0.25 * clk_period);
    out_tready = ready_next;
  end

  // CASE FILES
  // A beat is the tlast digit and 256 data bits. The array is filled with
  // ones first, so the list ends at the first entry whose top digit is F.
  logic [259:0] ingress [MAX_BEATS];
  logic [39:0]  writes [256];
  int           ingress_count = 0;
  int           write_count = 0;
  bit           first_beat [MAX_BEATS];
  bit           full_packet [MAX_BEATS];
  int           round_of [MAX_BEATS];
  int           round_count = 0;
  int           work_kind [$];
  int           work_length [$];
  bit           work_break [$];       // a WEIGHT or TABLE packet came first
  string        file_names [3] = '{"ingress.hex", "egress.hex", "regs.hex"};

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int packet_beats(input logic [255:0] header);
    case (header[2:0])
      TOKEN: return 4;
      TILE: return 1 + 2 * (int'(header[22:16]) + 1);
      WEIGHT, TABLE: return 1 + 2 * (int'(header[31:24]) + 1);
      default: return 0;
    endcase
  endfunction

  // Rounds are counted by the heads that their TOKEN packets address, and
  // each full round or tile is one egress packet in the order of the stream.
  function automatic void parse_case();
    bit           first;
    bit           pause;
    logic [7:0]   heads;
    logic [255:0] header;
    int           start;
    int           length;
    first = 1'b1;
    pause = 1'b0;
    heads = 8'h00;
    start = 0;
    length = 0;
    round_count = 0;
    work_kind.delete();
    work_length.delete();
    work_break.delete();
    for (int b = 0; b < ingress_count; b++) begin
      first_beat[b] = first;
      full_packet[b] = 1'b0;
      round_of[b] = -1;
      if (first) begin
        header = ingress[b][255:0];
        start = b;
        length = packet_beats(header);
        if (header[2:0] == TOKEN && header[15:8] != 8'h00) begin
          if ((heads & header[15:8]) != 8'h00)
            heads = 8'h00;
          if (heads == 8'h00 && round_count < MAX_ROUNDS) begin
            round_of[b] = round_count;
            round_count++;
          end
          heads |= header[15:8];
          if (heads == 8'hFF) begin
            work_kind.push_back(int'(TOKEN));
            work_length.push_back(0);
            work_break.push_back(pause);
            pause = 1'b0;
            heads = 8'h00;
          end
        end else if (header[2:0] == TILE) begin
          work_kind.push_back(int'(TILE));
          work_length.push_back(int'(header[22:16]) + 1);
          work_break.push_back(pause);
          pause = 1'b0;
        end else if (header[2:0] == WEIGHT || header[2:0] == TABLE) begin
          pause = 1'b1;
        end
      end
      first = ingress[b][256];
      if (first)
        full_packet[b] = b - start + 1 == length;
    end
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    for (int b = 0; b < MAX_BEATS; b++) begin
      ingress[b] = '1;
      egress[b] = '1;
    end
    for (int w = 0; w < 256; w++)
      writes[w] = '1;
    foreach (file_names[f])
      if (!readable({folder, "/", file_names[f]}))
        fail({"cannot read ", folder, "/", file_names[f]});
    $readmemh({folder, "/ingress.hex"}, ingress);
    $readmemh({folder, "/egress.hex"}, egress);
    $readmemh({folder, "/regs.hex"}, writes);
    ingress_count = 0;
    while (ingress_count < MAX_BEATS && ingress[ingress_count][259:256] != 4'hF)
      ingress_count++;
    egress_count = 0;
    while (egress_count < MAX_BEATS && egress[egress_count][259:256] != 4'hF)
      egress_count++;
    write_count = 0;
    while (write_count < 256 && writes[write_count][39:36] != 4'hF)
      write_count++;
    if (ingress_count == 0 || egress_count == 0)
      fail({"case ", name, " has no ingress or no egress beats"});
    parse_case();
    note($sformatf("case %s: %0d ingress beats, %0d egress beats, %0d register writes",
                   name, ingress_count, egress_count, write_count));
  endtask

  // INGRESS DRIVER
  int     ingress_next = 0;
  longint first_accept = -1;
  longint round_start [MAX_ROUNDS];
  longint round_target [MAX_ROUNDS];
  int     gap_sweep [8] = '{1, 2, 3, 0, 4, 5, 6, 7};

  // Inputs change only a quarter period after an edge of their clock. A
  // process that resumes on the edge itself runs before the design's
  // flip-flops in Verilator, and a netlist clocks them through buffers, so
  // a change made on the edge could be taken at once.
  realtime drive_point = -1.0;

  task automatic step();
    @(posedge clk);
    #(0.25 * clk_period);
    drive_point = $realtime;
  endtask

  // Drops in_tvalid and returns accepted = -1 when a core reset starts.
  // accepted is the cycle count read at the accepting edge.
  task automatic send_beat(input logic [255:0] data, input bit last, input int owner,
                           output longint accepted);
    bit     ready;
    longint stamp;
    accepted = -1;
    if ($realtime != drive_point)
      step();
    while (in_gap_percent > 0 && $urandom_range(0, 99) < in_gap_percent && epoch == owner)
      step();
    if (epoch != owner)
      return;
    in_tdata = data;
    in_tlast = last;
    in_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      ready = in_tready === 1'b1;
      stamp = cycle;
      #(0.25 * clk_period);
      drive_point = $realtime;
      if (ready)
        break;
      if (epoch != owner) begin
        in_tvalid = 1'b0;
        return;
      end
    end
    accepted = stamp;
    last_progress = stamp;
    last_accept = stamp;
    if (first_accept < 0)
      first_accept = stamp;
    in_tvalid = 1'b0;
  endtask

  // A packet of an unused kind, which the ingress drops up to in_tlast.
  task automatic send_discarded(input int owner);
    logic [255:0] header;
    int           payload;
    longint       accepted;
    header = random_word();
    header[2:0] = 3'($urandom_range(0, 3));
    if (header[2:0] != 3'd0)
      header[2:0] = header[2:0] + 3'd4;
    payload = $urandom_range(0, 2);
    send_beat(header, payload == 0, owner, accepted);
    for (int n = 1; n <= payload; n++)
      send_beat(random_word(), n == payload, owner, accepted);
  endtask

  // Odd rounds follow the round before by 128 cycles plus a swept gap, and
  // even rounds start from idle heads, so each swept gap is seen exactly.
  task automatic pace_round(input int round, input int owner);
    int spacing;
    spacing = round % 2 == 1 ? 128 + gap_sweep[(round / 2) % 8] : 256;
    round_target[round] = round_start[round - 1] + spacing;
    if ($realtime != drive_point)
      step();
    while (cycle < round_target[round] && epoch == owner)
      step();
  endtask

  task automatic stream_ingress(input bit pace);
    int     owner;
    int     extra;
    longint accepted;
    owner = epoch;
    for (int b = 0; b < ingress_count; b++) begin
      if (first_beat[b]) begin
        if (ingress[b][2:0] == TOKEN || ingress[b][2:0] == TILE)
          while (!registers_ready && epoch == owner)
            step();
        if (pace && round_of[b] > 0)
          pace_round(round_of[b], owner);
        if (junk_percent > 0 && $urandom_range(0, 99) < junk_percent)
          send_discarded(owner);
      end
      if (epoch != owner)
        return;

      // Beats past a packet's length are dropped, so a full packet can
      // carry extra ones before its tlast.
      if (ingress[b][256] && full_packet[b] && junk_percent > 0 && $urandom_range(0, 99) < junk_percent) begin
        send_beat(ingress[b][255:0], 1'b0, owner, accepted);
        extra = $urandom_range(1, 2);
        for (int n = 1; n <= extra; n++)
          send_beat(random_word(), n == extra, owner, accepted);
      end else begin
        send_beat(ingress[b][255:0], ingress[b][256], owner, accepted);
      end
      if (accepted < 0)
        return;
      if (round_of[b] >= 0)
        round_start[round_of[b]] = accepted;
      ingress_next = b + 1;
    end
  endtask

  // REGISTERS
  task automatic apply_registers(input int owner);
    for (int w = 0; w < write_count && epoch == owner; w++)
      ring.write_register(writes[w][37:32], writes[w][31:0]);
    for (int w = 0; w < write_count && epoch == owner; w++)
      ring.check_register(writes[w][37:32]);
    if (epoch == owner)
      registers_ready = 1'b1;
  endtask

  task automatic check_packets();
    logic [31:0] value;
    ring.read_register(6'd3, value);
    if (value !== 32'(packets_seen))
      fail($sformatf("PACKETS reads %0d, %0d egress packets seen", value, packets_seen));
  endtask

  // CASE RUN
  task automatic start_egress();
    egress_next = 0;
    egress_expected = egress_count;
    tlast_cycles.delete();
    opening_cycles.delete();
    packet_open = 1'b0;
    ingress_next = 0;
    first_accept = -1;
    last_progress = cycle;
  endtask

  task automatic wait_egress(input int owner);
    while (egress_next < egress_expected && epoch == owner)
      @(posedge clk);
  endtask

  // A case that moves no beat at either port for STALL_LIMIT cycles has hung.
  always @(posedge clk)
    if (case_running && rst_n && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("no beat for %0d cycles, %0d of %0d ingress beats sent, %0d of %0d egress beats seen",
                     STALL_LIMIT, ingress_next, ingress_count, egress_next, egress_expected));
      end_run();
    end

  task automatic run_case(input string name, input bit pace);
    int owner;
    case_running = 1'b1;
    load_case(name);
    owner = epoch;
    start_egress();
    registers_ready = 1'b0;
    fork
      apply_registers(owner);
      stream_ingress(pace);
    join
    wait_egress(owner);
    if (epoch == owner)
      repeat (300) @(posedge clk);
    case_running = 1'b0;
  endtask

  // Runs a case in the background. case_running is set here so that the
  // caller sees it at once.
  task automatic start_case(input string name);
    case_running = 1'b1;
    fork
      run_case(name, 1'b0);
    join_none
  endtask

  // Replays case smoke after a core reset whose fall has just happened. The
  // first beat is put on the port once the synchronized reset holds
  // in_tready low, because a beat taken in the two cycles before that is
  // lost with the reset. It waits there until the release, and the first
  // ring request goes out in the first ring slot after the release.
  task automatic replay_smoke();
    int owner;
    wait (!case_running);
    while (rst_n === 1'b0 && low_edges < 3)
      @(posedge clk);
    case_running = 1'b1;
    load_case("smoke");
    owner = epoch;
    start_egress();
    fork
      begin
        if (ingress[0][2:0] == TOKEN || ingress[0][2:0] == TILE)
          send_discarded(owner);
        stream_ingress(1'b0);
      end
      begin
        wait (rst_n === 1'b1);
        wait (!background_active);
        ring.check_register(6'd1);
        ring.check_register(6'd2);
        apply_registers(owner);
      end
      begin
        wait (rst_n === 1'b1);
        while (first_accept < 0 && cycle < release_cycle + 16)
          @(posedge clk);
        if (first_accept < 0 && epoch == owner)
          fail("first ingress beat after the core reset not taken within 16 cycles");
      end
    join
    wait_egress(owner);
    repeat (300) @(posedge clk);
    if (epoch == owner)
      check_packets();
    case_running = 1'b0;
  endtask

  // RING TRAFFIC IN THE BACKGROUND
  task automatic ring_background();
    int          outcome;
    logic [31:0] value;
    logic [5:0]  address;
    background_active = 1'b1;
    while (background_on) begin
      address = 6'($urandom_range(0, 3));
      if ($urandom_range(0, 1) == 1 && address != 6'd3)
        ring.access(1'b1, address, ring.model[address], outcome, value);
      else
        ring.access(1'b0, address, 32'h0, outcome, value);
      repeat ($urandom_range(0, 4)) @(posedge ring_clk);
    end
    background_active = 1'b0;
  endtask

  // Waits until both ports of the traffic case are busy, for a reset in
  // mid-traffic.
  task automatic wait_mid_traffic(input int extra_cycles);
    while (case_running && !registers_ready)
      @(posedge clk);
    repeat (extra_cycles) @(posedge clk);
    while (case_running && !(egress_next > 0 && out_tvalid === 1'b1 && in_tvalid === 1'b1 &&
                             ingress_next + 8 < ingress_count))
      @(posedge clk);
    if (!case_running)
      fail("traffic case ended before the reset");
  endtask

  // Reads registers while a case streams, and writes those that ignore
  // writes. PACKETS must read a count that the egress reached between the
  // request and its answer.
  task automatic read_during_case();
    int          low;
    logic [31:0] value;
    logic [5:0]  address;
    while (case_running && !registers_ready)
      @(posedge ring_clk);
    while (case_running) begin
      address = $urandom_range(0, 1) == 1 ? 6'($urandom_range(0, 3)) : 6'($urandom);
      if ($urandom_range(0, 3) == 0 && ring.writable(address) == 0)
        ring.write_register(address, $urandom);
      low = packets_seen;
      ring.read_register(address, value);
      if (address != 6'd3 && ring.known[address] && value !== ring.model[address])
        fail($sformatf("register %02h reads %08h, expected %08h", address, value, ring.model[address]));
      if (address == 6'd3 && (int'(value) < low || int'(value) > packets_seen))
        fail($sformatf("PACKETS reads %0d while the egress went from %0d to %0d packets",
                       value, low, packets_seen));
      repeat ($urandom_range(5, 60)) @(posedge ring_clk);
    end
  endtask

  // TESTS
  task automatic test_stream(input string name);
    start_case(name);
    read_during_case();
    wait (!case_running);
    check_packets();
  endtask

  task automatic test_gaps();
    int late;
    late = 0;
    run_case(case_name == "" ? "gaps" : case_name, 1'b1);
    for (int r = 1; r < round_count; r += 2)
      if (round_start[r] != round_target[r]) begin
        fail($sformatf("round %0d started at cycle %0d, planned %0d: gap %0d not applied",
                       r, round_start[r], round_target[r], gap_sweep[(r / 2) % 8]));
        late++;
      end
    note($sformatf("gap sweep over %0d rounds, %0d late", round_count / 2, late));
    check_packets();
  endtask

  task automatic test_core_reset();
    int          outcome;
    logic [31:0] value;
    bit          cut_done;
    for (int iteration = 0; iteration < 2; iteration++) begin
      start_case(case_name == "" ? "basic" : case_name);
      wait_mid_traffic(iteration * 600);

      // A write of the value already held, taken by the stop just before the
      // reset. Early in the access the core has not seen it yet, and the
      // stop must return it.
      ring.wait_idle();
      cut_done = 1'b0;
      fork
        begin
          ring.access(1'b1, 6'd1, ring.model[1], outcome, value);
          cut_done = 1'b1;
        end
      join_none
      @(ring.request_sent);
      while ($realtime < ring.sample_time)
        @(posedge clk);
      repeat (iteration == 0 ? $urandom_range(0, 3) : $urandom_range(8, 40)) @(posedge clk);
      #(0.37 * clk_period);
      note($sformatf("core reset %0d with %0d of %0d egress beats seen",
                     iteration, egress_next, egress_expected));
      fork
        core_reset(RESET_CYCLES);
        begin
          wait (cut_done);
          if (outcome != ring.RESPONSE && outcome != ring.RETURNED)
            fail("request cut by the core reset neither answered nor returned");
          note(outcome == ring.RESPONSE ? "request cut by the core reset was answered" :
                                          "request cut by the core reset was returned");
        end
        replay_smoke();
      join
    end
  endtask

  task automatic test_ring_reset();
    int          outcome;
    int          outcomes [4];
    logic [31:0] value;
    realtime     fall_time;
    realtime     sent_time;
    outcomes = '{0, 0, 0, 0};
    ring.load_percent = 60;
    start_case(case_name == "" ? "basic" : case_name);
    wait_mid_traffic(0);
    for (int position = 0; position < 10; position++) begin
      ring.wait_idle();
      if (position % 2 == 0)
        access_cut(1'b1, 1'b0, 6'd0, 32'h0, position, outcome, value, fall_time, sent_time);
      else
        access_cut(1'b1, 1'b1, 6'd1, ring.model[1], position, outcome, value, fall_time, sent_time);
      outcomes[outcome]++;
      ring.check_register(6'd0);
      ring.write_register(6'd1, ring.model[1]);
      ring.check_register(6'd1);
    end
    note($sformatf("ring resets: %0d accesses answered, %0d returned, %0d lost",
                   outcomes[ring.RESPONSE], outcomes[ring.RETURNED], outcomes[ring.LOST]));
    if (!case_running)
      fail("traffic case ended before the last ring reset");
    wait (!case_running);
    ring.load_percent = ring_load;
    check_packets();
  endtask

  task automatic reset_clock_edge(input bit ring_side);
    if (ring_side)
      @(posedge ring_clk);
    else
      @(posedge clk);
  endtask

  // A ring access with a reset that falls `position` cycles of its own
  // clock after the stop accepts the request: the ring reset if `ring_side`,
  // else the core reset. Returns when the access has ended, with the reset's
  // fall and the time its response was sent.
  task automatic access_cut(input bit ring_side, input bit write, input logic [5:0] address,
                            input logic [31:0] data, input int position,
                            output int outcome, output logic [31:0] answer,
                            output realtime fall_time, output realtime sent_time);
    bit          done;
    int          result;
    logic [31:0] value;
    realtime     sent;
    done = 1'b0;
    fork
      begin
        ring.access(write, address, data, result, value);
        sent = ring.last_event - ring_period;
        done = 1'b1;
      end
    join_none
    @(ring.request_sent);
    while ($realtime < ring.sample_time)
      reset_clock_edge(ring_side);
    repeat (position) reset_clock_edge(ring_side);
    #(ring_side ? 0.3 * ring_period : 0.37 * clk_period);
    fall_time = $realtime;
    if (ring_side)
      ring_reset(RING_RESET_CYCLES);
    else
      core_reset(RESET_CYCLES);
    wait (done);
    outcome = result;
    answer = value;
    sent_time = sent;
  endtask

  task automatic test_resets();
    int          outcome;
    int          order;
    int          answered;
    int          returned;
    logic [31:0] value;
    logic [31:0] answer;
    logic [31:0] held;
    int          across;
    realtime     fall_time;
    realtime     sent_time;

    // both resets from random traffic
    in_gap_percent = 20;
    out_mode = 1;
    out_gap_percent = 20;
    for (int iteration = 0; iteration < 3; iteration++) begin
      start_case(case_name == "" ? "modes" : case_name);
      wait_mid_traffic($urandom_range(0, 800));
      background_on = 1'b1;
      fork
        ring_background();
      join_none
      repeat ($urandom_range(10, 200)) @(posedge clk);
      order = iteration;
      note($sformatf("both resets, order %0d, with %0d of %0d egress beats seen",
                     order, egress_next, egress_expected));
      fork
        begin
          if (order == 2)
            repeat ($urandom_range(0, 60)) @(posedge clk);
          @(posedge ring_clk);
          #(0.3 * ring_period);
          ring_reset(RING_RESET_CYCLES);
        end
        begin
          if (order == 1)
            repeat ($urandom_range(1, 3)) @(posedge ring_clk);
          if (order == 0)
            @(posedge ring_clk);
          @(posedge clk);
          #(0.37 * clk_period);
          core_reset(RESET_CYCLES);
        end
        begin
          wait (rst_n === 1'b0);
          replay_smoke();
        end
      join
    end
    in_gap_percent = 0;
    out_mode = 0;

    // core reset in each core cycle of a register write from the ring
    answered = 0;
    returned = 0;
    for (int position = 0; position < 80; position += sweep_step) begin
      ring.wait_idle();
      value = $urandom & 32'h001F_FFFF;
      access_cut(1'b0, 1'b1, 6'd1, value, position, outcome, answer, fall_time, sent_time);
      if (outcome == ring.RESPONSE)
        answered++;
      else if (outcome == ring.RETURNED)
        returned++;
      else
        fail($sformatf("write cut at core cycle %0d neither answered nor returned", position));
      ring.check_register(6'd1);
      ring.write_register(6'd1, $urandom);
      ring.check_register(6'd1);
    end
    note($sformatf("reset sweep: %0d writes answered, %0d returned", answered, returned));

    // core reset in each core cycle of a register read from the ring, the
    // register holding a value other than its reset value: a normal response
    // carries the value read, also when the reset falls before it is sent
    answered = 0;
    returned = 0;
    across = 0;
    for (int position = 0; position < 40; position += sweep_step) begin
      ring.wait_idle();
      held = ($urandom & 32'h001F_FFFF) | 32'h0000_0100;
      ring.write_register(6'd1, held);
      ring.check_register(6'd1);
      access_cut(1'b0, 1'b0, 6'd1, 32'h0, position, outcome, answer, fall_time, sent_time);
      if (outcome == ring.RESPONSE) begin
        answered++;
        if (fall_time < sent_time)
          across++;
        if (answer !== held)
          fail($sformatf("read cut at core cycle %0d answered %08h, value read %08h",
                         position, answer, held));
      end else if (outcome == ring.RETURNED) begin
        returned++;
      end else begin
        fail($sformatf("read cut at core cycle %0d neither answered nor returned", position));
      end
    end
    note($sformatf("read sweep: %0d reads answered, %0d of them after the reset fell, %0d returned",
                   answered, across, returned));
    if (across == 0 || returned == 0)
      fail("read sweep missed the window between the core's acknowledge and its sampling");
    check_packets();
  endtask

  // THROUGHPUT
  // A run of equal rounds or tiles is measured over its second half, after
  // the pipeline has filled. Cycles round up and MACs round down.
  function automatic int conv_rate_goal(input int length);
    return length >= 15 ? 192 : 576 * length / (2 * length + 15);
  endfunction

  task automatic report_figures();
    int     round_cycles;
    int     macs;
    int     rate;
    int     others;
    int     switch_low;
    int     switch_high;
    int     last;
    int     from;
    int     count;
    longint span;
    round_cycles = -1;
    macs = -1;
    others = 0;
    if (tlast_cycles.size() != work_kind.size() || opening_cycles.size() != work_kind.size()) begin
      fail($sformatf("%0d egress packets for %0d rounds and tiles", tlast_cycles.size(), work_kind.size()));
      return;
    end
    for (int first = 0; first < work_kind.size(); first = last + 1) begin
      last = first;
      while (last + 1 < work_kind.size() && work_kind[last + 1] == work_kind[first] &&
             work_length[last + 1] == work_length[first] && !work_break[last + 1])
        last++;
      from = first + (last - first + 1) / 2;
      count = last - from;
      if (last - first + 1 >= 8) begin
        span = tlast_cycles[last] - tlast_cycles[from];
        note($sformatf("%0d cycles from the end of item %0d to the end of item %0d (%0d %s)",
                       span, from, last, count, work_kind[first] == int'(TOKEN) ? "rounds" : "tiles"));
        if (work_kind[first] == int'(TOKEN)) begin
          if (int'((span + count - 1) / count) > round_cycles)
            round_cycles = int'((span + count - 1) / count);
        end else begin
          rate = int'(longint'(576 * work_length[first]) * count / span);
          if (work_length[first] == 128) begin
            if (macs < 0 || rate < macs)
              macs = rate;
          end else begin
            $display("FIGURE conv_macs_per_cycle_kh%0d %0d", work_length[first], rate);
            if (rate < conv_rate_goal(work_length[first]))
              fail($sformatf("%0d MACs a cycle at K_h = %0d, goal at least %0d",
                             rate, work_length[first], conv_rate_goal(work_length[first])));
            others++;
          end
        end
      end
    end

    // A round queued behind a tile that started on idle heads, from the
    // tile's last beat to the round's first.
    switch_low = -1;
    switch_high = -1;
    for (int item = 1; item < work_kind.size(); item++)
      if (work_kind[item] == int'(TOKEN) && work_kind[item - 1] == int'(TILE) && work_break[item - 1] &&
          !work_break[item]) begin
        span = opening_cycles[item] - tlast_cycles[item - 1];
        note($sformatf("round %0d: first beat %0d cycles after the tile before it", item, span));
        if (switch_low < 0 || int'(span) < switch_low)
          switch_low = int'(span);
        if (int'(span) > switch_high)
          switch_high = int'(span);
      end
    if (switch_high >= 0) begin
      $display("FIGURE tile_to_round_cycles %0d", switch_high);
      if (switch_low != TILE_TO_ROUND || switch_high != TILE_TO_ROUND)
        fail($sformatf("rounds behind a tile start their output %0d to %0d cycles after it, goal exactly %0d",
                       switch_low, switch_high, TILE_TO_ROUND));
      others++;
    end

    // The sustained workload must give both figures of the specification.
    if (case_name == "" && (round_cycles < 0 || macs < 0)) begin
      fail("workload has no run of eight rounds or eight tiles with K_h = 128");
      return;
    end
    if (round_cycles >= 0) begin
      $display("FIGURE token_layer_cycles %0d", round_cycles);
      if (round_cycles > 128)
        fail($sformatf("%0d cycles a round, goal at most 128", round_cycles));
    end
    if (macs >= 0) begin
      $display("FIGURE conv_macs_per_cycle %0d", macs);
      if (macs < 192)
        fail($sformatf("%0d MACs a cycle, goal at least 192", macs));
    end
    if (round_cycles < 0 && macs < 0 && others == 0)
      fail("case has nothing to measure");
  endtask

  task automatic test_workload();
    in_gap_percent = 0;
    out_mode = 0;
    junk_percent = 0;
    run_case(case_name == "" ? "workload" : case_name, 1'b0);
    report_figures();
    check_packets();
  endtask

  // RUN
  task automatic end_run();
    if (pt_checked == 0)
      fail("pass-through never checked");
    note($sformatf("%0d core cycles, %0d pass-through cycles checked, %0d ring packets passed on",
                   cycle, pt_checked, ring.passed_packets));
    note($sformatf("%0d requests for the stop passed on while it was busy or in reset",
                   ring.passed_requests));
    if (errors + ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + ring.errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("in_gaps=%d", in_gap_percent));
    void'($value$plusargs("out_gaps=%d", out_gap_percent));
    void'($value$plusargs("junk=%d", junk_percent));
    void'($value$plusargs("ring_load=%d", ring_load));
    void'($value$plusargs("fill=%d", fill_cycles));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test_mode=%d", test_mode));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    out_mode = out_gap_percent > 0 ? 1 : 0;
    if (sweep_step < 1)
      sweep_step = 1;
    ring.core_period = clk_period;
    ring.ring_period = ring_period;
    ring.load_percent = ring_load;
    pt_in_data = {random_word(), 32'($urandom)};
    note($sformatf("test %s, clk %0.3f ns, seed %0d, test_mode %0d", test_name, clk_period, seed, test_mode));

    fork
      begin
        #0.31;
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #0.17;
        forever #0.5 pt_clk = ~pt_clk;
      end
      begin
        #3.1;
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog after %0d us", timeout_us));
        end_run();
      end
    join_none

    power_on();
    ring.check_register(6'd0);

    case (test_name)
      "workload": test_workload();
      "stream": test_stream(case_name == "" ? "basic" : case_name);
      "gaps": test_gaps();
      "backpressure": begin
        out_mode = 2;
        test_stream(case_name == "" ? "backpressure" : case_name);
      end
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
