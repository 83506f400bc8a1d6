// Counts the release records a packer pushes, by kind.
module ace_records_probe (
  input logic        clk,
  input logic        rst,
  input logic        advance,
  input logic        carry_release,
  input logic        byte_release,
  input logic [15:0] pending,
  input logic        flush_q,
  input logic        tail_valid,
  input logic [15:0] tail_length
);

  longint carry_runs   = 0;   // carry release over a pending run, a 0x00 run
  longint carry_single = 0;
  longint byte_runs    = 0;   // byte release over a pending run, a 0xFF run
  longint tail_runs    = 0;   // cache and its run pushed at the flush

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
    end
  end

  final
    $display("RECORDS %m carry_runs %0d carry_single %0d byte_runs %0d tail_runs %0d",
             carry_runs, carry_single, byte_runs, tail_runs);

endmodule

bind ace_packer ace_records_probe u_records_probe (
  .clk           (clk),
  .rst           (rst),
  .advance       (advance),
  .carry_release (carry_release),
  .byte_release  (byte_release),
  .pending       (pending_q),
  .flush_q       (flush_q),
  .tail_valid    (tail_valid_q),
  .tail_length   (tail_length_q)
);
