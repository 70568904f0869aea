// Bring-up testbench that pushes reference problems through the top and checks the control flow.
`timescale 1ps / 1ps

module top_smoke_tb;
  import stap_pkg::*;

  localparam int MAX_PROBLEMS = 32;
  localparam int MAX_CONFIGS = 10;
  localparam int CONFIG_WORDS = 20;
  localparam int PACKET_BEATS = 32;

  // CLOCKS
  // Both clocks change in one process, so every cfg_clk edge falls on a core_clk edge.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    forever begin
      #508;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #509;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [6:0]  scan_out;

  stap dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .s_axil_awaddr (awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (wstrb),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_bresp  (bresp),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_araddr (araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
    .scan_en       (1'b0),
    .scan_in       (7'd0),
    .scan_out      (scan_out)
  );

  // REFERENCE CASES
  logic [31:0] counts [3];
  logic [63:0] problems [MAX_PROBLEMS * BEATS];
  logic [31:0] configs [MAX_CONFIGS * 32];
  logic [71:0] expected [MAX_PROBLEMS * MAX_CONFIGS * PACKET_BEATS];
  logic [31:0] pairs [MAX_PROBLEMS * MAX_CONFIGS];
  int          problem_count;
  int          config_count;

  initial begin
    $readmemh("tests/cases/counts.hex", counts);
    $readmemh("tests/cases/problems.hex", problems);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/expected.hex", expected);
    $readmemh("tests/cases/pairs.hex", pairs);
    problem_count = int'(counts[0]);
    config_count = int'(counts[1]);
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Tasks drive and sample 1 ps after an edge, where every simulator shows the values of the new cycle.
  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #1;
  endtask

  // AXI4-LITE MASTER
  // The commit watcher polls in the background, so every transfer holds the bus lock.
  bit axil_locked = 0;

  task automatic axil_lock();
    while (axil_locked) begin
      cfg_step();
    end
    axil_locked = 1;
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    bit taken;
    axil_lock();
    cfg_step();
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    wvalid = 1'b1;
    do begin
      if (awready !== wready) begin
        fail("AWREADY and WREADY differ");
      end
      taken = awready;
      cfg_step();
    end while (!taken);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      taken = bvalid;
      resp = bresp;
      cfg_step();
    end while (!taken);
    bready = 1'b0;
    axil_locked = 0;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit taken;
    axil_lock();
    cfg_step();
    araddr = addr;
    arvalid = 1'b1;
    do begin
      taken = arready;
      cfg_step();
    end while (!taken);
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      taken = rvalid;
      data = rdata;
      resp = rresp;
      cfg_step();
    end while (!taken);
    rready = 1'b0;
    axil_locked = 0;
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axil_write(addr, data, 4'hF, resp);
    if (resp !== want) begin
      fail($sformatf("write 0x%02h answered %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    if (data !== want || resp !== want_resp) begin
      fail($sformatf("read 0x%02h gave %08h/%0d, expected %08h/%0d", addr, data, resp, want, want_resp));
    end
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
  endtask

  function automatic logic [7:0] config_addr(input int word);
    config_addr = (word < 4) ? 8'(8'h20 + 4 * word) : 8'(8'h40 + 4 * (word - 4));
  endfunction

  task automatic write_staging(input int c);
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      write_expect(config_addr(w), configs[c * 32 + w], 2'd0);
    end
  endtask

  task automatic write_config(input int c);
    write_staging(c);
    write_expect(8'h08, 32'd1, 2'd0);
  endtask

  // STREAM SOURCE
  // Packet k carries case problem_of[k], and its configuration is known once COMMIT has been seen to clear.
  int problem_of [$];
  int config_of [$];
  int bad_of [$];
  int current_config = 0;
  int commit_config = -1;
  int stream_gap = 0;

  task automatic send_beat(input logic [63:0] data, input logic last);
    bit taken;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready;
      core_step();
    end while (!taken);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // A length other than 256 makes a bad frame, ended early or with beats to drop after beat 255.
  task automatic send_problem(input int p, input int length);
    problem_of.push_back(p);
    config_of.push_back(current_config);
    bad_of.push_back(length != BEATS);
    for (int b = 0; b < length; b++) begin
      send_beat(problems[p * BEATS + (b % BEATS)], b == length - 1);
      for (int g = 0; g < stream_gap; g++) begin
        core_step();
      end
    end
  endtask

  // A commit is taken by the first problem start after it, or later while the older bank is in use,
  // so the newest problem when COMMIT is seen to clear gets the new configuration.
  task automatic commit_watch();
    logic [31:0] control;
    forever begin
      while (commit_config < 0) begin
        cfg_step();
      end
      read_value(8'h08, control);
      if (control[0] == 1'b0) begin
        current_config = commit_config;
        if (config_of.size() > 0) begin
          config_of[config_of.size() - 1] = commit_config;
        end
        commit_config = -1;
      end
    end
  endtask

  // Staging writes are refused while a commit is pending, so problems are sent until it is taken.
  int next_case = 0;

  task automatic flush_commit();
    while (commit_config >= 0) begin
      send_problem(next_case % problem_count, BEATS);
      next_case++;
      repeat (8) core_step();
    end
  endtask

  task automatic set_config(input int c);
    flush_commit();
    write_config(c);
    commit_config = c;
  endtask

  // OUTPUT CHECK
  int     packets_seen = 0;
  int     beat_seen = 0;
  int     sat_expected = 0;
  logic [4:0] flags_expected = '0;
  longint first_out_cycle = 0;
  longint last_out_cycle = 0;
  bit     backpressure = 0;

  always @(posedge core_clk) begin
    if (backpressure) begin
      m_axis_tready <= ($urandom_range(0, 3) != 0);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_seen = 0;
    end
    if (core_rst_n && m_axis_tvalid && m_axis_tready) begin
      logic [71:0] want;
      int k;
      if (packets_seen >= problem_of.size()) begin
        fail("output packet without an input packet");
      end else begin
        k = packets_seen;
        if (bad_of[k] != 0) begin
          want = '0;
        end else begin
          want = expected[(problem_of[k] * config_count + config_of[k]) * PACKET_BEATS + beat_seen];
        end
        if ({m_axis_tuser, m_axis_tdata} !== want) begin
          fail($sformatf("packet %0d (case %0d, config %0d) beat %0d: %018h, expected %018h",
                         k, problem_of[k], config_of[k], beat_seen, {m_axis_tuser, m_axis_tdata}, want));
        end
        if (m_axis_tlast !== (beat_seen == PACKET_BEATS - 1)) begin
          fail($sformatf("packet %0d: tlast %b on beat %0d", k, m_axis_tlast, beat_seen));
        end
        if (beat_seen == PACKET_BEATS - 1) begin
          if (bad_of[k] != 0) begin
            flags_expected[3] = 1'b1;
          end else begin
            flags_expected[0] |= pairs[problem_of[k] * config_count + config_of[k]][0];
            flags_expected[1] |= pairs[problem_of[k] * config_count + config_of[k]][1];
            flags_expected[2] |= pairs[problem_of[k] * config_count + config_of[k]][2];
            flags_expected[4] |= pairs[problem_of[k] * config_count + config_of[k]][3];
            sat_expected += int'(pairs[problem_of[k] * config_count + config_of[k]][23:16]);
          end
          if (packets_seen == 0) begin
            first_out_cycle = cycle;
          end
          last_out_cycle = cycle;
          packets_seen++;
          beat_seen = 0;
        end else begin
          beat_seen++;
        end
      end
    end
  end

  // PORT RULES
  int ready_drops = 0;
  bit watch_ready = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && watch_ready && s_axis_tvalid && !s_axis_tready) begin
      ready_drops++;
    end
    if (!core_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail("a stream handshake is offered during core reset");
    end
    if (core_rst_n && (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx)) begin
      fail("stream handshake unknown after reset");
    end
    if (!cfg_rst_n && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)) begin
      fail("an AXI4-Lite handshake is offered during cfg reset");
    end
    if (cfg_rst_n && $isunknown({awready, wready, arready, bvalid, rvalid})) begin
      fail("AXI4-Lite handshake unknown after reset");
    end
  end

  task automatic wait_outputs(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (packets_seen < problem_of.size() && cycle < deadline) begin
      core_step();
    end
    if (packets_seen < problem_of.size()) begin
      fail($sformatf("%0d of %0d packets after %0d cycles", packets_seen, problem_of.size(), limit));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_expect(8'h14, 32'(problem_of.size()), 2'd0);
    read_expect(8'h18, 32'(packets_seen), 2'd0);
    read_expect(8'h10, 32'(sat_expected), 2'd0);
    read_value(8'h0C, value);
    if (value[4:0] !== flags_expected) begin
      fail($sformatf("STATUS flags %05b, expected %05b", value[4:0], flags_expected));
    end
  endtask

  task automatic reset_both();
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) core_step();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) core_step();
  endtask

  // TESTS
  task automatic test_registers();
    logic [1:0] resp;
    read_expect(8'h00, 32'h5354_4150, 2'd0);
    read_expect(8'h04, {16'd0, MAP_VERSION, 8'(LANES)}, 2'd0);
    read_expect(8'h20, 32'hFFFF_FFFF, 2'd0);
    read_expect(8'h2C, 32'd0, 2'd0);
    read_expect(8'h1C, 32'd0, 2'd3);
    read_expect(8'h80, 32'd0, 2'd3);
    write_expect(8'h00, 32'd1, 2'd2);
    write_expect(8'h14, 32'd1, 2'd2);
    write_expect(8'h30, 32'd1, 2'd3);
    write_expect(8'h2C, 32'hFFFF_FFFF, 2'd0);
    read_expect(8'h2C, 32'h0000_00FF, 2'd0);
    axil_write(8'h28, 32'hA5A5_A5A5, 4'b0101, resp);
    read_expect(8'h28, 32'h00A5_00A5, 2'd0);
    write_expect(8'h08, 32'd1, 2'd0);
    read_expect(8'h08, 32'd1, 2'd0);
    write_expect(8'h44, 32'd7, 2'd2);
    read_expect(8'h44, 32'd0, 2'd0);
    axil_write(8'h08, 32'd0, 4'hF, resp);
    read_expect(8'h08, 32'd1, 2'd0);
    read_expect(8'h0C, 32'h0000_0100, 2'd0);
  endtask

  task automatic test_cases(input int per_config);
    for (int c = 0; c < config_count; c++) begin
      set_config(c);
      for (int n = 0; n < per_config; n++) begin
        send_problem(next_case % problem_count, BEATS);
        next_case++;
      end
      backpressure = (c % 3) == 1;
    end
    flush_commit();
    wait_outputs(40000);
  endtask

  task automatic test_frames();
    send_problem(1, BEATS);
    send_problem(2, 100);
    send_problem(3, 1);
    send_problem(4, BEATS + 9);
    send_problem(5, BEATS);
    send_problem(6, BEATS - 1);
    send_problem(7, BEATS);
    wait_outputs(40000);
  endtask

  // Beats come one every four cycles, as the sample rate gives them, so the loader never stops
  // and ready must stay high from the first beat on.
  task automatic test_steady(input int total);
    set_config(2);
    stream_gap = 3;
    send_problem(next_case % problem_count, BEATS);
    next_case++;
    watch_ready = 1;
    for (int n = 1; n < total; n++) begin
      send_problem(next_case % problem_count, BEATS);
      next_case++;
    end
    watch_ready = 0;
    stream_gap = 0;
    wait_outputs(40000);
    if (ready_drops != 0) begin
      fail($sformatf("s_axis_tready was low for %0d offered beats at steady input", ready_drops));
    end
    $display("FIGURE cycles_per_problem %0d", (last_out_cycle - first_out_cycle) / (packets_seen - 1));
  endtask

  // Slots that were never written hold unknown data, so the bad frames follow a warm-up of eight problems.
  task automatic test_frames_warm();
    set_config(0);
    for (int n = 0; n < 2 * SLOTS; n++) begin
      send_problem(n, BEATS);
    end
    test_frames();
  endtask

  // A core reset drops every problem in flight, and the first start after it copies the staging registers.
  task automatic core_reset(input int length);
    core_rst_n = 1'b0;
    repeat (length) core_step();
    problem_of.delete();
    config_of.delete();
    bad_of.delete();
    packets_seen = 0;
    sat_expected = 0;
    if (commit_config >= 0) begin
      current_config = commit_config;
      commit_config = -1;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic clear_status();
    write_expect(8'h0C, 32'h1F, 2'd0);
    flags_expected = '0;
  endtask

  // The reset meets a pipeline full of problems, then a packet halfway through its beats.
  task automatic test_resets();
    logic [31:0] value;
    set_config(3);
    for (int n = 0; n < 6; n++) begin
      send_problem(n, BEATS);
    end
    repeat (1500) core_step();
    core_reset(16);
    clear_status();
    read_expect(8'h14, 32'd0, 2'd0);
    read_expect(8'h08, 32'd0, 2'd0);
    send_problem(7, BEATS);
    send_problem(8, BEATS);
    wait_outputs(20000);
    check_counters();

    for (int b = 0; b < 100; b++) begin
      send_beat(problems[9 * BEATS + b], 1'b0);
    end
    s_axis_tdata = problems[9 * BEATS + 100];
    s_axis_tvalid = 1'b1;
    core_reset(16);
    problem_of.push_back(9);
    config_of.push_back(current_config);
    bad_of.push_back(1);
    for (int b = 100; b < BEATS; b++) begin
      send_beat(problems[9 * BEATS + b], b == BEATS - 1);
    end
    send_problem(10, BEATS);
    wait_outputs(20000);
    check_counters();

    set_config(4);
    for (int n = 0; n < 3; n++) begin
      send_problem(11 + n, BEATS);
    end
    repeat (200) core_step();
    cfg_rst_n = 1'b0;
    repeat (16) core_step();
    cfg_rst_n = 1'b1;
    flags_expected = '0;
    repeat (4) core_step();
    read_expect(8'h20, 32'hFFFF_FFFF, 2'd0);
    read_expect(8'h40, 32'd0, 2'd0);
    send_problem(14, BEATS);
    wait_outputs(20000);
    clear_status();
    set_config(5);
    send_problem(15, BEATS);
    send_problem(0, BEATS);
    wait_outputs(20000);
  endtask

  // Gaps of 0 to 40 cycles between beats stop and restart the loader inside a problem, and gaps
  // around the loader's 16 quiet cycles come before the first and the last beat.
  task automatic test_wake();
    set_config(6);
    for (int n = 0; n < 3; n++) begin
      problem_of.push_back(n);
      config_of.push_back(current_config);
      bad_of.push_back(0);
      for (int b = 0; b < BEATS; b++) begin
        send_beat(problems[n * BEATS + b], b == BEATS - 1);
        repeat ((b + 17 * n) % 41) core_step();
      end
    end
    for (int gap = 14; gap < 20; gap++) begin
      repeat (gap) core_step();
      problem_of.push_back(gap % problem_count);
      config_of.push_back(current_config);
      bad_of.push_back(0);
      for (int b = 0; b < BEATS; b++) begin
        if (b == BEATS - 1) begin
          repeat (gap) core_step();
        end
        send_beat(problems[(gap % problem_count) * BEATS + b], b == BEATS - 1);
      end
    end
    wait_outputs(20000);
  endtask

  // A lone problem is served once the input has been quiet for 1,024 cycles, so its latency
  // exceeds that of the same problem in a full set by about that much.
  task automatic test_idle();
    logic [31:0] value;
    longint sent_at;
    longint lone_latency;
    longint full_latency;
    int     first_packet;
    set_config(7);
    send_problem(5, BEATS);
    sent_at = cycle;
    read_value(8'h0C, value);
    if (value[9:8] !== 2'b10) begin
      fail($sformatf("STATUS while loading: IDLE %b LOADER_AWAKE %b", value[8], value[9]));
    end
    wait_outputs(20000);
    lone_latency = last_out_cycle - sent_at;
    repeat (40) core_step();
    read_value(8'h0C, value);
    if (value[9:8] !== 2'b01) begin
      fail($sformatf("STATUS at idle: IDLE %b LOADER_AWAKE %b", value[8], value[9]));
    end

    first_packet = packets_seen;
    for (int n = 0; n < SLOTS; n++) begin
      send_problem(n == 0 ? 5 : n, BEATS);
    end
    sent_at = cycle;
    while (packets_seen == first_packet) begin
      core_step();
    end
    full_latency = last_out_cycle - sent_at;
    $display("idle close delay %0d cycles", lone_latency - full_latency);
    if (lone_latency - full_latency < 1024 || lone_latency - full_latency > 1024 + 64) begin
      fail($sformatf("idle close after %0d cycles, expected 1,024", lone_latency - full_latency));
    end
    wait_outputs(20000);

    check_counters();
    write_expect(8'h10, 32'd0, 2'd0);
    sat_expected = 0;
    clear_status();
    read_expect(8'h0C, 32'h0000_0100, 2'd0);
  endtask

  // COMMIT is written on the edge that takes the first beat of a problem (offset 0) or one core cycle
  // before it (offset 1). Only the earlier commit is copied for that problem.
  task automatic commit_race(input int c, input int offset);
    bit          taken;
    logic [31:0] control;
    flush_commit();
    write_staging(c);
    send_problem(1, BEATS);
    axil_lock();
    cfg_step();
    awaddr = 8'h08;
    wdata = 32'd1;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      taken = awready;
      if (!taken) begin
        cfg_step();
      end
    end while (!taken);
    fork
      begin
        cfg_step();
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        do begin
          taken = bvalid;
          cfg_step();
        end while (!taken);
        bready = 1'b0;
        axil_locked = 0;
      end
      begin
        repeat (offset + 1) core_step();
        if (s_axis_tready !== 1'b1) begin
          fail("the loader slept before the commit race");
        end
        send_problem(2, BEATS);
      end
    join
    read_value(8'h08, control);
    if (control[0] !== (offset == 0)) begin
      fail($sformatf("COMMIT reads %b after a start %0d cycles behind it", control[0], offset));
    end
    if (offset != 0) begin
      config_of[config_of.size() - 1] = c;
      current_config = c;
    end else begin
      commit_config = c;
    end
    send_problem(3, BEATS);
  endtask

  task automatic test_commit();
    set_config(8);
    send_problem(0, BEATS);
    commit_race(9, 0);
    wait_outputs(20000);
    set_config(8);
    commit_race(9, 1);
    wait_outputs(20000);
  endtask

  // Problems come back to back while the sink stalls, so both sets fill and ready must fall.
  task automatic test_burst(input int total);
    set_config(1);
    backpressure = 1;
    watch_ready = 1;
    for (int n = 0; n < total; n++) begin
      send_problem(next_case % problem_count, BEATS);
      next_case++;
    end
    watch_ready = 0;
    wait_outputs(80000);
    backpressure = 0;
    if (ready_drops == 0) begin
      fail("the input never waited for a free set");
    end
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cases";
    end
    reset_both();
    fork
      commit_watch();
    join_none
    case (test_name)
      "registers": test_registers();
      "cases":     test_cases(2);
      "frames":    test_frames_warm();
      "frames_cold": begin
        set_config(0);
        test_frames();
      end
      "steady":    test_steady(20);
      "resets":    test_resets();
      "wake":      test_wake();
      "idle":      test_idle();
      "commit":    test_commit();
      "burst":     test_burst(24);
      default:     fail({"unknown test ", test_name});
    endcase
    check_counters();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
