// Lane feed that turns FIFO beats into coder tokens, one byte per cycle.
module ace_feed (
  input  logic        clk,
  input  logic        rst,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_keep,
  input  logic        push_last,
  input  logic        push_order,
  output logic        full,

  output logic        tok_valid,
  output logic [7:0]  tok_byte,
  output logic [1:0]  tok_ctx,
  output logic        tok_first,
  output logic        tok_last,
  output logic        tok_nobyte,
  input  logic        tok_ready,

  output logic        busy,
  output logic        overrun  // a byte opened a new block after a split
);

  // BEAT FIFO
  logic [63:0] fifo_data  [4];
  logic [7:0]  fifo_keep  [4];
  logic        fifo_last  [4];
  logic        fifo_order [4];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic        full_q;
  logic        pop;
  logic        pop_both;     // the head beat and a TKEEP = 0 TLAST beat behind it
  logic [2:0]  pop_count;
  logic [2:0]  count_next;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      fifo_data[write_pointer_q]  <= push_data;
      fifo_keep[write_pointer_q]  <= push_keep;
      fifo_last[write_pointer_q]  <= push_last;
      fifo_order[write_pointer_q] <= push_order;
    end
  end

  assign pop_count  = {1'b0, pop & pop_both, pop & ~pop_both};
  assign count_next = count_q + {2'b00, push_valid} - pop_count;

  // Full is a register, so a FIFO that pops while full takes no push in the
  // same cycle. This keeps the byte picker off the input stage timing path.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
      full_q          <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {1'b0, push_valid};
      read_pointer_q  <= read_pointer_q + pop_count[1:0];
      count_q         <= count_next;
      full_q          <= count_next == 3'd4;
    end
  end

  assign full = full_q;

  // BYTE PICKER
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_order;
  logic [7:0]  taken_q;  // bytes of the head beat already sent
  logic [7:0]  remaining;
  logic [7:0]  pick;
  logic        beat_done;
  logic [7:0]  pick_byte;

  assign head_valid = count_q != 3'd0;
  assign head_data  = fifo_data[read_pointer_q];
  assign head_last  = fifo_last[read_pointer_q];
  assign head_order = fifo_order[read_pointer_q];
  assign remaining  = fifo_keep[read_pointer_q] & ~taken_q;
  assign pick       = remaining & (~remaining + 8'd1);
  assign beat_done  = (remaining & ~pick) == 8'd0;

  // NEXT BEAT
  // A TKEEP = 0 TLAST beat already queued behind the head closes the block on
  // the head's last byte and leaves with it, so it never takes a cycle.
  logic [1:0]  next_pointer;
  logic        next_closes;

  assign next_pointer = read_pointer_q + 2'd1;
  assign next_closes  = (count_q >= 3'd2) & (fifo_keep[next_pointer] == 8'd0) & fifo_last[next_pointer];

  always_comb begin
    pick_byte = 8'd0;
    for (int index = 0; index < 8; index++) begin
      pick_byte = pick_byte | (head_data[8*index +: 8] & {8{pick[index]}});
    end
  end

  // TOKEN SELECTION
  // A head beat without a kept byte always carries TLAST. It ends the block,
  // unless the block was already closed at 65,536 bytes and TLAST is absorbed.
  logic        advance;
  logic        byte_token;
  logic        end_token;
  logic        byte_last;
  logic        split;
  logic        open_q;         // a byte of the current block was sent
  logic        absorb_q;       // block closed by the split, TLAST still due
  logic [15:0] byte_count_q;   // bytes sent in the open block
  logic [1:0]  previous_ctx_q;
  logic        tok_valid_q;
  logic        overrun_q;

  assign advance    = ~tok_valid_q | tok_ready;
  assign byte_token = head_valid & (remaining != 8'd0);
  assign end_token  = head_valid & (remaining == 8'd0) & ~absorb_q;
  assign split      = byte_count_q == 16'hffff;
  assign pop_both   = byte_token & beat_done & ~head_last & next_closes;
  assign byte_last  = (beat_done & head_last) | pop_both | split;
  assign pop        = advance & head_valid & beat_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 8'd0;
    end else if (advance & byte_token) begin
      taken_q <= beat_done ? 8'd0 : (taken_q | pick);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid_q  <= 1'b0;
      open_q       <= 1'b0;
      absorb_q     <= 1'b0;
      byte_count_q <= 16'd0;
      overrun_q    <= 1'b0;
    end else begin
      overrun_q <= advance & byte_token & absorb_q;
      if (advance) begin
        tok_valid_q <= byte_token | end_token;
        if (byte_token) begin
          open_q       <= ~byte_last;
          absorb_q     <= split & ~(beat_done & head_last) & ~pop_both;
          byte_count_q <= byte_last ? 16'd0 : (byte_count_q + 16'd1);
        end else if (head_valid) begin
          open_q       <= 1'b0;
          absorb_q     <= 1'b0;
          byte_count_q <= 16'd0;
        end
      end
    end
  end

  // TOKEN REGISTER
  always_ff @(posedge clk) begin
    if (advance & byte_token) begin
      tok_byte       <= pick_byte;
      tok_ctx        <= (head_order & open_q) ? previous_ctx_q : 2'd0;
      previous_ctx_q <= pick_byte[7:6];
    end
    if (advance & (byte_token | end_token)) begin
      tok_first  <= ~open_q;
      tok_last   <= byte_token ? byte_last : 1'b1;
      tok_nobyte <= ~byte_token;
    end
  end

  assign tok_valid = tok_valid_q;
  assign overrun   = overrun_q;
  assign busy      = head_valid | tok_valid_q | open_q;

endmodule
