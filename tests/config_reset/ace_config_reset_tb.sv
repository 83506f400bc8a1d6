`timescale 1ns/1ps

module ace_config_reset_tb;

  localparam int KIND_BLOCK = 1;
  localparam int KIND_BEAT = 2;
  localparam int KIND_EXPECT = 4;
  localparam int KIND_END = 15;
  localparam int RECORDS = 256;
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

  // CHECK ACCOUNTING
  int passed;
  int failed;
  int errors;

  function automatic void error(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0d] error: %s", cycle, message);
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    errors = 0;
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
    while (!(address_done && data_done) && waited < 100) begin
      @(posedge cfg_clk);
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done |= s_axil_wvalid && s_axil_wready;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
    end
    s_axil_bready = 1;
    while (!s_axil_bvalid && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= 200 || s_axil_bresp !== 2'b00)
      error($sformatf("write to %h failed", address));
    @(negedge clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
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
      waited++;
    end while (!s_axil_arready && waited < 100);
    @(negedge clk);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 200);
    data = s_axil_rdata;
    if (waited >= 200 || s_axil_rresp !== 2'b00)
      error($sformatf("read of %h failed", address));
    @(negedge clk);
    s_axil_rready = 0;
  endtask

  // CASE FILE
  // Per lane, the same beat as an order-0 block and as an order-1 block, each with its expected beats.
  typedef struct packed {
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } beat_t;

  logic [95:0] records [RECORDS];
  beat_t block_beat [2];
  beat_t expect_queue [2][2][8][$];

  task automatic load_case(input string path);
    int index;
    int kind;
    int lane;
    int order;
    logic [95:0] record;
    beat_t beat;
    for (index = 0; index < RECORDS; index++)
      records[index] = '0;
    $readmemh(path, records);
    order = 0;
    for (index = 0; index < RECORDS; index++) begin
      record = records[index];
      kind = int'(record[95:92]);
      lane = int'(record[88]);
      if (kind == KIND_END)
        break;
      beat.last = record[80];
      beat.keep = record[79:72];
      beat.data = record[63:0];
      case (kind)
        KIND_BLOCK: order = int'(record[84]);
        KIND_BEAT: block_beat[lane] = beat;
        KIND_EXPECT: expect_queue[lane][order][record[86:84]].push_back(beat);
        default: error($sformatf("%s: record %0d has kind %0d", path, index, kind));
      endcase
    end
    if (index == RECORDS)
      error($sformatf("%s: no end record", path));
  endtask

  // OUTPUT CAPTURE
  beat_t seen [2][8][$];

  always @(posedge clk)
    if (rst_n && m_axis_tvalid && m_axis_tready)
      seen[m_axis_tid][m_axis_tuser[2:0]].push_back({m_axis_tuser[3], m_axis_tkeep, m_axis_tdata});

  function automatic bit block_out(input int lane);
    for (int level = 0; level < 8; level++)
      if (seen[lane][level].size() == 0 || !seen[lane][level][$].last)
        return 0;
    return 1;
  endfunction

  // Returns the order whose model output the lane gave, or -1 for neither.
  function automatic int order_seen(input int lane);
    for (int order = 0; order < 2; order++) begin
      bit same;
      same = 1;
      for (int level = 0; level < 8; level++) begin
        if (seen[lane][level].size() != expect_queue[lane][order][level].size()) begin
          same = 0;
          continue;
        end
        foreach (seen[lane][level][index]) begin
          beat_t got;
          beat_t want;
          got = seen[lane][level][index];
          want = expect_queue[lane][order][level][index];
          if (got.last != want.last || got.keep != want.keep)
            same = 0;
          for (int position = 0; position < 8; position++)
            if (want.keep[position] && got.data[8*position+:8] !== want.data[8*position+:8])
              same = 0;
        end
      end
      if (same)
        return order;
    end
    return -1;
  endfunction

  // CTRL AGAINST THE CONFIG RESET
  // K1 is the cfg_clk edge at which the config reset takes effect, the second that samples cfg_rst_n low, and
  // the AXI4-Lite ready outputs must be 0 after it. A beat accepted at a core edge takes CTRL as it was before
  // that edge, the rule the interface gives for a write taking effect at the edge that raises BVALID. So a
  // block accepted at K1 or earlier must use order-1, and one accepted after K1 order-0.
  task automatic sweep_config_reset(input int lane, input int lanes);
    int orders [$];
    int wanted [$];
    string orders_text;
    string wanted_text;
    longint k1_cycle;
    longint accept_cycle;
    bit ready_ok;
    bit same;
    int waited;
    logic [31:0] data;
    for (int offset = -3; offset <= 4; offset++) begin
      axil_write(ADDR_CTRL, lanes == 2 ? 32'h3 : 32'h1);
      axil_read(ADDR_CTRL, data);
      if (data[1:0] !== (lanes == 2 ? 2'b11 : 2'b01))
        error($sformatf("CTRL reads %h before the config reset", data));
      for (int level = 0; level < 8; level++)
        seen[lane][level].delete();
      ready_ok = 1;
      k1_cycle = -1;
      accept_cycle = -1;

      @(posedge cfg_clk);
      #(period_ns / 4);
      cfg_rst_n = 0;
      fork
        begin
          @(posedge cfg_clk);
          @(posedge cfg_clk);
          k1_cycle = cycle;
        end
        begin
          for (int core_edge = 1; core_edge <= 8; core_edge++) begin
            @(posedge clk);
            if ({s_axil_awready, s_axil_wready, s_axil_arready} !== (core_edge <= 4 ? 3'b111 : 3'b000))
              ready_ok = 0;
          end
        end
        begin
          repeat (3 + offset) @(posedge clk);
          @(negedge clk);
          s_axis_tdata = block_beat[lane].data;
          s_axis_tkeep = block_beat[lane].keep;
          s_axis_tlast = 1;
          s_axis_tdest = 1'(lane);
          s_axis_tvalid = 1;
          @(posedge clk);
          if (s_axis_tready)
            accept_cycle = cycle;
          @(negedge clk);
          s_axis_tvalid = 0;
          s_axis_tdata = {$urandom, $urandom};
          s_axis_tkeep = '0;
          s_axis_tlast = 0;
        end
      join
      if (!ready_ok)
        error("AWREADY, WREADY and ARREADY do not fall right after K1");
      if (accept_cycle - k1_cycle != offset)
        error($sformatf("beat accepted %0d core edges after K1, planned %0d", accept_cycle - k1_cycle, offset));

      repeat (4) @(posedge cfg_clk);
      @(negedge clk);
      cfg_rst_n = 1;
      waited = 0;
      while (!block_out(lane) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (20) @(posedge clk);
      orders.push_back(order_seen(lane));
      wanted.push_back(offset <= 0 ? 1 : 0);
      if (orders[$] < 0)
        error($sformatf("lane %0d, beat %0d core edges after K1: output matches neither order", lane, offset));
    end
    orders_text = "";
    wanted_text = "";
    same = 1;
    foreach (orders[index]) begin
      orders_text = {orders_text, $sformatf(" %0d", orders[index])};
      wanted_text = {wanted_text, $sformatf(" %0d", wanted[index])};
      same &= orders[index] == wanted[index];
    end
    $display("lane %0d: orders of blocks accepted at K1-3 to K1+4:%s, expected%s", lane, orders_text, wanted_text);
    check($sformatf("ctrl_at_config_reset_lane%0d", lane), same);
  endtask

  // TESTS
  initial begin : main
    logic [31:0] data;
    int lanes;
    passed = 0;
    failed = 0;
    errors = 0;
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
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(posedge clk);

    axil_read(ADDR_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h41_4345 || !(lanes inside {1, 2})) begin
      error($sformatf("ID reads %h", data));
      lanes = 1;
    end
    load_case("tests/cases/config_reset_order.hex");
    for (int lane = 0; lane < lanes; lane++)
      sweep_config_reset(lane, lanes);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
