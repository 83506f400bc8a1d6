// One coding lane: eight level coders with their substream packing and staging.
module ace_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tok_valid,
  input  logic [7:0]  tok_byte,
  input  logic [1:0]  tok_ctx,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic        tok_nobyte,
  output logic        tok_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic [2:0]  out_level,
  output logic        out_last,
  input  logic        out_ready,
  output logic        busy,
  output logic        block_done
);

  // CLOCK GATES
  logic       lane_clk;
  logic       lane_enable;
  logic       level_enable;
  logic [7:0] level_clk;

  ace_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  for (genvar level = 0; level < 8; level++) begin : g_level_gate
    ace_clock_gate u_gate (
      .clk     (lane_clk),
      .en      (level_enable),
      .scan_en (scan_en),
      .gclk    (level_clk[level])
    );
  end

  // CONTROL
  logic       stall_request;
  logic       drain_busy;
  logic       advance;
  logic [7:0] a_byte;
  logic [1:0] a_ctx;
  logic       a_start;
  logic [7:0] r_byte;
  logic [1:0] r_ctx;
  logic       r_start;
  logic       r_decision;
  logic       match_c;
  logic       match_w1;
  logic       match_w2;
  logic [7:0] c_byte;
  logic [1:0] c_ctx;
  logic       w1_valid;
  logic       w1_first;
  logic       w1_last;
  logic       w1_nobyte;
  logic [7:0] w1_byte;
  logic [1:0] w1_ctx;
  logic       w1_decision;
  logic       w1_mark;
  logic [7:0] w2_byte;
  logic [1:0] w2_ctx;

  ace_lane_control u_control (
    .clk           (lane_clk),
    .rst           (rst),
    .tok_valid     (tok_valid),
    .tok_byte      (tok_byte),
    .tok_ctx       (tok_ctx),
    .tok_first     (tok_first),
    .tok_last      (tok_last),
    .tok_nobyte    (tok_nobyte),
    .tok_ready     (tok_ready),
    .stall_request (stall_request),
    .drain_busy    (drain_busy),
    .advance       (advance),
    .lane_enable   (lane_enable),
    .level_enable  (level_enable),
    .a_byte        (a_byte),
    .a_ctx         (a_ctx),
    .a_start       (a_start),
    .r_byte        (r_byte),
    .r_ctx         (r_ctx),
    .r_start       (r_start),
    .r_decision    (r_decision),
    .match_c       (match_c),
    .match_w1      (match_w1),
    .match_w2      (match_w2),
    .c_byte        (c_byte),
    .c_ctx         (c_ctx),
    .w1_valid      (w1_valid),
    .w1_first      (w1_first),
    .w1_last       (w1_last),
    .w1_nobyte     (w1_nobyte),
    .w1_byte       (w1_byte),
    .w1_ctx        (w1_ctx),
    .w1_decision   (w1_decision),
    .w1_mark       (w1_mark),
    .w2_byte       (w2_byte),
    .w2_ctx        (w2_ctx),
    .busy          (busy),
    .block_done    (block_done)
  );

  // LEVELS 0 TO 3
  logic       carry [8];
  logic [2:0] shift [8];
  logic [4:0] bits  [8];
  logic [8:0] low   [8];
  logic       settled [8];

  ace_level_flop #(.LEVEL(0)) u_level0 (
    .clk        (level_clk[0]),
    .r_byte     (r_byte),
    .r_ctx      (r_ctx),
    .r_start    (r_start),
    .r_decision (r_decision),
    .carry_q    (carry[0]),
    .shift_q    (shift[0]),
    .bits_q     (bits[0]),
    .low_q      (low[0]),
    .settled    (settled[0])
  );

  ace_level_flop #(.LEVEL(1)) u_level1 (
    .clk        (level_clk[1]),
    .r_byte     (r_byte),
    .r_ctx      (r_ctx),
    .r_start    (r_start),
    .r_decision (r_decision),
    .carry_q    (carry[1]),
    .shift_q    (shift[1]),
    .bits_q     (bits[1]),
    .low_q      (low[1]),
    .settled    (settled[1])
  );

  ace_level_flop #(.LEVEL(2)) u_level2 (
    .clk        (level_clk[2]),
    .r_byte     (r_byte),
    .r_ctx      (r_ctx),
    .r_start    (r_start),
    .r_decision (r_decision),
    .carry_q    (carry[2]),
    .shift_q    (shift[2]),
    .bits_q     (bits[2]),
    .low_q      (low[2]),
    .settled    (settled[2])
  );

  ace_level_flop #(.LEVEL(3)) u_level3 (
    .clk        (level_clk[3]),
    .r_byte     (r_byte),
    .r_ctx      (r_ctx),
    .r_start    (r_start),
    .r_decision (r_decision),
    .carry_q    (carry[3]),
    .shift_q    (shift[3]),
    .bits_q     (bits[3]),
    .low_q      (low[3]),
    .settled    (settled[3])
  );

  // LEVELS 4 TO 7
  ace_level_ram #(.LEVEL(4), .SLOTS(2), .DEPTH(32), .WIDTH(46)) u_level4 (
    .clk         (level_clk[4]),
    .a_byte      (a_byte),
    .a_ctx       (a_ctx),
    .a_start     (a_start),
    .r_byte      (r_byte),
    .r_ctx       (r_ctx),
    .r_start     (r_start),
    .r_decision  (r_decision),
    .match_c     (match_c),
    .match_w1    (match_w1),
    .match_w2    (match_w2),
    .c_byte      (c_byte),
    .c_ctx       (c_ctx),
    .w1_byte     (w1_byte),
    .w1_ctx      (w1_ctx),
    .w1_decision (w1_decision),
    .w1_mark     (w1_mark),
    .w2_byte     (w2_byte),
    .w2_ctx      (w2_ctx),
    .carry_q     (carry[4]),
    .shift_q     (shift[4]),
    .bits_q      (bits[4]),
    .low_q       (low[4]),
    .settled     (settled[4])
  );

  ace_level_ram #(.LEVEL(5), .SLOTS(2), .DEPTH(64), .WIDTH(64)) u_level5 (
    .clk         (level_clk[5]),
    .a_byte      (a_byte),
    .a_ctx       (a_ctx),
    .a_start     (a_start),
    .r_byte      (r_byte),
    .r_ctx       (r_ctx),
    .r_start     (r_start),
    .r_decision  (r_decision),
    .match_c     (match_c),
    .match_w1    (match_w1),
    .match_w2    (match_w2),
    .c_byte      (c_byte),
    .c_ctx       (c_ctx),
    .w1_byte     (w1_byte),
    .w1_ctx      (w1_ctx),
    .w1_decision (w1_decision),
    .w1_mark     (w1_mark),
    .w2_byte     (w2_byte),
    .w2_ctx      (w2_ctx),
    .carry_q     (carry[5]),
    .shift_q     (shift[5]),
    .bits_q      (bits[5]),
    .low_q       (low[5]),
    .settled     (settled[5])
  );

  ace_level_ram #(.LEVEL(6), .SLOTS(4), .DEPTH(64), .WIDTH(64)) u_level6 (
    .clk         (level_clk[6]),
    .a_byte      (a_byte),
    .a_ctx       (a_ctx),
    .a_start     (a_start),
    .r_byte      (r_byte),
    .r_ctx       (r_ctx),
    .r_start     (r_start),
    .r_decision  (r_decision),
    .match_c     (match_c),
    .match_w1    (match_w1),
    .match_w2    (match_w2),
    .c_byte      (c_byte),
    .c_ctx       (c_ctx),
    .w1_byte     (w1_byte),
    .w1_ctx      (w1_ctx),
    .w1_decision (w1_decision),
    .w1_mark     (w1_mark),
    .w2_byte     (w2_byte),
    .w2_ctx      (w2_ctx),
    .carry_q     (carry[6]),
    .shift_q     (shift[6]),
    .bits_q      (bits[6]),
    .low_q       (low[6]),
    .settled     (settled[6])
  );

  ace_level_ram #(.LEVEL(7), .SLOTS(4), .DEPTH(128), .WIDTH(64)) u_level7 (
    .clk         (level_clk[7]),
    .a_byte      (a_byte),
    .a_ctx       (a_ctx),
    .a_start     (a_start),
    .r_byte      (r_byte),
    .r_ctx       (r_ctx),
    .r_start     (r_start),
    .r_decision  (r_decision),
    .match_c     (match_c),
    .match_w1    (match_w1),
    .match_w2    (match_w2),
    .c_byte      (c_byte),
    .c_ctx       (c_ctx),
    .w1_byte     (w1_byte),
    .w1_ctx      (w1_ctx),
    .w1_decision (w1_decision),
    .w1_mark     (w1_mark),
    .w2_byte     (w2_byte),
    .w2_ctx      (w2_ctx),
    .carry_q     (carry[7]),
    .shift_q     (shift[7]),
    .bits_q      (bits[7]),
    .low_q       (low[7]),
    .settled     (settled[7])
  );

  // SUBSTREAMS
  logic [7:0]  packer_stall;
  logic [7:0]  packer_busy;
  logic [7:0]  staging_busy;
  logic [7:0]  beat_valid;
  logic [63:0] beat_data  [8];
  logic [2:0]  beat_count [8];
  logic [7:0]  beat_last;
  logic [7:0]  beat_taken;
  logic        merge_busy;

  for (genvar level = 0; level < 8; level++) begin : g_substream
    logic       byte_valid;
    logic [7:0] byte_data;
    logic       byte_last;
    logic       byte_ready;
    logic       run_valid;
    logic [3:0] run_stop;
    logic       run_close;
    logic [2:0] fill;

    ace_packer u_packer (
      .clk           (lane_clk),
      .rst           (rst),
      .advance       (advance),
      .w1_valid      (w1_valid),
      .w1_first      (w1_first),
      .w1_last       (w1_last),
      .w1_nobyte     (w1_nobyte),
      .carry         (carry[level]),
      .shift         (shift[level]),
      .bits          (bits[level]),
      .low           (low[level]),
      .settled       (settled[level]),
      .byte_valid    (byte_valid),
      .byte_data     (byte_data),
      .byte_last     (byte_last),
      .byte_ready    (byte_ready),
      .run_valid     (run_valid),
      .run_stop      (run_stop),
      .run_close     (run_close),
      .fill          (fill),
      .stall_request (packer_stall[level]),
      .busy          (packer_busy[level])
    );

    ace_staging u_staging (
      .clk        (lane_clk),
      .rst        (rst),
      .byte_valid (byte_valid),
      .byte_data  (byte_data),
      .byte_last  (byte_last),
      .byte_ready (byte_ready),
      .run_valid  (run_valid),
      .run_stop   (run_stop),
      .run_close  (run_close),
      .fill       (fill),
      .beat_valid (beat_valid[level]),
      .beat_data  (beat_data[level]),
      .beat_count (beat_count[level]),
      .beat_last  (beat_last[level]),
      .beat_taken (beat_taken[level]),
      .busy       (staging_busy[level])
    );
  end

  assign stall_request = |packer_stall;
  assign drain_busy    = (|packer_busy) | (|staging_busy) | merge_busy;

  // LANE MERGE
  ace_lane_merge u_merge (
    .clk        (lane_clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_count (beat_count),
    .beat_last  (beat_last),
    .beat_taken (beat_taken),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_level  (out_level),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .busy       (merge_busy)
  );

endmodule
