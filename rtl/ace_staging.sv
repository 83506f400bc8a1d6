// Beat assembly of one substream, with a one-beat buffer toward the lane merge.
module ace_staging (
  input  logic        clk,           // lane clock
  input  logic        rst,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        byte_ready,
  input  logic        run_valid,
  input  logic [3:0]  run_stop,      // lane where the run ends, 8 beyond the beat
  output logic        run_close,
  output logic [2:0]  fill,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_count,    // bytes in the beat minus one
  output logic        beat_last,
  input  logic        beat_taken,

  output logic        busy
);

  // ASSEMBLY
  // Byte lanes above the fill level stay zero, so a short last beat carries
  // zeros in its unused lanes. A run writes all its lanes of the beat at once,
  // with its value on byte_data.
  logic [7:0]  assembly_q [7];
  logic [2:0]  fill_q;
  logic        beat_valid_q;
  logic        take;
  logic        close;
  logic [7:0]  run_lanes;
  logic [7:0]  lanes;
  logic [63:0] closing_beat;

  assign byte_ready = ~beat_valid_q | (~byte_last & (fill_q != 3'd7));
  assign take       = byte_valid & byte_ready;

  assign run_lanes = (8'hFF << fill_q) & ~8'(9'h1FF << run_stop);
  assign lanes     = run_valid ? run_lanes : 8'd1 << fill_q;

  // A run closes its beat also while the merge takes the buffered one, so
  // that one substream can send a beat every cycle. Single bytes wait for an
  // empty buffer to keep beat_taken off the queue pop and the stall request.
  assign run_close = run_valid & run_stop[3] & (~beat_valid_q | beat_taken);
  assign close     = (take & (byte_last | (fill_q == 3'd7))) | run_close;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      closing_beat[8*lane +: 8] = assembly_q[lane] | (lanes[lane] ? byte_data : 8'd0);
    end
    closing_beat[63:56] = lanes[7] ? byte_data : 8'd0;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (rst | close) begin
        assembly_q[lane] <= 8'd0;
      end else if (lanes[lane] & (run_valid | take)) begin
        assembly_q[lane] <= byte_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | close) begin
      fill_q <= 3'd0;
    end else if (run_valid) begin
      fill_q <= run_stop[3] ? 3'd7 : run_stop[2:0];
    end else if (take) begin
      fill_q <= fill_q + 3'd1;
    end
  end

  assign fill = fill_q;

  // BEAT BUFFER
  logic [63:0] beat_data_q;
  logic [2:0]  beat_count_q;
  logic        beat_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else if (close) begin
      beat_valid_q <= 1'b1;
    end else if (beat_taken) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      beat_data_q  <= closing_beat;
      beat_count_q <= run_valid ? 3'd7 : fill_q;
      beat_last_q  <= byte_last;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data  = beat_data_q;
  assign beat_count = beat_count_q;
  assign beat_last  = beat_last_q;
  assign busy       = beat_valid_q | (fill_q != 3'd0);

endmodule
