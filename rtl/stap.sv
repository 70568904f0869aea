// Onomichi-STAP top level with the root clock gates, resets and unit wiring.
module stap
  import stap_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AXI4-Lite slave
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Interrupt
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  // RESETS
  logic core_async_n;
  logic core_reset_n;
  logic checks_on;

  // The assertions look at the reset pin as well, because the logic reset is
  // itself a flop whose start value is unknown until the pin has acted.
  assign checks_on = core_rst_n && core_reset_n;
  logic cfg_async_n;
  logic cfg_reset_n;

  stap_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_async_n(core_async_n),
    .rst_n      (core_reset_n)
  );

  stap_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_in_n   (cfg_rst_n),
    .rst_async_n(cfg_async_n),
    .rst_n      (cfg_reset_n)
  );

  // ROOT CLOCK GATES
  // Each enable flop sits beside its gate on the ungated trunk. Every gate is held
  // open while the core reset is asserted, so that the reset reaches stopped branches.
  logic             gate_force;
  logic             loader_stay;
  logic             idle;
  logic             sat_clear;
  logic [1:0]       set_run;
  logic             lane_run;
  logic             engine_run;
  logic             wapply_run;
  logic             output_run;

  logic             loader_enable;
  logic [1:0]       set_enable;
  logic [LANES-1:0] lane_enable;
  logic             engine_enable;
  logic             wapply_enable;
  logic             output_enable;
  logic             control_enable;
  logic             control_open;

  logic             loader_clk;
  logic [1:0]       set_clk;
  logic [LANES-1:0] lane_clk;
  logic             engine_clk;
  logic             wapply_clk;
  logic             output_clk;
  logic             control_clk;

  assign gate_force = !core_async_n || !core_reset_n;

  // CONTROL HOLD
  // Cycles that the control branch keeps running after IDLE rises
  localparam int HOLD_BITS = $clog2(CONTROL_HOLD_CYCLES + 1);

  logic [HOLD_BITS-1:0] control_hold;

  always_ff @(posedge core_clk) begin
    if (!idle || gate_force) begin
      control_hold <= HOLD_BITS'(CONTROL_HOLD_CYCLES);
    end else if (control_hold != '0) begin
      control_hold <= control_hold - 1'b1;
    end
  end

  // ENABLE FLOPS
  // The control gate takes loader_stay as the loader gate does, so a wake costs no cycle.
  // The sequencer takes a SAT_COUNT clear on the first core edge after sat_clear rises,
  // so sat_clear also opens the control gate directly, in time for that edge. Its
  // registered copy passes one more edge, on which the sequencer drops clear_seen.
  always_ff @(posedge core_clk) begin
    loader_enable <= loader_stay || gate_force;
    set_enable[0] <= set_run[0] || loader_stay || gate_force;
    set_enable[1] <= set_run[1] || loader_stay || gate_force;
    lane_enable <= {LANES{lane_run || gate_force}};
    engine_enable <= engine_run || gate_force;
    wapply_enable <= wapply_run || gate_force;
    output_enable <= output_run || gate_force;
    control_enable <= !idle || loader_stay || gate_force || control_hold != '0 || sat_clear;
  end

  assign control_open = control_enable || sat_clear;

  stap_clock_gate u_gate_loader (
    .clk        (core_clk),
    .enable     (loader_enable),
    .test_enable(scan_en),
    .gated_clk  (loader_clk)
  );

  stap_clock_gate u_gate_set_a (
    .clk        (core_clk),
    .enable     (set_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (set_clk[0])
  );

  stap_clock_gate u_gate_set_b (
    .clk        (core_clk),
    .enable     (set_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (set_clk[1])
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    stap_clock_gate u_gate_lane (
      .clk        (core_clk),
      .enable     (lane_enable[l]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[l])
    );
  end

  stap_clock_gate u_gate_engine (
    .clk        (core_clk),
    .enable     (engine_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  stap_clock_gate u_gate_wapply (
    .clk        (core_clk),
    .enable     (wapply_enable),
    .test_enable(scan_en),
    .gated_clk  (wapply_clk)
  );

  stap_clock_gate u_gate_output (
    .clk        (core_clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  stap_clock_gate u_gate_control (
    .clk        (core_clk),
    .enable     (control_open),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // DONE EVENT
  // These flops stay on the trunk, so that the event does not rest on the control hold.
  logic idle_seen;
  logic done_first;
  logic done_second;
  logic done_event;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      idle_seen <= 1'b0;
      done_first <= 1'b0;
      done_second <= 1'b0;
    end else begin
      idle_seen <= idle;
      done_first <= idle && !idle_seen;
      done_second <= done_first;
    end
  end

  assign done_event = done_first || done_second;

  // INPUT WAKE
  logic tready;
  logic accept;
  logic loader_busy;
  logic accept_ok;

  stap_input_wake u_wake (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .tvalid     (s_axis_tvalid),
    .accept     (accept),
    .loader_busy(loader_busy),
    .accept_ok  (accept_ok),
    .gate_on    (loader_enable),
    .stay       (loader_stay),
    .tready     (tready)
  );

  assign s_axis_tready = tready && core_async_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  // REGISTER FILE
  logic [63:0]  stage_mask;
  logic [39:0]  stage_loading;
  logic [511:0] stage_steer;
  logic         commit_level;
  logic         commit_ack;
  logic [4:0]   status_event;
  logic [31:0]  sat_count;
  logic [31:0]  problems_in;
  logic [31:0]  problems_out;
  logic         awready;
  logic         wready;
  logic         arready;
  logic         bvalid;
  logic         rvalid;
  logic         irq_level;

  stap_axil_regs u_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .rst_async_n   (cfg_async_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (s_axil_rready),
    .mask          (stage_mask),
    .loading       (stage_loading),
    .steer         (stage_steer),
    .commit        (commit_level),
    .commit_ack    (commit_ack),
    .status_event  (status_event),
    .done_event    (done_event),
    .idle          (idle),
    .loader_awake  (loader_enable),
    .sat_count     (sat_count),
    .problems_in   (problems_in),
    .problems_out  (problems_out),
    .sat_clear     (sat_clear),
    .irq           (irq_level)
  );

  assign irq = irq_level && cfg_async_n;
  assign s_axil_awready = awready && cfg_async_n;
  assign s_axil_wready = wready && cfg_async_n;
  assign s_axil_arready = arready && cfg_async_n;
  assign s_axil_bvalid = bvalid && cfg_async_n;
  assign s_axil_rvalid = rvalid && cfg_async_n;

  // LOADER AND CONFIGURATION BANKS
  logic        fill_valid;
  logic        fill_set;
  logic [2:0]  fill_count;
  logic        other_serving;
  logic        start_bank;
  logic        problem_start;
  logic        start_commit;
  logic        close;
  logic        close_bad;
  logic [1:0]  close_slot;
  logic        close_bank;
  logic        wr_valid;
  logic        wr_set;
  logic [1:0]  wr_sram;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic [4:0]  sent_count;
  logic [4:0]  started_count;

  stap_loader u_loader (
    .clk          (loader_clk),
    .rst_n        (core_reset_n),
    .accept       (accept),
    .s_data       (s_axis_tdata),
    .s_last       (s_axis_tlast),
    .commit_level (commit_level),
    .fill_valid   (fill_valid),
    .fill_set     (fill_set),
    .fill_count   (fill_count),
    .other_serving(other_serving),
    .start_bank   (start_bank),
    .start        (problem_start),
    .start_commit (start_commit),
    .close        (close),
    .close_bad    (close_bad),
    .close_slot   (close_slot),
    .close_bank   (close_bank),
    .wr_valid     (wr_valid),
    .wr_set       (wr_set),
    .wr_sram      (wr_sram),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .busy         (loader_busy),
    .accept_ok    (accept_ok)
  );

  logic         cov_bank;
  logic [63:0]  cov_mask;
  logic [39:0]  cov_loading;
  logic         solve_bank;
  logic [511:0] solve_steer;

  stap_cfg_bank u_bank (
    .clk          (loader_clk),
    .rst_n        (core_reset_n),
    .start        (problem_start),
    .start_commit (start_commit),
    .start_bank   (start_bank),
    .commit_level (commit_level),
    .stage_mask   (stage_mask),
    .stage_loading(stage_loading),
    .stage_steer  (stage_steer),
    .commit_ack   (commit_ack),
    .sent_count   (sent_count),
    .started_count(started_count),
    .cov_bank     (cov_bank),
    .cov_mask     (cov_mask),
    .cov_loading  (cov_loading),
    .solve_bank   (solve_bank),
    .solve_steer  (solve_steer)
  );

  // SEQUENCER
  logic [1:0] serving;
  logic       cov_start;
  logic       cov_set;
  logic [1:0] cov_slot;
  logic       cov_matrix;
  logic       cov_done;
  logic       cov_results;
  logic       engine_live;
  logic       solve_start;
  logic       solve_matrix;
  logic       solve_done;
  logic       pivot_error;
  logic       wapply_start;
  logic       wapply_zero;
  logic       wapply_set;
  logic [1:0] wapply_slot;
  logic       wapply_grant;
  logic       wapply_done;
  logic       wapply_beat;
  logic [2:0] sat_inc;
  logic       packet_sent;
  logic       mask_over;
  logic       mask_empty;

  stap_seq u_seq (
    .clk          (control_clk),
    .rst_n        (core_reset_n),
    .check_en     (checks_on),
    .loader_busy  (loader_busy),
    .close        (close),
    .close_bad    (close_bad),
    .close_slot   (close_slot),
    .close_bank   (close_bank),
    .fill_valid   (fill_valid),
    .fill_set     (fill_set),
    .fill_count   (fill_count),
    .other_serving(other_serving),
    .serving      (serving),
    .cov_start    (cov_start),
    .cov_set      (cov_set),
    .cov_slot     (cov_slot),
    .cov_bank     (cov_bank),
    .cov_matrix   (cov_matrix),
    .cov_done     (cov_done),
    .cov_results  (cov_results),
    .engine_live  (engine_live),
    .solve_start  (solve_start),
    .solve_bank   (solve_bank),
    .solve_matrix (solve_matrix),
    .solve_done   (solve_done),
    .pivot_error  (pivot_error),
    .wapply_start (wapply_start),
    .wapply_zero  (wapply_zero),
    .wapply_set   (wapply_set),
    .wapply_slot  (wapply_slot),
    .wapply_grant (wapply_grant),
    .wapply_done  (wapply_done),
    .wapply_beat  (wapply_beat),
    .sat_inc      (sat_inc),
    .packet_sent  (packet_sent),
    .mask_over    (mask_over),
    .mask_empty   (mask_empty),
    .sat_clear    (sat_clear),
    .started_count(started_count),
    .loader_awake (loader_enable),
    .sent_count   (sent_count),
    .status_event (status_event),
    .idle         (idle),
    .sat_count    (sat_count),
    .problems_in  (problems_in),
    .problems_out (problems_out),
    .set_run      (set_run),
    .lane_run     (lane_run),
    .engine_run   (engine_run),
    .wapply_run   (wapply_run),
    .output_run   (output_run)
  );

  // COVARIANCE CONTROL
  logic             train_req;
  logic [5:0]       train_cell;
  logic             train_grant;
  logic             train_clear;
  logic             train_finish;
  logic [39:0]      lane_loading;
  logic [LANES-1:0] result_last;

  stap_train u_train (
    .clk        (control_clk),
    .rst_n      (core_reset_n),
    .start      (cov_start),
    .mask       (cov_mask),
    .loading_in (cov_loading),
    .done       (cov_done),
    .read_req   (train_req),
    .read_cell  (train_cell),
    .read_grant (train_grant),
    .clear      (train_clear),
    .finish     (train_finish),
    .loading    (lane_loading),
    .results    (cov_results),
    .result_last(result_last),
    .mask_over  (mask_over),
    .mask_empty (mask_empty)
  );

  // SNAPSHOT MEMORY
  logic         source_valid;
  logic         source_clear;
  logic         source_finish;
  logic [255:0] source_data;
  logic         wapply_req;
  logic [5:0]   wapply_cell;
  logic         wapply_snap_valid;
  logic [255:0] wapply_snap_data;

  stap_snap_mem u_snap (
    .core_clk       (control_clk),
    .set_clk        (set_clk),
    .rst_n          (core_reset_n),
    .check_en       (checks_on),
    .serving        (serving),
    .wr_valid       (wr_valid),
    .wr_set         (wr_set),
    .wr_sram        (wr_sram),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .lane_req       (train_req),
    .lane_set       (cov_set),
    .lane_addr      ({cov_slot, train_cell}),
    .lane_grant     (train_grant),
    .lane_clear     (train_clear),
    .lane_finish    (train_finish),
    .lane_valid     (source_valid),
    .lane_clear_out (source_clear),
    .lane_finish_out(source_finish),
    .lane_data      (source_data),
    .wapply_req     (wapply_req),
    .wapply_set     (wapply_set),
    .wapply_addr    ({wapply_slot, wapply_cell}),
    .wapply_grant   (wapply_grant),
    .wapply_valid   (wapply_snap_valid),
    .wapply_data    (wapply_snap_data)
  );

  // LANE BUS
  // The snapshot bus is registered again beside the lanes, since it crosses from the SRAM rows.
  logic         lane_snap_valid;
  logic         lane_clear;
  logic         lane_finish;
  logic [255:0] lane_snap_data;

  always_ff @(posedge control_clk) begin
    if (!core_reset_n) begin
      lane_snap_valid <= 1'b0;
      lane_clear <= 1'b0;
      lane_finish <= 1'b0;
    end else if (source_valid || source_clear || source_finish
              || lane_snap_valid || lane_clear || lane_finish) begin
      lane_snap_valid <= source_valid;
      lane_clear <= source_clear;
      lane_finish <= source_finish;
    end
  end

  always_ff @(posedge control_clk) begin
    if (source_valid) begin
      lane_snap_data <= source_data;
    end
  end

  // COVARIANCE LANES
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][5:0]  res_addr;
  logic [LANES-1:0][63:0] res_data;
  logic [LANES-1:0]       res_ready;
  logic [LANES-1:0]       res_last;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_scan_out;

  stap_cov_lane u_lane0 (
    .core_clk  (lane_clk[0]),
    .rst_n     (core_reset_n),
    .lane_id   (2'd0),
    .scan_en   (scan_en),
    .scan_in   (scan_in[SCAN_CHAINS - LANES]),
    .scan_out  (lane_scan_out[0]),
    .clear     (lane_clear),
    .loading   (lane_loading),
    .snap_valid(lane_snap_valid),
    .snap_data (lane_snap_data),
    .finish    (lane_finish),
    .res_valid (res_valid[0]),
    .res_addr  (res_addr[0]),
    .res_data  (res_data[0]),
    .res_ready (res_ready[0]),
    .res_last  (res_last[0]),
    .busy      (lane_busy[0])
  );

  stap_cov_lane u_lane1 (
    .core_clk  (lane_clk[1]),
    .rst_n     (core_reset_n),
    .lane_id   (2'd1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[SCAN_CHAINS - LANES + 1]),
    .scan_out  (lane_scan_out[1]),
    .clear     (lane_clear),
    .loading   (lane_loading),
    .snap_valid(lane_snap_valid),
    .snap_data (lane_snap_data),
    .finish    (lane_finish),
    .res_valid (res_valid[1]),
    .res_addr  (res_addr[1]),
    .res_data  (res_data[1]),
    .res_ready (res_ready[1]),
    .res_last  (res_last[1]),
    .busy      (lane_busy[1])
  );

  if (LANES > 2) begin : g_lane2
    stap_cov_lane u_lane2 (
      .core_clk  (lane_clk[2]),
      .rst_n     (core_reset_n),
      .lane_id   (2'd2),
      .scan_en   (scan_en),
      .scan_in   (scan_in[SCAN_CHAINS - LANES + 2]),
      .scan_out  (lane_scan_out[2]),
      .clear     (lane_clear),
      .loading   (lane_loading),
      .snap_valid(lane_snap_valid),
      .snap_data (lane_snap_data),
      .finish    (lane_finish),
      .res_valid (res_valid[2]),
      .res_addr  (res_addr[2]),
      .res_data  (res_data[2]),
      .res_ready (res_ready[2]),
      .res_last  (res_last[2]),
      .busy      (lane_busy[2])
    );
  end

  assign result_last = res_valid & res_ready & res_last;

  // MATRIX MEMORY
  logic        mat_ren;
  logic [5:0]  mat_raddr;
  logic [63:0] mat_rdata;
  logic        mat_wen;
  logic [5:0]  mat_waddr;
  logic [63:0] mat_wdata;

  stap_mat_mem u_mat (
    .clk          (engine_clk),
    .rst_n        (core_reset_n),
    .check_en     (checks_on),
    .engine_matrix(solve_matrix),
    .engine_ren   (mat_ren),
    .engine_raddr (mat_raddr),
    .engine_rdata (mat_rdata),
    .engine_wen   (mat_wen),
    .engine_waddr (mat_waddr),
    .engine_wdata (mat_wdata),
    .lane_matrix  (cov_matrix),
    .lane_enable  (cov_results && engine_live),
    .res_valid    (res_valid),
    .res_addr     (res_addr),
    .res_data     (res_data),
    .res_ready    (res_ready)
  );

  // FACTOR AND SOLVE
  logic         solve_busy;
  logic [511:0] weights;

  stap_solve u_solve (
    .clk        (engine_clk),
    .rst_n      (core_reset_n),
    .start      (solve_start),
    .steer      (solve_steer),
    .busy       (solve_busy),
    .done       (solve_done),
    .pivot_error(pivot_error),
    .weights    (weights),
    .mat_ren    (mat_ren),
    .mat_raddr  (mat_raddr),
    .mat_rdata  (mat_rdata),
    .mat_wen    (mat_wen),
    .mat_waddr  (mat_waddr),
    .mat_wdata  (mat_wdata)
  );

  // WEIGHT APPLY
  logic        wapply_out_valid;
  logic [63:0] wapply_out_data;
  logic [7:0]  wapply_out_user;
  logic        wapply_out_last;
  logic        wapply_out_ready;
  logic        wapply_busy;

  stap_wapply u_wapply (
    .clk       (wapply_clk),
    .rst_n     (core_reset_n),
    .start     (wapply_start),
    .weights   (weights),
    .zero      (wapply_zero),
    .snap_req  (wapply_req),
    .snap_cell (wapply_cell),
    .snap_grant(wapply_grant),
    .snap_valid(wapply_snap_valid),
    .snap_data (wapply_snap_data),
    .out_valid (wapply_out_valid),
    .out_data  (wapply_out_data),
    .out_user  (wapply_out_user),
    .out_last  (wapply_out_last),
    .out_ready (wapply_out_ready),
    .sat_inc   (sat_inc),
    .done      (wapply_done),
    .busy      (wapply_busy)
  );

  assign wapply_beat = wapply_out_valid && wapply_out_ready;

  // OUTPUT
  logic out_tvalid;

  stap_axis_out u_out (
    .clk          (output_clk),
    .rst_n        (core_reset_n),
    .in_valid     (wapply_out_valid),
    .in_data      (wapply_out_data),
    .in_user      (wapply_out_user),
    .in_last      (wapply_out_last),
    .in_ready     (wapply_out_ready),
    .m_axis_tvalid(out_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  assign m_axis_tvalid = out_tvalid && core_async_n;
  assign packet_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // SCAN
  // Only the lane chains exist in the RTL, and the others are stitched in the layout.
  always_comb begin
    scan_out = 7'd0;
    for (int l = 0; l < LANES; l++) begin
      scan_out[SCAN_CHAINS - LANES + l] = lane_scan_out[l];
    end
  end

  // CHECKS
  // The sequencer sees loader events on the trunk clock, so the loader branch must take the same edge.
  always_ff @(posedge core_clk) begin
    if (checks_on) begin
      assert (!(solve_start && solve_busy));
      assert (!(wapply_start && wapply_busy));
      assert (!(lane_clear && |lane_busy));
      assert (!(problem_start || close) || loader_enable);
      assert (!wr_valid || set_enable[wr_set]);
    end
  end

  // A closed control branch must find every other branch stopped and no event on its way in.
  always_ff @(posedge core_clk) begin
    if (checks_on && !control_open) begin
      assert (!(loader_enable || |set_enable || |lane_enable || engine_enable || wapply_enable || output_enable));
      assert (!(loader_busy || close || solve_done || |result_last || wapply_beat || packet_sent));
    end
  end

endmodule
