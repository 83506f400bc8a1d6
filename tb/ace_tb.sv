`timescale 1ns/1ps

module ace_tb;

  // RECORD KINDS
  localparam int KIND_BLOCK = 1;
  localparam int KIND_BEAT = 2;
  localparam int KIND_PATTERN = 3;
  localparam int KIND_EXPECT = 4;
  localparam int KIND_PAUSE = 5;
  localparam int KIND_CTRL = 6;
  localparam int KIND_END = 15;

  localparam int RECORDS = 1 << 15;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BLOCKS0 = 8'h10;
  localparam logic [7:0] ADDR_BLOCKS1 = 8'h14;
  localparam logic [23:0] ID_NAME = 24'h41_4345;

  // SOURCE POLICIES
  localparam int POLICY_INTERLEAVE = 0;
  localparam int POLICY_SERIAL = 1;
  localparam int POLICY_RANDOM = 2;

  // CLOCKS AND RESETS
  real period_ns;
  real high_ns;
  real low_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  longint cycle;

  // DUT PORTS
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tdest;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tid;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ace dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string test_name;
  int seed;
  int lanes;
  logic [31:0] id_value;
  bit monitor_on;
  bit failed;

  logic [95:0] records [RECORDS];
  int block_header [2][$];
  int block_expect_first [2][$];
  int block_expect_end [2][$];

  typedef struct packed {
    logic [31:0] block;
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } expect_t;

  expect_t expect_queue [2][8][$];

  int lane_block [2];
  int lane_record [2];
  int lane_pattern_beat [2];
  bit lane_started [2];
  int lane_limit [2];
  int pause_reached [2];
  int pause_release [2];
  longint lane_accept_cycle [2];
  bit after_pause [2];
  longint pause_accept_cycle [2];

  bit feed_on;
  int policy;
  int gap_percent;
  int run_left;
  int run_max;
  int run_lane;
  bit bus_busy;
  int bus_lane;
  bit bus_sampling;
  bit bus_last;

  int expected_blocks [2];
  bit expected_overrun [2];
  bit expected_tdest;
  int tdest_budget;
  int tdest_percent;
  longint tdest_beats;
  bit tdest_on_bus;

  int source_lane;
  bit source_picked;
  bit run_exact;
  longint lost_beats;
  longint block_accept_cycle [$];

  bit ctrl_known [2];
  bit ctrl_want [2];
  bit ctrl_want_valid [2];
  bit ctrl_settled;
  bit ctrl_busy;
  bit ctrl_hold;
  bit sampling_hold;

  bit axil_lock;
  longint write_handshake_cycle;
  longint read_handshake_cycle;

  int ready_low_min;
  int ready_low_max;
  int ready_high_min;
  int ready_high_max;
  bit ready_hold;
  int ready_count;
  bit ready_phase;

  bit measure_on;
  longint measure_bytes;
  longint measure_first;
  longint measure_last;
  longint input_beats;
  longint output_beats;
  longint last_progress;

  bit order_watch;
  int order_levels [$];

  longint core_reset_cycle;
  longint config_reset_cycle;
  bit prev_stalled;
  logic [63:0] prev_data;
  logic [7:0] prev_keep;
  logic prev_id;
  logic [3:0] prev_user;
  logic prev_last;

  // FAILURE AND PROGRESS
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("%0t ns cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 0;
    cfg_clk = 0;
    forever begin
      #(low_ns);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      clk = 0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // RESET SYNCHRONIZER MODELS
  logic core_sync1;
  logic core_sync2;
  logic core_in_reset;
  logic core_was_reset;
  logic cfg_sync1;
  logic cfg_in_reset;
  logic cfg_was_reset;
  longint core_release_accepts;

  initial begin
    core_sync1 = 1;
    core_sync2 = 1;
    core_in_reset = 1;
    core_was_reset = 1;
    cfg_sync1 = 1;
    cfg_in_reset = 1;
    cfg_was_reset = 1;
    core_release_accepts = 0;
  end

  always @(posedge clk) begin
    core_sync1 <= !rst_n;
    core_sync2 <= core_sync1;
    core_in_reset <= core_sync2;
    core_was_reset <= core_in_reset;
  end

  always @(posedge cfg_clk) begin
    cfg_sync1 <= !cfg_rst_n;
    cfg_in_reset <= cfg_sync1;
    cfg_was_reset <= cfg_in_reset;
  end

  // A handshake at an edge between the reset's assertion and the edge it takes effect is lost with the state.
  function automatic bit core_doomed();
    return !core_in_reset && (!rst_n || core_sync1 || core_sync2);
  endfunction

  function automatic bit cfg_doomed();
    return !cfg_in_reset && (!cfg_rst_n || cfg_sync1);
  endfunction

  // LANE MAPPING
  function automatic int dut_lane(input int lane);
    return lanes == 1 ? 0 : lane;
  endfunction

  function automatic logic [1:0] lane_mask();
    return lanes == 1 ? 2'b01 : 2'b11;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: run exceeded its cycle budget");
    if (monitor_on && cycle - last_progress > 40000)
      fail("watchdog: no handshake on either stream for 40000 cycles");
  end

  // BYTE FORMULAS
  function automatic logic [7:0] formula_byte(input int unsigned formula, input int unsigned key,
                                              input int unsigned index);
    int unsigned h;
    if (formula == 0) begin
      if ((index & 63) == 63)
        return 8'(32'h62 + (index >> 6) % 5);
      return 8'h61;
    end
    h = index * 32'h9E37_79B1 + key * 32'h7F4A_7C15;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    if (formula == 1)
      return h[31:24];
    return {4'h6, h[31:28]};
  endfunction

  // CASE FILES
  task automatic load_case(input string name);
    int index;
    int kind;
    int lane;
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (index = 0; index < RECORDS; index++)
      records[index] = '0;
    $readmemh(path, records);
    for (lane = 0; lane < 2; lane++) begin
      block_header[lane].delete();
      block_expect_first[lane].delete();
      block_expect_end[lane].delete();
    end
    index = 0;
    forever begin
      kind = int'(records[index][95:92]);
      if (kind == KIND_END)
        break;
      if (kind != KIND_BLOCK)
        fail($sformatf("%s: record %0d is not a block header", path, index));
      lane = int'(records[index][88]);
      block_header[lane].push_back(index);
      index++;
      while (records[index][95:92] inside {KIND_BEAT, KIND_PATTERN, KIND_PAUSE, KIND_CTRL})
        index++;
      block_expect_first[lane].push_back(index);
      while (records[index][95:92] == KIND_EXPECT)
        index++;
      block_expect_end[lane].push_back(index);
      if (index >= RECORDS - 1)
        fail($sformatf("%s: no end record", path));
    end
    for (lane = 0; lane < 2; lane++) begin
      lane_block[lane] = 0;
      lane_record[lane] = block_header[lane].size() > 0 ? block_header[lane][0] + 1 : 0;
      lane_pattern_beat[lane] = 0;
      lane_started[lane] = 0;
      lane_limit[lane] = block_header[lane].size();
      pause_reached[lane] = 0;
      pause_release[lane] = 0;
    end
    source_picked = 0;
    note($sformatf("loaded %s: %0d and %0d blocks", name, block_header[0].size(), block_header[1].size()));
  endtask

  function automatic int blocks_in(input int lane);
    return block_header[lane].size();
  endfunction

  function automatic void push_expectations(input int lane);
    int index;
    int header;
    logic [95:0] record;
    expect_t entry;
    header = block_header[lane][lane_block[lane]];
    for (index = block_expect_first[lane][lane_block[lane]]; index < block_expect_end[lane][lane_block[lane]];
         index++) begin
      record = records[index];
      entry.block = records[header][31:0];
      entry.last = record[80];
      entry.keep = record[79:72];
      entry.data = record[63:0];
      expect_queue[dut_lane(int'(record[88]))][record[86:84]].push_back(entry);
    end
  endfunction

  function automatic void clear_expectations();
    for (int lane = 0; lane < 2; lane++)
      for (int level = 0; level < 8; level++)
        expect_queue[lane][level].delete();
  endfunction

  function automatic bit expectations_empty();
    for (int lane = 0; lane < 2; lane++)
      for (int level = 0; level < 8; level++)
        if (expect_queue[lane][level].size() != 0)
          return 0;
    return 1;
  endfunction

  function automatic void next_block(input int lane);
    lane_block[lane]++;
    lane_started[lane] = 0;
    lane_pattern_beat[lane] = 0;
    source_picked = 0;
    if (lane_block[lane] < blocks_in(lane))
      lane_record[lane] = block_header[lane][lane_block[lane]] + 1;
  endfunction

  // SOURCE CURSOR
  function automatic bit lane_ready(input int lane);
    logic [95:0] record;
    logic [95:0] header;
    bit sample;
    int target;
    target = dut_lane(lane);
    if (lane_block[lane] >= blocks_in(lane) || lane_block[lane] >= lane_limit[lane])
      return 0;
    header = records[block_header[lane][lane_block[lane]]];
    forever begin
      record = records[lane_record[lane]];
      case (int'(record[95:92]))
        KIND_PAUSE: begin
          if (pause_release[lane] > int'(record[31:0])) begin
            after_pause[lane] = 1;
            lane_record[lane]++;
            continue;
          end
          pause_reached[lane] = int'(record[31:0]) + 1;
          return 0;
        end
        KIND_CTRL: begin
          if (ctrl_settled && !ctrl_busy && ctrl_known[target] == record[84]) begin
            ctrl_want_valid[target] = 0;
            lane_record[lane]++;
            continue;
          end
          ctrl_want[target] = record[84];
          ctrl_want_valid[target] = 1;
          return 0;
        end
        KIND_BEAT, KIND_PATTERN: begin
          sample = record[84] && (record[95:92] == KIND_BEAT || lane_pattern_beat[lane] == 0);
          if (sample) begin
            if (sampling_hold || !ctrl_settled || ctrl_busy || ctrl_known[target] != header[84]) begin
              if (ctrl_known[target] != header[84]) begin
                ctrl_want[target] = header[84];
                ctrl_want_valid[target] = 1;
              end
              return 0;
            end
            ctrl_want_valid[target] = 0;
          end
          return 1;
        end
        default: begin
          fail($sformatf("lane %0d: unexpected record kind %0d at %0d", lane, record[95:92], lane_record[lane]));
          return 0;
        end
      endcase
    end
  endfunction

  task automatic current_beat(input int lane, output logic [63:0] data, output logic [7:0] keep, output logic last,
                              output logic sample);
    logic [95:0] record;
    int unsigned start;
    record = records[lane_record[lane]];
    if (record[95:92] == KIND_BEAT) begin
      data = record[63:0];
      keep = record[79:72];
      last = record[80];
      sample = record[84];
    end else begin
      start = record[63:32] + 8 * lane_pattern_beat[lane];
      for (int position = 0; position < 8; position++)
        data[8*position+:8] = formula_byte(record[79:72], record[71:64], start + position);
      keep = 8'hFF;
      last = record[80] && (lane_pattern_beat[lane] + 1 == int'(record[31:0]));
      sample = record[84] && lane_pattern_beat[lane] == 0;
    end
  endtask

  function automatic void beat_taken(input int lane);
    logic [95:0] record;
    logic [95:0] header;
    int target;
    record = records[lane_record[lane]];
    header = records[block_header[lane][lane_block[lane]]];
    input_beats++;
    last_progress = cycle;
    lane_accept_cycle[lane] = cycle;
    if (core_was_reset)
      core_release_accepts++;
    if (measure_on && lane_record[lane] == block_header[lane][lane_block[lane]] + 1 && lane_pattern_beat[lane] == 0)
      block_accept_cycle.push_back(cycle);
    if (after_pause[lane]) begin
      after_pause[lane] = 0;
      pause_accept_cycle[lane] = cycle;
    end
    if (measure_on && s_axis_tkeep != 0) begin
      if (measure_bytes == 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_bytes += $countones(s_axis_tkeep);
    end
    if (record[95:92] == KIND_PATTERN) begin
      lane_pattern_beat[lane]++;
      if (lane_pattern_beat[lane] == int'(record[31:0])) begin
        lane_pattern_beat[lane] = 0;
        lane_record[lane]++;
      end
    end else begin
      lane_record[lane]++;
    end
    if (bus_last) begin
      target = dut_lane(lane);
      expected_blocks[target] += int'(header[63:32]);
      if (header[80])
        expected_overrun[target] = 1;
      next_block(lane);
    end
  endfunction

  // The rest of a block cut by a pending reset is skipped.
  function automatic void beat_lost(input int lane);
    lost_beats++;
    last_progress = cycle;
    next_block(lane);
    clear_expectations();
  endfunction

  // SOURCE DRIVER
  function automatic void drive_idle();
    s_axis_tvalid = 0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tdest = 1'($urandom);
  endfunction

  task automatic offer(input int lane);
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic sample;
    if (!lane_started[lane]) begin
      push_expectations(lane);
      lane_started[lane] = 1;
    end
    current_beat(lane, data, keep, last, sample);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tdest = 1'(dut_lane(lane));
    s_axis_tvalid = 1;
    bus_busy = 1;
    bus_lane = lane;
    bus_sampling = sample;
    bus_last = last;
  endtask

  // With one lane every source lane maps to lane 0, so each block is sent whole before the next is picked.
  function automatic bit source_available(input int lane);
    return lane_block[lane] < blocks_in(lane) && lane_block[lane] < lane_limit[lane];
  endfunction

  function automatic int pick_source();
    bit available [2];
    if (source_picked)
      return source_lane;
    available[0] = source_available(0);
    available[1] = source_available(1);
    if (!available[0] && !available[1])
      return -1;
    if (policy == POLICY_RANDOM) begin
      if (available[0] && available[1])
        source_lane = int'($urandom_range(1));
      else
        source_lane = available[0] ? 0 : 1;
    end else if (available[1 - source_lane]) begin
      source_lane = 1 - source_lane;
    end else if (!available[source_lane]) begin
      return -1;
    end
    source_picked = 1;
    return source_lane;
  endfunction

  function automatic void offer_tdest();
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tkeep = 8'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tdest = 1;
    s_axis_tvalid = 1;
    bus_busy = 1;
    bus_sampling = 0;
    tdest_on_bus = 1;
    tdest_budget--;
  endfunction

  task automatic choose_beat();
    bit ready [2];
    int lane;
    if (!feed_on || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      drive_idle();
      return;
    end
    if (tdest_budget > 0 && $urandom_range(999) < tdest_percent) begin
      offer_tdest();
      return;
    end
    if (lanes == 1) begin
      lane = pick_source();
      if (lane >= 0 && lane_ready(lane))
        offer(lane);
      else
        drive_idle();
      return;
    end
    ready[0] = lane_ready(0);
    ready[1] = lane_ready(1);
    lane = -1;
    case (policy)
      POLICY_INTERLEAVE: begin
        if (ready[run_lane] && run_left > 0) begin
          lane = run_lane;
        end else if (ready[1 - run_lane]) begin
          lane = 1 - run_lane;
          run_lane = lane;
          run_left = run_exact ? run_max : $urandom_range(run_max, 1);
        end else if (ready[run_lane]) begin
          lane = run_lane;
          run_left = run_exact ? run_max : $urandom_range(run_max, 1);
        end
      end
      POLICY_SERIAL: begin
        if (!lane_started[run_lane] && ready[1 - run_lane])
          lane = 1 - run_lane;
        else if (ready[run_lane])
          lane = run_lane;
        if (lane >= 0)
          run_lane = lane;
      end
      default: begin
        if (ready[0] && ready[1])
          lane = int'($urandom_range(1));
        else if (ready[0])
          lane = 0;
        else if (ready[1])
          lane = 1;
      end
    endcase
    if (lane < 0) begin
      drive_idle();
      return;
    end
    run_left--;
    offer(lane);
  endtask

  initial begin : source
    feed_on = 0;
    policy = POLICY_INTERLEAVE;
    gap_percent = 0;
    run_left = 0;
    run_max = 4;
    run_lane = 0;
    bus_busy = 0;
    bus_lane = 0;
    bus_sampling = 0;
    bus_last = 0;
    input_beats = 0;
    run_exact = 0;
    source_lane = 0;
    source_picked = 0;
    lost_beats = 0;
    expected_tdest = 0;
    tdest_budget = 0;
    tdest_percent = 0;
    tdest_beats = 0;
    tdest_on_bus = 0;
    measure_on = 0;
    measure_bytes = 0;
    measure_first = 0;
    measure_last = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_block[lane] = 0;
      lane_record[lane] = 0;
      lane_pattern_beat[lane] = 0;
      lane_started[lane] = 0;
      lane_limit[lane] = 0;
      pause_reached[lane] = 0;
      pause_release[lane] = 0;
      lane_accept_cycle[lane] = 0;
      after_pause[lane] = 0;
      pause_accept_cycle[lane] = 0;
      expected_blocks[lane] = 0;
      expected_overrun[lane] = 0;
    end
    drive_idle();
    forever begin
      @(posedge clk);
      if (bus_busy && s_axis_tvalid && s_axis_tready) begin
        if (tdest_on_bus) begin
          tdest_beats++;
          last_progress = cycle;
          if (!core_doomed())
            expected_tdest = 1;
          tdest_on_bus = 0;
        end else if (core_doomed()) begin
          beat_lost(bus_lane);
        end else begin
          beat_taken(bus_lane);
        end
        bus_busy = 0;
        bus_sampling = 0;
      end
      @(negedge clk);
      if (!bus_busy)
        choose_beat();
    end
  end

  // Drops the beat on the bus and skips every block that a core reset cut
  function automatic void abandon_traffic();
    drive_idle();
    bus_busy = 0;
    bus_sampling = 0;
    tdest_on_bus = 0;
    for (int lane = 0; lane < 2; lane++)
      if (lane_started[lane])
        next_block(lane);
    source_picked = 0;
    clear_expectations();
    expected_blocks = '{0, 0};
    expected_overrun = '{0, 0};
    expected_tdest = 0;
  endfunction

  function automatic void release_all_blocks();
    for (int lane = 0; lane < 2; lane++)
      lane_limit[lane] = blocks_in(lane);
  endfunction

  function automatic bit source_done();
    if (bus_busy)
      return 0;
    for (int lane = 0; lane < 2; lane++)
      if (lane_block[lane] < blocks_in(lane) && lane_block[lane] < lane_limit[lane])
        return 0;
    return 1;
  endfunction

  // SINK READY
  initial begin : sink_ready
    ready_low_min = 0;
    ready_low_max = 0;
    ready_high_min = 1;
    ready_high_max = 1;
    ready_hold = 0;
    ready_count = 0;
    ready_phase = 1;
    m_axis_tready = 0;
    forever begin
      @(negedge clk);
      if (ready_count > 0) begin
        ready_count--;
      end else begin
        ready_phase = !ready_phase;
        if (ready_phase)
          ready_count = $urandom_range(ready_high_max, ready_high_min);
        else
          ready_count = $urandom_range(ready_low_max, ready_low_min);
        if (ready_count > 0)
          ready_count--;
        else
          ready_phase = !ready_phase;
      end
      m_axis_tready = ready_phase && !ready_hold;
    end
  end

  function automatic void set_ready(input int low_min, input int low_max, input int high_min, input int high_max);
    ready_low_min = low_min;
    ready_low_max = low_max;
    ready_high_min = high_min;
    ready_high_max = high_max;
    ready_count = 0;
  endfunction

  // OUTPUT CHECK
  task automatic check_output_beat();
    expect_t expected;
    int lane;
    int level;
    lane = int'(m_axis_tid);
    level = int'(m_axis_tuser[2:0]);
    output_beats++;
    last_progress = cycle;
    if (m_axis_tlast !== m_axis_tuser[3])
      fail($sformatf("lane %0d level %0d: tlast %b differs from tuser[3] %b", lane, level, m_axis_tlast,
                     m_axis_tuser[3]));
    if (!(m_axis_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF}))
      fail($sformatf("lane %0d level %0d: tkeep %h is not a run of first bytes", lane, level, m_axis_tkeep));
    if (m_axis_tkeep != 8'hFF && !m_axis_tuser[3])
      fail($sformatf("lane %0d level %0d: partial tkeep %h on a beat that is not last", lane, level, m_axis_tkeep));
    for (int position = 0; position < 8; position++)
      if (!m_axis_tkeep[position] && m_axis_tdata[8*position+:8] !== 8'h00)
        fail($sformatf("lane %0d level %0d: byte %0d is %h with its tkeep bit clear (beat %h keep %h)", lane, level,
                       position, m_axis_tdata[8*position+:8], m_axis_tdata, m_axis_tkeep));
    if (order_watch && lane == 0)
      order_levels.push_back(level);
    if (expect_queue[lane][level].size() == 0)
      fail($sformatf("lane %0d level %0d: unexpected beat data %h keep %h last %b", lane, level, m_axis_tdata,
                     m_axis_tkeep, m_axis_tuser[3]));
    expected = expect_queue[lane][level].pop_front();
    for (int position = 0; position < 8; position++) begin
      if (expected.keep[position] && m_axis_tdata[8*position+:8] !== expected.data[8*position+:8])
        fail($sformatf("lane %0d level %0d block %0d: byte %0d of the beat is %h, model %h (beat %h, model %h)",
                       lane, level, expected.block, position, m_axis_tdata[8*position+:8],
                       expected.data[8*position+:8], m_axis_tdata, expected.data));
    end
    if (m_axis_tkeep !== expected.keep || m_axis_tuser[3] !== expected.last)
      fail($sformatf("lane %0d level %0d block %0d: keep %h last %b, model keep %h last %b", lane, level,
                     expected.block, m_axis_tkeep, m_axis_tuser[3], expected.keep, expected.last));
  endtask

  initial begin
    output_beats = 0;
    last_progress = 0;
    order_watch = 0;
    core_reset_cycle = 0;
    config_reset_cycle = 0;
    prev_stalled = 0;
    prev_data = '0;
    prev_keep = '0;
    prev_id = 0;
    prev_user = '0;
    prev_last = 0;
  end

  always @(negedge rst_n) core_reset_cycle = cycle;

  always @(negedge cfg_rst_n) config_reset_cycle = cycle;

  // Handshake ports are checked against the synchronizer models, edge by edge.
  always @(posedge clk) begin
    if (monitor_on) begin
      if (core_in_reset) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("core reset: s_axis_tready %b m_axis_tvalid %b at clock edge %0d after rst_n fell",
                         s_axis_tready, m_axis_tvalid, cycle - core_reset_cycle + 1));
        prev_stalled = 0;
      end else begin
        if (m_axis_tvalid === 1'bx || s_axis_tready === 1'bx)
          fail("unknown value on a stream handshake signal");
        if (core_was_reset && s_axis_tready !== 1'b1)
          fail("s_axis_tready is not 1 in the first cycle after the core reset");
        if (prev_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== prev_data || m_axis_tkeep !== prev_keep ||
                             m_axis_tid !== prev_id || m_axis_tuser !== prev_user || m_axis_tlast !== prev_last))
          fail("m_axis: beat withdrawn or changed while stalled");
        if (m_axis_tvalid && m_axis_tready) begin
          if (core_doomed())
            last_progress = cycle;
          else
            check_output_beat();
        end
        prev_stalled = m_axis_tvalid && !m_axis_tready;
        prev_data = m_axis_tdata;
        prev_keep = m_axis_tkeep;
        prev_id = m_axis_tid;
        prev_user = m_axis_tuser;
        prev_last = m_axis_tlast;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (monitor_on) begin
      if (cfg_in_reset) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
            s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail($sformatf("config reset: awready %b wready %b arready %b bvalid %b rvalid %b at clock edge %0d after %s",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                         (cycle - config_reset_cycle + 1) / 2, "cfg_rst_n fell"));
      end else if (cfg_was_reset && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)) begin
        fail($sformatf("config reset: awready %b wready %b arready %b in the first cycle after it ended",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic axil_acquire();
    while (axil_lock)
      @(posedge cfg_clk);
    axil_lock = 1;
  endtask

  // A response lost to a config reset is abandoned; ok is then 0.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output bit ok);
    bit address_done;
    bit data_done;
    int waited;
    axil_acquire();
    @(posedge cfg_clk);
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    ok = 1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
        write_handshake_cycle = cycle;
      end
      @(negedge clk);
      if (address_done)
        s_axil_awvalid = 0;
      if (data_done)
        s_axil_wvalid = 0;
      if (++waited > 2000)
        fail($sformatf("AXI4-Lite write to %h: no handshake", address));
    end
    s_axil_bready = 1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        ok = 0;
        break;
      end
      if (s_axil_bvalid) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("AXI4-Lite write to %h: response %b", address, s_axil_bresp));
        break;
      end
      if (++waited > 2000)
        fail($sformatf("AXI4-Lite write to %h: no response", address));
    end
    @(negedge clk);
    s_axil_bready = 0;
    axil_lock = 0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input bit align = 1);
    int waited;
    axil_acquire();
    if (align) begin
      @(posedge cfg_clk);
      @(negedge clk);
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready) begin
        read_handshake_cycle = cycle;
        break;
      end
      if (++waited > 2000)
        fail($sformatf("AXI4-Lite read of %h: no handshake", address));
    end
    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00)
          fail($sformatf("AXI4-Lite read of %h: response %b", address, s_axil_rresp));
        break;
      end
      if (++waited > 2000)
        fail($sformatf("AXI4-Lite read of %h: no response", address));
    end
    @(negedge clk);
    s_axil_rready = 0;
    axil_lock = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit ok;
    axil_write(address, data, ok);
    if (!ok)
      fail($sformatf("write to %h lost", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // CTRL KEEPER
  initial begin : ctrl_keeper
    logic [31:0] value;
    bit ok;
    axil_lock = 0;
    write_handshake_cycle = 0;
    read_handshake_cycle = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    ctrl_known = '{0, 0};
    ctrl_want = '{0, 0};
    ctrl_want_valid = '{0, 0};
    ctrl_settled = 0;
    ctrl_busy = 0;
    ctrl_hold = 0;
    sampling_hold = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n || ctrl_hold || !monitor_on)
        continue;
      value = {30'b0, ctrl_known[1], ctrl_known[0]};
      for (int lane = 0; lane < lanes; lane++)
        if (ctrl_want_valid[lane])
          value[lane] = ctrl_want[lane];
      if (value[1:0] == {ctrl_known[1], ctrl_known[0]})
        continue;
      ctrl_busy = 1;
      axil_write(ADDR_CTRL, value, ok);
      if (ok) begin
        ctrl_known[0] = value[0];
        ctrl_known[1] = value[1];
      end
      repeat (3) @(posedge clk);
      ctrl_busy = 0;
    end
  end

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 0;
    abandon_traffic();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  endtask

  // Sampling beats are held back, so no block can see CTRL move under it.
  task automatic config_reset(input int cycles);
    ctrl_hold = 1;
    sampling_hold = 1;
    while (ctrl_busy || bus_sampling || axil_lock)
      @(posedge clk);
    @(posedge cfg_clk);
    #(period_ns / 2);
    cfg_rst_n = 0;
    ctrl_settled = 0;
    ctrl_known = '{0, 0};
    repeat (cycles) @(posedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1;
    repeat (8) @(posedge clk);
    ctrl_settled = 1;
    ctrl_hold = 0;
    sampling_hold = 0;
  endtask

  // Writes CTRL directly while the keeper is held off.
  task automatic set_ctrl(input logic [1:0] value);
    ctrl_hold = 1;
    while (ctrl_busy)
      @(posedge clk);
    write_register(ADDR_CTRL, {30'b0, value & lane_mask()});
    ctrl_known[0] = value[0];
    ctrl_known[1] = value[1] && lanes == 2;
    ctrl_want_valid = '{0, 0};
    repeat (3) @(posedge clk);
    ctrl_hold = 0;
  endtask

  // WAITING
  task automatic wait_idle(input int limit, input string what);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (source_done() && expectations_empty())
        break;
      if (cycle - start > limit) begin
        for (int lane = 0; lane < 2; lane++)
          for (int level = 0; level < 8; level++)
            if (expect_queue[lane][level].size() != 0)
              $display("  lane %0d level %0d: %0d beats outstanding, next of block %0d", lane, level,
                       expect_queue[lane][level].size(), expect_queue[lane][level][0].block);
        $display("  source: blocks %0d/%0d and %0d/%0d, beat on bus %b", lane_block[0], blocks_in(0),
                 lane_block[1], blocks_in(1), bus_busy);
        fail($sformatf("%s: not idle after %0d cycles", what, limit));
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic final_checks();
    logic [31:0] data;
    wait_idle(200000, "final drain");
    repeat (32) @(posedge clk);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value, "ID");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, {30'b0, ctrl_known[1], ctrl_known[0]}, "CTRL");
    expect_register(ADDR_STATUS, 32'h0000_0133,
                    {23'b0, expected_tdest, 2'b0, expected_overrun[1], expected_overrun[0], 4'b0000},
                    "STATUS when idle");
    expect_register(ADDR_BLOCKS0, 32'hFFFF_FFFF, expected_blocks[0], "BLOCKS0");
    expect_register(ADDR_BLOCKS1, 32'hFFFF_FFFF, expected_blocks[1], "BLOCKS1");
    axil_read(ADDR_STATUS, data);
    note($sformatf("idle: STATUS %h, blocks %0d and %0d, %0d beats in, %0d beats out, %0d TDEST = 1 beats dropped",
                   data, expected_blocks[0], expected_blocks[1], input_beats, output_beats, tdest_beats));
  endtask

  function automatic int figure_mbps();
    real cycles;
    cycles = real'(measure_last - measure_first + 1);
    if (measure_bytes == 0)
      return 0;
    return $rtoi(1000.0 * real'(measure_bytes) / (cycles * period_ns) + 0.5);
  endfunction

  task automatic measure_start();
    measure_bytes = 0;
    measure_first = 0;
    measure_last = 0;
    measure_on = 1;
  endtask

  task automatic run_case(input string name, input int idle_limit);
    load_case(name);
    feed_on = 1;
    wait_idle(idle_limit, name);
  endtask

  // TESTS
  // Full rate needs frequent lane switches, so the source alternates on every beat.
  task automatic test_workload();
    set_ready(0, 0, 1, 1);
    policy = POLICY_INTERLEAVE;
    run_max = 1;
    set_ctrl(2'b10);
    load_case("workload");
    measure_start();
    feed_on = 1;
    wait_cycles(3000);
    expect_register(ADDR_STATUS, 32'h0000_0003, {30'b0, lane_mask()}, "STATUS busy while the lanes code");
    wait_idle(200000, "workload");
    measure_on = 0;
    $display("FIGURE throughput_mbps %0d", figure_mbps());
    note($sformatf("%0d bytes in %0d cycles", measure_bytes, measure_last - measure_first + 1));
    final_checks();
  endtask

  task automatic random_sink_phase();
    case ($urandom_range(5))
      0: set_ready(0, 0, 1, 1);
      1: set_ready(0, 2, 0, 2);
      2: set_ready(1, 1, 1, 8);
      3: set_ready(20, 300, 1, 40);
      4: set_ready(2, 12, 1, 2);
      default: set_ready(0, 4, 1, 30);
    endcase
  endtask

  task automatic test_random();
    policy = POLICY_RANDOM;
    load_case($sformatf("random%0d", seed));
    if (lanes == 1) begin
      tdest_budget = 2;
      tdest_percent = 2;
    end
    feed_on = 1;
    fork
      begin : phases
        forever begin
          random_sink_phase();
          gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
          wait_cycles($urandom_range(3000, 300));
        end
      end
    join_none
    wait_idle(400000, "random traffic");
    disable fork;
    gap_percent = 0;
    set_ready(0, 0, 1, 1);
    final_checks();
    if (lanes == 1) begin
      if (tdest_beats != 2)
        fail($sformatf("%0d TDEST = 1 beats sent, 2 planned", tdest_beats));
      note("STATUS TDEST bit cleared by W1C");
      write_register(ADDR_STATUS, 32'h100);
      expected_tdest = 0;
      final_checks();
    end
  endtask

  task automatic test_rates();
    set_ready(0, 0, 1, 1);
    policy = POLICY_SERIAL;
    load_case("rates_serial");
    measure_start();
    feed_on = 1;
    wait_idle(100000, "block-serial source");
    measure_on = 0;
    $display("FIGURE serial_mbps %0d", figure_mbps());
    policy = POLICY_INTERLEAVE;
    load_case("rates_short");
    measure_start();
    wait_idle(100000, "short blocks");
    measure_on = 0;
    $display("FIGURE short_block_mbps %0d", figure_mbps());
    if (lanes == 2) begin
      load_case("workload");
      run_max = 4;
      run_exact = 1;
      measure_start();
      wait_idle(200000, "TDEST in runs of four beats");
      measure_on = 0;
      run_exact = 0;
      $display("FIGURE runs4_mbps %0d", figure_mbps());
    end
    final_checks();
    block_change_loss();
    final_checks();
  endtask

  // The period between first beats of consecutive blocks is taken in steady state, with the lane FIFO full.
  task automatic block_change_loss();
    int blocks;
    int block_bytes;
    real period;
    policy = POLICY_SERIAL;
    set_ctrl(2'b01);
    load_case("rates_blocks");
    blocks = blocks_in(0);
    block_bytes = int'(records[block_header[0][0] + 1][31:0]) * 8;
    block_accept_cycle.delete();
    measure_start();
    wait_idle(100000, "back-to-back blocks");
    measure_on = 0;
    if (block_accept_cycle.size() != blocks)
      fail($sformatf("%0d block starts seen, %0d blocks", block_accept_cycle.size(), blocks));
    period = real'(block_accept_cycle[blocks - 1] - block_accept_cycle[1]) / real'(blocks - 2);
    note($sformatf("%0d blocks of %0d bytes, %0.2f cycles per block, %0.4f bytes per cycle", blocks, block_bytes,
                   period, real'(block_bytes) / period));
    $display("FIGURE block_change_bytes_per_cycle %0.4f", real'(block_bytes) / period);
    $display("FIGURE block_change_loss_cycles %0.2f", period - real'(block_bytes));
  endtask

  // One block at a time, each left to finish on an idle input.
  task automatic test_idle_tail();
    int lane;
    load_case("idle_tail");
    lane_limit = '{0, 0};
    feed_on = 1;
    for (int block = 0; block < blocks_in(0) + blocks_in(1); block++) begin
      lane = block & 1;
      if (block % 3 == 2)
        set_ready(0, 3, 1, 3);
      else
        set_ready(0, 0, 1, 1);
      lane_limit[lane]++;
      wait_idle(20000, $sformatf("block %0d on lane %0d", block, lane));
      wait_cycles(100);
      if (!expectations_empty())
        fail("beats left after an idle tail");
    end
    final_checks();
  endtask

  task automatic test_stall_words();
    policy = POLICY_INTERLEAVE;
    load_case("stall_words");
    feed_on = 1;
    fork
      begin : stalls
        forever begin
          case ($urandom_range(3))
            0: set_ready(1, 1, 1, 8);
            1: set_ready(150, 600, 1, 20);
            2: set_ready(1, 15, 1, 1);
            default: set_ready(0, 1, 0, 1);
          endcase
          wait_cycles($urandom_range(2500, 500));
        end
      end
    join_none
    wait_idle(300000, "stall words");
    disable fork;
    set_ready(0, 0, 1, 1);
    final_checks();
  endtask

  task automatic test_block_change();
    policy = POLICY_INTERLEAVE;
    load_case("block_change");
    set_ready(0, 0, 1, 1);
    lane_limit = '{40, 0};
    feed_on = 1;
    wait_idle(50000, "lane 0 alone");
    lane_limit = '{40, 40};
    wait_idle(50000, "lane 1 alone");
    lane_limit = '{80, 80};
    set_ready(0, 2, 1, 3);
    wait_idle(50000, "both lanes, random ready");
    set_ready(30, 120, 1, 6);
    release_all_blocks();
    wait_idle(100000, "both lanes, long stalls");
    set_ready(0, 0, 1, 1);
    final_checks();
  endtask

  task automatic test_pending_stall();
    longint quiet;
    policy = POLICY_INTERLEAVE;
    load_case("pending_stall");
    lane_limit = '{1, 1};
    set_ready(3, 12, 1, 2);
    feed_on = 1;
    wait_idle(200000, "pending runs, slow sink");
    lane_limit = '{2, 2};
    set_ready(100, 400, 1, 4);
    wait_idle(400000, "pending runs, long stalls");

    note("core reset during a long output stall");
    ready_hold = 1;
    lane_limit = '{3, 3};
    quiet = cycle;
    while (cycle - quiet < 300) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready)
        quiet = cycle;
      last_progress = cycle;
    end
    if (m_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0)
      fail("output stall did not hold a beat and the input");
    fork
      core_reset(5);
      stalled_beat_through_reset();
    join
    ready_hold = 0;
    set_ready(0, 0, 1, 1);
    release_all_blocks();
    wait_idle(100000, "blocks after the reset");
    final_checks();
  endtask

  // The stalled beat must stay valid at the first three edges and be gone from the fourth.
  task automatic stalled_beat_through_reset();
    @(negedge rst_n);
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      if (m_axis_tvalid !== (edge_count < 4))
        fail($sformatf("core reset: m_axis_tvalid %b at edge %0d that samples rst_n low", m_axis_tvalid,
                       edge_count));
    end
    note("stalled beat held through the third edge of the core reset, dropped at the fourth");
  endtask

  // Runs the overrun stream and moves the W1C write across each event by bisection. The first two events
  // bracket the window. With one lane the two overrun blocks run one after the other on lane 0.
  task automatic w1c_sweep();
    int low_target;
    int high_target;
    int target;
    int actual;
    int measured;
    int rounds;
    int event_index;
    int group [$];
    int offsets [$];
    bit results [$];
    bit result;
    load_case("overrun");
    set_ready(0, 0, 1, 1);
    if (lanes == 1)
      lane_limit = '{1, 0};
    feed_on = 1;
    low_target = -12;
    high_target = 10;
    measured = 0;
    rounds = lanes == 1 ? 8 : 4;
    for (int round = 0; round < rounds; round++) begin
      group.delete();
      if (lanes == 1) begin
        event_index = round % 4;
        group.push_back(round / 4);
        if (round == 4)
          lane_limit[1] = 1;
      end else begin
        event_index = round;
        group.push_back(0);
        group.push_back(1);
      end
      foreach (group[member])
        while (pause_reached[group[member]] != 2 * event_index + 1)
          @(posedge clk);
      wait_cycles(150);
      foreach (group[member]) begin
        if (measured < 2)
          target = measured == 0 ? low_target : high_target;
        else
          target = (low_target + high_target) / 2;
        w1c_against_event(group[member], target, actual, result);
        offsets.push_back(actual);
        results.push_back(result);
        note($sformatf("lane %0d: overrun %0d cycles after the W1C data handshake, sticky bit reads %0d",
                       dut_lane(group[member]), actual, result));
        if (measured < 2) begin
          if (result != (measured == 1))
            fail($sformatf("W1C sweep: offset %0d reads %0d, the window misses the event", actual, result));
        end else if (result) begin
          high_target = target;
        end else begin
          low_target = target;
        end
        expected_overrun[dut_lane(group[member])] = result;
        measured++;
      end
      foreach (group[member])
        pause_release[group[member]] = 2 * event_index + 2;
    end
    for (int first = 0; first < offsets.size(); first++)
      for (int second = 0; second < offsets.size(); second++)
        if (results[first] && !results[second] && offsets[first] <= offsets[second])
          fail($sformatf("W1C sweep: offset %0d kept the bit but offset %0d lost it", offsets[first],
                         offsets[second]));
    note($sformatf("W1C sweep: the bit survives from target offset %0d on, %0d cycles resolution", high_target,
                   high_target - low_target));
    wait_idle(100000, "overrun stream");
  endtask

  // The overrunning beat is released so it is taken about target cycles after the write starts.
  task automatic w1c_against_event(input int lane, input int target, output int actual, output bit result);
    logic [31:0] data;
    longint base;
    bit ok;
    @(posedge cfg_clk);
    base = cycle + 12;
    fork
      begin
        while (cycle < base)
          @(posedge clk);
        axil_write(ADDR_STATUS, 32'h10 << dut_lane(lane), ok);
      end
      begin
        while (cycle < base + target)
          @(posedge clk);
        pause_release[lane] = pause_reached[lane];
      end
    join
    wait_cycles(40);
    actual = int'(pause_accept_cycle[lane] - write_handshake_cycle);
    axil_read(ADDR_STATUS, data);
    result = data[4 + dut_lane(lane)];
  endtask

  task automatic test_counters();
    logic [31:0] data;
    policy = POLICY_RANDOM;
    load_case("counters");
    set_ready(0, 2, 1, 3);
    gap_percent = 20;
    feed_on = 1;
    wait_idle(100000, "short blocks");
    gap_percent = 0;
    final_checks();

    note("read-only and unmapped registers");
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_BLOCKS0, 32'hFFFF_FFFF);
    write_register(ADDR_BLOCKS1, 32'hFFFF_FFFF);
    write_register(8'h0C, 32'hFFFF_FFFF);
    write_register(8'h40, 32'hFFFF_FFFF);
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'h0, "unmapped 0C");
    expect_register(8'h40, 32'hFFFF_FFFF, 32'h0, "unmapped 40");
    expect_register(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped FC");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    final_checks();

    note("STATUS W1C against new overruns");
    w1c_sweep();
    final_checks();
    write_register(ADDR_STATUS, 32'h30);
    expected_overrun = '{0, 0};
    final_checks();
  endtask

  task automatic test_resets();
    policy = POLICY_RANDOM;
    load_case("resets");
    set_ready(0, 3, 1, 4);
    lane_limit = '{8, 8};
    feed_on = 1;

    note("config reset while order-1 blocks are coded");
    wait_cycles(1500);
    config_reset(6);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after config reset");
    wait_idle(100000, "blocks across the config reset");

    note("core reset in mid-traffic");
    lane_limit = '{20, 20};
    wait_cycles(2500);
    fork
      core_reset(12);
      begin
        wait_cycles(3);
        expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value, "ID during core reset");
        expect_register(ADDR_CTRL, 32'hFFFF_FFFF, {30'b0, ctrl_known[1], ctrl_known[0]}, "CTRL during core reset");
      end
    join
    wait_cycles(1500);
    core_reset(3);
    wait_idle(200000, "blocks after the core resets");
    final_checks();

    set_ctrl(2'b00);
    wait_cycles(20);
    first_cycle_core_reset();
    wait_idle(20000, "blocks offered in the core reset");
    first_cycle_config_reset();
    release_all_blocks();
    wait_idle(50000, "short blocks after the resets");
    final_checks();
    reset_sweep();
    reset_merge_order();
  endtask

  // Core resets swept over the end of block A: its last beats in the input stage, its last bytes and flush in the
  // lane, its beats in staging, with the output free or held. Block B is offered from the reset on, so it is taken
  // in the first cycle after it, and B and C must match the model.
  task automatic reset_sweep();
    int offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 17, 24};
    int block;
    bit held;
    longint start;
    note("core resets swept over a block end");
    policy = POLICY_INTERLEAVE;
    load_case("reset_sweep");
    set_ready(0, 0, 1, 1);
    lane_limit = '{0, 0};
    for (int point = 0; point < 24; point++) begin
      held = point >= 12;
      block = 3 * point;
      ready_hold = held && point % 3 == 0;
      lane_limit[0] = block + 1;
      start = cycle;
      while (lane_block[0] <= block) begin
        @(posedge clk);
        last_progress = cycle;
        if (cycle - start > 5000)
          fail($sformatf("reset sweep point %0d: block not taken", point));
      end
      ready_hold = held;
      wait_cycles(offsets[point % 12]);
      if (point % 6 == 5) begin
        fork
          core_reset(20);
          status_in_reset();
        join
      end else begin
        core_reset(1 + point % 3);
      end
      if (point % 4 == 1)
        status_after_reset(point % 8 == 1);
      else
        while (!core_in_reset)
          @(posedge clk);
      ready_hold = 0;
      lane_limit[0] = block + 3;
      wait_idle(20000, $sformatf("reset sweep point %0d, offset %0d, output %s", point, offsets[point % 12],
                                 held ? "held" : "free"));
      if (point % 4 == 3)
        final_checks();
    end
    final_checks();
  endtask

  // Read inside the reset, well after it takes effect and before it ends.
  task automatic status_in_reset();
    @(negedge rst_n);
    wait_cycles(5);
    expect_register(ADDR_STATUS, 32'h0000_0133, 32'h0, "STATUS in core reset");
    expect_register(ADDR_BLOCKS0, 32'hFFFF_FFFF, 32'h0, "BLOCKS0 in core reset");
  endtask

  // Nothing is offered, so busy stays 0 from the first cycle after the reset. The read moves by one core cycle.
  task automatic status_after_reset(input bit late);
    logic [31:0] data;
    while (core_in_reset || !core_was_reset)
      @(posedge clk);
    if (late)
      @(posedge clk);
    @(negedge clk);
    if (axil_lock)
      fail("AXI4-Lite busy after the core reset");
    axil_read(ADDR_STATUS, data, 0);
    if ((data & 32'h0000_0133) != 0)
      fail($sformatf("STATUS reads %h right after the core reset with no input", data));
  endtask

  // Block A fills level 7 staging behind the held output before the first reset cuts it. C is cut once levels 0
  // to 2 have moved on, so the merge has served level 2 last when the second reset comes.
  task automatic reset_merge_order();
    longint quiet;
    note("core resets with beats held in the lane, then empty blocks");
    policy = POLICY_INTERLEAVE;
    load_case("reset_order");
    set_ready(0, 0, 1, 1);
    lane_limit = '{1, 0};
    ready_hold = 1;
    feed_on = 1;
    quiet = cycle;
    while (cycle - quiet < 300) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready)
        quiet = cycle;
      last_progress = cycle;
    end
    if (m_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0 || lane_block[0] != 0)
      fail("block A did not stop the lane behind the held output");
    core_reset(5);
    ready_hold = 0;
    empty_after_reset(1, "empty block B after a core reset that cut block A");

    ready_hold = 1;
    lane_limit[0] = 3;
    quiet = cycle;
    while (lane_block[0] < 3) begin
      @(posedge clk);
      last_progress = cycle;
      if (cycle - quiet > 2000)
        fail("empty block C not taken");
    end
    wait_cycles(40);
    core_reset(5);
    ready_hold = 0;
    empty_after_reset(3, "empty block D after a core reset that cut empty block C");

    release_all_blocks();
    wait_idle(20000, "short block after the resets");
    final_checks();
  endtask

  task automatic empty_after_reset(input int block, input string what);
    while (core_in_reset || !core_was_reset)
      @(posedge clk);
    order_levels.delete();
    order_watch = 1;
    lane_limit[0] = block + 1;
    wait_idle(5000, what);
    order_watch = 0;
    if (order_levels.size() != 8)
      fail($sformatf("%s: %0d beats on lane 0, expected 8", what, order_levels.size()));
    foreach (order_levels[index])
      if (order_levels[index] != index)
        fail($sformatf("%s: beat %0d is from level %0d, expected level %0d (levels %p)", what, index,
                       order_levels[index], index, order_levels));
    note($sformatf("%s: levels %p", what, order_levels));
  endtask

  // The input is idle, so s_axis takes a beat at each of the three edges before the reset takes effect. Those
  // beats are lost, nothing is taken while the reset is on, and the beat offered then goes in at the first edge
  // after it.
  task automatic first_cycle_core_reset();
    longint lost_before;
    longint accepts_before;
    note("transfers offered in the first cycle of a core reset and after it");
    lost_before = lost_beats;
    accepts_before = core_release_accepts;
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 0;
    abandon_traffic();
    lane_limit[0] += 4;
    fork
      expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value, "ID read in the first cycles of core reset");
      begin
        wait_cycles(6);
        if (!bus_busy)
          fail("no s_axis beat waiting in the core reset");
        @(negedge clk);
        rst_n = 1;
        wait_cycles(5);
      end
    join
    note($sformatf("%0d s_axis beats taken before the reset took effect, %0d in the first cycle after it",
                   lost_beats - lost_before, core_release_accepts - accepts_before));
    if (lost_beats - lost_before != 3)
      fail($sformatf("core reset: %0d beats taken at the three edges before it took effect, expected 3",
                     lost_beats - lost_before));
    if (core_release_accepts - accepts_before != 1)
      fail("core reset: the waiting s_axis beat was not taken in the first cycle after the reset");
  endtask

  // A read of ID and a write of CTRL are offered from the first cycle of the reset and held. Anything taken at
  // the two edges before the reset takes effect is dropped, and both must be taken at the first edge after it.
  task automatic first_cycle_config_reset();
    logic [31:0] value;
    int early_reads;
    int early_writes;
    int waited;
    bit read_done;
    bit write_done;
    note("transfers offered in the first cycle of a config reset and after it");
    ctrl_hold = 1;
    while (ctrl_busy || axil_lock)
      @(posedge clk);
    axil_lock = 1;
    value = {30'b0, lane_mask()};
    @(posedge cfg_clk);
    #(period_ns / 4);
    cfg_rst_n = 0;
    ctrl_settled = 0;
    ctrl_known = '{0, 0};
    lane_limit[1]++;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1;
    s_axil_rready = 0;
    s_axil_awaddr = ADDR_CTRL;
    s_axil_awvalid = 1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 0;
    early_reads = 0;
    early_writes = 0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge cfg_clk);
      if (s_axil_arready)
        early_reads++;
      if (s_axil_wready)
        early_writes++;
    end
    @(negedge clk);
    cfg_rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    if (early_reads == 0 || early_writes == 0)
      fail("config reset: AXI4-Lite transfers not taken before the reset took effect");
    if (s_axil_arready !== 1'b1 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
      fail("config reset: AXI4-Lite transfers not taken in the first cycle after it");
    read_handshake_cycle = cycle;
    write_handshake_cycle = cycle;
    note($sformatf("AXI4-Lite read and write taken %0d and %0d times before the reset took effect, then at the %s",
                   early_reads, early_writes, "first edge after it"));
    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_rready = 1;
    s_axil_bready = 1;
    read_done = 0;
    write_done = 0;
    waited = 0;
    while (!(read_done && write_done)) begin
      @(posedge cfg_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rdata !== id_value || s_axil_rresp !== 2'b00)
          fail($sformatf("ID read after config reset: %h response %b", s_axil_rdata, s_axil_rresp));
        read_done = 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("CTRL write after config reset: response %b", s_axil_bresp));
        write_done = 1;
      end
      @(negedge clk);
      if (read_done)
        s_axil_rready = 0;
      if (write_done)
        s_axil_bready = 0;
      if (++waited > 100)
        fail("AXI4-Lite responses missing after config reset");
    end
    axil_lock = 0;
    ctrl_known[0] = value[0];
    ctrl_known[1] = value[1];
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, value, "CTRL written in the first cycle after config reset");
    ctrl_settled = 1;
    ctrl_hold = 0;
  endtask

  task automatic test_empty_long();
    policy = POLICY_INTERLEAVE;
    load_case("empty_long");
    set_ready(0, 0, 1, 1);
    lane_limit = '{6, 6};
    feed_on = 1;
    wait_idle(20000, "empty blocks");
    final_checks();
    note("65,536 bytes with an absorbed TLAST, 65,537 bytes split");
    release_all_blocks();
    wait_idle(400000, "long blocks");
    final_checks();
    write_register(ADDR_STATUS, 32'h30);
    expected_overrun = '{0, 0};
    final_checks();
    byteless_ends();
    empty_burst();
  endtask

  // Skewed blocks closed by a TKEEP = 0 TLAST beat: back to back, then with gaps, then short blocks right
  // behind long ones under heavy backpressure, so that their end tokens wait in the lane while the output holds it.
  task automatic byteless_ends();
    note("skewed blocks closed by byteless TLAST beats");
    policy = POLICY_INTERLEAVE;
    load_case("byteless");
    set_ready(0, 0, 1, 1);
    lane_limit = '{20, 20};
    wait_idle(50000, "byteless ends, back to back");
    policy = POLICY_RANDOM;
    gap_percent = 40;
    set_ready(0, 6, 1, 6);
    lane_limit = '{24, 24};
    wait_idle(50000, "byteless ends, gaps and stalls");
    gap_percent = 0;
    policy = POLICY_INTERLEAVE;
    set_ready(8, 60, 1, 3);
    release_all_blocks();
    wait_idle(100000, "byteless ends, lane held by the output");
    set_ready(0, 0, 1, 1);
    final_checks();
  endtask

  // Empty blocks arrive one per cycle and leave eight beats each, so the lane stalls with end tokens in every
  // stage. The blocks between the runs end in 0xFF, which the end tokens carry as their byte.
  task automatic empty_burst();
    note("runs of empty blocks that stall the lane");
    policy = POLICY_INTERLEAVE;
    load_case("empty_burst");
    set_ready(0, 0, 1, 1);
    lane_limit = '{24, 24};
    wait_idle(20000, "empty runs, output free");
    set_ready(20, 120, 1, 4);
    release_all_blocks();
    wait_idle(50000, "empty runs, output stalls");
    set_ready(0, 0, 1, 1);
    final_checks();
  endtask

  // The block's first beat waits in the input stage of a lane stalled on output, then CTRL flips.
  task automatic test_ctrl_order();
    longint start;
    policy = POLICY_INTERLEAVE;
    load_case("ctrl_order");
    lane_limit = '{0, 0};
    feed_on = 1;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        ready_hold = 1;
        lane_limit[lane] += 5;
        start = cycle;
        while (!source_done()) begin
          @(posedge clk);
          last_progress = cycle;
          if (cycle - start > 2000)
            fail("filler blocks not taken");
        end
        wait_cycles(200);
        last_progress = cycle;
        expect_register(ADDR_STATUS, 32'h3, 32'h1 << dut_lane(lane), "STATUS busy while stalled");
        lane_limit[lane] += 1;
        start = cycle;
        while (!source_done()) begin
          @(posedge clk);
          last_progress = cycle;
          if (cycle - start > 2000)
            fail("block not taken while the lane is stalled");
        end
        wait_cycles(20);
        ready_hold = 0;
        set_ready(0, 0, 1, 1);
        lane_limit[lane] += 1;
        wait_idle(20000, $sformatf("round %0d lane %0d", round, lane));
      end
    end
    final_checks();
  endtask

  // MAIN
  initial begin : main
    failed = 0;
    monitor_on = 0;
    lanes = 1;
    id_value = '0;
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (6) @(posedge clk);
    monitor_on = 1;
    last_progress = cycle;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (8) @(posedge clk);
    axil_read(ADDR_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== ID_NAME || !(lanes inside {1, 2}))
      fail($sformatf("ID reads %h", id_value));
    ctrl_settled = 1;
    note($sformatf("start, %0d lanes, seed %0d, period %0.3f ns", lanes, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "rates": test_rates();
      "idle_tail": test_idle_tail();
      "stall_words": test_stall_words();
      "block_change": test_block_change();
      "pending_stall": test_pending_stall();
      "counters": test_counters();
      "resets": test_resets();
      "empty_long": test_empty_long();
      "ctrl_order": test_ctrl_order();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE cycles %0d", cycle);
    note("done");
    $display("BENCH PASS");
    $finish;
  end

endmodule
