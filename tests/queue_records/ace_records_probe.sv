// Counts the release records a packer pushes, by kind.
module ace_records_probe (
  input logic        clk,
  input logic        rst,
  input logic        advance,
  input logic        carry_release,
  input logic        byte_release,
  input logic        settle_release,
  input logic        flush_q,
  input logic [15:0] pending,
  input logic [15:0] pending_next,
  input logic        tail_valid,
  input logic [15:0] tail_length,
  input logic        push_first,
  input logic [2:0]  tail,
  input logic [2:0]  head,
  input logic        pop
);

  longint carry_runs    = 0;   // carry release over a pending run, a 0x00 run
  longint carry_single  = 0;
  longint byte_runs     = 0;   // byte release over a pending run, a 0xFF run
  longint tail_runs     = 0;   // cache and its run pushed at the flush
  longint settle_runs   = 0;   // settled release over a pending run, a 0xFF run
  longint settle_single = 0;
  longint carry_waits   = 0;   // carry runs still queued one edge after their push

  always @(posedge clk) begin
    if (!rst && advance) begin
      if (carry_release && pending != 0)
        carry_runs <= carry_runs + 1;
      if (carry_release && pending == 0)
        carry_single <= carry_single + 1;
      if (byte_release && pending != 0)
        byte_runs <= byte_runs + 1;
      if (flush_q && tail_valid && tail_length != 0)
        tail_runs <= tail_runs + 1;
      if (settle_release && pending_next != 0)
        settle_runs <= settle_runs + 1;
      if (settle_release && pending_next == 0)
        settle_single <= settle_single + 1;
    end
  end

  // WAITING CARRY RUNS
  // The drain copies the ones bit when the first byte leaves, so a stored ones bit matters only for a record
  // that is not popped on the edge after its push.
  bit pushed [8];

  always @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (pushed[entry]) begin
        pushed[entry] <= 0;
        if (!(pop && head == 3'(entry)))
          carry_waits <= carry_waits + 1;
      end
    end
    if (!rst && push_first && !flush_q && carry_release && pending != 0)
      pushed[tail] <= 1;
  end

  final begin
    $write("RECORDS %m carry_runs %0d carry_single %0d byte_runs %0d tail_runs %0d ",
           carry_runs, carry_single, byte_runs, tail_runs);
    $display("settle_runs %0d settle_single %0d carry_waits %0d", settle_runs, settle_single, carry_waits);
  end

endmodule

bind ace_packer ace_records_probe u_records_probe (
  .clk            (clk),
  .rst            (rst),
  .advance        (advance),
  .carry_release  (carry_release),
  .byte_release   (byte_release),
  .settle_release (settle_release),
  .flush_q        (flush_q),
  .pending        (pending_q),
  .pending_next   (pending_next),
  .tail_valid     (tail_valid_q),
  .tail_length    (tail_length_q),
  .push_first     (push_first),
  .tail           (tail_q),
  .head           (head_q),
  .pop            (pop)
);
