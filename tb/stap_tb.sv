`timescale 1ns / 1ps

module stap_tb;

  // LIMITS AND MARGINS
  localparam int MAX_PROBLEMS = 32;
  localparam int MAX_CONFIGS = 10;
  localparam int MAX_PAIRS = MAX_PROBLEMS * MAX_CONFIGS;
  localparam int MAX_RECORDS = 1024;
  localparam int STAGING_WORDS = 20;
  localparam int GUARD = 0;            // a bank freed on the edge of a problem start leaves its commit undecided
  localparam int SETTLE = 16;          // core cycles for an event to show in the register file
  localparam int QUIET = 64;           // input quiet long enough for the loader to stop
  localparam int COVARIANCE_PERIOD = 650;  // packets of one full set, two lanes
  localparam int SENT_LAG = 4;         // core cycles from the last output beat to IDLE
  localparam int SLEEP_LAG = 20;       // quiet input cycles until the loader has surely stopped

  // STATUS BITS
  localparam int MASK_OVER = 0;
  localparam int MASK_EMPTY = 1;
  localparam int PIVOT = 2;
  localparam int FRAME = 3;
  localparam int SATURATION = 4;
  localparam int DONE = 5;
  localparam int REFUSED = 6;
  localparam int IDLE = 8;
  localparam int LOADER_AWAKE = 9;

  // REGISTER MAP
  localparam logic [7:0] ID_ADDR = 8'h00;
  localparam logic [7:0] PARAM_ADDR = 8'h04;
  localparam logic [7:0] CONTROL_ADDR = 8'h08;
  localparam logic [7:0] STATUS_ADDR = 8'h0C;
  localparam logic [7:0] SAT_COUNT_ADDR = 8'h10;
  localparam logic [7:0] PROBLEMS_IN_ADDR = 8'h14;
  localparam logic [7:0] PROBLEMS_OUT_ADDR = 8'h18;
  localparam logic [7:0] IRQ_ENABLE_ADDR = 8'h1C;
  localparam logic [7:0] MASK_LO_ADDR = 8'h20;
  localparam logic [7:0] MASK_HI_ADDR = 8'h24;
  localparam logic [7:0] LOAD_LO_ADDR = 8'h28;
  localparam logic [7:0] LOAD_HI_ADDR = 8'h2C;
  localparam logic [7:0] STEER_ADDR = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h5354_4150;
  localparam logic [31:0] PARAM_VALUE = 32'h0000_0302;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum int {
    REG_NONE, REG_ID, REG_PARAM, REG_CONTROL, REG_STATUS, REG_SAT_COUNT,
    REG_PROBLEMS_IN, REG_PROBLEMS_OUT, REG_STAGING, REG_IRQ_ENABLE
  } register_kind_t;

  // CLOCKS AND BENCH TICKS
  // Stimulus changes a quarter period after each core edge and the monitor samples at three
  // quarters, so neither races the design's edges nor its gated clocks.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic drive_tick = 1'b0;
  logic sample_tick = 1'b0;
  logic step_tick = 1'b0;
  longint edge_count = -1;             // core edges so far, cfg_clk rises on even ones
  real period_ns = 1.017;

  initial begin : clock_generator
    int period_ps;
    int drive_ps;
    int high_ps;
    int sample_ps;
    int step_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.017;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    drive_ps = period_ps / 4;
    high_ps = period_ps / 2;
    sample_ps = (3 * period_ps) / 4;
    step_ps = (7 * period_ps) / 8;
    forever begin
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      cfg_clk = (edge_count % 2 == 0);
      step_tick = 1'b0;
      #((drive_ps) / 1000.0);
      drive_tick = 1'b1;
      #((high_ps - drive_ps) / 1000.0);
      core_clk = 1'b0;
      drive_tick = 1'b0;
      #((sample_ps - high_ps) / 1000.0);
      sample_tick = 1'b1;
      #((step_ps - sample_ps) / 1000.0);
      sample_tick = 1'b0;
      step_tick = 1'b1;
      #((period_ps - step_ps) / 1000.0);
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
  logic m_axis_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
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

  // RUN OPTIONS
  string test_name = "workload";
  int seed = 1;
  int corrupt_beat = -1;               // output beat whose expected value is spoiled on purpose
  bit trace = 1'b0;
  longint watchdog_limit = 200000;

  // TEST CASES
  logic [31:0] case_counts [0:2];
  logic [63:0] problem_beats [0:MAX_PROBLEMS*256-1];
  logic [31:0] config_words [0:MAX_CONFIGS*32-1];
  logic [71:0] expected_beats [0:MAX_PAIRS*32-1];
  logic [31:0] pair_info [0:MAX_PAIRS-1];
  int problem_total = 0;
  int config_total = 0;
  int pair_covered [MAX_PAIRS];

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  // FAILURE
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (core edge %0d, %0t)", test_name, reason, edge_count, $realtime);
    $finish;
  endfunction

  // DIRECTED CASES
  // A test lists its cases when it starts, and the run fails unless each one printed what it saw.
  string cases_due [$];
  bit cases_seen [string];

  function automatic void report_case(string name, string seen);
    cases_seen[name] = 1'b1;
    $display("case %s: %s", name, seen);
  endfunction

  function automatic real edge_ns(longint edge_number);
    return edge_number * period_ns;
  endfunction

  // REGISTER DECODE
  function automatic register_kind_t register_kind(logic [7:0] address);
    logic [5:0] word;
    word = address[7:2];
    if (word == 6'h00) return REG_ID;
    if (word == 6'h01) return REG_PARAM;
    if (word == 6'h02) return REG_CONTROL;
    if (word == 6'h03) return REG_STATUS;
    if (word == 6'h04) return REG_SAT_COUNT;
    if (word == 6'h05) return REG_PROBLEMS_IN;
    if (word == 6'h06) return REG_PROBLEMS_OUT;
    if (word == 6'h07) return REG_IRQ_ENABLE;
    if (word >= 6'h08 && word <= 6'h0B) return REG_STAGING;
    if (word >= 6'h10 && word <= 6'h1F) return REG_STAGING;
    return REG_NONE;
  endfunction

  function automatic int staging_index(logic [7:0] address);
    if (address[7:2] <= 6'h0B)
      return int'(address[7:2]) - 8;
    return int'(address[7:2]) - 16 + 4;
  endfunction

  function automatic logic [7:0] staging_address(int index);
    if (index < 4)
      return MASK_LO_ADDR + 8'(4 * index);
    return STEER_ADDR + 8'(4 * (index - 4));
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // CONFIGURATION MODEL
  logic [31:0] staging [STAGING_WORDS];
  int bank_config [2];
  int bank_users [2];
  longint bank_last_end [2];
  int current_bank = 0;
  bit fresh_after_core_reset = 1'b1;
  bit commit_pending = 1'b0;
  longint commit_edge = -1;            // edge that set COMMIT
  longint commit_reset_edge = -1;       // cfg_rst_n fell while the commit was pending
  int reset_commit_config = -1;              // what that commit would copy
  longint copy_edge = -1000000;
  longint core_release_edge = -1000000;
  longint cfg_release_edge = -1000000;
  longint cfg_first_sight = -1000000;  // fifth cfg_clk edge after cfg_rst_n rose
  bit copy_took_commit = 1'b0;
  int copies = 0;
  longint last_waiting_start = -1000000;
  longint closest_free = 1000000;      // fewest cycles from a bank becoming free to the start that took a waiting commit
  int unresolved_record = -1;

  function automatic void reset_staging();
    for (int w = 0; w < STAGING_WORDS; w++)
      staging[w] = '0;
    staging[0] = 32'hFFFF_FFFF;
  endfunction

  function automatic int staging_config();
    for (int c = 0; c < config_total; c++) begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < STAGING_WORDS; w++)
        if (config_words[c*32 + w] !== staging[w])
          same = 1'b0;
      if (same)
        return c;
    end
    return -1;
  endfunction

  // COMMIT state as the register file must show it at edge e: 1, 0, or -1 for either.
  function automatic int commit_reads(longint e);
    if (commit_pending && commit_edge < e && commit_reset_edge < 0)
      return 1;
    if (commit_pending)
      return -1;
    if (!copy_took_commit || cfg_release_edge > copy_edge || e >= commit_clear_edge(copy_edge))
      return 0;
    if (e == copy_edge)
      return 1;
    return -1;
  endfunction

  // COMMIT reads 0 from the third cfg_clk edge after the copy; cfg_clk rises on even core edges.
  function automatic longint commit_clear_edge(longint copy);
    return copy + (copy % 2 == 0 ? 6 : 5);
  endfunction

  // PROBLEM RECORDS
  typedef struct {
    int problem;
    int config_index;
    int alternative;                   // second possible configuration after a reset met a commit
    int bank;
    int previous_bank;
    bit bad;
    bit dropped;
    int epoch;
    longint start_edge;
    longint last_edge;                 // last input beat
    longint close_edge;                // beat that closed the problem, 255 at the latest
    longint end_edge;                  // last output beat, or the reset that dropped it
    int beats_out;
    bit match_main;
    bit match_alternative;
    int flags_sure;
    int flags_possible;
    int saturations_low;
    int saturations_high;
  } record_t;

  record_t records [MAX_RECORDS];
  string output_label [int];           // why a record's configuration is due, for its output check
  int record_count = 0;
  int output_queue [$];
  int epoch = 0;
  int outputs_done = 0;
  int output_beats = 0;
  longint last_input_edge = -1000000;
  longint last_valid_edge = -1000000;
  longint last_output_edge = -1000000;

  function automatic int status_flags(int pair);
    logic [31:0] info;
    info = pair_info[pair];
    return int'(info[2:0]) | (info[3] ? (1 << SATURATION) : 0);
  endfunction

  function automatic int pair_saturations(int pair);
    logic [31:0] info;
    info = pair_info[pair];
    return int'(info[23:16]);
  endfunction

  function automatic void fill_flags(int index);
    int main_pair;
    int other_pair;
    if (records[index].bad) begin
      records[index].flags_sure = 1 << FRAME;
      records[index].flags_possible = 1 << FRAME;
      records[index].saturations_low = 0;
      records[index].saturations_high = 0;
      return;
    end
    if (records[index].config_index < 0) begin
      records[index].flags_sure = 0;
      records[index].flags_possible = 0;
      records[index].saturations_low = 0;
      records[index].saturations_high = 0;
      return;
    end
    main_pair = records[index].problem * config_total + records[index].config_index;
    records[index].flags_sure = status_flags(main_pair);
    records[index].flags_possible = status_flags(main_pair);
    records[index].saturations_low = pair_saturations(main_pair);
    records[index].saturations_high = pair_saturations(main_pair);
    if (records[index].alternative >= 0) begin
      other_pair = records[index].problem * config_total + records[index].alternative;
      records[index].flags_sure &= status_flags(other_pair);
      records[index].flags_possible |= status_flags(other_pair);
      if (pair_saturations(other_pair) < records[index].saturations_low)
        records[index].saturations_low = pair_saturations(other_pair);
      if (pair_saturations(other_pair) > records[index].saturations_high)
        records[index].saturations_high = pair_saturations(other_pair);
    end
  endfunction

  // Decide the configuration of a problem that starts at edge e, as the commit rules give it.
  function automatic void choose_config(longint e, output int config_index, output int alternative,
                                        output int bank, output int previous, input bit apply);
    bit copy;
    bit ambiguous;
    int older;
    copy = 1'b0;
    ambiguous = 1'b0;
    older = current_bank ^ 1;
    previous = current_bank;
    if (fresh_after_core_reset) begin
      copy = 1'b1;
    end else if (commit_pending && commit_edge < e) begin
      if (commit_reset_edge >= 0 && e > commit_reset_edge + 8) begin
        copy = 1'b0;
        if (apply)
          commit_pending = 1'b0;
      end else if (bank_users[older] == 0) begin
        if (apply && e - bank_last_end[older] <= GUARD)
          fail($sformatf("bench: bank %0d freed %0d cycles before a problem start, too close to judge the commit",
                         older, e - bank_last_end[older]));
        if (apply && e - bank_last_end[older] < closest_free)
          closest_free = e - bank_last_end[older];
        copy = 1'b1;
        ambiguous = commit_reset_edge >= 0;
      end else if (apply) begin
        last_waiting_start = e;
      end
    end
    alternative = -1;
    if (copy) begin
      bank = fresh_after_core_reset ? 0 : older;
      config_index = ambiguous ? reset_commit_config : staging_config();
      if (ambiguous)
        alternative = bank_config[current_bank];
      if (apply) begin
        bank_config[bank] = config_index;
        current_bank = bank;
        copy_took_commit = commit_pending;
        commit_pending = 1'b0;
        commit_reset_edge = -1;
        copy_edge = e;
        copies++;
        fresh_after_core_reset = 1'b0;
      end
    end else begin
      bank = current_bank;
      config_index = bank_config[current_bank];
    end
  endfunction

  function automatic int predicted_config();
    int config_index;
    int alternative;
    int bank;
    int previous;
    choose_config(edge_count + 1, config_index, alternative, bank, previous, 1'b0);
    return config_index;
  endfunction

  function automatic int start_record(longint e, int problem, bit bad);
    int index;
    int config_index;
    int alternative;
    int bank;
    int previous;
    if (record_count == MAX_RECORDS)
      fail("bench: too many input packets for the record table");
    if (unresolved_record >= 0)
      fail("bench: a problem started before an uncertain configuration copy was resolved");
    index = record_count;
    record_count++;
    choose_config(e, config_index, alternative, bank, previous, 1'b1);
    records[index].problem = problem;
    records[index].config_index = config_index;
    records[index].alternative = alternative;
    records[index].bank = bank;
    records[index].previous_bank = previous;
    records[index].bad = bad;
    records[index].dropped = 1'b0;
    records[index].epoch = epoch;
    records[index].start_edge = e;
    records[index].last_edge = -1;
    records[index].close_edge = -1;
    records[index].end_edge = -1;
    records[index].beats_out = 0;
    records[index].match_main = 1'b1;
    records[index].match_alternative = alternative >= 0;
    fill_flags(index);
    if (alternative >= 0)
      unresolved_record = index;
    bank_users[bank]++;
    output_queue.push_back(index);
    set_fill = (set_fill + 1) % 4;
    return index;
  endfunction

  function automatic void finish_record(int index, longint e);
    int bank;
    bank = records[index].bank;
    records[index].end_edge = e;
    bank_users[bank]--;
    bank_last_end[bank] = e;
    if (bank != current_bank && e - last_waiting_start <= GUARD)
      fail($sformatf("bench: bank %0d freed %0d cycles after a problem start, too close to judge the commit",
                     bank, e - last_waiting_start));
    if (index == unresolved_record) begin
      unresolved_record = -1;
      if (!records[index].match_main) begin
        current_bank = records[index].previous_bank;
        records[index].config_index = records[index].alternative;
      end
      records[index].alternative = -1;
      fill_flags(index);
    end
    if (!records[index].bad && records[index].config_index >= 0)
      pair_covered[records[index].problem * config_total + records[index].config_index]++;
    outputs_done++;
    last_output_edge = e;
  endfunction

  // STATUS AND COUNTER MODEL
  longint flag_sure_after [10];        // a problem that starts later must set the flag
  longint flag_possible_after [10];    // a problem that ended well before cannot show
  longint saturation_clear_edge = 0;
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;

  function automatic void clear_flag(int bit_index, longint e);
    flag_sure_after[bit_index] = e;
    flag_possible_after[bit_index] = e;
  endfunction

  function automatic void flag_bounds(longint e, output int must, output int may);
    must = 0;
    may = 0;
    for (int i = 0; i < record_count; i++) begin
      longint settled;
      // Every flag comes after the loader has closed the problem, and FRAME when it does.
      settled = records[i].bad && records[i].close_edge >= 0 ? records[i].close_edge : records[i].end_edge;
      for (int b = 0; b <= SATURATION; b++) begin
        if (records[i].flags_sure[b] && !records[i].dropped && settled >= 0
            && records[i].start_edge > flag_sure_after[b] && settled + SETTLE < e)
          must |= 1 << b;
        if (records[i].flags_possible[b] && records[i].close_edge >= 0 && records[i].close_edge < e
            && (settled < 0 || settled + SETTLE >= flag_possible_after[b]))
          may |= 1 << b;
      end
    end
  endfunction

  function automatic void count_bounds(register_kind_t kind, longint e, output longint low, output longint high);
    low = 0;
    high = 0;
    for (int i = 0; i < record_count; i++) begin
      if (records[i].epoch != epoch)
        continue;
      case (kind)
        REG_PROBLEMS_IN: begin
          if (records[i].close_edge >= 0 && records[i].close_edge + SETTLE < e)
            low++;
          if (records[i].start_edge < e)
            high++;
        end
        REG_PROBLEMS_OUT: begin
          if (!records[i].dropped && records[i].end_edge >= 0 && records[i].end_edge + SETTLE < e)
            low++;
          if (!records[i].dropped && records[i].end_edge >= 0 && records[i].end_edge < e)
            high++;
        end
        default: begin
          if (!records[i].dropped && records[i].end_edge >= 0 && records[i].start_edge > saturation_clear_edge
              && records[i].end_edge + SETTLE < e)
            low += records[i].saturations_low;
          if (records[i].start_edge < e
              && (records[i].end_edge < 0 || records[i].end_edge + SETTLE >= saturation_clear_edge))
            high += records[i].saturations_high;
        end
      endcase
    end
  endfunction

  function automatic bit problem_in_flight_surely(longint e);
    for (int i = 0; i < record_count; i++)
      if (records[i].epoch == epoch && !records[i].dropped && records[i].start_edge + SETTLE < e
          && (records[i].end_edge < 0 || records[i].end_edge > e))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit all_quiet(longint e);
    if (output_queue.size() != 0 || source_active)
      return 1'b0;
    return last_output_edge + SETTLE < e && last_valid_edge + QUIET < e && last_input_edge + QUIET < e
           && core_release_edge + QUIET < e;
  endfunction

  // INTERRUPT MODEL
  // The bench cannot see IDLE, so it keeps its own view of it in each core cycle: surely low (a problem
  // in flight, the loader running or the core in reset), surely high, or either. DONE may be set after
  // any cycle that can be a rise, and must be set once a surely low cycle is followed by a surely high one.
  // IDLE cannot fall and rise again within 16 cycles of being surely high, since a woken loader stays
  // awake that long. The edge that first sees s_axis_tvalid wakes the loader.
  logic [6:0] irq_enable = '0;         // as a read would return it now
  bit done_may = 1'b0;
  longint done_must_from = -1;         // read edge from which DONE must read 1
  longint last_busy_edge = -1000000;
  longint last_rise_edge = -1000000;   // last cycle in which IDLE may have risen
  longint last_high_edge = -1000000;
  longint valid_since = -1000000;      // first edge of the current run of s_axis_tvalid
  int idle_before = 0;
  longint flag_clear_edge [6];         // last write 1 to clear, or cfg_rst_n
  logic [5:0] flag_seen = '0;          // flags that a read or irq showed set
  logic [5:0] irq_group = '0;          // irq showed one of these set
  logic [6:0] irq_open = '0;           // enabled flags whose state the bench does not know
  int irq_due = 0;                     // irq after the next cfg_clk edge: 0, 1, or -1 for either
  bit irq_before = 1'b0;
  int irq_rises = 0;
  longint irq_rise_edge = -1;          // cfg_clk edge at which irq last rose
  longint irq_fall_edge = -1;
  int irq_judged = 0;                  // cfg_clk cycles with irq checked
  int irq_either = 0;                  // of them, cycles in which either level was allowed

  function automatic int idle_state(longint e);
    if (!core_rst_n || !core_judged || e <= core_release_edge + 2)
      return 0;
    if (problem_in_flight_surely(e) || (last_input_edge >= e - 12 && last_input_edge > core_release_edge))
      return 0;
    if (valid_since <= e - 2 && last_valid_edge >= e - 12 && valid_since > core_release_edge + 6)
      return 0;
    if (output_queue.size() == 0 && !(source_active && source_beat > 0) && last_output_edge + SENT_LAG < e
        && last_valid_edge + SLEEP_LAG < e && last_input_edge + SLEEP_LAG < e && core_release_edge + SLEEP_LAG + 4 < e)
      return 1;
    return -1;
  endfunction

  function automatic void track_idle(longint e);
    int state;
    state = idle_state(e);
    if (state != 0 && idle_before != 1 && !(last_high_edge >= e - 16 && last_busy_edge < last_high_edge)) begin
      last_rise_edge = e;
      done_may = 1'b1;
    end
    if (state == 0)
      last_busy_edge = e;
    if (state == 1)
      last_high_edge = e;
    if (state == 1 && idle_before != 1 && last_busy_edge >= flag_clear_edge[DONE] && done_must_from < 0)
      done_must_from = e + 4;
    idle_before = state;
  endfunction

  function automatic bit done_must(longint e);
    return done_must_from >= 0 && e >= done_must_from;
  endfunction

  // A hardware set in the cycle of the clear survives it.
  function automatic void clear_done(longint e);
    flag_clear_edge[DONE] = e;
    done_may = last_rise_edge >= e - 3;
    done_must_from = -1;
  endfunction

  function automatic void clear_seen(logic [5:0] bits, longint e);
    for (int b = 0; b <= DONE; b++)
      if (bits[b])
        flag_clear_edge[b] = e;
    flag_seen &= ~bits;
    if ((irq_group & bits) != 0)
      irq_group = '0;
  endfunction

  // Flags shown set by an observation of the state at edge e, unless cleared at or after it.
  function automatic void note_seen(logic [5:0] bits, longint e);
    for (int b = 0; b <= DONE; b++)
      if (bits[b] && flag_clear_edge[b] < e)
        flag_seen[b] = 1'b1;
  endfunction

  function automatic void flags_known(longint e, output logic [6:0] sure, output logic [6:0] possible);
    int must;
    int may;
    flag_bounds(e, must, may);
    sure = 7'(must) | 7'(flag_seen) | (done_must(e) ? 7'(1 << DONE) : 7'd0) | {refused, 6'd0};
    possible = 7'(may) | (done_may ? 7'(1 << DONE) : 7'd0) | {refused_open, 6'd0} | sure;
  endfunction

  // REFUSED MODEL
  // The flag as a read taken at the next edge would return it. A staging write that may meet the
  // end of a commit can be answered either way, so the flag stays open until its response shows,
  // which is always before irq or a read can show the flag.
  bit refused = 1'b0;
  bit refused_open = 1'b0;
  int refused_sets = 0;
  int refused_open_count = 0;

  function automatic void set_refused();
    refused = 1'b1;
    refused_sets++;
  endfunction

  function automatic void settle_refused();
    if (!refused_open || !cfg_rst_n || !s_axil_bvalid)
      return;
    refused_open = 1'b0;
    if (s_axil_bresp == SLVERR || s_axil_bresp == DECERR)
      set_refused();
  endfunction

  // Between cfg_clk edges irq holds the value formed at the last one.
  bit irq_held = 1'b0;
  bit irq_held_valid = 1'b0;

  function automatic void check_irq_held();
    irq_held_valid = cfg_rst_n && cfg_judged;
    irq_held = irq;
    if (irq_held_valid && irq_due >= 0 && irq !== irq_due[0])
      fail($sformatf("irq is %b just after a cfg_clk edge, expected %0d", irq, irq_due));
  endfunction

  // irq shows at cfg_clk edge e + 2 what a read taken at edge e returns.
  function automatic void check_irq(longint e);
    logic [6:0] sure;
    logic [6:0] possible;
    logic [5:0] open_now;
    if (!cfg_rst_n || !cfg_judged) begin
      irq_due = 0;
      irq_before = 1'b0;
      return;
    end
    if ($isunknown(irq))
      fail("irq is unknown");
    if (irq_held_valid && irq !== irq_held)
      fail("irq changed between cfg_clk edges");
    if (irq_due >= 0 && irq !== irq_due[0])
      fail($sformatf("irq is %b, expected %0d from enables %b and flags", irq, irq_due, irq_enable));
    irq_judged++;
    if (irq_due < 0)
      irq_either++;
    if (irq_due < 0 && irq) begin
      open_now = irq_open[5:0];
      for (int b = 0; b <= DONE; b++)
        if (flag_clear_edge[b] >= e - 2)
          open_now[b] = 1'b0;
      if ($countones(open_now) == 1)
        note_seen(open_now, e - 2);
      else if (open_now != 0)
        irq_group = open_now;
    end
    if (irq && !irq_before) begin
      irq_rises++;
      irq_rise_edge = e - 2;
    end
    if (!irq && irq_before)
      irq_fall_edge = e - 2;
    irq_before = irq;

    irq_open = '0;
    if (irq_enable == 0) begin
      irq_due = 0;
      return;
    end
    flags_known(e, sure, possible);
    irq_open = irq_enable & possible & ~sure;
    if ((irq_enable & sure) != 0 || (irq_group != 0 && (irq_enable & irq_group) == irq_group))
      irq_due = 1;
    else if (irq_open == 0)
      irq_due = 0;
    else
      irq_due = -1;
  endfunction

  // INPUT STREAM SOURCE
  typedef struct {
    int problem;                       // -1: chosen when beat 0 is offered
    int length;
    int last_at;                       // beat that carries tlast
    longint earliest;                  // first edge that may take beat 0
    int gap;                           // idle cycles before beat 0
    int spacing;                       // idle cycles between beats, negative for random up to -spacing
    int pause_at;
    int pause_cycles;
  } packet_t;

  packet_t source_queue [$];
  packet_t source_packet;
  bit source_active = 1'b0;
  int source_beat = 0;
  int source_wait = 0;
  int source_record = -1;
  bit source_restart = 1'b0;
  bit source_hold = 1'b0;              // no new problem starts while set
  bit source_past_commit = 1'b0;       // offer first beats while a commit waits for a bank that cannot free
  bit auto_stream = 1'b0;
  int auto_spacing = 0;
  int auto_gap = 0;
  bit steady_input = 1'b0;
  int wake_wait = 0;
  int input_quiet = 0;                 // edges with no beat offered and no packet in progress
  bit input_offered = 1'b0;
  longint wake_edge = -1;              // edge that offered a beat to a stopped loader
  int wakes = 0;
  int set_fill = 0;                    // problems in the filling snapshot set
  bit set_fill_known = 1'b1;
  int wake_quiet_seen [42];            // first sights judged, by quiet cycles before them
  int chooser_turn = 0;

  function automatic packet_t make_packet(int problem);
    packet_t packet;
    packet.problem = problem;
    packet.length = 256;
    packet.last_at = 255;
    packet.earliest = 0;
    packet.gap = 0;
    packet.spacing = 0;
    packet.pause_at = -1;
    packet.pause_cycles = 0;
    return packet;
  endfunction

  // While a commit waits, problems keep starting (and must not take it) until the older bank is nearly free.
  function automatic bit older_bank_closing();
    return commit_pending && bank_users[current_bank ^ 1] <= 2 && !older_bank_free();
  endfunction

  function automatic bit packet_bad(packet_t packet);
    return packet.length != 256 || packet.last_at != 255;
  endfunction

  function automatic bit pair_started(int problem, int config_index);
    foreach (output_queue[i])
      if (records[output_queue[i]].problem == problem && records[output_queue[i]].config_index == config_index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pick the least covered problem for the configuration that the next start will take.
  function automatic int choose_problem();
    int config_index;
    int best;
    int best_score;
    config_index = predicted_config();
    if (config_index < 0)
      return random_below(problem_total);
    best = 0;
    best_score = 1 << 30;
    for (int k = 0; k < problem_total; k++) begin
      int p;
      int score;
      p = (k + chooser_turn) % problem_total;
      score = 4 * pair_covered[p * config_total + config_index] + (status_flags(p * config_total + config_index) != 0 ? 0 : 1);
      for (int i = 0; i < output_queue.size(); i++)
        if (records[output_queue[i]].problem == p && records[output_queue[i]].config_index == config_index)
          score += 4;
      if (score < best_score) begin
        best = p;
        best_score = score;
      end
    end
    chooser_turn++;
    return best;
  endfunction

  function automatic logic [63:0] beat_data(int problem, int beat);
    if (beat < 256)
      return problem_beats[problem * 256 + beat];
    return {random_word(), random_word()};
  endfunction

  // OUTPUT STREAM SINK
  int sink_ready_percent = 100;
  int sink_stall_permille = 0;         // chance per cycle that the sink stops for 10 to 300 cycles
  int sink_stall = 0;
  bit sink_hold_last = 1'b0;           // hold each last beat until sink_release_edge
  longint sink_release_edge = -1;

  // AXI4-LITE MASTER
  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint at_edge;                   // first edge that may take it
    int address_delay;                 // cfg cycles before awvalid (or arvalid)
    int data_delay;                    // cfg cycles before wvalid
    int ready_delay;                   // cfg cycles of bready (or rready) low
    int serial;
  } request_t;

  request_t write_queue [$];
  request_t read_queue [$];
  request_t write_current;
  request_t read_current;
  int write_state = 0;                 // 0 idle, 1 offered, 2 waiting for the response
  int read_state = 0;
  int write_address_wait = 0;
  int write_data_wait = 0;
  int write_ready_wait = 0;
  int read_address_wait = 0;
  int read_ready_wait = 0;
  int write_serial = 0;
  int read_serial = 0;
  int write_response [int];            // -1 when a reset dropped it
  int read_response [int];
  logic [31:0] read_value [int];

  // Expectations formed when the design takes a request.
  bit write_outstanding = 1'b0;
  int write_allowed = 0;               // mask of response codes
  bit write_deferred = 1'b0;           // staging write applied only if answered OKAY
  int write_deferred_index = 0;
  logic [31:0] write_deferred_value = '0;
  longint write_taken_edge = 0;
  bit read_outstanding = 1'b0;
  register_kind_t read_kind = REG_NONE;
  logic [31:0] read_expected = '0;
  int read_commit = 0;
  logic [1:0] read_expected_response = OKAY;
  longint read_low = 0;
  longint read_high = 0;
  int read_must = 0;
  int read_may = 0;
  int read_idle = -1;
  int read_awake = -1;
  bit read_done_must = 1'b0;
  bit read_done_may = 1'b0;
  int read_refused = 0;
  longint read_taken_edge = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  logic [1:0] last_bresp = '0;
  bit held_b = 1'b0;
  bit held_r = 1'b0;
  longint write_due = -1;              // edge that must take the request now offered
  longint read_due = -1;

  // RESET REQUESTS
  longint core_fall_at = -1;
  longint core_rise_at = -1;
  longint cfg_fall_at = -1;
  longint cfg_rise_at = -1;
  bit core_pin_seen = 1'b1;
  bit cfg_pin_seen = 1'b1;

  // HANDSHAKES SEEN BY THE MONITOR FOR THE NEXT EDGE
  bit in_fire = 1'b0;
  bit out_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  bit out_held = 1'b0;
  logic [72:0] out_held_value = '0;

  // DRIVERS
  always @(posedge drive_tick) begin
    drive_resets();
    drive_source();
    drive_sink();
    if (cfg_clk)
      drive_axil();
    drop_responses();
  end

  task automatic drive_resets();
    if (edge_count == core_fall_at)
      core_rst_n = 1'b0;
    if (edge_count == core_rise_at)
      core_rst_n = 1'b1;
    if (edge_count == cfg_fall_at)
      cfg_rst_n = 1'b0;
    if (edge_count == cfg_rise_at)
      cfg_rst_n = 1'b1;
    if (!core_rst_n && core_pin_seen)
      source_restart = 1'b1;
  endtask

  // A response still owed when cfg_rst_n falls is lost; a request not yet taken is held through the reset.
  task automatic drop_responses();
    if (!cfg_rst_n && cfg_pin_seen) begin
      if (write_state == 2) begin
        write_response[write_current.serial] = -1;
        write_state = 0;
        s_axil_bready = 1'b0;
      end
      if (read_state == 2) begin
        read_response[read_current.serial] = -1;
        read_state = 0;
        s_axil_rready = 1'b0;
      end
    end
  endtask

  task automatic drive_source();
    int spacing;
    if (in_fire && source_active) begin
      source_beat++;
      if (source_beat == source_packet.length) begin
        source_active = 1'b0;
      end else begin
        spacing = source_packet.spacing;
        source_wait = spacing < 0 ? random_below(1 - spacing) : spacing;
        if (source_beat == source_packet.pause_at)
          source_wait += source_packet.pause_cycles;
      end
    end
    if (source_restart) begin
      source_restart = 1'b0;
      if (source_active) begin
        source_beat = 0;
        source_wait = 0;
      end
    end
    if (!source_active && source_queue.size() == 0 && auto_stream) begin
      packet_t packet;
      packet = make_packet(-1);
      packet.spacing = auto_spacing;
      packet.gap = auto_gap;
      source_queue.push_back(packet);
    end
    if (!source_active && source_queue.size() != 0) begin
      source_packet = source_queue.pop_front();
      source_active = 1'b1;
      source_beat = 0;
      source_wait = source_packet.gap;
    end

    if (!source_active) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    if (s_axis_tvalid && !in_fire && source_beat < source_packet.length && core_rst_n)
      return;
    if (source_wait > 0) begin
      source_wait--;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (source_beat == 0) begin
      if (edge_count + 1 < source_packet.earliest) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      if (source_hold || (older_bank_closing() && !source_past_commit)) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      if (source_packet.problem < 0)
        source_packet.problem = choose_problem();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data(source_packet.problem, source_beat);
    s_axis_tlast = source_beat == source_packet.last_at;
  endtask

  task automatic drive_sink();
    if (sink_stall == 0 && random_below(1000) < sink_stall_permille)
      sink_stall = 10 + random_below(291);
    if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_below(100) < sink_ready_percent;
    end
    if (sink_hold_last && output_queue.size() != 0 && records[output_queue[0]].beats_out == 31)
      m_axis_tready = edge_count + 1 == sink_release_edge;
  endtask

  task automatic drive_axil();
    // write channel
    if (write_state == 1 && aw_fire) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      write_state = 2;
      write_ready_wait = write_current.ready_delay;
    end
    if (write_state == 2) begin
      if (b_fire) begin
        write_response[write_current.serial] = int'(last_bresp);
        write_state = 0;
        s_axil_bready = 1'b0;
      end else if (write_ready_wait > 0) begin
        write_ready_wait--;
        s_axil_bready = 1'b0;
      end else begin
        s_axil_bready = 1'b1;
      end
    end
    if (write_state == 0 && write_queue.size() != 0 && edge_count + 6 >= write_queue[0].at_edge) begin
      write_current = write_queue.pop_front();
      write_state = 1;
      write_address_wait = write_current.address_delay;
      write_data_wait = write_current.data_delay;
    end
    if (write_state == 1) begin
      if (!s_axil_awvalid) begin
        if (write_address_wait > 0) begin
          write_address_wait--;
        end else begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = write_current.address;
        end
      end
      if (!s_axil_wvalid) begin
        if (write_data_wait > 0) begin
          write_data_wait--;
        end else begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = write_current.data;
          s_axil_wstrb = write_current.strobe;
        end
      end
    end

    // read channel
    if (read_state == 1 && ar_fire) begin
      s_axil_arvalid = 1'b0;
      read_state = 2;
      read_ready_wait = read_current.ready_delay;
    end
    if (read_state == 2) begin
      if (r_fire) begin
        read_response[read_current.serial] = int'(last_rresp);
        read_value[read_current.serial] = last_rdata;
        read_state = 0;
        s_axil_rready = 1'b0;
      end else if (read_ready_wait > 0) begin
        read_ready_wait--;
        s_axil_rready = 1'b0;
      end else begin
        s_axil_rready = 1'b1;
      end
    end
    if (read_state == 0 && read_queue.size() != 0 && edge_count + 6 >= read_queue[0].at_edge) begin
      read_current = read_queue.pop_front();
      read_state = 1;
      read_address_wait = read_current.address_delay;
    end
    if (read_state == 1 && !s_axil_arvalid) begin
      if (read_address_wait > 0) begin
        read_address_wait--;
      end else begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = read_current.address;
      end
    end
  endtask

  // MONITOR
  always @(posedge sample_tick) begin
    longint e;
    e = edge_count + 1;
    monitor_resets(e);
    monitor_input(e);
    monitor_output(e);
    track_idle(e);
    if (!cfg_clk) begin
      settle_refused();
      check_irq(e);
      monitor_axil(e);
    end else begin
      check_irq_held();
      aw_fire = 1'b0;
      ar_fire = 1'b0;
      b_fire = 1'b0;
      r_fire = 1'b0;
    end
  end

  function automatic void monitor_resets(longint e);
    if (!core_rst_n && core_pin_seen) begin
      for (int i = 0; i < record_count; i++)
        if (records[i].epoch == epoch && records[i].end_edge < 0) begin
          records[i].dropped = 1'b1;
          records[i].end_edge = e - 1;
        end
      output_queue.delete();
      bank_users[0] = 0;
      bank_users[1] = 0;
      bank_last_end[0] = -1000000;
      bank_last_end[1] = -1000000;
      fresh_after_core_reset = 1'b1;
      unresolved_record = -1;
      epoch++;
      out_held = 1'b0;
      wake_wait = 0;
      wake_edge = -1;
      input_quiet = 0;
      set_fill = 0;
      set_fill_known = 1'b1;
    end
    if (core_rst_n && !core_pin_seen) begin
      core_release_edge = e - 1;
      if (trace)
        $display("core_rst_n rose after edge %0d", e - 1);
      saturation_clear_edge = e - 1;
      core_judged = 1'b1;
    end
    core_pin_seen = core_rst_n;

    if (!cfg_rst_n && cfg_pin_seen) begin
      if (commit_pending) begin
        commit_reset_edge = e - 1;
        reset_commit_config = staging_config();
      end
      reset_staging();
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      held_b = 1'b0;
      held_r = 1'b0;
      write_due = -1;
      read_due = -1;
      irq_enable = '0;
      refused = 1'b0;
      refused_open = 1'b0;
      flag_seen = '0;
      irq_group = '0;
      done_may = 1'b0;
      done_must_from = -1;
    end
    if (cfg_rst_n && !cfg_pin_seen) begin
      cfg_release_edge = e - 1;
      cfg_first_sight = e + (e % 2 == 0 ? 8 : 9);
      if (trace)
        $display("cfg_rst_n rose after edge %0d", e - 1);
      for (int b = 0; b <= SATURATION; b++) begin
        flag_possible_after[b] = e - 1;
        flag_sure_after[b] = e - 1 + SETTLE;
      end
      commit_pending = 1'b0;
      commit_reset_edge = -1;
      cfg_judged = 1'b1;
      foreach (flag_clear_edge[b])
        flag_clear_edge[b] = e - 1 + 8;
    end
    cfg_pin_seen = cfg_rst_n;

    // ports are masked as soon as a reset pin falls and until its synchronizer lets go
    if (!core_rst_n || (core_judged && e <= core_release_edge + 5)) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b %0s", s_axis_tready, m_axis_tvalid,
                       core_rst_n ? $sformatf("on edge %0d after core_rst_n rose", e - core_release_edge)
                                  : "while core_rst_n is low"));
    end
    if (core_judged && e == core_release_edge + 6 && s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise on the fifth core_clk edge after core_rst_n rose");
    if (!cfg_rst_n || (cfg_judged && e <= cfg_release_edge + 2)) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite ports not quiet in cfg_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (irq !== 1'b0)
        fail($sformatf("irq is %b %0s", irq, cfg_rst_n ? "just after cfg_rst_n rose" : "while cfg_rst_n is low"));
    end
  endfunction

  // A loader that has stopped takes a new beat on the third edge after the one that sees it. The stop
  // shows one or two edges after the 16th quiet cycle, so a beat after exactly 16 quiet cycles may find
  // either state. A slot is surely free when the filling set has begun, or when the problems owed fit
  // in one set, since the other set is then released.
  function automatic void check_wake(longint e);
    bit first_sight;
    bit slot_free;
    first_sight = s_axis_tvalid && !input_offered && source_beat == 0 && wake_edge < 0;
    if (output_queue.size() == 0) begin
      set_fill = 0;
      set_fill_known = 1'b1;
    end
    if (e - last_input_edge >= 1024 && set_fill != 0 && !(source_active && source_beat > 0))
      set_fill_known = 1'b0;
    slot_free = (set_fill_known && set_fill != 0) || output_queue.size() <= 4;
    if (first_sight && e > core_release_edge + 40 && slot_free) begin
      wake_quiet_seen[input_quiet > 40 ? 41 : input_quiet]++;
      if (input_quiet < 16 && !s_axis_tready)
        fail($sformatf("s_axis_tready low for a beat offered after %0d quiet cycles, before the loader may stop",
                       input_quiet));
      if (input_quiet > 16 && s_axis_tready)
        fail($sformatf("s_axis_tready high after %0d quiet cycles, when the loader branch must have stopped",
                       input_quiet));
      if (!s_axis_tready)
        wake_edge = e;
    end
    if (wake_edge >= 0) begin
      if (e > wake_edge && e < wake_edge + 3 && s_axis_tready)
        fail($sformatf("s_axis_tready rose %0d edges after a beat woke the loader, expected 3", e - wake_edge));
      if (e == wake_edge + 3) begin
        if (!s_axis_tready)
          fail("s_axis_tready did not rise on the second edge after a beat woke the loader");
        wakes++;
        wake_edge = -1;
      end
    end
    input_offered = s_axis_tvalid;
    if (s_axis_tvalid || (source_active && source_beat > 0))
      input_quiet = 0;
    else
      input_quiet++;
  endfunction

  function automatic void monitor_input(longint e);
    in_fire = 1'b0;
    if (s_axis_tvalid && last_valid_edge != e - 1)
      valid_since = e;
    if (s_axis_tvalid)
      last_valid_edge = e;
    if (!core_rst_n || !core_judged)
      return;
    if ($isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    in_fire = s_axis_tvalid && s_axis_tready;
    check_wake(e);
    if (s_axis_tvalid && !s_axis_tready && steady_input) begin
      if (source_beat != 0)
        fail($sformatf("s_axis_tready fell at steady input (beat %0d)", source_beat));
      wake_wait++;
      if (wake_wait > 4)
        fail("s_axis_tready did not rise within four cycles of a problem's first beat at steady input");
    end
    if (!s_axis_tvalid || s_axis_tready)
      wake_wait = 0;
    if (!in_fire)
      return;
    if (source_beat == 0)
      source_record = start_record(e, source_packet.problem, packet_bad(source_packet));
    if (source_beat == source_packet.length - 1)
      records[source_record].last_edge = e;
    if (records[source_record].close_edge < 0 && (source_beat == source_packet.length - 1 || source_beat == 255))
      records[source_record].close_edge = e;
    last_input_edge = e;
  endfunction

  function automatic void monitor_output(longint e);
    logic [72:0] value;
    logic [71:0] expected;
    logic [71:0] alternative;
    int index;
    int beat;
    int pair;
    out_fire = 1'b0;
    if (!core_rst_n || !core_judged)
      return;
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");
    value = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (out_held) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      if (value !== out_held_value)
        fail("output beat changed while m_axis_tready was low");
    end
    out_held = m_axis_tvalid && !m_axis_tready;
    out_held_value = value;
    if (!m_axis_tvalid || !m_axis_tready)
      return;
    out_fire = 1'b1;
    if (output_queue.size() == 0)
      fail($sformatf("output beat %h/%h with no input packet waiting for it", m_axis_tuser, m_axis_tdata));
    index = output_queue[0];
    beat = records[index].beats_out;
    if (records[index].bad) begin
      expected = '0;
      alternative = '0;
    end else begin
      if (records[index].config_index < 0)
        fail("bench: a problem ran with staging values that match no case configuration");
      pair = records[index].problem * config_total + records[index].config_index;
      expected = expected_beats[pair * 32 + beat];
      alternative = expected;
      if (records[index].alternative >= 0)
        alternative = expected_beats[(records[index].problem * config_total + records[index].alternative) * 32 + beat];
    end
    if (output_beats == corrupt_beat)
      expected[0] = ~expected[0];
    if ({m_axis_tuser, m_axis_tdata} !== expected)
      records[index].match_main = 1'b0;
    if ({m_axis_tuser, m_axis_tdata} !== alternative || records[index].alternative < 0)
      records[index].match_alternative = 1'b0;
    if (!records[index].match_main && !records[index].match_alternative && output_label.exists(index))
      fail($sformatf("%s: expected configuration %0d, but output beat %0d matches %s", output_label[index],
                     records[index].config_index, beat, matching_configs(index, beat, {m_axis_tuser, m_axis_tdata})));
    if (!records[index].match_main && !records[index].match_alternative) begin
      string what;
      what = records[index].bad ? "bad frame" : $sformatf("problem %0d configuration %0d", records[index].problem,
                                                          records[index].config_index);
      fail($sformatf("%s, output beat %0d: expected tuser %h tdata %h, got tuser %h tdata %h",
                     what, beat, expected[71:64], expected[63:0], m_axis_tuser, m_axis_tdata));
    end
    if (m_axis_tlast !== (beat == 31))
      fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, beat));
    records[index].beats_out++;
    output_beats++;
    if (beat == 31) begin
      void'(output_queue.pop_front());
      finish_record(index, e);
    end
  endfunction

  function automatic void monitor_axil(longint e);
    aw_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;
    if (!cfg_rst_n || !cfg_judged)
      return;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("an AXI4-Lite handshake output is unknown");

    // handshake rules
    if (s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("s_axil_awready high without both address and data offered");
    if (s_axil_awready && s_axil_bvalid)
      fail("write taken while a write response is waiting");
    if (s_axil_arready && s_axil_rvalid)
      fail("read taken while a read response is waiting");

    write_due = check_ready("s_axil_awready", s_axil_awready, s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid, e,
                            write_due);
    read_due = check_ready("s_axil_arready", s_axil_arready, s_axil_arvalid && !s_axil_rvalid, e, read_due);

    // responses
    if (s_axil_bvalid) begin
      if (!write_outstanding)
        fail("write response with no write taken");
      if (held_b && s_axil_bresp !== last_bresp)
        fail("s_axil_bresp changed while waiting for bready");
    end else if (write_outstanding && e > write_taken_edge) begin
      fail($sformatf("write response not valid %0d cycles after the write was taken", e - write_taken_edge));
    end
    if (s_axil_rvalid) begin
      if (!read_outstanding)
        fail("read response with no read taken");
      if (held_r && (s_axil_rdata !== last_rdata || s_axil_rresp !== last_rresp))
        fail("read response changed while waiting for rready");
    end else if (read_outstanding && e > read_taken_edge) begin
      fail($sformatf("read response not valid %0d cycles after the read was taken", e - read_taken_edge));
    end
    last_bresp = s_axil_bresp;
    last_rdata = s_axil_rdata;
    last_rresp = s_axil_rresp;
    held_b = s_axil_bvalid && !s_axil_bready;
    held_r = s_axil_rvalid && !s_axil_rready;
    if (trace && (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid || s_axil_bvalid || s_axil_rvalid))
      $display("axil edge %0d: aw %b%b %h w %b%b %h/%h b %b%b %0d ar %b%b %h r %b%b %0d %h", e, s_axil_awvalid, s_axil_awready,
               s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp,
               s_axil_arvalid, s_axil_arready, s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rresp, s_axil_rdata);
    if (s_axil_bvalid && s_axil_bready) begin
      b_fire = 1'b1;
      check_write_response(e);
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_fire = 1'b1;
      check_read_response();
    end

    // requests, the read first since it returns the value from before a write of the same edge
    if (s_axil_arvalid && s_axil_arready) begin
      ar_fire = 1'b1;
      expect_read(s_axil_araddr, e);
    end
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready) begin
      aw_fire = 1'b1;
      take_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb, e);
    end
  endfunction

  // A ready output is registered: it rises one cfg_clk cycle after the edge that sees the request with no
  // response waiting, so the request is taken four core edges after that edge. After cfg_rst_n the fifth
  // cfg_clk edge is the first that can see a request, as for s_axis_tready.
  function automatic longint check_ready(string name, logic ready, bit offered, longint e, longint due);
    if (ready !== (e == due))
      fail($sformatf("%s is %b at edge %0d, expected high %0s", name, ready, e,
                     due < 0 ? "only for a request seen" : $sformatf("at edge %0d", due)));
    if (trace && ready && e < cfg_first_sight + 8)
      $display("%s takes a request %0d core edges after cfg_rst_n rose", name, e - cfg_release_edge);
    if (ready || !offered)
      return -1;
    if (due < 0)
      return (e > cfg_first_sight ? e : cfg_first_sight) + 4;
    return due;
  endfunction

  function automatic void take_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint e);
    register_kind_t kind;
    int commit_state;
    write_outstanding = 1'b1;
    write_taken_edge = e;
    write_deferred = 1'b0;
    kind = register_kind(address);
    case (kind)
      REG_NONE: write_allowed = 1 << DECERR;
      REG_ID, REG_PARAM, REG_PROBLEMS_IN, REG_PROBLEMS_OUT: write_allowed = 1 << SLVERR;
      REG_CONTROL: begin
        write_allowed = 1 << OKAY;
        if (strobe[0] && data[0] && !commit_pending) begin
          commit_state = commit_reads(e);
          if (commit_state < 0)
            fail("bench: COMMIT written too soon after a copy to know its outcome");
          if (commit_state == 0) begin
            commit_pending = 1'b1;
            commit_edge = e;
            commit_reset_edge = -1;
          end
        end
      end
      REG_STATUS: begin
        write_allowed = 1 << OKAY;
        if (strobe[0]) begin
          for (int b = 0; b <= SATURATION; b++)
            if (data[b])
              clear_flag(b, e);
          if (data[DONE])
            clear_done(e);
          clear_seen(data[5:0], e);
          if (data[REFUSED])
            refused = 1'b0;
        end
      end
      REG_IRQ_ENABLE: begin
        write_allowed = 1 << OKAY;
        if (strobe[0])
          irq_enable = data[6:0];
      end
      REG_SAT_COUNT: begin
        write_allowed = 1 << OKAY;
        if (strobe[0])
          saturation_clear_edge = e;
      end
      default: begin
        int index;
        logic [31:0] value;
        index = staging_index(address);
        value = (staging[index] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
        if (index == 3)
          value[31:8] = '0;
        commit_state = commit_reads(e);
        if (commit_state == 1) begin
          write_allowed = 1 << SLVERR;
        end else if (commit_state == 0) begin
          write_allowed = 1 << OKAY;
          staging[index] = value;
        end else begin
          write_allowed = (1 << OKAY) | (1 << SLVERR);
          write_deferred = 1'b1;
          write_deferred_index = index;
          write_deferred_value = value;
        end
      end
    endcase
    if (write_allowed == (1 << SLVERR) || write_allowed == (1 << DECERR))
      set_refused();
    else if (write_allowed != (1 << OKAY)) begin
      refused_open = 1'b1;
      refused_open_count++;
    end
  endfunction

  function automatic void check_write_response(longint e);
    if (!write_allowed[s_axil_bresp])
      fail($sformatf("write to %h answered %0d, expected one of mask %b", write_current.address, s_axil_bresp, write_allowed[3:0]));
    if (write_deferred && s_axil_bresp == OKAY)
      staging[write_deferred_index] = write_deferred_value;
    write_outstanding = 1'b0;
  endfunction

  function automatic void expect_read(logic [7:0] address, longint e);
    register_kind_t kind;
    int must;
    int may;
    read_outstanding = 1'b1;
    read_taken_edge = e;
    kind = register_kind(address);
    read_kind = kind;
    read_expected_response = kind == REG_NONE ? DECERR : OKAY;
    read_expected = '0;
    read_idle = -1;
    read_awake = -1;
    case (kind)
      REG_ID: read_expected = ID_VALUE;
      REG_CONTROL: read_commit = commit_reads(e);
      REG_STATUS: begin
        flag_bounds(e, must, may);
        read_must = must | int'(flag_seen[4:0]);
        read_may = may | int'(flag_seen[4:0]);
        read_done_must = done_must(e) || flag_seen[DONE];
        read_done_may = done_may || read_done_must;
        read_refused = refused_open ? -1 : int'(refused);
        if (all_quiet(e))
          read_idle = 1;
        else if (problem_in_flight_surely(e))
          read_idle = 0;
        if (last_input_edge + QUIET < e && last_valid_edge + QUIET < e && core_release_edge + QUIET < e && !source_active)
          read_awake = 0;
        else if (last_input_edge >= e - 12 && last_input_edge <= e - 4 && core_release_edge < last_input_edge)
          read_awake = 1;
      end
      REG_SAT_COUNT, REG_PROBLEMS_IN, REG_PROBLEMS_OUT: begin
        longint low;
        longint high;
        count_bounds(kind, e, low, high);
        read_low = low;
        read_high = high;
      end
      REG_STAGING: read_expected = staging[staging_index(address)];
      REG_IRQ_ENABLE: read_expected = {25'd0, irq_enable};
      default: ;
    endcase
  endfunction

  function automatic void check_read_response();
    logic [31:0] value;
    value = s_axil_rdata;
    read_outstanding = 1'b0;
    if (s_axil_rresp !== read_expected_response)
      fail($sformatf("read of %h answered %0d, expected %0d", read_current.address, s_axil_rresp, read_expected_response));
    case (read_kind)
      REG_PARAM: begin
        if (value !== PARAM_VALUE)
          fail($sformatf("PARAM reads %h, expected %h", value, PARAM_VALUE));
      end
      REG_CONTROL: begin
        if (value[31:1] !== '0 || (read_commit >= 0 && value[0] !== read_commit[0]))
          fail($sformatf("CONTROL reads %h, COMMIT expected %0d", value, read_commit));
      end
      REG_STATUS: begin
        if (value[31:10] !== '0 || value[7] !== 1'b0)
          fail($sformatf("STATUS reads %h, with reserved bits set", value));
        if (read_refused >= 0 && value[REFUSED] !== read_refused[0])
          fail($sformatf("STATUS reads %h, REFUSED expected %0d", value, read_refused));
        if (read_done_must && value[DONE] !== 1'b1)
          fail($sformatf("STATUS reads %h, DONE must be set", value));
        if (!read_done_may && value[DONE] !== 1'b0)
          fail($sformatf("STATUS reads %h, DONE cannot be set", value));
        note_seen(value[5:0], read_taken_edge);
        if (!value[DONE] && last_rise_edge < read_taken_edge - 3 && flag_clear_edge[DONE] < read_taken_edge)
          done_may = 1'b0;
        if ((value[4:0] & read_must[4:0]) !== read_must[4:0])
          fail($sformatf("STATUS reads %h, flags %b must be set", value, read_must[4:0]));
        if ((value[4:0] & ~read_may[4:0]) !== '0)
          fail($sformatf("STATUS reads %h, only flags %b may be set", value, read_may[4:0]));
        if (read_idle >= 0 && value[IDLE] !== read_idle[0])
          fail($sformatf("STATUS.IDLE reads %b, expected %0d", value[IDLE], read_idle));
        if (read_awake >= 0 && value[LOADER_AWAKE] !== read_awake[0])
          fail($sformatf("STATUS.LOADER_AWAKE reads %b, expected %0d", value[LOADER_AWAKE], read_awake));
      end
      REG_SAT_COUNT, REG_PROBLEMS_IN, REG_PROBLEMS_OUT: begin
        if ($isunknown(value) || longint'(value) < read_low || longint'(value) > read_high)
          fail($sformatf("register %h reads %0d, expected %0d to %0d", read_current.address, value, read_low, read_high));
      end
      default: begin
        if (value !== read_expected)
          fail($sformatf("register %h reads %h, expected %h", read_current.address, value, read_expected));
      end
    endcase
  endfunction

  // TEST STEPS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge step_tick);
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(posedge step_tick);
  endtask

  function automatic request_t make_request(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.at_edge = 0;
    request.address_delay = 0;
    request.data_delay = 0;
    request.ready_delay = 0;
    request.serial = 0;
    return request;
  endfunction

  function automatic int queue_write(request_t request);
    write_serial++;
    request.serial = write_serial;
    write_queue.push_back(request);
    return write_serial;
  endfunction

  function automatic int queue_read(request_t request);
    read_serial++;
    request.serial = read_serial;
    read_queue.push_back(request);
    return read_serial;
  endfunction

  task automatic wait_write(int serial, output int response);
    longint limit;
    limit = edge_count + 4000;
    while (!write_response.exists(serial)) begin
      if (edge_count > limit)
        fail("AXI4-Lite write did not complete");
      @(posedge step_tick);
    end
    response = write_response[serial];
  endtask

  task automatic wait_read(int serial, output int response, output logic [31:0] value);
    longint limit;
    limit = edge_count + 4000;
    while (!read_response.exists(serial)) begin
      if (edge_count > limit)
        fail("AXI4-Lite read did not complete");
      @(posedge step_tick);
    end
    response = read_response[serial];
    value = read_response[serial] >= 0 ? read_value[serial] : '0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int response;
    wait_write(queue_write(make_request(address, data, strobe)), response);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int response;
    wait_read(queue_read(make_request(address, '0, 4'h0)), response, value);
  endtask

  task automatic check_register(logic [7:0] address);
    logic [31:0] value;
    read_register(address, value);
  endtask

  task automatic check_all_registers();
    foreach (staging[w])
      check_register(staging_address(w));
    check_register(ID_ADDR);
    check_register(PARAM_ADDR);
    check_register(CONTROL_ADDR);
    check_register(STATUS_ADDR);
    check_register(SAT_COUNT_ADDR);
    check_register(PROBLEMS_IN_ADDR);
    check_register(PROBLEMS_OUT_ADDR);
    check_register(IRQ_ENABLE_ADDR);
  endtask

  task automatic write_config(int config_index);
    for (int w = 0; w < STAGING_WORDS; w++)
      write_register(staging_address(w), config_words[config_index * 32 + w]);
    if (staging_config() != config_index)
      fail($sformatf("bench: staging does not hold configuration %0d after writing it", config_index));
  endtask

  task automatic wait_commit_clear();
    longint limit;
    limit = edge_count + 60000;
    while (commit_pending || commit_reads(edge_count + 4) != 0) begin
      if (edge_count > limit)
        fail("COMMIT stayed pending");
      @(posedge step_tick);
    end
  endtask

  function automatic bit older_bank_free();
    return bank_users[current_bank ^ 1] == 0 && edge_count > bank_last_end[current_bank ^ 1] + GUARD;
  endfunction

  // A commit is written only once the older bank is free, so the next problem start surely takes it.
  task automatic commit();
    longint limit;
    wait_commit_clear();
    limit = edge_count + 60000;
    while (!older_bank_free()) begin
      if (edge_count > limit)
        fail("problems of the older configuration bank never finished");
      @(posedge step_tick);
    end
    write_register(CONTROL_ADDR, 32'h1);
  endtask

  // A commit written while the older bank is busy waits; no problem starts until that bank is free.
  task automatic commit_held();
    longint limit;
    wait_commit_clear();
    source_hold = 1'b1;
    write_register(CONTROL_ADDR, 32'h1);
    limit = edge_count + 60000;
    while (!older_bank_free()) begin
      if (edge_count > limit)
        fail("problems of the older configuration bank never finished");
      @(posedge step_tick);
    end
    source_hold = 1'b0;
  endtask

  task automatic send(packet_t packet);
    source_queue.push_back(packet);
  endtask

  task automatic wait_source_empty();
    longint limit;
    limit = edge_count + 200000;
    while (source_active || source_queue.size() != 0) begin
      if (edge_count > limit)
        fail("input packets were not accepted");
      @(posedge step_tick);
    end
  endtask

  task automatic wait_drained();
    longint limit;
    longint last_progress;
    int seen;
    wait_source_empty();
    last_progress = edge_count;
    seen = output_beats;
    while (output_queue.size() != 0) begin
      if (output_beats != seen) begin
        seen = output_beats;
        last_progress = edge_count;
      end
      if (edge_count > last_progress + 20000)
        fail($sformatf("no output for 20000 cycles with %0d packets owed", output_queue.size()));
      @(posedge step_tick);
    end
  endtask

  task automatic wait_quiet();
    wait_drained();
    wait_cycles(QUIET + SETTLE + 8);
  endtask

  task automatic pulse_reset(bit core, bit cfg, int length, longint at = 0);
    longint fall;
    fall = at > edge_count + 1 ? at : edge_count + 1;
    if (core) begin
      core_fall_at = fall;
      core_rise_at = fall + length;
    end
    if (cfg) begin
      cfg_fall_at = fall;
      cfg_rise_at = fall + length;
    end
    wait_edge(fall + length + 1);
  endtask

  // REFUSED drives irq from the start of every run, so that irq shows the flag in each cycle until a
  // test writes its own enables.
  task automatic start_up(int config_index);
    pulse_reset(1'b1, 1'b1, 20);
    wait_cycles(4);
    if (config_index >= 0)
      write_config(config_index);
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    check_register(ID_ADDR);
    check_register(PARAM_ADDR);
  endtask

  task automatic check_idle_registers();
    wait_quiet();
    check_register(STATUS_ADDR);
    check_register(SAT_COUNT_ADDR);
    check_register(PROBLEMS_IN_ADDR);
    check_register(PROBLEMS_OUT_ADDR);
    check_register(CONTROL_ADDR);
  endtask

  // Configurations whose output differs for problem p, to tell banks apart.
  function automatic bit outputs_differ(int problem, int first, int second);
    for (int b = 0; b < 32; b++)
      if (expected_beats[(problem * config_total + first) * 32 + b] !== expected_beats[(problem * config_total + second) * 32 + b])
        return 1'b1;
    return 1'b0;
  endfunction

  // INTERRUPT STEPS
  task automatic write_enable(logic [5:0] bits);
    write_register(IRQ_ENABLE_ADDR, {26'd0, bits});
  endtask

  task automatic expect_irq(bit level, string when);
    if (irq !== level)
      fail($sformatf("irq is %b %s", irq, when));
  endtask

  // Take the last output beat of the only problem in flight on edge end_edge, of the given parity.
  task automatic hold_output_end(int parity, output longint end_edge, output int index);
    longint limit;
    limit = edge_count + 20000;
    sink_hold_last = 1'b1;
    sink_release_edge = -1;
    while (!(output_queue.size() == 1 && records[output_queue[0]].beats_out == 31 && m_axis_tvalid)) begin
      if (edge_count > limit)
        fail("bench: the last output beat never came");
      @(posedge step_tick);
    end
    index = output_queue[0];
    end_edge = edge_count + 12;
    if (end_edge % 2 != parity)
      end_edge++;
    sink_release_edge = end_edge;
  endtask

  task automatic release_output_end(longint end_edge, int index);
    wait_edge(end_edge + 1);
    sink_hold_last = 1'b0;
    if (records[index].end_edge != end_edge)
      fail("bench: the held last beat was taken on another edge");
  endtask

  // One problem in flight, its input done and DONE cleared while it runs.
  task automatic start_lone_problem(int problem);
    int earlier_count;
    earlier_count = record_count;
    send(make_packet(problem));
    wait_source_empty();
    while (record_count == earlier_count)
      @(posedge step_tick);
    wait_cycles(2 * SETTLE);
    write_register(STATUS_ADDR, 32'h1 << DONE);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int count;
    longint start;
    int first;
    real cycles;
    count = 24;
    watchdog_limit = 45000;
    start_up(0);
    steady_input = 1'b1;
    first = record_count;
    start = edge_count + 8;
    for (int k = 0; k < count; k++) begin
      packet_t packet;
      packet = make_packet(k % problem_total);
      packet.earliest = start + 1024 * k;
      send(packet);
    end
    while (outputs_done < first + 16)
      wait_cycles(64);
    check_register(STATUS_ADDR);
    check_register(PROBLEMS_IN_ADDR);
    check_register(PROBLEMS_OUT_ADDR);
    check_register(SAT_COUNT_ADDR);
    wait_drained();
    steady_input = 1'b0;
    cycles = real'(records[first + count - 1].end_edge - records[first + 3].end_edge) / (count - 4);

    // Spacing inside each set
    // Every set is full before it serves, so its packets leave one covariance period apart.
    begin
      longint spacing;
      longint longest;
      longest = 0;
      for (int k = 1; k < count; k++) begin
        if (k % 4 == 0)
          continue;
        spacing = records[first + k].end_edge - records[first + k - 1].end_edge;
        if (spacing > longest)
          longest = spacing;
        if (spacing > COVARIANCE_PERIOD)
          fail($sformatf("packets %0d and %0d of one set ended %0d cycles apart (at most %0d)",
                         k - 1, k, spacing, COVARIANCE_PERIOD));
      end
      $display("longest spacing inside a set: %0d cycles", longest);
    end
    $display("FIGURE cycles_per_problem %0.1f", cycles);
    $display("FIGURE power_from_ns %0.1f", edge_ns(records[first + 3].end_edge));
    $display("FIGURE power_to_ns %0.1f", edge_ns(records[first + 15].end_edge));
    if (cycles > 1024.0)
      fail($sformatf("%0.1f cycles per problem at steady input", cycles));
    check_idle_registers();
  endtask

  // INTERRUPT HANDLER
  // Software's sequence: on irq, read STATUS and write the bits read back.
  bit handler_on = 1'b0;
  int handler_calls = 0;
  int handler_done = 0;

  initial begin : interrupt_handler
    logic [31:0] value;
    forever begin
      @(posedge step_tick);
      if (handler_on && irq === 1'b1) begin
        handler_calls++;
        read_register(STATUS_ADDR, value);
        if (value[DONE])
          handler_done++;
        write_register(STATUS_ADDR, {26'd0, value[5:0]});
        wait_cycles(4);
      end
    end
  end

  // QUARTER LOAD AND IDLE
  task automatic test_quarter();
    int count;
    longint start;
    int first;
    count = 6;
    watchdog_limit = 34000;
    start_up(9);
    steady_input = 1'b1;
    first = record_count;
    start = edge_count + 8;
    for (int k = 0; k < count; k++) begin
      packet_t packet;
      packet = make_packet((3 * k + 5) % problem_total);
      packet.earliest = start + 4096 * k;
      send(packet);
    end
    write_register(STATUS_ADDR, 32'h3F);
    write_enable(6'(1 << DONE));
    handler_on = 1'b1;
    wait_drained();
    steady_input = 1'b0;
    $display("FIGURE power_from_ns %0.1f", edge_ns(records[first + 1].start_edge));
    $display("FIGURE power_to_ns %0.1f", edge_ns(records[first + 5].start_edge));
    check_idle_registers();
    wait_cycles(16);
    handler_on = 1'b0;
    wait_cycles(16);
    $display("DONE interrupts taken: %0d for %0d problems (%0d handler calls)", handler_done, count, handler_calls);
    if (handler_done < 1 || handler_done > count)
      fail($sformatf("%0d DONE interrupts for %0d problems", handler_done, count));
    expect_irq(1'b0, "after the handler");
  endtask

  task automatic test_idle();
    longint idle_start;
    watchdog_limit = 20000;
    start_up(4);
    for (int k = 0; k < 2; k++)
      send(make_packet(k + 1));
    wait_cycles(600);
    check_register(STATUS_ADDR);
    check_register(PROBLEMS_IN_ADDR);
    wait_quiet();
    idle_start = edge_count;
    check_idle_registers();
    for (int k = 0; k < 8; k++) begin
      wait_cycles(1000);
      check_register(STATUS_ADDR);
    end
    $display("FIGURE power_from_ns %0.1f", edge_ns(idle_start));
    $display("FIGURE power_to_ns %0.1f", edge_ns(edge_count));
    send(make_packet(3));
    check_idle_registers();

    watchdog_limit = edge_count + 80000;
    done_wake_sweep();
    done_collisions();
    check_idle_registers();
  endtask

  // DONE AROUND THE LOADER WAKE
  // The next packet is offered from d cycles after the edge that takes the last output beat. While d is
  // small the loader wakes before IDLE can rise, and DONE stays clear. At the first offset that sets DONE,
  // IDLE is high for a single core cycle, and that offset must be the same at both cfg_clk phases.
  localparam int WAKE_FIRST = -2;
  localparam int WAKE_LAST = 3;
  longint done_lag = -1;               // cfg_clk edge of the irq rise after a last beat on an even edge

  task automatic done_wake_sweep();
    int set_from [2];
    longint lag [2];
    write_enable(6'(1 << DONE));
    start_lone_problem(random_below(problem_total));
    for (int parity = 0; parity < 2; parity++) begin
      set_from[parity] = WAKE_LAST + 1;
      lag[parity] = -1;
      for (int d = WAKE_FIRST; d <= WAKE_LAST; d++) begin
        longint end_edge;
        int index;
        int rises;
        logic [31:0] value;
        packet_t packet;
        rises = irq_rises;
        hold_output_end(parity, end_edge, index);
        packet = make_packet(random_below(problem_total));
        packet.earliest = end_edge + d;
        send(packet);
        release_output_end(end_edge, index);
        wait_edge(end_edge + 80);
        if (records[record_count - 1].start_edge < end_edge + d)
          fail("bench: the wake packet was offered early");
        read_register(STATUS_ADDR, value);
        $display("wake %0d cycles after the last beat on a %0s edge: DONE %b, irq rose %0d times", d,
                 parity == 0 ? "cfg_clk" : "core_clk only", value[DONE], irq_rises - rises);
        if (value[DONE]) begin
          if (irq_rises != rises + 1 || irq !== 1'b1)
            fail($sformatf("DONE set by a wake %0d cycles after the last beat, but irq rose %0d times", d, irq_rises - rises));
          if (lag[parity] < 0)
            lag[parity] = irq_rise_edge - end_edge;
          if (irq_rise_edge - end_edge != lag[parity])
            fail($sformatf("irq rose %0d cycles after the last beat, %0d before", irq_rise_edge - end_edge, lag[parity]));
          if (set_from[parity] > d)
            set_from[parity] = d;
          write_register(STATUS_ADDR, 32'h1 << DONE);
          wait_cycles(4);
          expect_irq(1'b0, "after DONE was cleared");
        end else begin
          if (irq_rises != rises)
            fail($sformatf("irq rose with DONE clear, wake %0d cycles after the last beat", d));
          if (set_from[parity] <= WAKE_LAST)
            fail($sformatf("DONE clear for a wake %0d cycles after the last beat, set for %0d", d, set_from[parity]));
        end
      end
    end
    $display("DONE set from a wake %0d cycles after the last beat (%0d at the other phase); irq %0d and %0d cycles after it",
             set_from[0], set_from[1], lag[0], lag[1]);
    if (set_from[0] <= WAKE_FIRST || set_from[0] > WAKE_LAST)
      fail("the wake sweep did not reach the single-cycle IDLE");
    if (set_from[0] != set_from[1])
      fail("a single-cycle IDLE sets DONE at one cfg_clk phase only");
    done_lag = lag[0];
    wait_quiet();
  endtask

  // An enable write and a write 1 to clear on the edge that sets DONE, and one cfg_clk cycle either side.
  task automatic done_collisions();
    for (int trial = 0; trial < 6; trial++) begin
      longint end_edge;
      longint set_edge;
      int index;
      int offset;
      int rises;
      bit clearing;
      request_t request;
      logic [31:0] value;
      clearing = trial >= 3;
      offset = 2 * (trial % 3) - 2;
      write_enable(clearing ? 6'(1 << DONE) : 6'd0);
      start_lone_problem(random_below(problem_total));
      rises = irq_rises;
      hold_output_end(0, end_edge, index);
      set_edge = end_edge + done_lag - 2;
      request = clearing ? make_request(STATUS_ADDR, 32'h1 << DONE, 4'h1) : make_request(IRQ_ENABLE_ADDR, 32'h1 << DONE, 4'hF);
      request.at_edge = set_edge + offset;
      void'(queue_write(request));
      release_output_end(end_edge, index);
      wait_edge(end_edge + 60);
      if (write_taken_edge != set_edge + offset)
        fail("bench: the write meant for the DONE edge landed elsewhere");
      read_register(STATUS_ADDR, value);
      $display("%0s %0d cycles from the DONE set: DONE %b, irq rose %0d cycles after the set%0s", clearing ? "clear" : "enable",
               offset, value[DONE], irq_rise_edge - set_edge,
               irq_fall_edge > set_edge ? $sformatf(" and fell %0d cycles after it", irq_fall_edge - set_edge) : "");
      if (irq_rises != rises + 1)
        fail($sformatf("irq rose %0d times for DONE with a%0s %0d cycles from its set", irq_rises - rises,
                       clearing ? " clear" : "n enable write", offset));
      if (clearing) begin
        if (irq_rise_edge != set_edge + 2)
          fail($sformatf("irq rose %0d cycles after DONE was set, expected 2", irq_rise_edge - set_edge));
        if (value[DONE] !== (offset <= 0))
          fail($sformatf("DONE is %b after a clear %0d cycles from its set", value[DONE], offset));
        if (offset > 0 && irq_fall_edge != set_edge + offset + 2)
          fail("irq did not fall one cfg_clk cycle after the clear");
        if (offset <= 0)
          expect_irq(1'b1, "after a clear that met the DONE set");
      end else begin
        if (irq_rise_edge != set_edge + 2 + (offset > 0 ? offset : 0))
          fail($sformatf("irq rose %0d cycles after DONE was set with the enable written at %0d", irq_rise_edge - set_edge, offset));
      end
      write_register(STATUS_ADDR, 32'h1 << DONE);
    end
    write_enable('0);
  endtask

  // FRAMES
  task automatic send_frame(int size, longint start, int first_problem);
    for (int k = 0; k < size; k++) begin
      packet_t packet;
      packet = make_packet((first_problem + k) % problem_total);
      packet.earliest = start + 1024 * k;
      send(packet);
    end
  endtask

  task automatic report_frame(string label, int size, int first);
    real cycles;
    cycles = real'(records[first + size - 1].start_edge - records[first].start_edge) / (size - 1);
    $display("frame of %0d problems %s: cycles_per_problem %0.1f", size, label, cycles);
    $display("FIGURE cycles_per_problem_frame%0d_%s %0.1f", size, label, cycles);
    if (cycles > 1025.0)
      fail($sformatf("frame of %0d problems %s took %0.1f cycles per problem", size, label, cycles));
  endtask

  task automatic check_partial_close(int first, int size);
    // A set that is not full closes only after 1,024 quiet input cycles.
    for (int k = 0; k < size; k++) begin
      int index;
      index = first + k;
      if ((index - first) % 4 == 0 && size - k < 4) begin
        longint quiet_from;
        quiet_from = records[first + size - 1].last_edge;
        if (records[index].end_edge - 31 < quiet_from + 1024)
          fail($sformatf("problem %0d of a partly filled set came out before 1,024 quiet cycles", k));
      end
    end
  endtask

  task automatic test_frames();
    int sizes [3];
    int first;
    longint start;
    int frame_first [3];
    watchdog_limit = 52000;
    sizes[0] = 5;
    sizes[1] = 6;
    sizes[2] = 7;
    start_up(1);
    steady_input = 1'b1;

    // back to back
    first = record_count;
    start = edge_count + 8;
    for (int f = 0; f < 3; f++) begin
      frame_first[f] = record_count + (f == 0 ? 0 : (f == 1 ? 5 : 11));
      send_frame(sizes[f], start, f * 5);
      start += 1024 * sizes[f];
    end
    wait_source_empty();
    for (int f = 0; f < 3; f++)
      report_frame("back_to_back", sizes[f], frame_first[f]);
    wait_drained();

    // with gaps long enough for a partly filled set to close
    for (int f = 0; f < 3; f++) begin
      int frame_start;
      frame_start = record_count;
      start = edge_count + 8;
      send_frame(sizes[f], start, 3 + f * 4);
      wait_drained();
      report_frame("with_gap", sizes[f], frame_start);
      check_partial_close(frame_start + 4, sizes[f] - 4);
      wait_cycles(300 + 200 * f);
    end
    steady_input = 1'b0;
    check_idle_registers();
  endtask

  // INPUT GAPS
  task automatic test_bursts();
    int gaps [$];
    int in_set;
    watchdog_limit = 70000;
    start_up(6);
    for (int g = 0; g <= 40; g++)
      gaps.push_back(g);
    for (int k = gaps.size() - 1; k > 0; k--) begin
      int j;
      int swap;
      j = random_below(k + 1);
      swap = gaps[k];
      gaps[k] = gaps[j];
      gaps[j] = swap;
    end
    // The fourth problem of a set may wait for the other set, so only the three gaps inside a set count.
    in_set = 0;
    while (gaps.size() != 0) begin
      packet_t packet;
      packet = make_packet(random_below(problem_total));
      if (in_set == 0) begin
        packet.gap = 0;
      end else begin
        packet.gap = gaps.pop_front();
      end
      if (random_below(3) == 0) begin
        packet.pause_at = 1 + random_below(254);
        packet.pause_cycles = 1 + random_below(40);
      end
      send(packet);
      in_set = (in_set + 1) % 4;
    end
    wait_drained();
    check_idle_registers();
  endtask

  // PAIRS
  // Every pair runs once, back to back, so the output rate is the design's own capacity.
  localparam int DIRECTED_MAX = 4;
  localparam int DIRECTED_WORDS = 2 + 256 + 32;   // configuration, flags, input beats, output beats

  logic [71:0] directed_words [0:DIRECTED_MAX*DIRECTED_WORDS];
  int directed_total = 0;
  int directed_config [DIRECTED_MAX];

  // Directed problems take the problem slots after the case set, each paired with one
  // configuration of the set, so the monitor checks them as it checks every pair. A short
  // file leaves words at all ones, which no output beat can be, because the shared exponent
  // of a finite weight is at most 254.
  function automatic void load_directed();
    foreach (directed_words[n])
      directed_words[n] = '1;
    $readmemh("tests/cases/directed.hex", directed_words);
    if (directed_words[0] == 0 || directed_words[0] > DIRECTED_MAX
        || problem_total + int'(directed_words[0]) > MAX_PROBLEMS)
      fail("tests/cases/directed.hex is missing or out of range");
    directed_total = int'(directed_words[0]);
    for (int k = 0; k < directed_total; k++) begin
      int base;
      int problem;
      int pair;
      base = 1 + k * DIRECTED_WORDS;
      problem = problem_total + k;
      directed_config[k] = int'(directed_words[base]);
      if (directed_config[k] >= config_total || directed_words[base + DIRECTED_WORDS - 1] == '1)
        fail($sformatf("tests/cases/directed.hex: case %0d is incomplete", k));
      pair = problem * config_total + directed_config[k];
      pair_info[pair] = directed_words[base + 1][31:0];
      for (int b = 0; b < 256; b++)
        problem_beats[problem * 256 + b] = directed_words[base + 2 + b][63:0];
      for (int b = 0; b < 32; b++)
        expected_beats[pair * 32 + b] = directed_words[base + 258 + b];
    end
  endfunction

  function automatic int directed_pair(int k);
    return (problem_total + k) * config_total + directed_config[k];
  endfunction

  task automatic test_numeric();
    int first;
    int covered;
    real cycles;
    watchdog_limit = 260000;
    load_directed();
    start_up(0);
    auto_stream = 1'b1;
    auto_gap = 0;
    first = record_count;
    for (int c = 0; c < config_total; c++) begin
      int copied;
      if (c > 0) begin
        wait_commit_clear();
        write_config(c);
        copied = copies;
        commit();
        wait_copy(copied);
      end
      for (int k = 0; k < directed_total; k++)
        if (directed_config[k] == c)
          send(make_packet(problem_total + k));
      for (int p = 0; p < problem_total; p++)
        while (pair_covered[p * config_total + c] == 0 && !pair_started(p, c))
          wait_cycles(16);
      for (int k = 0; k < directed_total; k++)
        while (directed_config[k] == c && pair_covered[directed_pair(k)] == 0 && !pair_started(problem_total + k, c))
          wait_cycles(16);
      if (c % 3 == 1)
        check_register(STATUS_ADDR);
    end
    auto_stream = 1'b0;
    wait_drained();
    covered = 0;
    for (int i = 0; i < problem_total * config_total; i++)
      covered += pair_covered[i] != 0;
    $display("pairs checked: %0d of %0d", covered, problem_total * config_total);
    if (covered != problem_total * config_total)
      fail("bench: not every problem and configuration pair was run");
    covered = 0;
    for (int k = 0; k < directed_total; k++)
      covered += pair_covered[directed_pair(k)] != 0;
    $display("directed cases checked: %0d of %0d", covered, directed_total);
    if (covered != directed_total)
      fail("bench: not every directed case was run");
    cycles = real'(records[record_count - 1].end_edge - records[first + 7].end_edge) / (record_count - first - 8);
    $display("FIGURE capacity_cycles_per_problem %0.1f", cycles);
    check_idle_registers();
  endtask

  // CONFIGURATION CHANGES
  task automatic write_config_high_first(int config_index);
    for (int w = STAGING_WORDS - 1; w >= 0; w--)
      write_register(staging_address(w ^ (w < 4 ? 1 : 0)), config_words[config_index * 32 + (w ^ (w < 4 ? 1 : 0))]);
  endtask

  function automatic int other_config(int current, int problem);
    for (int k = 1; k < config_total; k++) begin
      int c;
      c = (current + k + random_below(config_total)) % config_total;
      if (c != current && outputs_differ(problem, current, c))
        return c;
    end
    return (current + 1) % config_total;
  endfunction

  task automatic wait_copy(int earlier_count);
    longint limit;
    limit = edge_count + 60000;
    while (copies == earlier_count) begin
      if (edge_count > limit)
        fail("a commit was never taken");
      @(posedge step_tick);
    end
  endtask

  task automatic wait_starts(int count);
    int target;
    longint limit;
    target = record_count + count;
    limit = edge_count + 20000 * count;
    while (record_count < target) begin
      if (edge_count > limit)
        fail("input packets stopped being accepted");
      @(posedge step_tick);
    end
  endtask

  // Lead packet, then a probe packet whose start edge is known once the lead has started.
  task automatic place_probe(int lead_problem, int probe_problem, int parity, output int probe_slot, output longint probe_start);
    packet_t lead;
    packet_t probe;
    int earlier_count;
    earlier_count = record_count;
    lead = make_packet(lead_problem);
    probe = make_packet(probe_problem);
    probe.earliest = 64'h7FFF_FFFF_FFFF;
    send(lead);
    send(probe);
    while (record_count == earlier_count)
      @(posedge step_tick);
    probe_slot = earlier_count + 1;
    probe_start = records[earlier_count].start_edge + 256;
    if (probe_start % 2 != parity)
      probe_start++;
    source_queue[0].earliest = probe_start;
  endtask

  // INTERRUPT SOURCES
  // Each enable alone, with its own flag raised by a problem whose only flag it is (DONE by any problem).
  // DONE's clear without its enable leaves irq to the other flag.
  task automatic interrupt_sources();
    for (int k = 0; k <= DONE; k++) begin
      packet_t packet;
      int problem;
      int config_index;
      int rises;
      problem = -1;
      config_index = bank_config[current_bank];
      if (k != FRAME && k != DONE)
        for (int pair = 0; pair < problem_total * config_total && problem < 0; pair++)
          if (status_flags(pair) == (1 << k)) begin
            problem = pair / config_total;
            config_index = pair % config_total;
          end
      if (k == FRAME || k == DONE)
        for (int p = 0; p < problem_total && problem < 0; p++)
          if (status_flags(p * config_total + config_index) == 0)
            problem = p;
      if (problem < 0)
        fail($sformatf("bench: no case raises STATUS bit %0d alone", k));
      wait_quiet();
      write_register(STATUS_ADDR, 32'h3F);
      write_enable(6'(1 << k));
      if (config_index != bank_config[current_bank]) begin
        write_config(config_index);
        commit();
      end
      wait_cycles(8);
      expect_irq(1'b0, $sformatf("with only enable %0d set and its flag clear", k));
      rises = irq_rises;
      packet = make_packet(problem);
      if (k == FRAME) begin
        packet.length = 100;
        packet.last_at = 99;
      end
      send(packet);
      wait_quiet();
      expect_irq(1'b1, $sformatf("after STATUS bit %0d was raised with its enable set", k));
      if (irq_rises != rises + 1)
        fail($sformatf("irq rose %0d times for STATUS bit %0d", irq_rises - rises, k));
      check_register(STATUS_ADDR);
      if (k != DONE) begin
        write_register(STATUS_ADDR, 32'h1 << DONE);
        wait_cycles(4);
        expect_irq(1'b1, "after DONE alone was cleared");
      end
      write_register(STATUS_ADDR, 32'h1 << k);
      wait_cycles(4);
      expect_irq(1'b0, $sformatf("after STATUS bit %0d was cleared", k));
      $display("interrupt from STATUS bit %0d: problem %0d, configuration %0d", k, problem, config_index);
    end
    write_enable('0);
  endtask

  task automatic test_config();
    int copied;
    int next;
    watchdog_limit = 110000;
    start_up(1);
    steady_input = 1'b1;
    auto_spacing = 3;
    auto_stream = 1'b1;

    // a rewrite without a commit, high mask word first, changes nothing in flight
    wait_starts(1);
    write_config_high_first(0);
    wait_starts(2);
    copied = copies;
    commit();
    wait_copy(copied);

    // a second commit waits for the older bank while problems start, and staging refuses writes meanwhile
    wait_commit_clear();
    write_config(2);
    copied = copies;
    write_register(CONTROL_ADDR, 32'h1);
    for (int k = 0; k < 3; k++) begin
      write_register(staging_address(4 + random_below(16)), random_word());
      check_register(CONTROL_ADDR);
      check_register(staging_address(random_below(STAGING_WORDS)));
      wait_cycles(300 + random_below(600));
    end
    wait_copy(copied);
    if (records[record_count - 1].start_edge - commit_edge < 1024)
      fail("bench: the waiting commit saw no problem start while the older bank was busy");

    // cfg_rst_n between a commit and the problem that would take it
    wait_commit_clear();
    write_config(3);
    source_hold = 1'b1;
    write_register(CONTROL_ADDR, 32'h1);
    wait_cycles(40);
    pulse_reset(1'b0, 1'b1, 16);
    wait_cycles(8);
    source_hold = 1'b0;
    check_all_registers();
    write_config(3);
    copied = copies;
    commit();
    wait_copy(copied);

    // commits written at random points of the pipeline
    next = 3;
    for (int k = 0; k < 4; k++) begin
      wait_cycles(random_below(3000));
      wait_commit_clear();
      next = (next + 1 + random_below(config_total - 1)) % config_total;
      write_config(next);
      copied = copies;
      commit();
      check_register(STATUS_ADDR);
      wait_copy(copied);
    end
    auto_stream = 1'b0;
    steady_input = 1'b0;
    wait_quiet();

    // commit edges around a problem start: before it is taken by that problem, in or after it by the next
    for (int d = -3; d <= 2; d++) begin
      int probe;
      int problem;
      int target;
      longint start;
      request_t request;
      problem = random_below(problem_total);
      target = other_config(bank_config[current_bank], problem);
      wait_commit_clear();
      write_config(target);
      place_probe(random_below(problem_total), problem, (d % 2 == 0) ? 0 : 1, probe, start);
      request = make_request(CONTROL_ADDR, 32'h1, 4'hF);
      request.at_edge = start + d;
      void'(queue_write(request));

      // COMMIT still reads 1 on the edge of the copy
      request = make_request(CONTROL_ADDR, '0, 4'h0);
      request.at_edge = d == -2 ? start : commit_clear_edge(start) + 2;
      if (d != -3)
        void'(queue_read(request));
      send(make_packet(random_below(problem_total)));
      wait_drained();
      if (records[probe].start_edge != start || commit_edge != start + d)
        fail($sformatf("bench: commit meant for %0d cycles from a problem start landed at %0d", d, commit_edge - records[probe].start_edge));
      if ((commit_edge < records[probe].start_edge) != (records[probe].config_index == target))
        fail($sformatf("problem starting %0d cycles after the commit used the wrong bank", -d));
      if (d != -3 && read_taken_edge != request.at_edge)
        fail("bench: the COMMIT read meant for the copy landed elsewhere");
      wait_cycles(SETTLE);
    end
    check_idle_registers();

    // COMMIT reads 0 from the third cfg_clk edge after a copy on a cfg_clk edge and after one between them
    for (int parity = 0; parity < 2; parity++) begin
      int probe;
      longint start;
      request_t request;
      wait_commit_clear();
      write_config(other_config(bank_config[current_bank], 0));
      place_probe(random_below(problem_total), random_below(problem_total), parity, probe, start);
      request = make_request(CONTROL_ADDR, 32'h1, 4'hF);
      request.at_edge = start - 2 + parity;
      void'(queue_write(request));
      request = make_request(CONTROL_ADDR, '0, 4'h0);
      request.at_edge = commit_clear_edge(start);
      void'(queue_read(request));
      wait_drained();
      if (read_taken_edge != request.at_edge || copy_edge != start)
        fail("bench: the COMMIT read meant for the third cfg_clk edge after a copy landed elsewhere");
    end
    check_idle_registers();
    interrupt_sources();
    check_idle_registers();
  endtask

  // RESETS
  int reset_order = 0;

  // core_rst_n is low from time zero, because nothing in the core means anything before it has acted.
  // The configuration domain starts from the simulator's state with its pin high in order 1.
  task automatic first_reset();
    case (reset_order)
      0: begin
        core_rise_at = 16;
        cfg_rise_at = 16;
        wait_edge(17);
      end
      1: begin
        core_rise_at = 16;
        wait_edge(17 + random_below(4));
        pulse_reset(1'b0, 1'b1, 16);
      end
      default: begin
        cfg_rise_at = 16;
        core_rise_at = 17 + random_below(8);
        wait_edge(core_rise_at + 1);
      end
    endcase
  endtask

  task automatic wait_output_midway();
    longint limit;
    limit = edge_count + 30000;
    while (!(output_queue.size() != 0 && records[output_queue[0]].beats_out >= 4 && records[output_queue[0]].beats_out < 28
             && source_active && source_beat > 8)) begin
      if (edge_count > limit)
        fail("bench: traffic never reached the point for a reset");
      @(posedge step_tick);
    end
  endtask

  // INTERRUPT ACROSS RESETS
  // An access to IRQ_ENABLE on the first edge that can take it after each reset.
  function automatic longint first_access_edge(longint rise);
    return rise + 1 + (rise + 1) % 2;
  endfunction

  task automatic interrupt_resets();
    packet_t packet;
    request_t request;
    longint fall;
    longint at;
    int rises;

    // irq from FRAME and DONE stays high through core_rst_n
    wait_quiet();
    write_register(STATUS_ADDR, 32'h3F);
    write_enable(6'h3F);
    packet = make_packet(random_below(problem_total));
    packet.length = 40;
    packet.last_at = 39;
    send(packet);
    wait_quiet();
    expect_irq(1'b1, "after a bad frame with every enable set");
    fall = edge_count + 4;
    at = first_access_edge(fall + 16);
    request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
    request.at_edge = at;
    void'(queue_read(request));
    request = make_request(IRQ_ENABLE_ADDR, 32'h3F, 4'hF);
    request.at_edge = at;
    void'(queue_write(request));
    pulse_reset(1'b1, 1'b0, 16, fall);
    wait_cycles(16);
    if (read_taken_edge != at || write_taken_edge != at)
      fail("bench: the IRQ_ENABLE accesses meant for the first cycle after core_rst_n landed elsewhere");
    check_register(STATUS_ADDR);
    expect_irq(1'b1, "after core_rst_n alone");

    // flags cleared during core_rst_n, DONE set again once the core leaves it
    rises = irq_rises;
    fall = edge_count + 4;
    request = make_request(STATUS_ADDR, 32'h3F, 4'h1);
    request.at_edge = fall + 6;
    void'(queue_write(request));
    pulse_reset(1'b1, 1'b0, 16, fall);
    if (irq_fall_edge != write_taken_edge + 2 || write_taken_edge >= fall + 16)
      fail("irq did not fall one cfg_clk cycle after the clear in core_rst_n");
    wait_quiet();
    expect_irq(1'b1, "after the core left reset with DONE enabled");
    if (irq_rises != rises + 1 || irq_rise_edge <= fall + 16)
      fail("irq did not rise once for DONE after core_rst_n");
    check_register(STATUS_ADDR);

    // cfg_rst_n alone while irq is high, with a write and a read of IRQ_ENABLE held through it
    fall = edge_count + 4;
    request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
    request.at_edge = fall + 8;
    void'(queue_read(request));
    request = make_request(IRQ_ENABLE_ADDR, 32'h3F, 4'hF);
    request.at_edge = fall + 8;
    void'(queue_write(request));
    pulse_reset(1'b0, 1'b1, 16, fall);
    wait_cycles(24);
    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
      fail("bench: the IRQ_ENABLE accesses held through cfg_rst_n were not taken first");
    check_all_registers();
    expect_irq(1'b0, "after cfg_rst_n, with no flag set since");

    // DONE after a core reset raises irq again
    pulse_reset(1'b1, 1'b0, 16);
    wait_quiet();
    expect_irq(1'b1, "after core_rst_n with every enable set");
    write_enable('0);
    write_register(STATUS_ADDR, 32'h3F);
  endtask

  // REFUSED ACROSS RESETS
  string reset_cases [7] = '{
    "REFUSED through core_rst_n alone", "refused write during core_rst_n",
    "refused write in the first cycle after core_rst_n", "cfg_rst_n alone in mid-traffic",
    "refused write held through cfg_rst_n", "both resets", "refused write in the first cycle after both resets"
  };

  // A read of STATUS and a refused write offered together for edge at, or held through a reset.
  task automatic refuse_with_read(longint at, logic [7:0] address, output int read_serial_here, output int write_serial_here);
    request_t request;
    request = make_request(STATUS_ADDR, '0, 4'h0);
    request.at_edge = at;
    read_serial_here = queue_read(request);
    request = make_request(address, random_word(), 4'(random_below(16)));
    request.at_edge = at;
    write_serial_here = queue_write(request);
  endtask

  task automatic refused_reset_cases();
    request_t request;
    longint fall;
    longint at;
    longint fall_before;
    int response;
    int answer;
    int read_serial_here;
    int write_serial_here;
    logic [31:0] value;
    logic [31:0] other;
    string seen;

    write_config(0);
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    auto_gap = 20;
    auto_stream = 1'b1;

    // core_rst_n alone keeps the flag, and irq with it
    refuse(PARAM_ADDR, 4'hF, SLVERR, seen);
    wait_output_midway();
    wait_cycles(4);
    fall_before = irq_fall_edge;
    fall = edge_count + 4;
    request = make_request(STATUS_ADDR, '0, 4'h0);
    request.at_edge = fall + 10;
    read_serial_here = queue_read(request);
    pulse_reset(1'b1, 1'b0, 16, fall);
    wait_read(read_serial_here, response, value);
    at = read_taken_edge;
    read_status(other);
    if (value[REFUSED] !== 1'b1 || other[REFUSED] !== 1'b1 || irq !== 1'b1 || irq_fall_edge != fall_before || at > fall + 16)
      fail($sformatf("core_rst_n alone: STATUS %h during it and %h after, irq %b", value, other, irq));
    report_case("REFUSED through core_rst_n alone",
                $sformatf("STATUS %h at edge %0d of the reset and %h after it, irq high throughout", value, at - fall, other));

    // a refused write answered while the core is in reset
    clear_refused();
    wait_output_midway();
    fall = edge_count + 4;
    request = make_request(8'h30 + 8'(4 * random_below(4)), random_word(), 4'hF);
    request.at_edge = fall + 6;
    write_serial_here = queue_write(request);
    request = make_request(STATUS_ADDR, '0, 4'h0);
    request.at_edge = fall + 12;
    read_serial_here = queue_read(request);
    pulse_reset(1'b1, 1'b0, 16, fall);
    wait_write(write_serial_here, response);
    wait_read(read_serial_here, answer, value);
    if (response != DECERR || write_taken_edge <= fall || read_taken_edge > fall + 16 || value[REFUSED] !== 1'b1
        || irq_rise_edge != write_taken_edge + 2)
      fail($sformatf("a write refused in core_rst_n answered %0d, then STATUS %h, irq rose %0d cycles after it",
                     response, value, irq_rise_edge - write_taken_edge));
    report_case("refused write during core_rst_n", $sformatf("taken at edge %0d of the reset, answered %0d, STATUS %h at edge %0d, irq rose 2 cycles after",
                                                              write_taken_edge - fall, response, value, read_taken_edge - fall));

    // a refused write and a read of STATUS in the first cycle after core_rst_n
    clear_refused();
    wait_output_midway();
    fall = edge_count + 4;
    at = first_access_edge(fall + 16);
    refuse_with_read(at, ID_ADDR, read_serial_here, write_serial_here);
    pulse_reset(1'b1, 1'b0, 16, fall);
    wait_read(read_serial_here, answer, value);
    wait_write(write_serial_here, response);
    if (read_taken_edge != at || write_taken_edge != at)
      fail("bench: the accesses meant for the first cycle after core_rst_n landed elsewhere");
    read_status(other);
    if (response != SLVERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1)
      fail($sformatf("first cycle after core_rst_n: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
    report_case("refused write in the first cycle after core_rst_n",
                $sformatf("both taken on the first cfg_clk edge after the pin rose: answered %0d, STATUS %h on that edge and %h after",
                          response, value, other));

    // cfg_rst_n alone in mid-traffic, falling while a refused write waits for its response
    wait_output_midway();
    at = edge_count + 10 + (edge_count % 2);
    request = make_request(8'h38, random_word(), 4'hF);
    request.at_edge = at;
    write_serial_here = queue_write(request);
    pulse_reset(1'b0, 1'b1, 16, at + 1);
    wait_write(write_serial_here, response);
    if (write_taken_edge != at || response != -1)
      fail("bench: the refused write meant for the edge before cfg_rst_n was not taken there");
    wait_cycles(8);
    read_status(value);
    read_register(IRQ_ENABLE_ADDR, other);
    if (value[REFUSED] !== 1'b0 || other !== '0 || irq !== 1'b0 || irq_fall_edge > at + 2)
      fail($sformatf("cfg_rst_n alone: STATUS %h, IRQ_ENABLE %h, irq %b after it", value, other, irq));
    report_case("cfg_rst_n alone in mid-traffic",
                $sformatf("flag set and irq high, the pin fell after the edge that took a refused write, whose response was lost; irq fell at once; STATUS %h and IRQ_ENABLE %h after release",
                          value, other));

    // a refused write held through cfg_rst_n, taken in the first cycle after it
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    refuse(8'hE0, 4'h3, DECERR, seen);
    wait_output_midway();
    fall = edge_count + 4;
    refuse_with_read(fall + 8, 8'h3C, read_serial_here, write_serial_here);
    pulse_reset(1'b0, 1'b1, 16, fall);
    wait_read(read_serial_here, answer, value);
    wait_write(write_serial_here, response);
    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
      fail("bench: the accesses held through cfg_rst_n were not taken first");
    read_status(other);
    if (response != DECERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1)
      fail($sformatf("held through cfg_rst_n: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
    report_case("refused write held through cfg_rst_n",
                $sformatf("taken %0d edges after the pin rose: answered %0d, STATUS %h on that edge and %h after",
                          write_taken_edge - cfg_release_edge, response, value, other));

    // both resets in mid-traffic with the flag set, then a refused write held through them
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    wait_output_midway();
    auto_stream = 1'b0;
    wait_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with REFUSED set and enabled before both resets");
    fall = edge_count + 4;
    refuse_with_read(fall + 8, PROBLEMS_OUT_ADDR, read_serial_here, write_serial_here);
    pulse_reset(1'b1, 1'b1, 16, fall);
    source_queue.delete();
    source_active = 1'b0;
    wait_read(read_serial_here, answer, value);
    wait_write(write_serial_here, response);
    if (read_taken_edge != cfg_first_sight + 4 || write_taken_edge != cfg_first_sight + 4)
      fail("bench: the accesses held through both resets were not taken first");
    read_status(other);
    if (response != SLVERR || value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1 || irq_fall_edge > fall + 2)
      fail($sformatf("both resets: write answered %0d, STATUS %h on its edge and %h after", response, value, other));
    report_case("both resets", $sformatf("irq high before, low from the fall, REFUSED %b on the first edge after", value[REFUSED]));
    report_case("refused write in the first cycle after both resets",
                $sformatf("taken %0d edges after the pins rose: answered %0d, STATUS %h on that edge and %h after",
                          write_taken_edge - cfg_release_edge, response, value, other));
    clear_refused();
    write_config(5);
    check_all_registers();
    send(make_packet(random_below(problem_total)));
    wait_quiet();
  endtask

  task automatic test_reset();
    int sweep_cfg;
    int current;
    reset_order = seed % 3;
    sweep_cfg = seed % 2;
    watchdog_limit = 150000;
    foreach (reset_cases[i])
      cases_due.push_back(reset_cases[i]);
    first_reset();
    wait_cycles(4);
    write_config(0);
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    check_all_registers();

    // core_rst_n alone, with a beat and a register read waiting at release
    $display("reset order %0d from the simulator's start state, then core_rst_n alone", reset_order);
    auto_stream = 1'b1;
    auto_gap = 20;
    wait_output_midway();
    begin
      request_t request;
      request = make_request(PROBLEMS_IN_ADDR, '0, 4'h0);
      request.at_edge = edge_count + 18;
      void'(queue_read(request));
    end
    pulse_reset(1'b1, 1'b0, 16);
    check_register(CONTROL_ADDR);
    wait_starts(3);

    // cfg_rst_n alone, with a write and a read in flight and another read held through it
    $display("cfg_rst_n alone at core edge %0d", edge_count);
    wait_output_midway();
    begin
      request_t request;
      void'(queue_write(make_request(STEER_ADDR + 8'h08, random_word(), 4'hF)));
      void'(queue_read(make_request(STATUS_ADDR, '0, 4'h0)));
      request = make_request(MASK_LO_ADDR, '0, 4'h0);
      request.at_edge = edge_count + 6;
      void'(queue_read(request));
    end
    pulse_reset(1'b0, 1'b1, 16, edge_count + 3);
    check_all_registers();
    wait_starts(2);
    write_config(4);

    // both together; staging returns to its defaults, so no beat is offered until it is written again
    $display("both resets at core edge %0d", edge_count);
    wait_output_midway();
    auto_stream = 1'b0;
    pulse_reset(1'b1, 1'b1, 16);
    source_queue.delete();
    source_active = 1'b0;
    write_config(5);
    check_all_registers();
    send(make_packet(random_below(problem_total)));
    wait_quiet();
    check_idle_registers();

    // a reset in each cycle of a commit transfer, and cfg_rst_n on both sides of its window
    for (int k = 0; k <= (sweep_cfg ? 14 : 8); k++) begin
      int probe;
      int problem;
      int target;
      int lead;
      longint start;
      longint fall;
      request_t request;
      current = bank_config[current_bank];
      problem = random_below(problem_total);
      target = other_config(current, problem);
      write_config(target);
      place_probe(random_below(problem_total), problem, 0, probe, start);
      lead = sweep_cfg ? 14 : 2;
      fall = start - (sweep_cfg ? 12 : 2) + k;
      request = make_request(CONTROL_ADDR, 32'h1, 4'hF);
      request.at_edge = start - lead;
      void'(queue_write(request));
      pulse_reset(sweep_cfg == 0, sweep_cfg == 1, 16, fall);
      if (commit_edge != start - lead || (sweep_cfg && records[probe].start_edge != start))
        fail("bench: the commit or the probe of a reset sweep landed elsewhere");
      if (sweep_cfg == 1)
        write_config(target);
      wait_quiet();
      check_register(CONTROL_ADDR);
      if (sweep_cfg == 0 && bank_config[current_bank] != target)
        fail("after core_rst_n the first problem did not use the staging values");
      $display("reset %0d cycles before a problem start: problem ran with configuration %0d (old %0d, new %0d)",
               start - fall, records[probe].config_index, current, target);
    end
    check_idle_registers();
    interrupt_resets();
    check_idle_registers();
    refused_reset_cases();
    check_idle_registers();
  endtask

  // FRAMING, BACKPRESSURE AND REGISTER COLLISIONS
  task automatic status_collisions();
    int read_zero [$];
    int clear_zero [$];
    longint lag;
    lag = -1;
    for (int trial = 0; trial < 28; trial++) begin
      packet_t packet;
      request_t request;
      int earlier_count;
      int offset;
      longint last;
      int serial;
      int response;
      logic [31:0] value;
      bit reading;
      reading = trial % 2 == 0;
      offset = -1 + (trial / 2) % 14;
      write_register(STATUS_ADDR, 32'h1F);
      packet = make_packet(random_below(problem_total));
      packet.length = 4;
      packet.last_at = 3;
      packet.earliest = edge_count + 20;
      if (lag >= 0 && (packet.earliest + lag + 3 + offset) % 2 != 0)
        packet.earliest++;
      earlier_count = record_count;
      send(packet);
      while (record_count == earlier_count)
        @(posedge step_tick);
      lag = records[earlier_count].start_edge - packet.earliest;
      last = records[earlier_count].start_edge + 3;
      request = make_request(STATUS_ADDR, 32'h1 << FRAME, 4'h1);
      request.at_edge = last + offset;
      if (request.at_edge % 2 != 0)
        continue;
      if (reading) begin
        serial = queue_read(request);
        wait_read(serial, response, value);
        if (records[earlier_count].last_edge != last || read_taken_edge != last + offset)
          continue;
        if (!value[FRAME])
          read_zero.push_back(offset);
      end else begin
        serial = queue_write(request);
        wait_write(serial, response);
        if (records[earlier_count].last_edge != last || write_taken_edge != last + offset)
          continue;
        wait_cycles(2 * SETTLE);
        read_register(STATUS_ADDR, value);
        if (!value[FRAME])
          clear_zero.push_back(offset);
      end
      wait_cycles(QUIET);
    end
    // A clear in the cycle of the hardware event must leave the flag set.
    foreach (clear_zero[i])
      foreach (read_zero[j])
        if (read_zero[j] >= clear_zero[i])
          fail($sformatf("STATUS.FRAME cleared by a write %0d cycles after a bad frame, yet a read %0d cycles after it still saw 0",
                         clear_zero[i], read_zero[j]));
    begin
      string line;
      line = "FRAME event: reads saw 0 at offsets";
      foreach (read_zero[i])
        line = $sformatf("%s %0d", line, read_zero[i]);
      line = {line, "; clears won at offsets"};
      foreach (clear_zero[i])
        line = $sformatf("%s %0d", line, clear_zero[i]);
      $display("%s", line);
    end
  endtask

  task automatic register_collisions();
    request_t read_request;
    request_t write_request;
    int response;
    logic [31:0] value;
    longint at;

    // read and write of one register in one cycle
    foreach (staging[w]) begin
      if (random_below(4) != 0)
        continue;
      at = edge_count + 8 + (edge_count % 2);
      read_request = make_request(staging_address(w), '0, 4'h0);
      read_request.at_edge = at;
      write_request = make_request(staging_address(w), random_word(), 4'hF);
      write_request.at_edge = at;
      void'(queue_read(read_request));
      wait_write(queue_write(write_request), response);
      wait_cycles(8);
      if (read_taken_edge != write_taken_edge)
        fail("bench: read and write meant for one cycle were taken apart");
    end
    at = edge_count + 8 + (edge_count % 2);
    read_request = make_request(IRQ_ENABLE_ADDR, '0, 4'h0);
    read_request.at_edge = at;
    write_request = make_request(IRQ_ENABLE_ADDR, random_word(), 4'hF);
    write_request.at_edge = at;
    void'(queue_read(read_request));
    wait_write(queue_write(write_request), response);
    wait_cycles(8);
    if (read_taken_edge != write_taken_edge)
      fail("bench: read and write of IRQ_ENABLE meant for one cycle were taken apart");
    check_register(IRQ_ENABLE_ADDR);
    at = edge_count + 8 + (edge_count % 2);
    read_request = make_request(SAT_COUNT_ADDR, '0, 4'h0);
    read_request.at_edge = at;
    write_request = make_request(SAT_COUNT_ADDR, '0, 4'h1);
    write_request.at_edge = at;
    void'(queue_read(read_request));
    wait_write(queue_write(write_request), response);
    wait_cycles(8);

    // decode errors change nothing
    for (int i = 0; i < 7; i++) begin
      logic [7:0] address;
      address = i == 0 ? 8'h38 : i == 1 ? 8'h30 : i == 2 ? 8'h34 : i == 3 ? 8'h3C : i == 4 ? 8'h80 : i == 5 ? 8'hC6 : 8'hFD;
      write_register(address, random_word());
      check_register(address);
    end

    // IRQ_ENABLE at each byte offset, with and without byte 0, and its neighbours
    for (int k = 0; k < 8; k++) begin
      write_register(IRQ_ENABLE_ADDR | 8'(random_below(4)), random_word(), k < 2 ? 4'hE : 4'(random_below(16)));
      check_register(IRQ_ENABLE_ADDR | 8'(random_below(4)));
      check_register(PROBLEMS_OUT_ADDR);
      check_register(MASK_LO_ADDR);
    end

    // read-only registers refuse writes
    write_register(ID_ADDR, random_word());
    write_register(PARAM_ADDR, random_word());
    write_register(PROBLEMS_IN_ADDR, random_word());
    write_register(PROBLEMS_OUT_ADDR, random_word());

    // byte strobes, unaligned addresses and strobe 0 of the control registers
    for (int k = 0; k < 12; k++) begin
      int w;
      w = random_below(STAGING_WORDS);
      write_register(staging_address(w) | 8'(random_below(4)), random_word(), 4'(random_below(16)));
      check_register(staging_address(w));
    end
    write_register(LOAD_HI_ADDR, 32'hFFFF_FFFF);
    write_register(CONTROL_ADDR, 32'hFFFF_FFFF, 4'hE);
    write_register(STATUS_ADDR, 32'hFFFF_FFFF, 4'hE);
    write_register(SAT_COUNT_ADDR, 32'h0, 4'hE);
    check_all_registers();

    // address and data apart, and a slow response holding off the next request
    for (int k = 0; k < 6; k++) begin
      write_request = make_request(staging_address(random_below(STAGING_WORDS)), random_word(), 4'hF);
      write_request.address_delay = random_below(4);
      write_request.data_delay = random_below(4);
      write_request.ready_delay = random_below(5);
      void'(queue_write(write_request));
      read_request = make_request(staging_address(random_below(STAGING_WORDS)), '0, 4'h0);
      read_request.address_delay = random_below(3);
      read_request.ready_delay = random_below(5);
      void'(queue_read(read_request));
    end
    wait_cycles(200);

    // staging refuses writes while a commit waits
    write_config(7);
    write_register(CONTROL_ADDR, 32'h1);
    for (int k = 0; k < 4; k++) begin
      write_register(staging_address(random_below(STAGING_WORDS)), random_word(), 4'(random_below(16)));
      check_register(CONTROL_ADDR);
      write_register(IRQ_ENABLE_ADDR, random_word(), 4'(random_below(16)));
      check_register(IRQ_ENABLE_ADDR);
    end
    check_all_registers();
  endtask

  // REFUSED WRITES
  string register_cases [15] = '{
    "write to ID", "write to PARAM", "write to PROBLEMS_IN", "write to PROBLEMS_OUT",
    "writes in the gap 0x30 to 0x3C", "writes above the map", "writes answered OKAY", "reads",
    "clear of REFUSED alone", "clear of REFUSED with other flags", "STATUS write with wstrb[0] low",
    "IRQ_ENABLE[6] on and off", "read of STATUS on the edge of a refused write",
    "staging write while COMMIT reads 1", "IRQ_ENABLE write while COMMIT reads 1"
  };

  task automatic write_answered(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output int response);
    wait_write(queue_write(make_request(address, data, strobe)), response);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS_ADDR, value);
  endtask

  task automatic clear_refused();
    write_register(STATUS_ADDR, 32'h1 << REFUSED, 4'h1);
  endtask

  // One write that must be refused with the flag clear before it: the answer, and the flag before and after.
  task automatic refuse(logic [7:0] address, logic [3:0] strobe, int answer, output string seen);
    int response;
    logic [31:0] first;
    logic [31:0] second;
    clear_refused();
    read_status(first);
    write_answered(address, random_word(), strobe, response);
    read_status(second);
    if (response != answer || first[REFUSED] !== 1'b0 || second[REFUSED] !== 1'b1)
      fail($sformatf("write to %h with strobes %b answered %0d (expected %0d), REFUSED %b before and %b after",
                     address, strobe, response, answer, first[REFUSED], second[REFUSED]));
    seen = $sformatf("%h/%b answered %0d, STATUS %h then %h", address, strobe, response, first, second);
  endtask

  task automatic refused_register_cases();
    logic [7:0] read_only [4];
    string names [4];
    string seen;
    string line;
    int response;
    int okay_count;
    logic [31:0] value;
    logic [31:0] other;
    request_t read_request;
    request_t write_request;
    packet_t packet;
    longint at;

    // read-only registers, every strobe pattern refused alike
    read_only = '{ID_ADDR, PARAM_ADDR, PROBLEMS_IN_ADDR, PROBLEMS_OUT_ADDR};
    names = '{"ID", "PARAM", "PROBLEMS_IN", "PROBLEMS_OUT"};
    for (int k = 0; k < 4; k++) begin
      refuse(read_only[k] | 8'(k), k == 1 ? 4'h0 : 4'(1 + random_below(15)), SLVERR, seen);
      read_register(read_only[k], value);
      report_case({"write to ", names[k]}, $sformatf("%s, the register reads %h", seen, value));
    end

    // unmapped offsets, in the gap and above the map
    line = "";
    for (int k = 0; k < 5; k++) begin
      refuse(k < 4 ? 8'h30 + 8'(4 * k) : 8'h3F, k == 2 ? 4'h0 : 4'hF, DECERR, seen);
      line = k == 0 ? seen : {line, "; ", seen};
    end
    report_case("writes in the gap 0x30 to 0x3C", line);
    line = "";
    for (int k = 0; k < 5; k++) begin
      logic [7:0] address;
      address = k == 0 ? 8'h80 : k == 1 ? 8'h80 + 8'(4 * random_below(32)) : k == 2 ? 8'hC0 : k == 3 ? 8'hFC : 8'hFF;
      refuse(address, k == 3 ? 4'h0 : 4'(random_below(16)), DECERR, seen);
      line = k == 0 ? seen : {line, "; ", seen};
    end
    report_case("writes above the map", line);

    // every writable register answered OKAY, the staging words with their own values
    clear_refused();
    okay_count = 0;
    for (int k = 0; k < 2 * STAGING_WORDS + 10; k++) begin
      logic [7:0] address;
      logic [31:0] data;
      logic [3:0] strobe;
      strobe = k % 2 == 0 ? 4'hF : 4'(random_below(16));
      if (k < 2 * STAGING_WORDS) begin
        address = staging_address(k / 2) | 8'(random_below(4));
        data = staging[k / 2];
      end else begin
        case (k - 2 * STAGING_WORDS)
          0, 1: begin address = CONTROL_ADDR; data = '0; end
          2, 3: begin address = STATUS_ADDR; data = 32'hFFFF_FF80 & random_word(); end
          4, 5: begin address = SAT_COUNT_ADDR; data = random_word(); end
          6, 7: begin address = IRQ_ENABLE_ADDR; data = 32'h1 << REFUSED; end
          default: begin address = STATUS_ADDR | 8'h3; data = '0; end
        endcase
      end
      write_answered(address, data, strobe, response);
      if (response != OKAY)
        fail($sformatf("write to %h answered %0d, expected OKAY", address, response));
      okay_count++;
    end
    if (staging_config() < 0)
      fail("bench: the OKAY writes changed the staging values");
    read_status(value);
    if (value[REFUSED] !== 1'b0)
      fail($sformatf("STATUS reads %h after writes answered OKAY", value));
    report_case("writes answered OKAY", $sformatf("%0d writes answered OKAY, then STATUS %h", okay_count, value));

    // reads of every word, mapped or not, never set the flag
    okay_count = 0;
    for (int w = 0; w < 64; w++) begin
      int serial;
      serial = queue_read(make_request(8'(4 * w) | 8'(random_below(4)), '0, 4'h0));
      if (w == 63)
        wait_read(serial, response, value);
      okay_count++;
    end
    read_status(value);
    if (value[REFUSED] !== 1'b0)
      fail($sformatf("STATUS reads %h after reads of every word", value));
    report_case("reads", $sformatf("%0d reads over 0x00 to 0xFF, the last answered %0d, then STATUS %h", okay_count, response, value));

    // the clear of bit 6 alone and with another flag, set by a bad frame
    packet = make_packet(random_below(problem_total));
    packet.length = 12;
    packet.last_at = 11;
    send(packet);
    wait_quiet();
    refuse(8'h34, 4'hF, DECERR, seen);
    read_status(value);
    write_register(STATUS_ADDR, 32'h1 << REFUSED, 4'h1);
    read_status(other);
    if (value[FRAME] !== 1'b1 || other[FRAME] !== 1'b1 || other[REFUSED] !== 1'b0)
      fail($sformatf("a clear of bit 6 alone took STATUS from %h to %h", value, other));
    report_case("clear of REFUSED alone", $sformatf("STATUS %h, after writing %h it reads %h", value, 32'h1 << REFUSED, other));
    refuse(8'h90, 4'h1, DECERR, seen);
    read_status(value);
    write_register(STATUS_ADDR, (32'h1 << REFUSED) | (32'h1 << FRAME) | 32'hFFFF_FF00, 4'h1);
    read_status(other);
    if (value[FRAME] !== 1'b1 || other[FRAME] !== 1'b0 || other[REFUSED] !== 1'b0)
      fail($sformatf("a clear of bits 6 and 3 took STATUS from %h to %h", value, other));
    report_case("clear of REFUSED with other flags", $sformatf("STATUS %h, after writing %h with wstrb 0001 it reads %h",
                                                               value, (32'h1 << REFUSED) | (32'h1 << FRAME) | 32'hFFFF_FF00, other));

    // a clear without byte 0
    refuse(ID_ADDR, 4'hF, SLVERR, seen);
    for (int k = 0; k < 3; k++) begin
      logic [3:0] strobe;
      strobe = k == 0 ? 4'hE : k == 1 ? 4'h0 : 4'(2 * (1 + random_below(7)));
      write_answered(STATUS_ADDR, 32'hFFFF_FFFF, strobe, response);
      read_status(value);
      if (response != OKAY || value[REFUSED] !== 1'b1)
        fail($sformatf("a STATUS write with wstrb %b answered %0d and left STATUS %h", strobe, response, value));
      seen = $sformatf("wstrb %b answered %0d, STATUS %h", strobe, response, value);
      line = k == 0 ? seen : {line, "; ", seen};
    end
    report_case("STATUS write with wstrb[0] low", line);

    // the enable with the flag clear and set, and a clear with the enable set
    clear_refused();
    write_register(IRQ_ENABLE_ADDR, 32'h1 << REFUSED);
    wait_cycles(8);
    expect_irq(1'b0, "with IRQ_ENABLE[6] set and REFUSED clear");
    for (int step = 0; step < 4; step++) begin
      longint taken;
      longint change;
      string what;
      case (step)
        0: begin
          write_register(8'hA8, random_word());
          what = "refused write with the enable set";
        end
        1: begin
          write_register(IRQ_ENABLE_ADDR, 32'h0);
          what = "enable off";
        end
        2: begin
          write_register(IRQ_ENABLE_ADDR, 32'hFFFF_FFC0);
          what = "enable on with the flag set";
        end
        default: begin
          clear_refused();
          what = "clear with the enable set";
        end
      endcase
      taken = write_taken_edge;
      wait_cycles(8);
      expect_irq(step % 2 == 0, $sformatf("after the step '%s'", what));
      change = (step % 2 == 0 ? irq_rise_edge : irq_fall_edge) - taken;
      if (change != 2)
        fail($sformatf("irq changed %0d cycles after the step '%s', expected 2", change, what));
      seen = $sformatf("%s: irq %b, changed %0d cycles after the write", what, irq, change);
      line = step == 0 ? seen : {line, "; ", seen};
    end
    report_case("IRQ_ENABLE[6] on and off", line);

    // a read of STATUS and a refused write taken on one edge
    at = edge_count + 8 + (edge_count % 2);
    read_request = make_request(STATUS_ADDR, '0, 4'h0);
    read_request.at_edge = at;
    write_request = make_request(8'h3C, random_word(), 4'hF);
    write_request.at_edge = at;
    begin
      int read_serial_here;
      int write_serial_here;
      read_serial_here = queue_read(read_request);
      write_serial_here = queue_write(write_request);
      wait_read(read_serial_here, response, value);
      wait_write(write_serial_here, response);
    end
    if (read_taken_edge != at || write_taken_edge != at)
      fail("bench: the read and the refused write meant for one edge were taken apart");
    read_status(other);
    wait_cycles(4);
    expect_irq(1'b1, "after a refused write with IRQ_ENABLE[6] set");
    if (value[REFUSED] !== 1'b0 || other[REFUSED] !== 1'b1 || irq_rise_edge != at + 2)
      fail($sformatf("a read on the edge of a refused write saw %h, the next %h, irq rose %0d cycles after", value, other, irq_rise_edge - at));
    report_case("read of STATUS on the edge of a refused write",
                $sformatf("both taken at edge %0d: the read saw STATUS %h, the next read %h, irq rose 2 cycles after", at, value, other));
    clear_refused();
  endtask

  // While COMMIT reads 1 a staging write is refused and an IRQ_ENABLE write is not.
  task automatic refused_commit_cases();
    string seen;
    int response;
    logic [31:0] value;
    if (commit_reads(edge_count + 8) != 1)
      fail("bench: no commit waits for the staging case");
    refuse(staging_address(random_below(STAGING_WORDS)), 4'(random_below(16)), SLVERR, seen);
    read_register(CONTROL_ADDR, value);
    report_case("staging write while COMMIT reads 1", $sformatf("%s, CONTROL %h", seen, value));
    clear_refused();
    write_answered(IRQ_ENABLE_ADDR, 32'h1 << REFUSED, 4'hF, response);
    read_status(value);
    if (response != OKAY || value[REFUSED] !== 1'b0)
      fail($sformatf("an IRQ_ENABLE write while COMMIT reads 1 answered %0d, then STATUS %h", response, value));
    report_case("IRQ_ENABLE write while COMMIT reads 1", $sformatf("answered %0d, then STATUS %h", response, value));
  endtask

  task automatic test_stream();
    int copied;
    watchdog_limit = 80000;
    foreach (register_cases[i])
      cases_due.push_back(register_cases[i]);
    start_up(2);
    sink_ready_percent = 60;
    refused_register_cases();
    register_collisions();
    refused_commit_cases();
    copied = copies;
    send(make_packet(6));
    wait_copy(copied);

    // bad frames among good ones, under output backpressure long enough to fill the output buffer
    sink_stall_permille = 4;
    for (int k = 0; k < 14; k++) begin
      packet_t packet;
      packet = make_packet(random_below(problem_total));
      packet.gap = random_below(3) == 0 ? random_below(30) : 0;
      packet.spacing = random_below(2) == 0 ? -2 : 0;
      case (k % 7)
        1: begin
          packet.length = 1 + random_below(255);
          packet.last_at = packet.length - 1;
        end
        3: begin
          packet.length = 256 + 1 + random_below(12);
          packet.last_at = packet.length - 1;
        end
        5: begin
          packet.length = k == 5 ? 1 : 255;
          packet.last_at = packet.length - 1;
        end
        default: ;
      endcase
      send(packet);
      if (k % 4 == 2) begin
        check_register(STATUS_ADDR);
        check_register(PROBLEMS_IN_ADDR);
        check_register(PROBLEMS_OUT_ADDR);
      end
    end

    wait_drained();
    sink_stall_permille = 0;

    // saturation count cleared while problems saturate
    write_config(2);
    commit();
    for (int k = 0; k < 3; k++)
      send(make_packet(k == 1 ? 8 : 5));
    for (int k = 0; k < 30; k++) begin
      wait_cycles(50 + random_below(150));
      if (random_below(3) == 0)
        write_register(SAT_COUNT_ADDR, '0, 4'h1);
      check_register(SAT_COUNT_ADDR);
      check_register(STATUS_ADDR);
    end
    wait_drained();
    sink_ready_percent = 100;
    check_idle_registers();
    status_collisions();
    wait_drained();
    check_idle_registers();
  endtask

  // INPUT SIDE
  localparam int HOLD_CYCLES = 1500;   // sink kept low once both snapshot sets serve
  localparam int RELEASE_LIMIT = 8192; // two serving phases
  localparam int RESET_DELAY = 50;     // cfg_rst_n falls this long after the held first beat's edge

  bit ready_kept = 1'b0;               // a packet begun while set must be taken with no refused beat
  bit packet_watched = 1'b0;
  longint input_taken = 0;
  longint last_taken_edge = -1;
  longint offer_edge = -1;             // first edge that offered the next packet's first beat
  int offer_quiet = -1;                // edges with s_axis_tvalid low between the last beat and that offer
  longint watched_start = -1;
  int watched_quiet = -1;

  always @(posedge step_tick) begin : input_watch
    longint e;
    e = edge_count + 1;
    if (!core_rst_n) begin
      packet_watched = 1'b0;
      offer_edge = -1;
    end
    if (s_axis_tvalid && source_active && source_beat == 0 && offer_edge < 0) begin
      offer_edge = e;
      offer_quiet = last_taken_edge < 0 ? -1 : int'(e - last_taken_edge - 1);
    end
    if (packet_watched && s_axis_tvalid && !s_axis_tready)
      fail($sformatf("s_axis_tready low on edge %0d for beat %0d of a packet begun on edge %0d after %0d quiet cycles, with a slot free",
                     e, source_beat, watched_start, watched_quiet));
    if (in_fire) begin
      input_taken++;
      last_taken_edge = e;
      if (source_beat == 0) begin
        packet_watched = ready_kept;
        watched_start = e;
        watched_quiet = offer_quiet;
      end
      if (source_beat == source_packet.length - 1) begin
        packet_watched = 1'b0;
        offer_edge = -1;
      end
    end
  end

  function automatic string matching_configs(int index, int beat, logic [71:0] value);
    string names;
    names = "";
    for (int c = 0; c < config_total; c++)
      if (expected_beats[(records[index].problem * config_total + c) * 32 + beat] === value)
        names = names == "" ? $sformatf("configuration %0d", c) : $sformatf("%s, %0d", names, c);
    return names == "" ? "no configuration" : names;
  endfunction

  // A problem whose output tells the two configurations apart.
  function automatic int telling_problem(int first_config, int second_config);
    int start;
    start = random_below(problem_total);
    for (int k = 0; k < problem_total; k++)
      if (outputs_differ((start + k) % problem_total, first_config, second_config))
        return (start + k) % problem_total;
    return -1;
  endfunction

  task automatic wait_record(int index, longint cycles, string what);
    longint limit;
    limit = edge_count + cycles;
    while (record_count <= index) begin
      if (edge_count > limit)
        fail($sformatf("%s was not taken within %0d cycles", what, cycles));
      @(posedge step_tick);
    end
  endtask

  // Returns on the step before the edge after the given packet's last beat, with the commit state as
  // the last beat found it.
  task automatic wait_offer_behind(int index, output longint next_edge, output bit commit_waiting);
    longint limit;
    limit = edge_count + 12 * 256;
    while (!(record_count > index && records[index].last_edge >= 0)) begin
      if (edge_count > limit)
        fail("input packets stopped being taken before both snapshot sets were full");
      @(posedge step_tick);
    end
    next_edge = records[index].last_edge + 1;
    commit_waiting = commit_pending && commit_edge < next_edge;
    wait_edge(next_edge - 1);
    if (!s_axis_tvalid || source_beat != 0)
      fail("bench: the next packet was not offered on the edge after the last beat");
  endtask

  // BOTH SNAPSHOT SETS FULL
  // With the sink stopped the output buffer fills and the weight apply stops inside the first problem,
  // so no set can be released until the sink runs again. The eighth packet may run on past beat 255
  // into a drop, which needs no slot, so its beats may be taken while both sets serve or wait.
  string full_cases [3] = '{"ninth packet behind two full sets", "one-beat ninth packet", "ninth packet behind a drop"};

  task automatic fill_both_sets(int drop_beats, packet_t ninth, output int first, output longint next_edge,
                                output longint taken, output longint release_edge);
    longint limit;
    longint taken_before;
    longint hold_end;
    sink_ready_percent = 0;
    first = record_count;
    taken_before = input_taken;
    for (int k = 0; k < 8; k++) begin
      packet_t packet;
      packet = make_packet(random_below(problem_total));
      packet.length = k == 7 ? 256 + drop_beats : 256;
      packet.last_at = packet.length - 1;
      send(packet);
    end
    send(ninth);

    // eight packets back to back
    limit = edge_count + 8 * 256 + 400;
    while (!(record_count == first + 8 && records[first + 7].close_edge >= 0)) begin
      if (edge_count > limit)
        fail("the eight packets that fill both snapshot sets were not taken back to back");
      @(posedge step_tick);
    end

    // ninth offered behind them
    hold_end = records[first + 7].close_edge + HOLD_CYCLES;
    next_edge = -1;
    while (edge_count + 1 <= hold_end) begin
      longint e;
      e = edge_count + 1;
      if (next_edge < 0 && records[first + 7].last_edge >= 0 && e > records[first + 7].last_edge) begin
        next_edge = e;
        if (!s_axis_tvalid || source_beat != 0)
          fail("bench: the ninth packet was not offered on the edge after the eighth packet's last beat");
      end
      if (next_edge >= 0 && s_axis_tready)
        fail($sformatf("s_axis_tready high on edge %0d with both snapshot sets serving (the eighth packet's last beat was taken on edge %0d)",
                       e, next_edge - 1));
      @(posedge step_tick);
    end
    taken = input_taken - taken_before;
    if (record_count != first + 8)
      fail("the ninth packet started while both snapshot sets served");
    if (taken < 2048 || taken > 2048 + drop_beats || (drop_beats == 0 && taken != 2048))
      fail($sformatf("%0d beats taken while both snapshot sets served, expected 2048 and up to %0d of a drop", taken, drop_beats));

    // released sink frees a slot
    release_edge = edge_count + 1;
    ready_kept = 1'b1;
    sink_ready_percent = 100;
    wait_record(first + 8, RELEASE_LIMIT, "after the sink's release the ninth packet");
  endtask

  // ONE-BEAT PACKETS INTO THE LAST SLOT
  // One set serves and the filling set holds two problems when a 256-beat packet closes the third slot
  // on edge L. The one-beat packet offered on edge L+1 takes the fourth slot, so the one behind it finds
  // no slot from edge L+2 until the sink runs again.
  string single_beats_case = "two one-beat packets behind a third close";

  task automatic single_beats_behind_close(output string seen);
    packet_t single;
    int first;
    longint limit;
    longint taken_before;
    longint third_last;
    longint hold_end;
    longint taken;
    longint release_edge;
    start_up(random_below(config_total));
    sink_ready_percent = 0;
    first = record_count;
    taken_before = input_taken;
    for (int k = 0; k < 7; k++)
      send(make_packet(random_below(problem_total)));
    for (int k = 0; k < 2; k++) begin
      single = make_packet(random_below(problem_total));
      single.length = 1;
      single.last_at = 0;
      send(single);
    end

    // four problems serving, three closed behind them
    limit = edge_count + 7 * 256 + 400;
    while (!(record_count == first + 7 && records[first + 6].last_edge >= 0)) begin
      if (edge_count > limit)
        fail("the seven packets ahead of the one-beat packets were not taken back to back");
      @(posedge step_tick);
    end
    third_last = records[first + 6].last_edge;

    // first one-beat packet into the fourth slot
    wait_edge(third_last);
    if (!s_axis_tvalid || source_beat != 0 || source_packet.length != 1)
      fail("bench: the first one-beat packet was not offered on the edge after the 256-beat packet's last beat");
    if (record_count != first + 8)
      fail($sformatf("s_axis_tready low on edge %0d for a one-beat packet, with the fourth slot of the filling set free (the 256-beat packet's last beat was taken on edge %0d)",
                     third_last + 1, third_last));
    @(posedge step_tick);

    // second one-beat packet held with no slot free
    hold_end = third_last + 1 + HOLD_CYCLES;
    while (edge_count + 1 <= hold_end) begin
      longint e;
      e = edge_count + 1;
      if (e == third_last + 2 && (!s_axis_tvalid || source_beat != 0 || source_packet.length != 1))
        fail("bench: the second one-beat packet was not offered on the edge after the first");
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high on edge %0d with no slot free (the 256-beat packet's last beat was taken on edge %0d and a one-beat packet filled the fourth slot on edge %0d)",
                       e, third_last, third_last + 1));
      @(posedge step_tick);
    end
    taken = input_taken - taken_before;
    if (record_count != first + 8)
      fail("the second one-beat packet started while both snapshot sets served");
    if (taken != 7 * 256 + 1)
      fail($sformatf("%0d beats taken before the sink's release, expected %0d", taken, 7 * 256 + 1));

    // released sink frees a slot
    release_edge = edge_count + 1;
    ready_kept = 1'b1;
    sink_ready_percent = 100;
    wait_record(first + 8, RELEASE_LIMIT, "after the sink's release the second one-beat packet");
    seen = $sformatf("256-beat packet's last beat on edge L = %0d, first one-beat packet taken on L+%0d, s_axis_tready low from L+2 for %0d edges with %0d beats taken; second one-beat packet taken on edge %0d, %0d cycles after the sink's release",
                     third_last, records[first + 7].start_edge - third_last, release_edge - third_last - 2, taken,
                     records[first + 8].start_edge, records[first + 8].start_edge - release_edge);
    wait_drained();
    ready_kept = 1'b0;
  endtask

  task automatic test_input_full();
    watchdog_limit = edge_count + 60000;
    foreach (full_cases[i])
      cases_due.push_back(full_cases[i]);
    cases_due.push_back(single_beats_case);
    for (int variant = 0; variant < 3; variant++) begin
      packet_t ninth;
      int first;
      int drop_beats;
      longint next_edge;
      longint taken;
      longint release_edge;
      longint start;
      string seen;
      start_up(random_below(config_total));
      ninth = make_packet(random_below(problem_total));
      if (variant == 1) begin
        ninth.length = 1;
        ninth.last_at = 0;
      end
      drop_beats = variant == 2 ? 1 + random_below(12) : 0;
      fill_both_sets(drop_beats, ninth, first, next_edge, taken, release_edge);
      start = records[first + 8].start_edge;
      seen = $sformatf("%0d beats taken with both sets serving, %0s; ninth packet taken on edge %0d, %0d cycles after the sink's release",
                       taken, next_edge < 0 ? "the drop waited for a slot"
                                            : $sformatf("s_axis_tready low from edge %0d for %0d edges", next_edge, release_edge - next_edge),
                       start, start - release_edge);

      // counted and flagged on its close
      if (variant == 1) begin
        logic [31:0] value;
        request_t request;
        int response;
        request = make_request(PROBLEMS_IN_ADDR, '0, 4'h0);
        request.at_edge = start + SETTLE + 1 + (start + SETTLE + 1) % 2;
        wait_read(queue_read(request), response, value);
        if (read_taken_edge != request.at_edge)
          fail("bench: the PROBLEMS_IN read meant for the end of the settling time landed elsewhere");
        if (value !== 32'd9)
          fail($sformatf("PROBLEMS_IN reads %0d %0d cycles after a one-beat ninth packet was taken, expected 9",
                         value, read_taken_edge - start));
        seen = $sformatf("%s; PROBLEMS_IN 9 at %0d cycles", seen, read_taken_edge - start);
        read_register(STATUS_ADDR, value);
        if (value[FRAME] !== 1'b1)
          fail($sformatf("STATUS.FRAME clear %0d cycles after a one-beat ninth packet was taken", read_taken_edge - start));
        seen = $sformatf("%s, FRAME set at %0d cycles", seen, read_taken_edge - start);
      end
      wait_drained();
      ready_kept = 1'b0;
      report_case(full_cases[variant], seen);
    end
    begin
      string seen;
      single_beats_behind_close(seen);
      report_case(single_beats_case, seen);
    end
    check_idle_registers();
  endtask

  // COMMIT AGAINST A HELD FIRST BEAT
  // A problem starts on the edge that takes its first beat, whenever the loader gets to it.
  string commit_cases [2] = '{"commit waiting behind a held first beat", "cfg_rst_n behind a held first beat"};

  // Configuration for a start on edge start: the waiting commit is copied only once the older bank's
  // last problem has sent its last beat, on an earlier edge.
  function automatic int bank_due(int older_user, longint start, int kept, int waiting);
    longint older_end;
    older_end = records[older_user].end_edge;
    return older_end >= 0 && older_end < start ? waiting : kept;
  endfunction

  task automatic commit_behind_held_beat();
    int config_a;
    int config_b;
    int config_c;
    int problem [10];
    int first;
    int copied;
    int due;
    longint next_edge;
    longint start;
    bit waiting;
    string seen;
    config_a = random_below(config_total);
    config_b = (config_a + 1 + random_below(config_total - 1)) % config_total;
    config_c = random_below(config_total);
    while (config_c == config_a || config_c == config_b)
      config_c = (config_c + 1) % config_total;
    foreach (problem[k])
      problem[k] = random_below(problem_total);
    problem[8] = telling_problem(config_b, config_c);
    problem[9] = telling_problem(config_b, config_c);
    if (problem[8] < 0)
      fail($sformatf("bench: no problem tells configurations %0d and %0d apart", config_b, config_c));
    start_up(config_a);
    sink_ready_percent = 0;
    source_past_commit = 1'b1;
    first = record_count;

    // P0 takes A, P1 takes B into the other bank
    send(make_packet(problem[0]));
    wait_record(first, 400, "P0");
    write_config(config_b);
    copied = copies;
    commit();
    for (int k = 1; k < 10; k++)
      send(make_packet(problem[k]));
    wait_copy(copied);

    // C waits for P0's bank
    wait_commit_clear();
    write_config(config_c);
    write_register(CONTROL_ADDR, 32'h1);

    // P8 offered behind P7, then the sink released
    wait_offer_behind(first + 7, next_edge, waiting);
    if (!waiting)
      fail("bench: the commit of C was not waiting when P8 was offered");
    wait_edge(next_edge + 200);
    check_register(CONTROL_ADDR);
    wait_edge(next_edge + 400);
    sink_ready_percent = 100;

    // P8 and P9 judged by the edges that took their first beats
    for (int k = 8; k < 10; k++) begin
      wait_record(first + k, RELEASE_LIMIT, $sformatf("P%0d", k));
      start = records[first + k].start_edge;
      due = bank_due(first, start, config_b, config_c);
      output_label[first + k] = $sformatf("P%0d (problem %0d), first beat offered from edge %0d and taken on edge %0d, %0s",
                                          k, problem[k], k == 8 ? next_edge : records[first + k - 1].last_edge + 1, start,
                                          due == config_b ? $sformatf("while P0 was in flight, keeps B (%0d) while C (%0d) waits", config_b, config_c)
                                                          : $sformatf("after P0's last output beat on edge %0d, takes C (%0d)",
                                                                      records[first].end_edge, config_c));
      if (records[first + k].config_index != due)
        fail($sformatf("bench: the commit model gives P%0d configuration %0d, the rules %0d", k, records[first + k].config_index, due));
      seen = {seen, k == 8 ? "" : "; ", $sformatf("P%0d taken on edge %0d (offered from %0d), %0s", k, start,
                                                  k == 8 ? next_edge : records[first + k - 1].last_edge + 1, due == config_b ? "B" : "C")};
    end
    wait_drained();
    source_past_commit = 1'b0;
    report_case(commit_cases[0], $sformatf("A %0d, B %0d, C %0d, P0's last beat on edge %0d: %0s", config_a, config_b, config_c,
                                           records[first].end_edge, seen));
  endtask

  task automatic reset_behind_held_beat();
    int config_a;
    int config_b;
    int problem [10];
    int first;
    int due;
    longint next_edge;
    longint fall;
    longint start;
    bit waiting;
    string rule;
    config_a = random_below(config_total);
    config_b = (config_a + 1 + random_below(config_total - 1)) % config_total;
    foreach (problem[k])
      problem[k] = random_below(problem_total);
    problem[8] = telling_problem(config_a, config_b);
    if (problem[8] < 0)
      fail($sformatf("bench: no problem tells configurations %0d and %0d apart", config_a, config_b));
    start_up(config_a);
    sink_ready_percent = 0;
    first = record_count;
    for (int k = 0; k < 10; k++)
      send(make_packet(problem[k]));

    // B staged during the fill and committed while the older bank is free
    wait_record(first, 400, "P0");
    write_config(config_b);
    wait_record(first + 7, 8 * 256, "P7");
    commit();
    wait_offer_behind(first + 7, next_edge, waiting);
    if (!waiting)
      fail("bench: the commit of B was not written before P8 was offered");

    // cfg_rst_n for 8 cfg_clk cycles, the sink released after it
    fall = next_edge + RESET_DELAY;
    pulse_reset(1'b0, 1'b1, 16, fall);
    wait_edge(next_edge + 400);
    sink_ready_percent = 100;

    // A first beat taken before the pin fell was a problem start with the commit set earlier, so the copy
    // was made on that edge. One taken more than 8 cycles after the fall finds the commit cleared, and
    // inside those 8 cycles either outcome can occur.
    wait_record(first + 8, RELEASE_LIMIT, "P8");
    start = records[first + 8].start_edge;
    if (start <= fall) begin
      due = config_b;
      rule = $sformatf("%0d cycles before cfg_rst_n fell, so B (%0d) was copied on that edge and A (%0d) left", fall - start,
                       config_b, config_a);
    end else if (start > fall + 8) begin
      due = config_a;
      rule = $sformatf("%0d cycles after cfg_rst_n fell, which cleared the commit of B (%0d), so A (%0d) stays", start - fall,
                       config_b, config_a);
    end else begin
      due = -1;
      rule = $sformatf("%0d cycles after cfg_rst_n fell, inside the window in which either outcome can occur", start - fall);
    end
    output_label[first + 8] = $sformatf("P8 (problem %0d), first beat offered from edge %0d and taken on edge %0d, %0s",
                                        problem[8], next_edge, start, rule);
    if (due >= 0 && records[first + 8].config_index != due)
      fail($sformatf("bench: the commit model gives P8 configuration %0d, the rules %0d", records[first + 8].config_index, due));
    wait_drained();
    report_case(commit_cases[1], $sformatf("A %0d, B %0d, P8 taken on edge %0d (offered from %0d), %0s", config_a, config_b,
                                           start, next_edge, rule));
  endtask

  task automatic test_input_commit();
    watchdog_limit = edge_count + 50000;
    foreach (commit_cases[i])
      cases_due.push_back(commit_cases[i]);
    commit_behind_held_beat();
    reset_behind_held_beat();
    check_idle_registers();
  endtask

  // QUIET GAPS BEFORE A PACKET
  // Every packet finds a slot free. A first beat after fewer than 16 quiet cycles finds the loader
  // running and is taken on the edge that offers it; after more than 16 the loader has stopped and the
  // beat is taken on the third edge after the one that sees it. After exactly 16 either can happen.
  int quiet_gaps [7] = '{15, 16, 17, 40, 16, 300, 15};

  task automatic test_input_quiet();
    int first;
    watchdog_limit = edge_count + 20000;
    foreach (quiet_gaps[k])
      cases_due.push_back($sformatf("packet %0d after %0d quiet cycles", k + 1, quiet_gaps[k]));
    start_up(random_below(config_total));
    ready_kept = 1'b1;
    first = record_count;
    for (int k = 0; k < 8; k++) begin
      packet_t packet;
      packet = make_packet(random_below(problem_total));
      packet.gap = k == 0 ? 0 : quiet_gaps[k - 1];
      send(packet);
    end
    for (int k = 1; k < 8; k++) begin
      int gap;
      longint offered;
      longint start;
      gap = quiet_gaps[k - 1];
      wait_record(first + k, 2000, $sformatf("packet %0d", k));

      // one step on, so that input_watch has seen the start too
      wait_cycles(1);
      offered = records[first + k - 1].last_edge + gap + 1;
      start = records[first + k].start_edge;
      if (watched_quiet != gap)
        fail($sformatf("bench: packet %0d was offered after %0d quiet cycles, not %0d", k, watched_quiet, gap));
      if (!((gap <= 16 && start == offered) || (gap >= 16 && start == offered + 3)))
        fail($sformatf("first beat after %0d quiet cycles offered on edge %0d and taken on edge %0d, expected %0s", gap, offered,
                       start, gap < 16 ? "on that edge" : (gap > 16 ? "3 edges later" : "on that edge or 3 edges later")));
    end
    wait_drained();
    ready_kept = 1'b0;
    for (int k = 1; k < 8; k++) begin
      longint last;
      last = records[first + k - 1].last_edge;
      if (records[first + k].last_edge - records[first + k].start_edge != 255)
        fail($sformatf("packet %0d took %0d edges for 256 beats", k, records[first + k].last_edge - records[first + k].start_edge + 1));
      report_case($sformatf("packet %0d after %0d quiet cycles", k, quiet_gaps[k - 1]),
                  $sformatf("last beat on edge L = %0d, first beat taken on L+%0d, then 255 beats on consecutive edges", last,
                            records[first + k].start_edge - last));
    end
    check_idle_registers();
  endtask

  // WATCHDOG
  initial begin : watchdog
    forever begin
      @(posedge step_tick);
      if (edge_count > watchdog_limit)
        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
    end
  end

  // MAIN
  initial begin : main
    bit random_start;
    int length;
    for (int b = 0; b < 10; b++) begin
      flag_sure_after[b] = 0;
      flag_possible_after[b] = 0;
    end
    foreach (flag_clear_edge[b])
      flag_clear_edge[b] = -1000000;
    for (int i = 0; i < MAX_PAIRS; i++)
      pair_covered[i] = 0;
    foreach (wake_quiet_seen[q])
      wake_quiet_seen[q] = 0;
    bank_config[0] = -1;
    bank_config[1] = -1;
    bank_users[0] = 0;
    bank_users[1] = 0;
    bank_last_end[0] = -1000000;
    bank_last_end[1] = -1000000;
    reset_staging();
    output_queue.delete();
    source_queue.delete();
    write_queue.delete();
    read_queue.delete();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt_beat));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(random_word());

    case_counts[0] = '0;
    $readmemh("tests/cases/counts.hex", case_counts);
    $readmemh("tests/cases/problems.hex", problem_beats);
    $readmemh("tests/cases/configs.hex", config_words);
    $readmemh("tests/cases/expected.hex", expected_beats);
    $readmemh("tests/cases/pairs.hex", pair_info);
    problem_total = int'(case_counts[0]);
    config_total = int'(case_counts[1]);
    if ($isunknown(case_counts[0]) || problem_total < 1 || problem_total > MAX_PROBLEMS
        || config_total < 1 || config_total > MAX_CONFIGS || case_counts[2] != problem_total * config_total)
      fail("tests/cases/counts.hex is missing or out of range");

    // Reset runs start from the state that the simulator gives.
    random_start = test_name == "resets";
    if (random_start)
      cfg_rst_n = (seed % 3 == 1);

    // The input cases run behind the frames, bursts and config bodies, each from its own reset, to keep
    // the bench within twelve runs. A fail line then names the case.
    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "frames": begin
        test_frames();
        test_name = "input_full";
        test_input_full();
      end
      "bursts": begin
        test_bursts();
        test_name = "input_quiet";
        test_input_quiet();
      end
      "numeric": test_numeric();
      "config": begin
        test_config();
        test_name = "input_commit";
        test_input_commit();
      end
      "resets": test_reset();
      "stream": test_stream();
      "input_full": test_input_full();
      "input_commit": test_input_commit();
      "input_quiet": test_input_quiet();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("output packets checked: %0d, loader wake-ups timed: %0d", outputs_done, wakes);
    begin
      string line;
      line = "first beats judged by quiet cycles before them (41 for more):";
      foreach (wake_quiet_seen[q])
        if (wake_quiet_seen[q] != 0)
          line = $sformatf("%s %0d:%0d", line, q, wake_quiet_seen[q]);
      $display("%s", line);
    end
    $display("irq judged on %0d cfg_clk cycles, %0d of them with either level allowed", irq_judged, irq_either);
    $display("REFUSED set %0d times, %0d writes whose answer was open until their response", refused_sets, refused_open_count);
    foreach (cases_due[i])
      if (!cases_seen.exists(cases_due[i]))
        fail($sformatf("directed case \"%s\" was not reached", cases_due[i]));
    if (closest_free < 1000000)
      $display("closest commit to a freed bank: %0d cycles", closest_free);
    $display("BENCH PASS");
    $finish;
  end

endmodule
