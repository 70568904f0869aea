// Directed cases at the stop of the control branch, with an open-gate shadow of the design beside it.
`timescale 1ns / 1ps

`define CONTROL_DUT dut
`define CONTROL_SAMPLE sample_tick

module stap_control_directed_tb;

  // CASES AND LIMITS
  localparam int MAX_PROBLEMS = 32;
  localparam int MAX_CONFIGS = 10;
  localparam int STAGING_WORDS = 20;
  localparam int SATURATING_PROBLEM = 6;   // saturates seven samples under configuration 0
  localparam int PLAIN_PROBLEM = 0;
  localparam int CORE_RESET_EDGES = 16;
  localparam int CFG_RESET_EDGES = 16;     // eight cfg_clk cycles
  localparam int STOP_SEARCH = 400;
  localparam longint WATCHDOG = 400000;

  // REGISTER MAP
  localparam logic [7:0] CONTROL_ADDR = 8'h08;
  localparam logic [7:0] STATUS_ADDR = 8'h0C;
  localparam logic [7:0] SAT_COUNT_ADDR = 8'h10;
  localparam logic [7:0] MASK_LO_ADDR = 8'h20;
  localparam logic [7:0] STEER_ADDR = 8'h40;
  localparam logic [7:0] MAP_END = 8'h80;

  // CLOCKS AND BENCH TICKS
  // Inputs change a quarter period after a core edge and are sampled at three quarters.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic drive_tick = 1'b0;
  logic sample_tick = 1'b0;
  longint edge_count = -1;
  real period_ns = 1.017;

  initial begin : clock_generator
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.017;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      cfg_clk = (edge_count % 2 == 0);
      #((period_ps / 4) / 1000.0);
      drive_tick = 1'b1;
      #((period_ps / 2 - period_ps / 4) / 1000.0);
      core_clk = 1'b0;
      drive_tick = 1'b0;
      #(((3 * period_ps) / 4 - period_ps / 2) / 1000.0);
      sample_tick = 1'b1;
      #((period_ps - (3 * period_ps) / 4) / 1000.0);
      sample_tick = 1'b0;
    end
  end

  // DESIGN
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [6:0] scan_in = '0;
  wire [6:0] scan_out;
  wire irq;

  stap dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "control_compare.svh"

  // TEST CASES
  logic [31:0] case_counts [0:2];
  logic [63:0] problem_beats [0:MAX_PROBLEMS*256-1];
  logic [31:0] config_words [0:MAX_CONFIGS*32-1];
  int cases_run = 0;
  longint write_edge = 0;              // edge that took the last write
  longint read_edges [$];              // edges that took reads

  // FAILURE
  // A case whose moment was not reached fails, so that a change in the design's timing
  // cannot turn a case into one that tests nothing.
  function automatic void fail(string reason);
    $display("BENCH FAIL directed: %s (core edge %0d)", reason, edge_count);
    $finish;
  endfunction

  initial begin : watchdog
    wait (edge_count > WATCHDOG);
    fail("watchdog");
  end

  // TIMING HELPERS
  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(posedge core_clk);
  endtask

  task automatic at_drive();
    @(posedge drive_tick);
  endtask

  task automatic at_sample();
    @(posedge sample_tick);
  endtask

  // After a cfg_clk edge, and just before one
  task automatic cfg_drive();
    do @(posedge drive_tick); while (!cfg_clk);
  endtask

  task automatic cfg_sample();
    do @(posedge sample_tick); while (cfg_clk);
  endtask

  // The gate's enable between two edges decides the next edge.
  function automatic bit next_edge_stopped();
    return dut.u_gate_control.enable === 1'b0 && !scan_en;
  endfunction

  task automatic gate_at(longint target, output bit stopped);
    wait_edge(target - 1);
    at_sample();
    stopped = next_edge_stopped();
  endtask

  // First edge after start at which the control branch does not run
  task automatic wait_stop(longint start, output longint stop_edge);
    wait_edge(start);
    forever begin
      at_sample();
      if (next_edge_stopped()) begin
        stop_edge = edge_count + 1;
        return;
      end
      if (edge_count > start + STOP_SEARCH)
        fail($sformatf("the control branch did not stop within %0d edges of edge %0d", STOP_SEARCH, start));
    end
  endtask

  // AXI4-LITE
  task automatic write_register(logic [7:0] address, logic [31:0] data, output logic [1:0] response);
    cfg_drive();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do cfg_sample(); while (!(s_axil_awready && s_axil_wready));
    write_edge = edge_count + 1;
    cfg_drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid)
      cfg_sample();
    response = s_axil_bresp;
    cfg_drive();
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    write_register(address, data, response);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    cfg_drive();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do cfg_sample(); while (!s_axil_arready);
    read_edges.push_back(edge_count + 1);
    cfg_drive();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      cfg_sample();
    value = s_axil_rdata;
    cfg_drive();
  endtask

  // Back-to-back reads of one register, with arvalid held high throughout
  task automatic read_stream(logic [7:0] address, int count);
    cfg_drive();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    repeat (count) begin
      do cfg_sample(); while (!s_axil_arready);
      read_edges.push_back(edge_count + 1);
      cfg_drive();
    end
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      cfg_sample();
    cfg_drive();
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address < MAP_END; address += 4)
      read_register(8'(address), value);
  endtask

  task automatic write_config(int config_index);
    for (int w = 0; w < STAGING_WORDS; w++)
      write(w < 4 ? MASK_LO_ADDR + 8'(4 * w) : STEER_ADDR + 8'(4 * (w - 4)), config_words[config_index * 32 + w]);
  endtask

  // STREAMS
  // The first beat is offered so that the design first sees it at first_edge.
  task automatic send_problem(int problem, longint first_edge = 0);
    if (first_edge > edge_count + 1)
      wait_edge(first_edge - 1);
    at_drive();
    for (int beat = 0; beat < 256; beat++) begin
      s_axis_tdata = problem_beats[problem * 256 + beat];
      s_axis_tlast = beat == 255;
      s_axis_tvalid = 1'b1;
      do at_sample(); while (!s_axis_tready);
      at_drive();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Edge that takes the last beat of the next output packet
  task automatic wait_last_output(output longint last_edge);
    longint limit;
    limit = edge_count + 20000;
    forever begin
      at_sample();
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        last_edge = edge_count + 1;
        return;
      end
      if (edge_count > limit)
        fail("no output packet");
    end
  endtask

  task automatic run_problem(int problem, output longint last_edge);
    fork
      send_problem(problem);
      wait_last_output(last_edge);
    join
  endtask

  task automatic wait_stopped(string what);
    longint stop_edge;
    wait_stop(edge_count, stop_edge);
    wait_edge(stop_edge + 4);
    if (!next_edge_stopped())
      fail($sformatf("the control branch runs again before %s", what));
  endtask

  // RESETS
  task automatic pulse_reset(bit core, bit cfg, int edges);
    if (cfg)
      cfg_drive();
    else
      at_drive();
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    wait_edge(edge_count + edges);
    at_drive();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // CASE: WAKE AT THE STOP
  // A rehearsal finds the stop edge relative to the last output beat. Each case then offers
  // the next problem's first beat so that the design sees it that many edges from the stop.
  task automatic case_wake();
    longint last_edge;
    longint stop_edge;
    longint delay;
    run_problem(PLAIN_PROBLEM, last_edge);
    wait_stop(last_edge, stop_edge);
    delay = stop_edge - last_edge;
    $display("directed: the control branch stops %0d edges after the last output beat", delay);
    wait_edge(stop_edge + 40);

    run_problem(PLAIN_PROBLEM, last_edge);
    for (int offset = -3; offset <= 3; offset++) begin
      longint wake_edge;
      bit stopped;
      wake_edge = last_edge + delay + offset;
      fork
        send_problem(PLAIN_PROBLEM, wake_edge);
        gate_at(last_edge + delay, stopped);
        wait_last_output(last_edge);
      join
      if (offset > 0 && !stopped)
        fail($sformatf("wake %0d edges after the stop: the branch did not stop at edge %0d", offset, last_edge + delay));
      $display("CASE wake %0d edges from the stop: branch %s at the expected stop edge", offset,
               stopped ? "stopped" : "running");
      cases_run++;
    end
    wait_stopped("the register cases");
  endtask

  // CASE: REGISTER READS WHILE STOPPED
  task automatic case_reads();
    if (!next_edge_stopped())
      fail("register reads: the control branch runs");
    read_all_registers();
    if (!next_edge_stopped())
      fail("register reads: the control branch woke during the reads");
    $display("CASE every register read while the control branch is stopped");
    cases_run++;
  endtask

  // CASE: SAT_COUNT CLEAR WHILE STOPPED
  // A stream of reads starts with the write and one and two cfg_clk cycles later, one case each.
  task automatic case_sat_clear();
    for (int lag = 0; lag < 3; lag++) begin
      longint last_edge;
      logic [31:0] value;
      run_problem(SATURATING_PROBLEM, last_edge);
      wait_stopped("the SAT_COUNT clear");
      read_register(SAT_COUNT_ADDR, value);
      if (value == 0)
        fail("SAT_COUNT is zero before the clear");
      if (!next_edge_stopped())
        fail("SAT_COUNT clear: the control branch runs before the write");
      read_edges.delete();
      fork
        write(SAT_COUNT_ADDR, 32'h0);
        begin
          repeat (lag)
            cfg_drive();
          read_stream(SAT_COUNT_ADDR, 6);
        end
      join
      begin
        string taken;
        taken = "";
        foreach (read_edges[r])
          taken = $sformatf("%s %0d", taken, (read_edges[r] - write_edge) / 2);
        $display("CASE SAT_COUNT clear while stopped, reads taken at%s cfg_clk cycles from the write", taken);
      end
      cases_run++;
    end
    wait_stopped("the commit case");
  endtask

  // CASE: COMMIT WHILE IDLE
  task automatic case_commit();
    longint last_edge;
    logic [31:0] value;
    write_config(1);
    write(CONTROL_ADDR, 32'h1);
    read_register(CONTROL_ADDR, value);
    if (!next_edge_stopped())
      fail("commit: the control branch woke for a staging write");
    run_problem(PLAIN_PROBLEM, last_edge);
    read_register(CONTROL_ADDR, value);
    read_register(STATUS_ADDR, value);
    $display("CASE commit written while stopped, then a problem");
    cases_run++;
    write_config(0);
    write(CONTROL_ADDR, 32'h1);
    run_problem(PLAIN_PROBLEM, last_edge);
    wait_stopped("the reset cases");
  endtask

  // CASE: RESETS WHILE STOPPED
  // A read is held on the bus through each reset, so that it is taken in the first cycle
  // in which the register file can take it, and a problem follows.
  task automatic case_resets();
    string names [3] = '{"core_rst_n alone", "cfg_rst_n alone", "both resets"};
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit cfg;
      longint last_edge;
      logic [31:0] value;
      core = kind != 1;
      cfg = kind != 0;
      if (!next_edge_stopped())
        fail($sformatf("%s: the control branch runs", names[kind]));
      fork
        pulse_reset(core, cfg, cfg ? CFG_RESET_EDGES : CORE_RESET_EDGES);
        begin
          cfg_drive();
          s_axil_araddr = STATUS_ADDR;
          s_axil_arvalid = 1'b1;
        end
      join
      do cfg_sample(); while (!s_axil_arready);
      cfg_drive();
      s_axil_arvalid = 1'b0;
      read_register(SAT_COUNT_ADDR, value);
      if (cfg)
        write_config(0);
      run_problem(PLAIN_PROBLEM, last_edge);
      read_all_registers();
      wait_stopped("the next reset case");
      $display("CASE %s for its minimum length while stopped, then traffic", names[kind]);
      cases_run++;
    end
  endtask

  // MAIN
  initial begin : main
    longint last_edge;
    case_counts[0] = '0;
    $readmemh("tests/cases/counts.hex", case_counts);
    $readmemh("tests/cases/problems.hex", problem_beats);
    $readmemh("tests/cases/configs.hex", config_words);
    if ($isunknown(case_counts[0]) || case_counts[0] <= SATURATING_PROBLEM || case_counts[1] < 2)
      fail("tests/cases/counts.hex is missing or too short");

    wait_edge(2);
    at_drive();
    wait_edge(edge_count + 20);
    at_drive();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_edge(edge_count + 8);
    write_config(0);

    case_wake();
    case_reads();
    case_sat_clear();
    case_commit();
    case_resets();

    $display("directed: %0d cases", cases_run);
    $display("BENCH PASS");
    $finish;
  end

endmodule
