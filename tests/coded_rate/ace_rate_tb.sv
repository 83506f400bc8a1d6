`timescale 1ns/1ps

module ace_rate_tb;

  // RECORD KINDS
  localparam int KIND_BLOCK = 1;
  localparam int KIND_BEAT = 2;
  localparam int KIND_PATTERN = 3;
  localparam int KIND_EXPECT = 4;
  localparam int KIND_END = 15;

  localparam int RECORDS = 1 << 16;
  localparam int WATCHDOG_CYCLES = 400_000;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;

  // CLOCKS AND PORTS
  real period_ns;
  real high_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  longint cycle;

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

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 0;
    cfg_clk = 0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      clk = 0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // FAILURE
  bit failed;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("[%0d] %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog: run exceeded its cycle budget");

  // BYTE FORMULAS
  function automatic logic [7:0] formula_byte(input int unsigned formula, input int unsigned key,
                                              input int unsigned index);
    int unsigned h;
    if (formula == 0) begin
      if ((index & 63) == 63)
        return 8'(32'h62 + (index >> 6) % 5);
      return 8'h61;
    end
    if (formula == 4)
      return 8'hFF;
    if (formula == 6)
      case (index & 3)
        0, 1: return 8'h00;
        2: return 8'h80;
        default: return 8'h3F;
      endcase
    if (formula == 7)
      case (index % 3)
        0: return 8'h33;
        1: return 8'h99;
        default: return 8'hCC;
      endcase
    if (formula == 8)
      return index[0] ? 8'hFF : 8'h00;
    if (formula == 9) begin
      if (index[0])
        return 8'h00;
      index = index >> 1;
    end
    h = index * 32'h9E37_79B1 + key * 32'h7F4A_7C15;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    if (formula == 1)
      return h[31:24];
    if (formula == 3 || formula == 9)
      return 8'(32'h61 + h % 26);
    if (formula == 5)
      case (h[31:30])
        2'd0: return 8'h61;
        2'd1: return 8'h63;
        2'd2: return 8'h67;
        default: return 8'h74;
      endcase
    return {4'h6, h[31:28]};
  endfunction

  // CASE FILE
  // Pattern records go out as beats of beat_bytes kept bytes at random places in the beat, beat records as
  // they are. Every lane's expected beats are queued up front, since each level keeps block order.
  typedef struct packed {
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } beat_t;

  logic [95:0] records [RECORDS];
  beat_t beats [2][$];
  beat_t expect_queue [2][8][$];
  longint case_bytes [2];
  int case_blocks [2];
  int case_order;
  int beat_bytes;
  int lanes;

  function automatic logic [7:0] spread_keep(input int count);
    logic [7:0] keep;
    keep = '0;
    if (count >= 8)
      return 8'hFF;
    while ($countones(keep) < count)
      keep[$urandom_range(7)] = 1'b1;
    return keep;
  endfunction

  task automatic expand_pattern(input int lane, input logic [95:0] record);
    int unsigned start;
    int unsigned total;
    int unsigned index;
    beat_t beat;
    start = record[63:32];
    total = 8 * record[31:0];
    index = 0;
    while (index < total) begin
      beat.keep = spread_keep(total - index < beat_bytes ? total - index : beat_bytes);
      beat.data = {$urandom, $urandom};
      for (int position = 0; position < 8; position++)
        if (beat.keep[position]) begin
          beat.data[8*position+:8] = formula_byte(record[79:72], record[71:64], start + index);
          index++;
        end
      beat.last = record[80] && index == total;
      beats[lane].push_back(beat);
    end
    case_bytes[lane] += total;
  endtask

  task automatic load_case(input string name);
    string path;
    int index;
    int kind;
    int lane;
    logic [95:0] record;
    beat_t beat;
    path = {"tests/cases/", name, ".hex"};
    for (index = 0; index < RECORDS; index++)
      records[index] = '0;
    $readmemh(path, records);
    case_order = -1;
    for (index = 0; index < RECORDS; index++) begin
      record = records[index];
      kind = int'(record[95:92]);
      lane = int'(record[88]);
      if (kind == KIND_END)
        break;
      if (lane >= lanes)
        continue;
      case (kind)
        KIND_BLOCK: begin
          case_blocks[lane]++;
          if (case_order >= 0 && case_order != int'(record[84]))
            fail($sformatf("%s: blocks of both orders", path));
          case_order = int'(record[84]);
        end
        KIND_BEAT: begin
          beat.last = record[80];
          beat.keep = record[79:72];
          beat.data = record[63:0];
          beats[lane].push_back(beat);
          case_bytes[lane] += $countones(beat.keep);
        end
        KIND_PATTERN: expand_pattern(lane, record);
        KIND_EXPECT: begin
          beat.last = record[80];
          beat.keep = record[79:72];
          beat.data = record[63:0];
          expect_queue[lane][record[86:84]].push_back(beat);
        end
        default: fail($sformatf("%s: record %0d has kind %0d", path, index, kind));
      endcase
    end
    if (index == RECORDS || case_order < 0)
      fail($sformatf("%s: no blocks or no end record", path));
  endtask

  // AXI4-LITE MASTER
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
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
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done |= s_axil_wvalid && s_axil_wready;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (++waited > 100)
        fail("AXI4-Lite write: no handshake");
    end
    s_axil_bready = 1;
    do begin
      @(posedge cfg_clk);
      if (++waited > 200)
        fail("AXI4-Lite write: no response");
    end while (!s_axil_bvalid);
    @(negedge clk);
    s_axil_bready = 0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 100)
        fail("AXI4-Lite read: no handshake");
    end while (!s_axil_arready);
    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    do begin
      @(posedge cfg_clk);
      if (++waited > 200)
        fail("AXI4-Lite read: no response");
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(negedge clk);
    s_axil_rready = 0;
  endtask

  // SOURCE
  // tvalid stays high from the first beat to the last. With two lanes TDEST alternates on every beat while both
  // lanes have beats left.
  int source_lane;
  longint accepted_bytes [2];
  longint accept_first [2];
  longint accept_last [2];

  function automatic bit beats_left();
    return beats[0].size() + beats[1].size() != 0;
  endfunction

  function automatic void present();
    beat_t beat;
    if (beats[source_lane].size() == 0)
      source_lane = 1 - source_lane;
    beat = beats[source_lane][0];
    s_axis_tdata = beat.data;
    s_axis_tkeep = beat.keep;
    s_axis_tlast = beat.last;
    s_axis_tdest = 1'(source_lane);
    s_axis_tvalid = 1;
  endfunction

  // PORT RATE
  // Once the port has held off a beat, the lane FIFOs stay full and every accept waits for a pop, so a beat is
  // taken a fixed number of cycles after the lane finished the beat a fixed number of places ahead of it. When
  // every block has one shape, the cycles between the first beats of two blocks are then the bytes of the blocks
  // between them, plus the cycles the lane lost.
  bit held_off;
  longint block_start [2][$];
  bit block_paced [2][$];
  longint block_bytes [2][$];
  string block_shape [2][$];
  string open_shape [2];
  longint open_bytes [2];

  function automatic void note_beat(input int lane, input beat_t beat);
    if (open_shape[lane] == "") begin
      block_start[lane].push_back(cycle);
      block_paced[lane].push_back(held_off);
    end
    open_shape[lane] = {open_shape[lane], $sformatf("%0d ", $countones(beat.keep))};
    open_bytes[lane] += $countones(beat.keep);
    if (beat.last) begin
      block_shape[lane].push_back(open_shape[lane]);
      block_bytes[lane].push_back(open_bytes[lane]);
      open_shape[lane] = "";
      open_bytes[lane] = 0;
    end
  endfunction

  // The window starts one block after the first paced one and ends at the first beat of the last block.
  task automatic check_lost(input int max_lost);
    for (int lane = 0; lane < lanes; lane++) begin
      int first;
      int final_block;
      longint bytes;
      longint lost;
      first = -1;
      for (int index = 0; index < block_paced[lane].size(); index++)
        if (first < 0 && block_paced[lane][index])
          first = index + 1;
      final_block = block_start[lane].size() - 1;
      if (first < 0 || final_block - first < 4) begin
        fail($sformatf("lane %0d: too few blocks after the port held off a beat to count lost cycles", lane));
        continue;
      end
      for (int index = 1; index < block_shape[lane].size(); index++)
        if (block_shape[lane][index] != block_shape[lane][0])
          fail($sformatf("lane %0d: block %0d has beats of %s bytes, block 0 of %s, and lost cycles need one shape",
                         lane, index, block_shape[lane][index], block_shape[lane][0]));
      bytes = 0;
      for (int index = first; index < final_block; index++)
        bytes += block_bytes[lane][index];
      lost = block_start[lane][final_block] - block_start[lane][first] - bytes;
      $display("LOST lane %0d %0d cycles in blocks %0d to %0d, %0d bytes", lane, lost, first, final_block - 1, bytes);
      if (lost < 0)
        fail($sformatf("lane %0d: %0d lost cycles, the port count is broken", lane, lost));
      if (lost > max_lost)
        fail($sformatf("lane %0d: %0d cycles lost at the port, at most %0d allowed", lane, lost, max_lost));
    end
  endtask

  // WHOLE-CASE LOSS
  // Lost cycles over the whole case are the cycles from the first to the last accepted beat on any lane, less the
  // kept bytes accepted on the busiest lane. Unlike check_lost it needs no blocks of one shape.
  task automatic check_span_lost(input int max_span_lost);
    longint first;
    longint last;
    longint bytes;
    longint lost;
    first = accept_first[0];
    last = accept_last[0];
    bytes = accepted_bytes[0];
    for (int lane = 1; lane < lanes; lane++) begin
      if (accept_first[lane] < first)
        first = accept_first[lane];
      if (accept_last[lane] > last)
        last = accept_last[lane];
      if (accepted_bytes[lane] > bytes)
        bytes = accepted_bytes[lane];
    end
    lost = last - first + 1 - bytes;
    $display("SPAN %0d cycles lost from cycle %0d to %0d, %0d bytes on the busiest lane", lost, first, last, bytes);
    if (bytes == 0 || lost < 0)
      fail($sformatf("%0d lost cycles on %0d bytes, the span count is broken", lost, bytes));
    else if (lost > max_span_lost)
      fail($sformatf("%0d cycles lost over the case, at most %0d allowed", lost, max_span_lost));
  endtask

  // A gap of one idle cycle after every gap_every beats, for the self-test of the rate check and for cases that need
  // the lane's FIFO empty behind a beat (tlast_late_long on one lane).
  task automatic send_all(input int gap_every);
    beat_t beat;
    longint sent;
    sent = 0;
    @(negedge clk);
    present();
    while (s_axis_tvalid) begin
      @(posedge clk);
      if (!s_axis_tready)
        held_off = 1;
      if (s_axis_tready) begin
        beat = beats[source_lane].pop_front();
        note_beat(source_lane, beat);
        sent++;
        if (beat.keep != 0) begin
          if (accepted_bytes[source_lane] == 0)
            accept_first[source_lane] = cycle;
          accept_last[source_lane] = cycle;
          accepted_bytes[source_lane] += $countones(beat.keep);
        end
        @(negedge clk);
        if (gap_every > 0 && sent % gap_every == 0 && beats_left()) begin
          s_axis_tvalid = 0;
          @(negedge clk);
        end
        if (!beats_left()) begin
          s_axis_tvalid = 0;
          s_axis_tkeep = '0;
          s_axis_tlast = 0;
        end else begin
          if (lanes == 2)
            source_lane = 1 - source_lane;
          present();
        end
      end
    end
  endtask

  // OUTPUT CHECK
  longint output_beats;
  longint last_output;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      beat_t expected;
      int lane;
      int level;
      lane = int'(m_axis_tid);
      level = int'(m_axis_tuser[2:0]);
      output_beats++;
      last_output = cycle;
      if (lane >= lanes || expect_queue[lane][level].size() == 0)
        fail($sformatf("lane %0d level %0d: unexpected beat %h keep %h", lane, level, m_axis_tdata,
                       m_axis_tkeep));
      expected = expect_queue[lane][level].pop_front();
      if (m_axis_tkeep !== expected.keep || m_axis_tuser[3] !== expected.last || m_axis_tlast !== expected.last)
        fail($sformatf("lane %0d level %0d: keep %h last %b, model keep %h last %b", lane, level, m_axis_tkeep,
                       m_axis_tuser[3], expected.keep, expected.last));
      for (int position = 0; position < 8; position++)
        if (expected.keep[position] && m_axis_tdata[8*position+:8] !== expected.data[8*position+:8])
          fail($sformatf("lane %0d level %0d: byte %0d is %h, model %h", lane, level, position,
                         m_axis_tdata[8*position+:8], expected.data[8*position+:8]));
    end
  end

  function automatic bit expectations_empty();
    for (int lane = 0; lane < 2; lane++)
      for (int level = 0; level < 8; level++)
        if (expect_queue[lane][level].size() != 0)
          return 0;
    return 1;
  endfunction

  // MAIN
  initial begin : main
    string case_name;
    logic [31:0] data;
    int gap_every;
    int max_lost;
    int max_span_lost;
    failed = 0;
    held_off = 0;
    open_shape = '{"", ""};
    open_bytes = '{0, 0};
    output_beats = 0;
    last_output = 0;
    source_lane = 0;
    case_bytes = '{0, 0};
    case_blocks = '{0, 0};
    accepted_bytes = '{0, 0};
    accept_first = '{0, 0};
    accept_last = '{0, 0};
    rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tdest = 0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");
    if (!$value$plusargs("beat_bytes=%d", beat_bytes))
      beat_bytes = 8;
    if (!$value$plusargs("gap_every=%d", gap_every))
      gap_every = 0;
    if (!$value$plusargs("max_lost=%d", max_lost))
      max_lost = -1;
    if (!$value$plusargs("max_span_lost=%d", max_span_lost))
      max_span_lost = -1;
    if (!(beat_bytes inside {[1:8]}))
      fail($sformatf("beat_bytes %0d is not 1 to 8", beat_bytes));
    if ((max_lost >= 0 || max_span_lost >= 0) && gap_every > 0)
      fail("+max_lost and +max_span_lost need the port held busy, so no +gap_every");
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(posedge clk);

    axil_read(ADDR_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h41_4345 || !(lanes inside {1, 2}))
      fail($sformatf("ID reads %h", data));
    load_case(case_name);
    axil_write(ADDR_CTRL, case_order ? {30'b0, lanes == 2, 1'b1} : 32'h0);
    for (int lane = 0; lane < lanes; lane++)
      $display("CASE lane %0d blocks %0d bytes %0d beats %0d", lane, case_blocks[lane], case_bytes[lane],
               beats[lane].size());
    repeat (10) @(posedge clk);

    send_all(gap_every);
    while (!expectations_empty()) begin
      @(posedge clk);
      if (cycle - last_output > 5000)
        fail("output stopped with beats outstanding");
    end
    repeat (20) @(posedge clk);
    if (max_lost >= 0)
      check_lost(max_lost);
    for (int lane = 0; lane < lanes; lane++)
      $display("INPUT lane %0d first %0d last %0d bytes %0d", lane, accept_first[lane], accept_last[lane],
               accepted_bytes[lane]);
    if (max_span_lost >= 0)
      check_span_lost(max_span_lost);
    if (!failed) begin
      $display("%0d output beats match the model", output_beats);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
