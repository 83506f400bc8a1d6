// Miter of the packer and one mutant of it, for formal runs only.
module packer_miter (
  input logic       clk,
  input logic       rst,
  input logic       advance,
  input logic       w1_valid,
  input logic       w1_first,
  input logic       w1_last,
  input logic       w1_nobyte,
  input logic       carry,
  input logic [2:0] shift,
  input logic [4:0] bits,
  input logic [8:0] low,
  input logic       settled,
  input logic       byte_ready,
  input logic       run_close,
  input logic [2:0] fill
);

  localparam int DEPTH = `PACKER_DEPTH;

  // COPIES
  logic       original_byte_valid;
  logic [7:0] original_byte_data;
  logic       original_byte_last;
  logic       original_run_valid;
  logic [3:0] original_run_stop;
  logic       original_stall_request;
  logic       original_busy;
  logic       mutant_byte_valid;
  logic [7:0] mutant_byte_data;
  logic       mutant_byte_last;
  logic       mutant_run_valid;
  logic [3:0] mutant_run_stop;
  logic       mutant_stall_request;
  logic       mutant_busy;

  ace_packer_original original (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .w1_valid      (w1_valid),
    .w1_first      (w1_first),
    .w1_last       (w1_last),
    .w1_nobyte     (w1_nobyte),
    .carry         (carry),
    .shift         (shift),
    .bits          (bits),
    .low           (low),
    .settled       (settled),
    .byte_valid    (original_byte_valid),
    .byte_data     (original_byte_data),
    .byte_last     (original_byte_last),
    .byte_ready    (byte_ready),
    .run_valid     (original_run_valid),
    .run_stop      (original_run_stop),
    .run_close     (run_close),
    .fill          (fill),
    .stall_request (original_stall_request),
    .busy          (original_busy)
  );

  ace_packer_mutant mutant (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .w1_valid      (w1_valid),
    .w1_first      (w1_first),
    .w1_last       (w1_last),
    .w1_nobyte     (w1_nobyte),
    .carry         (carry),
    .shift         (shift),
    .bits          (bits),
    .low           (low),
    .settled       (settled),
    .byte_valid    (mutant_byte_valid),
    .byte_data     (mutant_byte_data),
    .byte_last     (mutant_byte_last),
    .byte_ready    (byte_ready),
    .run_valid     (mutant_run_valid),
    .run_stop      (mutant_run_stop),
    .run_close     (run_close),
    .fill          (fill),
    .stall_request (mutant_stall_request),
    .busy          (mutant_busy)
  );

  // STATE RELATION
  // A register left out here starts at a different value in each copy, so the proof fails rather than passes.
  logic             registers_equal;
  logic [DEPTH-1:0] entries_equal;
  logic [DEPTH-1:0] entries_related;

  assign registers_equal =
      original.partial_q       == mutant.partial_q       && original.partial_count_q == mutant.partial_count_q &&
      original.cache_q         == mutant.cache_q         && original.cache_valid_q   == mutant.cache_valid_q   &&
      original.pending_q       == mutant.pending_q       && original.flush_q         == mutant.flush_q         &&
      original.tail_valid_q    == mutant.tail_valid_q    && original.tail_first_q    == mutant.tail_first_q    &&
      original.tail_length_q   == mutant.tail_length_q   && original.end_first_q     == mutant.end_first_q     &&
      original.end_second_q    == mutant.end_second_q    && original.head_q          == mutant.head_q          &&
      original.tail_q          == mutant.tail_q          && original.count_q         == mutant.count_q         &&
      original.run_active_q    == mutant.run_active_q    && original.run_end_q       == mutant.run_end_q       &&
      original.second_q        == mutant.second_q        && (original.second_q || original.ones_q == mutant.ones_q);

  // The ones bit of an entry that holds a closing record is free, because the drain sends its length field instead.
  // It moves into the drain with the record, where it stays free while second_q is set.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entries_related[entry] =
          original.entry_first_q[entry]  == mutant.entry_first_q[entry]  &&
          original.entry_length_q[entry] == mutant.entry_length_q[entry] &&
          original.entry_last_q[entry]   == mutant.entry_last_q[entry]   &&
          (original.entry_last_q[entry] || original.entry_ones_q[entry] == mutant.entry_ones_q[entry]);
      entries_equal[entry] = entries_related[entry] && original.entry_ones_q[entry] == mutant.entry_ones_q[entry];
    end
  end

  // START
  // Flops without reset start at any value, the same in both copies.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
      assume (registers_equal && original.ones_q == mutant.ones_q && &entries_equal);
    end
  end

  // INVARIANTS
  // The pointers start at any value and are in the queue only after the first reset.
`ifndef OUTPUTS_ONLY
  always_comb begin
    registers: assert (registers_equal);
    entries: assert (&entries_related);
    if (!first) begin
      head_in_queue: assert (original.head_q < 3'(DEPTH));
      tail_in_queue: assert (original.tail_q < 3'(DEPTH));
    end
  end
`endif

  // OUTPUTS
  always_comb begin
    byte_valid_equal: assert (original_byte_valid == mutant_byte_valid);
    byte_data_equal: assert (original_byte_data == mutant_byte_data);
    byte_last_equal: assert (original_byte_last == mutant_byte_last);
    run_valid_equal: assert (original_run_valid == mutant_run_valid);
    run_stop_equal: assert (original_run_stop == mutant_run_stop);
    stall_request_equal: assert (original_stall_request == mutant_stall_request);
    busy_equal: assert (original_busy == mutant_busy);
  end

endmodule
