// AXI4-Lite register block with core-clock status bits and block counters.
module ace_regs #(
  parameter int LANES = 2
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        core_rst,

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

  output logic [1:0]  lane_order,       // CTRL order bits
  input  logic [1:0]  lane_busy,
  input  logic [1:0]  lane_overrun,     // event pulses
  input  logic [1:0]  lane_block_done,  // event pulses
  input  logic        tdest_error       // event pulse
);

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL    = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h08;
  localparam logic [7:0] ADDRESS_BLOCKS0 = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCKS1 = 8'h14;

  localparam logic [1:0] LANE_MASK = (LANES == 2) ? 2'b11 : 2'b01;

  // WRITE CHANNEL
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [7:0]  write_address_q;
  logic [1:0]  write_order_q;
  logic        write_order_strobe_q;
  logic [2:0]  write_clear_q;  // overrun 0, overrun 1, TDEST
  logic        write_fire;

  assign s_axil_awready = awready_q & ~cfg_rst;
  assign s_axil_wready  = wready_q & ~cfg_rst;
  assign s_axil_bvalid  = bvalid_q & ~cfg_rst;
  assign s_axil_bresp   = 2'b00;

  // Address and data are held until both have arrived and the response slot is free.
  assign write_fire = ~cfg_rst & ~awready_q & ~wready_q & ~bvalid_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        awready_q <= 1'b0;
      end else if (write_fire) begin
        awready_q <= 1'b1;
      end

      if (s_axil_wvalid & s_axil_wready) begin
        wready_q <= 1'b0;
      end else if (write_fire) begin
        wready_q <= 1'b1;
      end

      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_address_q <= s_axil_awaddr;
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_order_q        <= s_axil_wdata[1:0] & LANE_MASK;
      write_order_strobe_q <= s_axil_wstrb[0];
      write_clear_q[1:0]   <= s_axil_wdata[5:4] & {2{s_axil_wstrb[0]}};
      write_clear_q[2]     <= s_axil_wdata[8] & s_axil_wstrb[1];
    end
  end

  // CONTROL REGISTER
  logic [1:0] ctrl_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl_q <= 2'b00;
    end else if (write_fire & (write_address_q == ADDRESS_CTRL) & write_order_strobe_q) begin
      ctrl_q <= write_order_q;
    end
  end

  // The register clears one cfg_clk edge after the reset takes effect, so the
  // core sees the order bits gated from that edge on.
  assign lane_order = ctrl_q & {2{~cfg_rst}};

  // CLEAR REQUEST TOGGLES
  logic [2:0] clear_toggle_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_toggle_q <= 3'b000;
    end else if (write_fire & (write_address_q == ADDRESS_STATUS)) begin
      clear_toggle_q <= clear_toggle_q ^ write_clear_q;
    end
  end

  // CORE CLOCK STATUS
  // The toggles are sampled straight into the core clock domain because
  // cfg_clk comes from the same source and the path is timed as one period.
  // A config reset can return a toggle to 0 without a write, so the clear is
  // blocked in the core cycle after every cycle of config reset.
  logic [2:0]  clear_seen_q;
  logic        cfg_reset_seen_q;
  logic [2:0]  clear;
  logic [1:0]  busy_q;
  logic [1:0]  overrun_q;
  logic        tdest_sticky_q;
  logic [31:0] blocks_q [2];

  always_ff @(posedge clk) begin
    clear_seen_q     <= clear_toggle_q;
    cfg_reset_seen_q <= cfg_rst;
  end

  assign clear = (clear_toggle_q ^ clear_seen_q) & {3{~cfg_reset_seen_q}};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q         <= 2'b00;
      overrun_q      <= 2'b00;
      tdest_sticky_q <= 1'b0;
    end else begin
      busy_q         <= lane_busy;
      overrun_q      <= lane_overrun | (overrun_q & ~clear[1:0]);
      tdest_sticky_q <= tdest_error | (tdest_sticky_q & ~clear[2]);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_rst) begin
        blocks_q[lane] <= '0;
      end else if (lane_block_done[lane]) begin
        blocks_q[lane] <= blocks_q[lane] + 32'd1;
      end
    end
  end

  // READ CHANNEL
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_data;

  assign s_axil_arready = arready_q & ~cfg_rst;
  assign s_axil_rvalid  = rvalid_q & ~cfg_rst;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

  always_comb begin
    case (s_axil_araddr)
      ADDRESS_ID:      read_data = {24'h414345, 8'(LANES)};
      ADDRESS_CTRL:    read_data = {30'd0, ctrl_q};
      ADDRESS_STATUS:  read_data = {23'd0, tdest_sticky_q, 2'b00, overrun_q, 2'b00, busy_q};
      ADDRESS_BLOCKS0: read_data = blocks_q[0];
      ADDRESS_BLOCKS1: read_data = blocks_q[1];
      default:         read_data = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end else if (s_axil_arvalid & s_axil_arready) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b1;
    end else if (rvalid_q & s_axil_rready) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      rdata_q <= read_data;
    end
  end

endmodule
