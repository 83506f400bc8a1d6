// Byte packing, carry resolution, flush and release queue of one substream.
module ace_packer (
  input  logic       clk,            // lane clock
  input  logic       rst,
  input  logic       advance,

  input  logic       w1_valid,
  input  logic       w1_first,
  input  logic       w1_last,
  input  logic       w1_nobyte,
  input  logic       carry,
  input  logic [2:0] shift,
  input  logic [4:0] bits,
  input  logic [8:0] low,
  input  logic       settled,

  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  input  logic       byte_ready,
  output logic       run_valid,
  output logic [3:0] run_stop,       // lane where the run ends, 8 beyond the beat
  input  logic       run_close,
  input  logic [2:0] fill,

  output logic       stall_request,
  output logic       busy
);

  localparam int DEPTH = 6;   // records per queue

  // PARTIAL BYTE
  // The partial byte is held left aligned, with partial_count_q bits in use.
  logic [7:0]  partial_q;
  logic [2:0]  partial_count_q;
  logic [7:0]  cache_q;
  logic        cache_valid_q;
  logic [15:0] pending_q;

  logic        decision;
  logic        flush;
  logic        carry_in;
  logic [8:0]  carry_sum;
  logic        carry_release;
  logic [7:0]  partial_carried;
  logic [2:0]  bit_count;
  logic [4:0]  bits_kept;
  logic [12:0] window;
  logic [3:0]  total;
  logic        byte_done;
  logic [7:0]  completed;
  logic [7:0]  partial_next;
  logic [2:0]  partial_count_next;

  assign decision        = w1_valid & ~w1_nobyte;
  assign flush           = w1_valid & w1_last;
  assign carry_in        = decision & carry;
  assign carry_sum       = {1'b0, partial_q} + (9'h100 >> partial_count_q);
  assign carry_release   = carry_in & carry_sum[8];
  assign partial_carried = carry_in ? carry_sum[7:0] : partial_q;

  assign bit_count          = decision ? shift : 3'd0;
  assign bits_kept          = bits & ~(5'b11111 >> bit_count);
  assign window             = {partial_carried, 5'd0} | ({bits_kept, 8'd0} >> partial_count_q);
  assign total              = {1'b0, partial_count_q} + {1'b0, bit_count};
  assign byte_done          = total[3];
  assign completed          = window[12:5];
  assign partial_next       = byte_done ? {window[4:0], 3'd0} : window[12:5];
  assign partial_count_next = total[2:0];

  // CACHE AND PENDING RUN
  logic        cache_kept;
  logic        run_grow;
  logic        byte_release;
  logic        settle_release;
  logic [7:0]  cache_next;
  logic        cache_valid_next;
  logic [15:0] pending_next;

  assign cache_kept       = cache_valid_q & ~carry_release;
  assign run_grow         = byte_done & cache_kept & (completed == 8'hFF);
  assign byte_release     = byte_done & cache_kept & (completed != 8'hFF);
  assign cache_next       = (byte_done & ~run_grow) ? completed : cache_q;
  assign cache_valid_next = byte_done | cache_kept;

  // A settled decision leaves no carry that could reach the cache or the run,
  // so they leave now, with the byte completed in this cycle, instead of
  // waiting for the next byte other than 0xFF.
  assign settle_release = decision & settled & ~flush & cache_valid_next & ~carry_release & ~byte_release;

  always_comb begin
    if (carry_release | byte_release) begin
      pending_next = 16'd0;
    end else if (run_grow) begin
      pending_next = pending_q + 16'd1;
    end else begin
      pending_next = pending_q;
    end
  end

  // FLUSH
  // Nine bits of low, then zeros up to the byte boundary, always give two bytes.
  logic [8:0]  flush_low;
  logic [15:0] flush_window;

  assign flush_low    = (w1_nobyte & w1_first) ? 9'd0 : low;
  assign flush_window = {partial_next, 8'd0} | ({flush_low, 7'd0} >> partial_count_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_q       <= 8'd0;
      partial_count_q <= 3'd0;
      cache_valid_q   <= 1'b0;
      pending_q       <= 16'd0;
    end else if (advance & w1_valid) begin
      partial_q       <= flush ? 8'd0 : partial_next;
      partial_count_q <= flush ? 3'd0 : partial_count_next;
      cache_valid_q   <= ~flush & ~settle_release & cache_valid_next;
      pending_q       <= (flush | settle_release) ? 16'd0 : pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & w1_valid) begin
      cache_q <= cache_next;
    end
  end

  // The flush records move on with the token to W2 and enter the queue there,
  // where the packer works on the next block's first byte and releases nothing.
  logic        flush_q;
  logic        tail_valid_q;
  logic [7:0]  tail_first_q;
  logic [15:0] tail_length_q;
  logic [7:0]  end_first_q;
  logic [7:0]  end_second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else if (advance) begin
      flush_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & flush) begin
      tail_valid_q  <= cache_valid_next;
      tail_first_q  <= cache_next;
      tail_length_q <= pending_next;
      end_first_q   <= flush_window[15:8];
      end_second_q  <= flush_window[7:0];
    end
  end

  // RELEASE RECORDS
  // A record is a first byte and a run of 0xFF or 0x00 bytes. A packer pushes
  // at most one record per decision, and the flush two in W2. The closing
  // record of a block holds the two flush bytes, the second one in the
  // length field, because its run is always that single byte.
  logic        release_valid;
  logic [7:0]  release_first;
  logic        push_first;
  logic        push_second;
  logic [7:0]  push_first_data;
  logic        push_first_ones;
  logic [15:0] push_first_length;
  logic        push_first_last;
  logic [1:0]  push_count;

  assign release_valid = carry_release | byte_release | settle_release;
  assign release_first = carry_release ? cache_q + 8'd1 : (settle_release ? cache_next : cache_q);

  always_comb begin
    if (flush_q & tail_valid_q) begin
      push_first_data   = tail_first_q;
      push_first_ones   = 1'b1;
      push_first_length = tail_length_q;
      push_first_last   = 1'b0;
    end else if (flush_q) begin
      push_first_data   = end_first_q;
      push_first_ones   = 1'b0;
      push_first_length = {8'd0, end_second_q};
      push_first_last   = 1'b1;
    end else begin
      push_first_data   = release_first;
      push_first_ones   = ~carry_release;
      push_first_length = settle_release ? pending_next : pending_q;
      push_first_last   = 1'b0;
    end
  end

  assign push_first  = advance & (flush_q | release_valid);
  assign push_second = advance & flush_q & tail_valid_q;
  assign push_count  = {1'b0, push_first} + {1'b0, push_second};

  // QUEUE
  logic [7:0]  entry_first_q  [DEPTH];
  logic        entry_ones_q   [DEPTH];
  logic [15:0] entry_length_q [DEPTH];
  logic        entry_last_q   [DEPTH];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  tail_second;
  logic [2:0]  count_q;

  function automatic logic [2:0] wrap(input logic [2:0] pointer, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {2'd0, step};
    return (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : sum[2:0];
  endfunction

  assign tail_second = wrap(tail_q, 2'd1);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push_first & (tail_q == 3'(entry))) begin
        entry_first_q[entry]  <= push_first_data;
        entry_ones_q[entry]   <= push_first_ones;
        entry_length_q[entry] <= push_first_length;
        entry_last_q[entry]   <= push_first_last;
      end else if (push_second & (tail_second == 3'(entry))) begin
        entry_first_q[entry]  <= end_first_q;
        entry_ones_q[entry]   <= 1'b0;
        entry_length_q[entry] <= {8'd0, end_second_q};
        entry_last_q[entry]   <= 1'b1;
      end
    end
  end

  // DRAIN
  // The head record leaves the queue with its first byte. The drain registers
  // then hold its run, or the second flush byte of a closing record.
  logic        run_active_q;
  logic        second_q;
  logic        ones_q;
  logic [15:0] run_end_q;     // run end, counted from the first lane of the assembly beat
  logic [7:0]  head_first;
  logic        head_ones;
  logic [15:0] head_length;
  logic        head_last;
  logic        run_done;
  logic        emit;
  logic        pop;

  assign head_first  = entry_first_q[head_q];
  assign head_ones   = entry_ones_q[head_q];
  assign head_length = entry_length_q[head_q];
  assign head_last   = entry_last_q[head_q];

  always_comb begin
    if (~run_active_q) begin
      byte_data = head_first;
    end else if (second_q) begin
      byte_data = run_end_q[7:0];
    end else begin
      byte_data = {8{ones_q}};
    end
  end

  assign byte_valid = run_active_q ? second_q : (count_q != 3'd0);
  assign byte_last  = run_active_q & second_q;
  assign run_valid  = run_active_q & ~second_q;
  assign run_stop   = (run_end_q[15:3] != 13'd0) ? 4'd8 : {1'b0, run_end_q[2:0]};
  assign run_done   = (run_end_q[15:3] == 13'd0) | ((run_end_q == 16'd8) & run_close);
  assign emit       = byte_valid & byte_ready;
  assign pop        = emit & ~run_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active_q <= 1'b0;
    end else if (pop) begin
      run_active_q <= head_last | (head_length != 16'd0);
    end else if (emit | (run_valid & run_done)) begin
      run_active_q <= 1'b0;
    end
  end

  // The first byte moves the fill on by one, and wraps when it closes the beat.
  always_ff @(posedge clk) begin
    if (pop) begin
      second_q  <= head_last;
      ones_q    <= head_ones;
      run_end_q <= head_last ? head_length : head_length + {13'd0, fill + 3'd1};
    end else if (run_valid & run_close) begin
      run_end_q <= {run_end_q[15:3] - 13'd1, run_end_q[2:0]};
    end
  end

  // OCCUPANCY
  logic [2:0] count_next;
  logic [2:0] room_needed;

  assign count_next = count_q + {1'b0, push_count} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q  <= 3'd0;
      tail_q  <= 3'd0;
      count_q <= 3'd0;
    end else begin
      head_q  <= wrap(head_q, {1'b0, pop});
      tail_q  <= wrap(tail_q, push_count);
      count_q <= count_next;
    end
  end

  // STALL REQUEST
  // The request becomes the next cycle's advance, so it reserves room for the
  // pushes of that cycle: two records if a flush will sit in W2, else one.
  assign room_needed   = (advance ? flush : flush_q) ? 3'd2 : 3'd1;
  assign stall_request = ({1'b0, count_next} + {1'b0, room_needed}) > 4'(DEPTH);
  assign busy          = (count_q != 3'd0) | run_active_q | flush_q;

  // CHECKS
  // A flush in W2 meets only the next block's first byte in W1, which never
  // releases, and a carry out of the partial byte always finds a full cache
  // below 0xFF, also after a settled release emptied it.
  // A run in the drain always ends above the fill level of the staging beat.
  // The flops can start at any value and rst reaches the lane a few edges
  // after rst_n, so nothing is checked before the first rst.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen & ~rst) begin
      assert (~advance | ~(flush_q & release_valid));
      assert (~advance | ~carry_release | (cache_valid_q & (cache_q != 8'hFF)));
      assert (count_next <= 3'(DEPTH));
      assert (~run_valid | (run_stop > {1'b0, fill}));
    end
  end
`endif

endmodule
